module epp_residual
  import epp_pkg::*;
#(
  parameter int TRACK = 0,
  parameter int JOINT_TYPES = 4
) (
  input  logic                             clk,
  input  logic                             rst_n,
  // each unit takes its own fields of the full banks
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [cfg_bits(JOINT_TYPES)-1:0] cfg_bank_a,
  input  logic [cfg_bits(JOINT_TYPES)-1:0] cfg_bank_b,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                             fmt_valid,
  input  logic                             fmt_first,
  input  logic                             fmt_last,
  input  logic [5:0]                       fmt_beat,
  input  logic [27:0]                      fmt_sample,
  input  logic [3:0]                       fmt_hard,
  input  logic                             fmt_partner,
  input  logic                             fmt_bank,
  input  logic [3:0]                       fmt_other_hard,
  output logic                             res_valid,
  output logic                             res_last,
  output logic [5:0]                       res_beat,
  output logic                             res_partner,
  output logic                             res_bank,
  output logic [31:0]                      res_r,
  output logic [3:0]                       res_hard
);

  logic [1:0]                       own_history;
  logic [1:0]                       other_history;
  logic [5:0]                       own_decided;
  logic [5:0]                       other_decided;
  logic [5:0]                       own_level;
  logic [5:0]                       other_level;
  logic signed [7:0]                on_sum [2][4];
  logic signed [7:0]                inter_sum [2][4];
  logic signed [7:0]                on_sum_q [4];
  logic signed [7:0]                inter_sum_q [4];
  logic [27:0]                      sample_q;
  logic                             valid_q;
  logic                             last_q;
  logic [5:0]                       beat_q;
  logic                             partner_q;
  logic                             bank_q;
  logic [3:0]                       hard_q;

  // decisions of the two previous bits of this codeword
  always_ff @(posedge clk) begin
    if (fmt_valid) begin
      own_history <= fmt_hard[3:2];
      other_history <= fmt_other_hard[3:2];
    end
  end

  // bits i-2 .. i+3 in positions 0 .. 5; a decision that does not count is level 0
  assign own_decided = {fmt_hard, own_history};
  assign other_decided = {fmt_other_hard, other_history};
  assign own_level = {4'b1111, fmt_first ? 2'b00 : 2'b11};
  assign other_level = fmt_partner ? {4'b1111, fmt_first ? 2'b00 : 2'b11} : 6'b000000;

  // stage 1: sums of h[k] d[i-k] and of g[k] d_o[i-k], each within +-96; they are formed
  // for both banks and the beat's bank picks one at the register, which keeps the bank
  // bit's fan-out off the adders
  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic [cfg_bits(JOINT_TYPES)-1:0] bank;
    logic signed [5:0]                on_target [3];
    logic signed [5:0]                inter_target [3];

    assign bank = b == 0 ? cfg_bank_a : cfg_bank_b;

    always_comb begin
      for (int k = 0; k < 3; k++) begin
        on_target[k] = bank[cfg_h(TRACK, k) +: TAP_BITS];
        inter_target[k] = bank[cfg_g(TRACK, k) +: TAP_BITS];
      end
    end

    always_comb begin
      for (int j = 0; j < 4; j++) begin
        on_sum[b][j] = '0;
        inter_sum[b][j] = '0;
        for (int k = 0; k < 3; k++) begin
          if (own_level[j + 2 - k])
            on_sum[b][j] = on_sum[b][j] + (own_decided[j + 2 - k] ? 8'(on_target[k]) : -8'(on_target[k]));
          if (other_level[j + 2 - k])
            inter_sum[b][j] = inter_sum[b][j] + (other_decided[j + 2 - k] ? 8'(inter_target[k]) : -8'(inter_target[k]));
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      valid_q <= 1'b0;
    else
      valid_q <= fmt_valid;
  end

  always_ff @(posedge clk) begin
    on_sum_q <= on_sum[fmt_bank];
    inter_sum_q <= inter_sum[fmt_bank];
    sample_q <= fmt_sample;
    last_q <= fmt_last;
    beat_q <= fmt_beat;
    partner_q <= fmt_partner;
    bank_q <= fmt_bank;
    hard_q <= fmt_hard;
  end

  // stage 2: subtraction and sat_8
  always_ff @(posedge clk) begin
    if (!rst_n)
      res_valid <= 1'b0;
    else
      res_valid <= valid_q;
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      logic signed [9:0] difference;
      difference = 10'($signed(sample_q[7 * j +: SAMPLE_BITS])) - 10'(on_sum_q[j]) - 10'(inter_sum_q[j]);
      if (difference > 10'sd127)
        res_r[8 * j +: 8] <= 8'h7f;
      else if (difference < -10'sd128)
        res_r[8 * j +: 8] <= 8'h80;
      else
        res_r[8 * j +: 8] <= difference[7:0];
    end
    res_last <= last_q;
    res_beat <= beat_q;
    res_partner <= partner_q;
    res_bank <= bank_q;
    res_hard <= hard_q;
  end

endmodule
