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

  logic [cfg_bits(JOINT_TYPES)-1:0] bank;
  logic [1:0]                       own_history;
  logic [1:0]                       other_history;
  logic [5:0]                       own_level;
  logic [5:0]                       other_level;
  logic signed [5:0]                on_target [3];
  logic signed [5:0]                inter_target [3];
  logic [5:0]                       own_decided;
  logic [5:0]                       other_decided;
  logic [27:0]                      sample_q;
  logic                             valid_q;
  logic                             last_q;
  logic [5:0]                       beat_q;
  logic                             partner_q;
  logic                             bank_q;

  // decisions of the two previous bits of this codeword
  always_ff @(posedge clk) begin
    if (fmt_valid) begin
      own_history <= fmt_hard[3:2];
      other_history <= fmt_other_hard[3:2];
    end
  end

  // stage 1: targets of the beat's bank and bits i-2 .. i+3 in positions 0 .. 5,
  // where a decision that does not count is level 0
  assign bank = fmt_bank ? cfg_bank_b : cfg_bank_a;

  always_ff @(posedge clk) begin
    if (!rst_n)
      valid_q <= 1'b0;
    else
      valid_q <= fmt_valid;
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      on_target[k] <= bank[cfg_h(TRACK, k) +: TAP_BITS];
      inter_target[k] <= bank[cfg_g(TRACK, k) +: TAP_BITS];
    end
    own_decided <= {fmt_hard, own_history};
    other_decided <= {fmt_other_hard, other_history};
    own_level <= {4'b1111, fmt_first ? 2'b00 : 2'b11};
    other_level <= fmt_partner ? {4'b1111, fmt_first ? 2'b00 : 2'b11} : 6'b000000;
    sample_q <= fmt_sample;
    last_q <= fmt_last;
    beat_q <= fmt_beat;
    partner_q <= fmt_partner;
    bank_q <= fmt_bank;
  end

  // stage 2: y - sum of h[k] d[i-k] + g[k] d_o[i-k], then sat_8
  always_ff @(posedge clk) begin
    if (!rst_n)
      res_valid <= 1'b0;
    else
      res_valid <= valid_q;
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      logic signed [9:0] difference;
      difference = 10'($signed(sample_q[7 * j +: SAMPLE_BITS]));
      for (int k = 0; k < 3; k++) begin
        if (own_level[j + 2 - k])
          difference = difference + (own_decided[j + 2 - k] ? -10'(on_target[k]) : 10'(on_target[k]));
        if (other_level[j + 2 - k])
          difference = difference + (other_decided[j + 2 - k] ? -10'(inter_target[k]) : 10'(inter_target[k]));
      end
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
    res_hard <= own_decided[5:2];
  end

endmodule
