module epp_formatter
  import epp_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             slot_valid,
  input  logic [1:0]                       lane_valid,
  input  logic [1:0][DESKEW_BEAT_BITS-1:0] lane_beat,
  input  logic [1:0]                       delay_change,
  input  logic                             cfg_pending,
  input  logic                             cfg_bank_sel,
  output logic                             cfg_tag,
  output logic                             fmt_idle,
  output logic [1:0]                       frame_error,
  output logic [1:0]                       fmt_valid,
  output logic [1:0]                       fmt_first,
  output logic [1:0]                       fmt_last,
  output logic [1:0][5:0]                  fmt_beat,
  output logic [1:0][27:0]                 fmt_sample,
  output logic [1:0][3:0]                  fmt_hard,
  output logic [1:0][19:0]                 fmt_rel,
  output logic [1:0]                       fmt_partner,
  output logic [1:0]                       fmt_seq,
  output logic [1:0]                       fmt_bank
);

  localparam int FIRST = DESKEW_BEAT_BITS - 1;

  logic                        locked;
  logic                        window_open;
  logic                        window_lane;
  logic [2:0]                  window_count;
  logic                        tap_lane;
  logic [2:0]                  tap;

  logic [1:0]                  marker;
  logic [2:0]                  window_next;
  logic                        lock_now;
  logic                        open_now;
  logic                        pass;
  logic                        select_lane;
  logic [2:0]                  select_tap;

  logic [1:0][ALIGN_WINDOW-1:0]                       history_valid;
  logic [1:0][ALIGN_WINDOW-1:0][DESKEW_BEAT_BITS-1:0] history_beat;

  logic [1:0]                  tapped_valid;
  logic [DESKEW_BEAT_BITS-1:0] tapped_beat [2];
  logic [1:0]                  tapped_first;

  logic [1:0]                  in_codeword;
  logic [1:0][5:0]             beat_count;
  logic [1:0]                  partner;
  logic [1:0]                  sequence_bit;
  logic [1:0]                  start;
  logic [1:0]                  take;
  logic [1:0]                  drop;
  logic [1:0]                  misplaced;
  logic                        both_start;
  logic                        unlock;

  assign unlock = |delay_change;

  // alignment window
  assign marker[0] = lane_valid[0] && lane_beat[0][FIRST];
  assign marker[1] = lane_valid[1] && lane_beat[1][FIRST];
  assign window_next = window_count + 1'b1;

  always_comb begin
    lock_now = 1'b0;
    open_now = 1'b0;
    if (slot_valid && !locked) begin
      if (!window_open) begin
        lock_now = marker[0] && marker[1];
        open_now = marker[0] ^ marker[1];
      end else begin
        lock_now = marker[!window_lane] || (window_next == 3'(ALIGN_WINDOW));
      end
    end
  end

  assign pass = slot_valid && (locked || lock_now);
  assign select_lane = locked ? tap_lane : window_lane;

  always_comb begin
    if (locked)
      select_tap = tap;
    else if (window_open)
      select_tap = window_next;
    else
      select_tap = 3'd0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || unlock) begin
      locked <= 1'b0;
      window_open <= 1'b0;
      window_lane <= 1'b0;
      window_count <= '0;
      tap_lane <= 1'b0;
      tap <= '0;
    end else if (slot_valid && !locked) begin
      if (lock_now) begin
        locked <= 1'b1;
        window_open <= 1'b0;
        tap_lane <= select_lane;
        tap <= select_tap;
      end else if (open_now) begin
        window_open <= 1'b1;
        window_lane <= marker[1];
        window_count <= '0;
      end else if (window_open) begin
        window_count <= window_next;
      end
    end
  end

  // slot history per lane
  always_ff @(posedge clk) begin
    if (slot_valid) begin
      for (int t = 0; t < 2; t++) begin
        history_valid[t][0] <= lane_valid[t];
        history_beat[t][0] <= lane_beat[t];
        for (int m = 1; m < ALIGN_WINDOW; m++) begin
          history_valid[t][m] <= history_valid[t][m-1];
          history_beat[t][m] <= history_beat[t][m-1];
        end
      end
    end
  end

  // tap selection
  always_comb begin
    for (int t = 0; t < 2; t++) begin
      tapped_valid[t] = lane_valid[t];
      tapped_beat[t] = lane_beat[t];
      if (select_lane == t[0]) begin
        case (select_tap)
          3'd0: ;
          3'd1: begin
            tapped_valid[t] = history_valid[t][0];
            tapped_beat[t] = history_beat[t][0];
          end
          3'd2: begin
            tapped_valid[t] = history_valid[t][1];
            tapped_beat[t] = history_beat[t][1];
          end
          3'd3: begin
            tapped_valid[t] = history_valid[t][2];
            tapped_beat[t] = history_beat[t][2];
          end
          default: begin
            tapped_valid[t] = history_valid[t][3];
            tapped_beat[t] = history_beat[t][3];
          end
        endcase
      end
      tapped_first[t] = tapped_beat[t][FIRST];
    end
  end

  // framing
  always_comb begin
    for (int t = 0; t < 2; t++) begin
      start[t] = pass && !in_codeword[t] && tapped_valid[t] && tapped_first[t];
      take[t] = pass && tapped_valid[t] && (in_codeword[t] || tapped_first[t]);
      drop[t] = pass && !in_codeword[t] && tapped_valid[t] && !tapped_first[t];
      misplaced[t] = pass && in_codeword[t] && tapped_valid[t] && tapped_first[t];
    end
  end

  assign both_start = start[0] && start[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_codeword <= '0;
      partner <= '0;
      sequence_bit <= '0;
      beat_count <= '0;
    end else begin
      for (int t = 0; t < 2; t++) begin
        if (start[t]) begin
          in_codeword[t] <= 1'b1;
          beat_count[t] <= 6'd1;
          partner[t] <= both_start;
          sequence_bit[t] <= !sequence_bit[t];
        end else if (take[t]) begin
          beat_count[t] <= beat_count[t] + 1'b1;
          if (beat_count[t] == 6'd63)
            in_codeword[t] <= 1'b0;
        end
      end
    end
  end

  // tag and bank
  assign fmt_idle = !in_codeword[0] && !in_codeword[1];
  assign cfg_tag = cfg_pending && fmt_idle;

  // outputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fmt_valid <= '0;
      frame_error <= '0;
    end else begin
      fmt_valid <= take;
      frame_error <= drop | misplaced;
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < 2; t++) begin
      fmt_first[t] <= start[t];
      fmt_last[t] <= take[t] && in_codeword[t] && beat_count[t] == 6'd63;
      fmt_beat[t] <= start[t] ? 6'd0 : beat_count[t];
      fmt_sample[t] <= tapped_beat[t][27:0];
      fmt_hard[t] <= tapped_beat[t][31:28];
      fmt_rel[t] <= tapped_beat[t][51:32];
      fmt_partner[t] <= start[t] ? both_start : partner[t];
      fmt_seq[t] <= start[t] ? sequence_bit[t] : !sequence_bit[t];
      fmt_bank[t] <= cfg_bank_sel ^ cfg_tag;
    end
  end

endmodule
