module epp_syndrome_bins
  import epp_pkg::*;
#(
  parameter int JOINT_TYPES = 4,
  localparam int CANDIDATES = JOINT_TYPES * JOINT_TYPES * 5 * 4
) (
  input  logic                                                 clk,
  input  logic                                                 rst_n,
  input  logic                                                 scan_en,
  input  logic [1:0]                                           met_valid,
  input  logic [1:0][5:0]                                      met_beat,
  input  logic [1:0]                                           met_last,
  input  logic [1:0]                                           met_partner,
  input  logic [1:0]                                           met_bank,
  input  logic [1:0][3:0]                                      met_hard,
  input  logic [1:0][4*EVENT_TYPES*METRIC_BITS-1:0]            met_lambda,
  input  logic [1:0][4*EVENT_TYPES-1:0]                        met_cand,
  input  logic [CANDIDATES*METRIC_BITS-1:0]                    joint_metric,
  input  logic [CANDIDATES-1:0]                                joint_cand,
  output logic [1:0]                                           bin_done,
  output logic [1:0]                                           bin_partner,
  output logic [1:0]                                           bin_bank,
  output logic [1:0][3:0]                                      bin_syndrome,
  output logic [1:0][GF_ELEMENTS-1:0]                          single_select,
  output logic [JOINT_BINS-1:0]                                joint_select,
  output logic [1:0][GF_ELEMENTS-1:0]                          single_valid,
  output logic [1:0][GF_ELEMENTS-1:0][METRIC_BITS-1:0]         single_metric,
  output logic [1:0][GF_ELEMENTS-1:0][TYPE_BITS-1:0]           single_type,
  output logic [1:0][GF_ELEMENTS-1:0][POSITION_BITS-1:0]       single_pos,
  output logic [JOINT_BINS-1:0]                                joint_bin_valid,
  output logic [JOINT_BINS-1:0][METRIC_BITS-1:0]               joint_bin_metric,
  output logic [JOINT_BINS-1:0][JOINT_INDEX_BITS-1:0]          joint_bin_index,
  output logic [JOINT_BINS-1:0][POSITION_BITS-1:0]             joint_bin_pos
);

  localparam int J = JOINT_TYPES;
  localparam logic [3:0] ALPHA4 = gf_alpha_pow(4);
  localparam logic [3:0] ALPHA_MINUS4 = gf_alpha_pow(11);

  // bins live in the frame of the current beat: frame bin u holds syndrome u * alpha^(4b)

  function automatic logic [3:0] candidate_u(input int c);
    return single_bin((c / 4) / (5 * J), c % 4);
  endfunction

  function automatic logic [3:0] candidate_ratio(input int c);
    return joint_ratio((c / 4) / (5 * J), (c / 20) % J, (c / 4) % 5 - 2);
  endfunction

  function automatic int joint_count(input logic [3:0] u, input logic [3:0] r);
    int count;
    count = 0;
    for (int c = 0; c < CANDIDATES; c++)
      if (candidate_u(c) == u && candidate_ratio(c) == r)
        count++;
    return count;
  endfunction

  // n-th candidate of a bin in tie order (joint index, then position)
  function automatic int joint_member(input logic [3:0] u, input logic [3:0] r, input int n);
    int count;
    int member;
    count = 0;
    member = 0;
    for (int c = 0; c < CANDIDATES; c++)
      if (candidate_u(c) == u && candidate_ratio(c) == r) begin
        if (count == n)
          member = c;
        count++;
      end
    return member;
  endfunction

  function automatic bit row_live(input logic [3:0] r);
    bit live;
    live = 1'b0;
    for (int c = 0; c < CANDIDATES; c++)
      if (candidate_ratio(c) == r)
        live = 1'b1;
    return live;
  endfunction

  function automatic int single_count(input logic [3:0] u);
    int count;
    count = 0;
    for (int e = 0; e < EVENT_TYPES; e++)
      for (int j = 0; j < 4; j++)
        if (single_bin(e, j) == u)
          count++;
    return count;
  endfunction

  // n-th single of a bin in tie order (type, then position), as j * 8 + e
  function automatic int single_member(input logic [3:0] u, input int n);
    int count;
    int member;
    count = 0;
    member = 0;
    for (int e = 0; e < EVENT_TYPES; e++)
      for (int j = 0; j < 4; j++)
        if (single_bin(e, j) == u) begin
          if (count == n)
            member = j * EVENT_TYPES + e;
          count++;
        end
    return member;
  endfunction

  function automatic logic [12:0] order_key(input logic valid, input logic [11:0] metric);
    return {valid, ~metric[11], metric[10:0]};
  endfunction

  logic [1:0]       s1_valid;
  logic [1:0][5:0]  s1_beat;
  logic [1:0]       s1_first;
  logic [1:0]       s1_last;
  logic [1:0]       s1_partner;
  logic [1:0]       s1_bank;
  logic             s1_pair;
  logic [1:0][3:0]  syndrome;

  // stage 1: codeword syndromes, best new single per bin
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 2'b00;
      s1_pair <= 1'b0;
    end else begin
      s1_valid <= met_valid;
      s1_pair <= met_valid[0] && met_valid[1] && met_partner[0] && met_partner[1];
    end
  end

  always_ff @(posedge clk) begin
    s1_beat <= met_beat;
    s1_first[0] <= met_beat[0] == 6'd0;
    s1_first[1] <= met_beat[1] == 6'd0;
    s1_last <= met_last;
    s1_partner <= met_partner;
    s1_bank <= met_bank;
  end

  // the syndrome is kept in the bins' frame, so that after beat 63 it is the index of its bin
  for (genvar t = 0; t < 2; t++) begin : g_syndrome
    always_ff @(posedge clk)
      if (met_valid[t])
        syndrome[t] <= (met_beat[t] == 6'd0 ? 4'd0 : gf_mul(syndrome[t], ALPHA_MINUS4)) ^ met_hard[t];
  end

  // stage 2: merge into the rotated bins, fresh bins at beat 0

  // the bins change only on beats of their lane or pair, so their fields are clock gated;
  // the valid bits stay on the free clock, because they take the reset
  for (genvar t = 0; t < 2; t++) begin : g_single_lane
    logic                                       lane_clk;
    logic [GF_ELEMENTS-1:0]                     lane_valid;
    logic [GF_ELEMENTS-1:0][METRIC_BITS-1:0]    lane_metric;
    logic [GF_ELEMENTS-1:0][TYPE_BITS-1:0]      lane_type;
    logic [GF_ELEMENTS-1:0][POSITION_BITS-1:0]  lane_pos;

    epp_clock_gate u_gate (
      .clk       (clk),
      .enable    (s1_valid[t]),
      .scan_en   (scan_en),
      .gated_clk (lane_clk)
    );

    for (genvar u = 1; u <= GF_ELEMENTS; u++) begin : g_bin
      localparam int COUNT = single_count(u);
      localparam int PICK_BITS = COUNT > 1 ? $clog2(COUNT) : 1;
      localparam int SOURCE = int'(gf_mul(4'(u), ALPHA4));
      logic [COUNT-1:0][12:0]       key;
      logic [(1 << PICK_BITS)-1:0][TYPE_BITS-1:0] member_type;
      logic [(1 << PICK_BITS)-1:0][1:0]        member_j;
      logic [COUNT-1:0]             wins;
      logic [12:0]                  best_key;
      logic [PICK_BITS-1:0]         best_pick;
      logic [12:0]                  s1_key;
      logic [PICK_BITS-1:0]         s1_pick;
      logic [12:0]                  old_key;
      logic [TYPE_BITS-1:0]         new_type;
      logic                         keep_old;

      for (genvar n = 0; n < COUNT; n++) begin : g_member
        localparam int S = single_member(u, n);

        assign key[n] = order_key(met_cand[t][S], met_lambda[t][S*METRIC_BITS +: METRIC_BITS]);
        assign member_type[n] = TYPE_BITS'(S % EVENT_TYPES);
        assign member_j[n] = 2'(S / EVENT_TYPES);
      end

      // picks past the last member never occur
      for (genvar n = COUNT; n < (1 << PICK_BITS); n++) begin : g_unused
        assign member_type[n] = '0;
        assign member_j[n] = '0;
      end

      // one comparison per pair, ties to the earlier member
      always_comb begin
        wins = '1;
        for (int m = 0; m < COUNT; m++)
          for (int n = m + 1; n < COUNT; n++)
            if (key[m] >= key[n])
              wins[n] = 1'b0;
            else
              wins[m] = 1'b0;
      end

      always_comb begin
        best_key = '0;
        best_pick = '0;
        for (int n = 0; n < COUNT; n++)
          if (wins[n]) begin
            best_key = best_key | key[n];
            best_pick = best_pick | PICK_BITS'(n);
          end
      end

      always_ff @(posedge clk) begin
        s1_key <= best_key;
        s1_pick <= best_pick;
      end

      assign old_key = order_key(lane_valid[SOURCE-1], lane_metric[SOURCE-1]);
      assign new_type = member_type[s1_pick];
      assign keep_old = !s1_first[t] && (old_key > s1_key || (old_key == s1_key && lane_type[SOURCE-1] <= new_type));

      always_ff @(posedge clk) begin
        if (!rst_n)
          lane_valid[u-1] <= 1'b0;
        else if (s1_valid[t])
          lane_valid[u-1] <= keep_old ? lane_valid[SOURCE-1] : s1_key[12];
      end

      always_ff @(posedge lane_clk) begin
        if (keep_old) begin
          lane_metric[u-1] <= lane_metric[SOURCE-1];
          lane_type[u-1] <= lane_type[SOURCE-1];
          lane_pos[u-1] <= lane_pos[SOURCE-1];
        end else begin
          lane_metric[u-1] <= {~s1_key[11], s1_key[10:0]};
          lane_type[u-1] <= new_type;
          lane_pos[u-1] <= {s1_beat[t], member_j[s1_pick]};
        end
      end
    end

    assign single_valid[t] = lane_valid;
    assign single_metric[t] = lane_metric;
    assign single_type[t] = lane_type;
    assign single_pos[t] = lane_pos;
  end

  for (genvar r = 1; r <= GF_ELEMENTS; r++) begin : g_joint_row
    if (!row_live(r)) begin : g_dead
      // no candidate has this ratio
      for (genvar u = 1; u <= GF_ELEMENTS; u++) begin : g_bin
        assign joint_bin_valid[(r - 1) * GF_ELEMENTS + u - 1] = 1'b0;
        assign joint_bin_metric[(r - 1) * GF_ELEMENTS + u - 1] = '0;
        assign joint_bin_index[(r - 1) * GF_ELEMENTS + u - 1] = '0;
        assign joint_bin_pos[(r - 1) * GF_ELEMENTS + u - 1] = '0;
      end
    end else begin : g_live
      logic                                         row_clk;
      logic [GF_ELEMENTS-1:0]                       row_valid;
      logic [GF_ELEMENTS-1:0][METRIC_BITS-1:0]      row_metric;
      logic [GF_ELEMENTS-1:0][JOINT_INDEX_BITS-1:0] row_index;
      logic [GF_ELEMENTS-1:0][POSITION_BITS-1:0]    row_pos;

      epp_clock_gate u_gate (
        .clk       (clk),
        .enable    (s1_pair),
        .scan_en   (scan_en),
        .gated_clk (row_clk)
      );

      for (genvar u = 1; u <= GF_ELEMENTS; u++) begin : g_bin
        localparam int SOURCE = int'(gf_mul(4'(u), ALPHA4)) - 1;
        localparam int COUNT = joint_count(u, r);

        if (COUNT == 0) begin : g_moved
          always_ff @(posedge clk) begin
            if (!rst_n)
              row_valid[u-1] <= 1'b0;
            else if (s1_pair)
              row_valid[u-1] <= !s1_first[0] && row_valid[SOURCE];
          end

          always_ff @(posedge row_clk) begin
            row_metric[u-1] <= row_metric[SOURCE];
            row_index[u-1] <= row_index[SOURCE];
            row_pos[u-1] <= row_pos[SOURCE];
          end
        end else begin : g_merged
          logic [COUNT-1:0][12:0]  key;
          logic [COUNT-1:0]        beats_old;
          logic [COUNT-1:0]        wins_new;
          logic [COUNT-1:0]        wins;
          logic [12:0]             old_key;
          logic                    keep_old;
          logic [COUNT-1:0][JOINT_INDEX_BITS-1:0] member_index;
          logic [COUNT-1:0][1:0]   member_j;
          logic                    new_valid;
          logic [11:0]             new_metric;
          logic [JOINT_INDEX_BITS-1:0] new_index;
          logic [1:0]              new_j;

          assign old_key = order_key(row_valid[SOURCE], row_metric[SOURCE]);

          for (genvar n = 0; n < COUNT; n++) begin : g_member
            localparam int C = joint_member(u, r, n);
            localparam logic [JOINT_INDEX_BITS-1:0] INDEX = JOINT_INDEX_BITS'(C / 4);

            assign key[n] = order_key(joint_cand[C], joint_metric[C*METRIC_BITS +: METRIC_BITS]);
            assign member_index[n] = INDEX;
            assign member_j[n] = 2'(C % 4);

            // a new candidate takes a tie from the bin only with a lower joint index
            assign beats_old[n] = key[n] > old_key || (key[n] == old_key && INDEX < row_index[SOURCE]);
          end

          // one comparison per pair of new candidates, ties to the earlier one
          always_comb begin
            wins_new = '1;
            for (int m = 0; m < COUNT; m++)
              for (int n = m + 1; n < COUNT; n++)
                if (key[m] >= key[n])
                  wins_new[n] = 1'b0;
                else
                  wins_new[m] = 1'b0;
          end

          // the bin is empty at beat 0; the first-beat flag enters last to keep its fan-out off the compares
          assign wins = wins_new & (beats_old | {COUNT{s1_first[0]}});
          assign keep_old = wins == '0;

          always_comb begin
            new_valid = 1'b0;
            new_metric = '0;
            new_index = '0;
            new_j = '0;
            for (int n = 0; n < COUNT; n++)
              if (wins[n]) begin
                new_valid = new_valid | key[n][12];
                new_metric = new_metric | {~key[n][11], key[n][10:0]};
                new_index = new_index | member_index[n];
                new_j = new_j | member_j[n];
              end
          end

          always_ff @(posedge clk) begin
            if (!rst_n)
              row_valid[u-1] <= 1'b0;
            else if (s1_pair)
              row_valid[u-1] <= keep_old ? old_key[12] : new_valid;
          end

          always_ff @(posedge row_clk) begin
            if (keep_old) begin
              row_metric[u-1] <= row_metric[SOURCE];
              row_index[u-1] <= row_index[SOURCE];
              row_pos[u-1] <= row_pos[SOURCE];
            end else begin
              row_metric[u-1] <= new_metric;
              row_index[u-1] <= new_index;
              row_pos[u-1] <= {s1_beat[0], new_j};
            end
          end
        end
      end

      assign joint_bin_valid[(r - 1) * GF_ELEMENTS +: GF_ELEMENTS] = row_valid;
      assign joint_bin_metric[(r - 1) * GF_ELEMENTS +: GF_ELEMENTS] = row_metric;
      assign joint_bin_index[(r - 1) * GF_ELEMENTS +: GF_ELEMENTS] = row_index;
      assign joint_bin_pos[(r - 1) * GF_ELEMENTS +: GF_ELEMENTS] = row_pos;
    end
  end

  // complete codeword, read by the selector in the next cycle
  always_ff @(posedge clk) begin
    if (!rst_n)
      bin_done <= 2'b00;
    else
      bin_done <= s1_valid & s1_last;
  end

  for (genvar t = 0; t < 2; t++) begin : g_done
    always_ff @(posedge clk) begin
      if (s1_valid[t] && s1_last[t]) begin
        bin_partner[t] <= s1_partner[t];
        bin_bank[t] <= s1_bank[t];
        bin_syndrome[t] <= syndrome[t];
      end
    end
  end

  logic [3:0] bin_ratio;
  logic [1:0][3:0] next_syndrome;
  logic [3:0] next_ratio;

  always_ff @(posedge clk)
    if (s1_pair && s1_last[0])
      bin_ratio <= gf_mul(syndrome[1], gf_inv(syndrome[0]));

  // read selects, decoded from the values that the syndrome and ratio registers take, so that the
  // selector's bin read starts from a register with no decoder and no large fan-out ahead of it
  always_comb begin
    for (int t = 0; t < 2; t++)
      next_syndrome[t] = (s1_valid[t] && s1_last[t]) ? syndrome[t] : bin_syndrome[t];
    next_ratio = (s1_pair && s1_last[0]) ? gf_mul(syndrome[1], gf_inv(syndrome[0])) : bin_ratio;
  end

  always_ff @(posedge clk)
    for (int t = 0; t < 2; t++)
      for (int u = 1; u <= GF_ELEMENTS; u++)
        single_select[t][u-1] <= next_syndrome[t] == 4'(u);

  for (genvar r = 1; r <= GF_ELEMENTS; r++) begin : g_select_row
    for (genvar u = 1; u <= GF_ELEMENTS; u++) begin : g_bin
      if (row_live(r)) begin : g_live
        always_ff @(posedge clk)
          joint_select[(r - 1) * GF_ELEMENTS + u - 1] <= next_syndrome[0] == 4'(u) && next_ratio == 4'(r);
      end else begin : g_dead
        assign joint_select[(r - 1) * GF_ELEMENTS + u - 1] = 1'b0;
      end
    end
  end

endmodule
