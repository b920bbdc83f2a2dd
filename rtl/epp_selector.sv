module epp_selector
  import epp_pkg::*;
#(
  parameter int JOINT_TYPES = 4
) (
  input  logic                                           clk,
  input  logic                                           rst_n,
  // each unit takes its own fields of the full banks
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [cfg_bits(JOINT_TYPES)-1:0]               cfg_bank_a,
  input  logic [cfg_bits(JOINT_TYPES)-1:0]               cfg_bank_b,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0]                                     bin_done,
  input  logic [1:0]                                     bin_partner,
  input  logic [1:0]                                     bin_bank,
  input  logic [1:0][3:0]                                bin_syndrome,
  input  logic [1:0][GF_ELEMENTS-1:0]                    single_select,
  input  logic [JOINT_BINS-1:0]                          joint_select,
  input  logic [1:0][GF_ELEMENTS-1:0]                    single_valid,
  input  logic [1:0][GF_ELEMENTS-1:0][METRIC_BITS-1:0]   single_metric,
  input  logic [1:0][GF_ELEMENTS-1:0][TYPE_BITS-1:0]     single_type,
  input  logic [1:0][GF_ELEMENTS-1:0][POSITION_BITS-1:0] single_pos,
  input  logic [JOINT_BINS-1:0]                          joint_bin_valid,
  input  logic [JOINT_BINS-1:0][METRIC_BITS-1:0]         joint_bin_metric,
  input  logic [JOINT_BINS-1:0][JOINT_INDEX_BITS-1:0]    joint_bin_index,
  input  logic [JOINT_BINS-1:0][POSITION_BITS-1:0]       joint_bin_pos,
  output logic [1:0]                                     dec_valid,
  output logic [1:0]                                     dec_apply,
  output logic [1:0][2:0]                                dec_type,
  output logic [1:0][7:0]                                dec_pos,
  output logic [1:0][4:0]                                dec_rel,
  output logic [1:0][1:0]                                dec_status
);

  localparam int J = JOINT_TYPES;

  logic [1:0]                         read_valid;
  logic [1:0][METRIC_BITS-1:0]        read_metric;
  logic [1:0][TYPE_BITS-1:0]          read_type;
  logic [1:0][POSITION_BITS-1:0]      read_pos;
  logic                               read_joint_valid;
  logic [METRIC_BITS-1:0]             read_joint_metric;
  logic [JOINT_INDEX_BITS-1:0]        read_joint_index;
  logic [POSITION_BITS-1:0]           read_joint_pos;
  logic [1:0][cfg_bits(JOINT_TYPES)-1:0] bank;

  logic [1:0]                         r_done;
  logic                               r_partner;
  logic [1:0]                         r_zero;
  logic [1:0]                         r_single_valid;
  logic [1:0][METRIC_BITS-1:0]        r_single_metric;
  logic [1:0][TYPE_BITS-1:0]          r_single_type;
  logic [1:0][POSITION_BITS-1:0]      r_single_pos;
  logic                               r_joint_valid;
  logic [METRIC_BITS-1:0]             r_joint_metric;
  logic [JOINT_INDEX_BITS-1:0]        r_joint_index;
  logic [POSITION_BITS-1:0]           r_joint_pos;
  logic [1:0][THRESHOLD_BITS-1:0]     r_single_threshold;
  logic [THRESHOLD_BITS-1:0]          r_double_threshold;

  // stage 1: bin read in the cycle after the codeword's last bin update, by
  // the one-hot selects that the bins register with the syndromes
  always_comb begin
    read_valid = '0;
    read_metric = '0;
    read_type = '0;
    read_pos = '0;
    for (int t = 0; t < 2; t++)
      for (int u = 0; u < GF_ELEMENTS; u++)
        if (single_select[t][u]) begin
          read_valid[t] = read_valid[t] | single_valid[t][u];
          read_metric[t] = read_metric[t] | single_metric[t][u];
          read_type[t] = read_type[t] | single_type[t][u];
          read_pos[t] = read_pos[t] | single_pos[t][u];
        end
  end

  // joint bin (s0, s1/s0) in one flat read
  always_comb begin
    read_joint_valid = 1'b0;
    read_joint_metric = '0;
    read_joint_index = '0;
    read_joint_pos = '0;
    for (int b = 0; b < JOINT_BINS; b++)
      if (joint_select[b]) begin
        read_joint_valid = read_joint_valid | joint_bin_valid[b];
        read_joint_metric = read_joint_metric | joint_bin_metric[b];
        read_joint_index = read_joint_index | joint_bin_index[b];
        read_joint_pos = read_joint_pos | joint_bin_pos[b];
      end
  end

  // thresholds of the codeword's bank; a partnered codeword uses track 0's
  assign bank[0] = bin_bank[0] ? cfg_bank_b : cfg_bank_a;
  assign bank[1] = bin_bank[1] ? cfg_bank_b : cfg_bank_a;

  always_ff @(posedge clk) begin
    if (!rst_n)
      r_done <= 2'b00;
    else
      r_done <= bin_done;
  end

  always_ff @(posedge clk) begin
    r_partner <= bin_partner[0] && bin_partner[1];
    for (int t = 0; t < 2; t++) begin
      r_zero[t] <= bin_syndrome[t] == 4'd0;
      r_single_threshold[t] <= bank[t][CFG_T_SINGLE +: THRESHOLD_BITS];
    end
    r_double_threshold <= bank[0][CFG_T_DOUBLE +: THRESHOLD_BITS];
    r_single_valid <= read_valid;
    r_single_metric <= read_metric;
    r_single_type <= read_type;
    r_single_pos <= read_pos;
    r_joint_valid <= read_joint_valid;
    r_joint_metric <= read_joint_metric;
    r_joint_index <= read_joint_index;
    r_joint_pos <= read_joint_pos;
  end

  // stage 2: zero cases, pair of singles against the joint bin, thresholds
  logic [1:0][12:0]           single_margin;
  logic [1:0]                 single_apply;
  logic signed [12:0]         pair_sum;
  logic signed [11:0]         pair_score;
  logic signed [8:0]          pair_offset;
  logic                       pair_excluded;
  logic                       pair_ok;
  logic                       take_pair;
  logic [12:0]                pair_margin;
  logic [12:0]                joint_margin;
  logic                       double_short;
  logic [4:0]                 double_rel;
  logic                       double_apply;
  logic                       double_case;
  logic [2:0]                 joint_p;
  logic [2:0]                 joint_q;
  logic signed [3:0]          joint_offset;
  logic [1:0]                 next_apply;
  logic [1:0][2:0]            next_type;
  logic [1:0][7:0]            next_pos;
  logic [1:0][4:0]            next_rel;
  logic [1:0][1:0]            next_status;

  function automatic logic [4:0] reliability(input logic [12:0] margin);
    return margin > 13'd255 ? 5'd31 : 5'(margin >> 3);
  endfunction

  always_comb begin
    for (int t = 0; t < 2; t++) begin
      single_margin[t] = 13'(signed'(r_single_metric[t])) - 13'(signed'(r_single_threshold[t]));
      single_apply[t] = r_single_valid[t] && !single_margin[t][12];
    end
  end

  always_comb begin
    pair_sum = 13'(signed'(r_single_metric[0])) + 13'(signed'(r_single_metric[1]));
    if (pair_sum > 13'sd2047)
      pair_score = 12'sd2047;
    else if (pair_sum < -13'sd2048)
      pair_score = -12'sd2048;
    else
      pair_score = pair_sum[11:0];
    pair_offset = signed'({1'b0, r_single_pos[1]}) - signed'({1'b0, r_single_pos[0]});
    pair_excluded = r_single_type[0] < 3'(J) && r_single_type[1] < 3'(J) && pair_offset >= -9'sd2 && pair_offset <= 9'sd2;
    pair_ok = r_single_valid[0] && r_single_valid[1] && !pair_excluded;
    take_pair = pair_ok && (!r_joint_valid || pair_score >= signed'(r_joint_metric));
    // both margins against the threshold are formed beside the compare, not after it
    pair_margin = 13'(pair_score) - 13'(signed'(r_double_threshold));
    joint_margin = 13'(signed'(r_joint_metric)) - 13'(signed'(r_double_threshold));
    double_short = take_pair ? pair_margin[12] : joint_margin[12];
    double_rel = take_pair ? reliability(pair_margin) : reliability(joint_margin);
    double_apply = (pair_ok || r_joint_valid) && !double_short;
    double_case = r_partner && !r_zero[0] && !r_zero[1];
  end

  always_comb begin
    joint_p = 3'(r_joint_index / JOINT_INDEX_BITS'(5 * J));
    joint_q = 3'((r_joint_index / JOINT_INDEX_BITS'(5)) % JOINT_INDEX_BITS'(J));
    joint_offset = 4'(r_joint_index % JOINT_INDEX_BITS'(5)) - 4'sd2;
  end

  always_comb begin
    for (int t = 0; t < 2; t++) begin
      next_apply[t] = 1'b0;
      next_type[t] = '0;
      next_pos[t] = '0;
      next_rel[t] = '0;
      if (double_case) begin
        next_apply[t] = double_apply;
        next_status[t] = double_apply ? 2'd1 : 2'd2;
        if (double_apply) begin
          next_rel[t] = double_rel;
          if (take_pair) begin
            next_type[t] = r_single_type[t];
            next_pos[t] = r_single_pos[t];
          end else if (t == 0) begin
            next_type[t] = joint_p;
            next_pos[t] = r_joint_pos;
          end else begin
            next_type[t] = joint_q;
            next_pos[t] = r_joint_pos + 8'(joint_offset);
          end
        end
      end else if (r_zero[t]) begin
        next_status[t] = 2'd0;
      end else begin
        next_apply[t] = single_apply[t];
        next_status[t] = single_apply[t] ? 2'd1 : 2'd2;
        if (single_apply[t]) begin
          next_type[t] = r_single_type[t];
          next_pos[t] = r_single_pos[t];
          next_rel[t] = reliability(single_margin[t]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dec_valid <= 2'b00;
      dec_apply <= 2'b00;
      dec_type <= '0;
      dec_pos <= '0;
      dec_rel <= '0;
      dec_status <= '0;
    end else begin
      dec_valid <= r_done;
      for (int t = 0; t < 2; t++)
        if (r_done[t]) begin
          dec_apply[t] <= next_apply[t];
          dec_type[t] <= next_type[t];
          dec_pos[t] <= next_pos[t];
          dec_rel[t] <= next_rel[t];
          dec_status[t] <= next_status[t];
        end
    end
  end

endmodule
