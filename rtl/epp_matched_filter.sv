module epp_matched_filter
  import epp_pkg::*;
#(
  parameter int POSITIONS = 9
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             win_valid,
  input  logic                             win_lead,
  input  logic [5:0]                       win_beat,
  input  logic                             win_last,
  input  logic                             win_partner,
  input  logic                             win_bank,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [95:0]                      win_r,
  input  logic [11:0]                      win_hard,
  input  logic [1:0][17:0]                 win_own_tap,
  input  logic [1:0][17:0]                 win_other_tap,
  input  logic [95:0]                      win_other_r,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                             mf_valid,
  output logic [5:0]                       mf_beat,
  output logic                             mf_last,
  output logic                             mf_partner,
  output logic                             mf_bank,
  output logic [98:0]                      mf_m,
  output logic [8:0]                       mf_hard
);

  // positions 4b to 4b+3 of a beat are positions 4 to 7 of the beat before,
  // so only positions from 4 up are computed; 4 to 7 are also kept for the
  // next beat, and the lead window fills them ahead of beat 0
  localparam int FRESH = POSITIONS > 8 ? POSITIONS - 4 : 4;
  localparam int TERM_BITS = FILTER_BITS + 1;

  logic signed [5:0]        own_tap [2][3];
  logic signed [5:0]        other_tap [2][3];
  logic signed [9:0]        own_low [FRESH][3];
  logic signed [9:0]        own_high [FRESH][3];
  logic signed [9:0]        other_low [FRESH][3];
  logic signed [9:0]        other_high [FRESH][3];
  logic signed [15:0]       total_q [FRESH];
  logic                     valid_q;
  logic                     lead_q;
  logic                     last_q;
  logic [5:0]               beat_q;
  logic                     partner_q;
  logic                     bank_q;
  logic [FRESH-1:0]         hard_q;
  logic                     sum_valid;
  logic                     sum_lead;
  logic                     sum_last;
  logic [5:0]               sum_beat;
  logic                     sum_partner;
  logic                     sum_bank;
  logic [FRESH-1:0]         sum_hard;
  logic [TERM_BITS-1:0]     fresh [FRESH];
  logic [4*TERM_BITS-1:0]  carry_m;
  logic [3:0]               carry_hard;
  logic                     carry_partner;
  logic                     carry_bank;
  logic [TERM_BITS*POSITIONS-1:0] filtered;
  logic [POSITIONS-1:0]     hard_out;

  always_comb begin
    for (int copy = 0; copy < 2; copy++) begin
      for (int k = 0; k < 3; k++) begin
        own_tap[copy][k] = win_own_tap[copy][6 * k +: TAP_BITS];
        other_tap[copy][k] = win_other_tap[copy][6 * k +: TAP_BITS];
      end
    end
  end

  // stage 1: each product in two halves, the residual's low nibble unsigned
  // and its high nibble signed, so that the products leave this cycle early;
  // the other track's halves are registered as zero without a partner, which
  // keeps the partner bit's fan-out out of the sum
  always_ff @(posedge clk) begin
    for (int f = 0; f < FRESH; f++) begin
      for (int k = 0; k < 3; k++) begin
        own_low[f][k] <= 10'(own_tap[2 * f / FRESH][k] * $signed({1'b0, win_r[RESIDUAL_BITS * (4 + f + k) +: 4]}));
        own_high[f][k] <= 10'(own_tap[2 * f / FRESH][k] * $signed(win_r[RESIDUAL_BITS * (4 + f + k) + 4 +: 4]));
        if (win_partner) begin
          other_low[f][k] <= 10'(other_tap[2 * f / FRESH][k] * $signed({1'b0, win_other_r[RESIDUAL_BITS * (4 + f + k) +: 4]}));
          other_high[f][k] <= 10'(other_tap[2 * f / FRESH][k] * $signed(win_other_r[RESIDUAL_BITS * (4 + f + k) + 4 +: 4]));
        end else begin
          other_low[f][k] <= '0;
          other_high[f][k] <= '0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      lead_q <= 1'b0;
      last_q <= 1'b0;
    end else begin
      valid_q <= win_valid;
      lead_q <= win_lead;
      last_q <= win_last;
    end
  end

  always_ff @(posedge clk) begin
    beat_q <= win_beat;
    partner_q <= win_partner;
    bank_q <= win_bank;
    hard_q <= win_hard[4 +: FRESH];
  end

  // stage 2: total of all twelve halves
  always_ff @(posedge clk) begin
    for (int f = 0; f < FRESH; f++) begin
      logic signed [15:0] total;
      total = '0;
      for (int k = 0; k < 3; k++)
        total = total + 16'(own_low[f][k]) + (16'(own_high[f][k]) <<< 4)
              + 16'(other_low[f][k]) + (16'(other_high[f][k]) <<< 4);
      total_q[f] <= total;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      sum_lead <= 1'b0;
      sum_last <= 1'b0;
    end else begin
      sum_valid <= valid_q;
      sum_lead <= lead_q;
      sum_last <= last_q;
    end
  end

  always_ff @(posedge clk) begin
    sum_beat <= beat_q;
    sum_partner <= partner_q;
    sum_bank <= bank_q;
    sum_hard <= hard_q;
  end

  // stage 3: >>> 4 and sat_10, then the sign of -d*m that the metric unit sums
  always_comb begin
    for (int f = 0; f < FRESH; f++) begin
      logic signed [11:0] scaled;
      logic signed [10:0] value;
      scaled = 12'(total_q[f] >>> 4);
      if (scaled > 12'sd511)
        value = 11'sd511;
      else if (scaled < -12'sd512)
        value = -11'sd512;
      else
        value = 11'(scaled);
      fresh[f] = sum_hard[f] ? -value : value;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      mf_valid <= 1'b0;
    else
      mf_valid <= sum_valid;
  end

  // the second flushed window is all past bit 255 from position 4 up, and
  // takes its codeword's flags from the carried beat
  always_ff @(posedge clk) begin
    if (sum_valid && sum_last) begin
      filtered <= (TERM_BITS * POSITIONS)'(carry_m);
      hard_out <= POSITIONS'(carry_hard);
      mf_beat <= 6'd63;
      mf_partner <= carry_partner;
      mf_bank <= carry_bank;
    end else begin
      filtered[4*TERM_BITS-1:0] <= carry_m;
      hard_out[3:0] <= carry_hard;
      for (int p = 4; p < POSITIONS; p++) begin
        filtered[TERM_BITS * p +: TERM_BITS] <= fresh[p - 4];
        hard_out[p] <= sum_hard[p - 4];
      end
      mf_beat <= sum_beat;
      mf_partner <= sum_partner;
      mf_bank <= sum_bank;
    end
    mf_last <= sum_last;
  end

  always_ff @(posedge clk) begin
    if ((sum_valid && !sum_last) || sum_lead) begin
      for (int f = 0; f < 4; f++)
        carry_m[TERM_BITS * f +: TERM_BITS] <= fresh[f];
      carry_hard <= sum_hard[3:0];
      carry_partner <= sum_partner;
      carry_bank <= sum_bank;
    end
  end

  // positions from POSITIONS up are 0, because the metric unit does not read them
  assign mf_m = 99'(filtered);
  assign mf_hard = 9'(hard_out);

endmodule
