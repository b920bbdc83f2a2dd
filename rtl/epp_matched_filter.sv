module epp_matched_filter
  import epp_pkg::*;
#(
  parameter int POSITIONS = 9
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             win_valid,
  input  logic [5:0]                       win_beat,
  input  logic                             win_last,
  input  logic                             win_partner,
  input  logic                             win_bank,
  input  logic [95:0]                      win_r,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]                      win_hard,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [2:0][17:0]                 win_own_tap,
  input  logic [2:0][17:0]                 win_other_tap,
  input  logic [95:0]                      win_other_r,
  output logic                             mf_valid,
  output logic [5:0]                       mf_beat,
  output logic                             mf_last,
  output logic                             mf_partner,
  output logic                             mf_bank,
  output logic [89:0]                      mf_m,
  output logic [8:0]                       mf_hard
);

  logic [95:0]                      other_r;
  logic signed [5:0]                own_tap [3][3];
  logic signed [5:0]                other_tap [3][3];
  logic signed [14:0]               own_sum [POSITIONS];
  logic signed [14:0]               other_sum [POSITIONS];
  logic signed [14:0]               own_sum_q [POSITIONS];
  logic signed [14:0]               other_sum_q [POSITIONS];
  logic                             valid_q;
  logic [5:0]                       beat_q;
  logic                             last_q;
  logic                             partner_q;
  logic                             bank_q;
  logic [POSITIONS-1:0]             hard_q;
  logic [POSITIONS-1:0]             hard_out;
  logic [10*POSITIONS-1:0]          filtered;

  // the other track's residuals count only with a partner
  assign other_r = win_partner ? win_other_r : 96'd0;

  always_comb begin
    for (int copy = 0; copy < 3; copy++) begin
      for (int k = 0; k < 3; k++) begin
        own_tap[copy][k] = win_own_tap[copy][6 * k +: TAP_BITS];
        other_tap[copy][k] = win_other_tap[copy][6 * k +: TAP_BITS];
      end
    end
  end

  // stage 1: products summed per track, |sum| below 3 * 32 * 128
  always_comb begin
    for (int p = 0; p < POSITIONS; p++) begin
      own_sum[p] = '0;
      other_sum[p] = '0;
      for (int k = 0; k < 3; k++) begin
        own_sum[p] = own_sum[p] + 15'(own_tap[p / 3][k] * $signed(win_r[8 * (p + k) +: RESIDUAL_BITS]));
        other_sum[p] = other_sum[p] + 15'(other_tap[p / 3][k] * $signed(other_r[8 * (p + k) +: RESIDUAL_BITS]));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      valid_q <= 1'b0;
    else
      valid_q <= win_valid;
  end

  always_ff @(posedge clk) begin
    own_sum_q <= own_sum;
    other_sum_q <= other_sum;
    beat_q <= win_beat;
    last_q <= win_last;
    partner_q <= win_partner;
    bank_q <= win_bank;
    hard_q <= win_hard[POSITIONS-1:0];
  end

  // stage 2: total, >>> 4 and sat_10
  always_ff @(posedge clk) begin
    if (!rst_n)
      mf_valid <= 1'b0;
    else
      mf_valid <= valid_q;
  end

  // positions from POSITIONS up are 0, because the metric unit does not read them
  assign mf_m = 90'(filtered);
  assign mf_hard = 9'(hard_out);

  always_ff @(posedge clk) begin
    for (int p = 0; p < POSITIONS; p++) begin
      logic signed [15:0] total;
      logic signed [11:0] scaled;
      total = 16'(own_sum_q[p]) + 16'(other_sum_q[p]);
      scaled = 12'(total >>> 4);
      if (scaled > 12'sd511)
        filtered[10 * p +: FILTER_BITS] <= 10'h1ff;
      else if (scaled < -12'sd512)
        filtered[10 * p +: FILTER_BITS] <= 10'h200;
      else
        filtered[10 * p +: FILTER_BITS] <= scaled[9:0];
    end
    mf_beat <= beat_q;
    mf_last <= last_q;
    mf_partner <= partner_q;
    mf_bank <= bank_q;
    hard_out <= hard_q;
  end

endmodule
