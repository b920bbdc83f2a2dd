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
  output logic [89:0]                      mf_m,
  output logic [8:0]                       mf_hard
);

  // positions 4b to 4b+3 of a beat are positions 4 to 7 of the beat before,
  // so only positions from 4 up are computed; 4 to 7 are also kept for the
  // next beat, and the lead window fills them ahead of beat 0
  localparam int FRESH = POSITIONS > 8 ? POSITIONS - 4 : 4;

  logic signed [5:0]        own_tap [2][3];
  logic signed [5:0]        other_tap [2][3];
  logic signed [13:0]       own_product [FRESH][3];
  logic signed [13:0]       other_product [FRESH][3];
  logic                     valid_q;
  logic                     lead_q;
  logic                     last_q;
  logic [5:0]               beat_q;
  logic                     partner_q;
  logic                     bank_q;
  logic [FRESH-1:0]         hard_q;
  logic [9:0]               fresh [FRESH];
  logic [39:0]              carry_m;
  logic [3:0]               carry_hard;
  logic                     carry_partner;
  logic                     carry_bank;
  logic [10*POSITIONS-1:0]  filtered;
  logic [POSITIONS-1:0]     hard_out;

  always_comb begin
    for (int copy = 0; copy < 2; copy++) begin
      for (int k = 0; k < 3; k++) begin
        own_tap[copy][k] = win_own_tap[copy][6 * k +: TAP_BITS];
        other_tap[copy][k] = win_other_tap[copy][6 * k +: TAP_BITS];
      end
    end
  end

  // stage 1: products, registered apart to keep their sum out of this cycle
  always_ff @(posedge clk) begin
    for (int f = 0; f < FRESH; f++) begin
      for (int k = 0; k < 3; k++) begin
        own_product[f][k] <= 14'(own_tap[2 * f / FRESH][k] * $signed(win_r[8 * (4 + f + k) +: RESIDUAL_BITS]));
        other_product[f][k] <= 14'(other_tap[2 * f / FRESH][k] * $signed(win_other_r[8 * (4 + f + k) +: RESIDUAL_BITS]));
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

  // stage 2: total, >>> 4 and sat_10; the other track's products count only
  // with a partner
  always_comb begin
    for (int f = 0; f < FRESH; f++) begin
      logic signed [15:0] total;
      logic signed [11:0] scaled;
      total = '0;
      for (int k = 0; k < 3; k++) begin
        total = total + 16'(own_product[f][k]);
        if (partner_q)
          total = total + 16'(other_product[f][k]);
      end
      scaled = 12'(total >>> 4);
      if (scaled > 12'sd511)
        fresh[f] = 10'h1ff;
      else if (scaled < -12'sd512)
        fresh[f] = 10'h200;
      else
        fresh[f] = scaled[9:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      mf_valid <= 1'b0;
    else
      mf_valid <= valid_q;
  end

  // the second flushed window is all past bit 255 from position 4 up, and
  // takes its codeword's flags from the carried beat
  always_ff @(posedge clk) begin
    if (valid_q && last_q) begin
      filtered <= (10 * POSITIONS)'(carry_m);
      hard_out <= POSITIONS'(carry_hard);
      mf_beat <= 6'd63;
      mf_partner <= carry_partner;
      mf_bank <= carry_bank;
    end else begin
      filtered[39:0] <= carry_m;
      hard_out[3:0] <= carry_hard;
      for (int p = 4; p < POSITIONS; p++) begin
        filtered[10 * p +: FILTER_BITS] <= fresh[p - 4];
        hard_out[p] <= hard_q[p - 4];
      end
      mf_beat <= beat_q;
      mf_partner <= partner_q;
      mf_bank <= bank_q;
    end
    mf_last <= last_q;
  end

  always_ff @(posedge clk) begin
    if ((valid_q && !last_q) || lead_q) begin
      for (int f = 0; f < 4; f++)
        carry_m[10 * f +: FILTER_BITS] <= fresh[f];
      carry_hard <= hard_q[3:0];
      carry_partner <= partner_q;
      carry_bank <= bank_q;
    end
  end

  // positions from POSITIONS up are 0, because the metric unit does not read them
  assign mf_m = 90'(filtered);
  assign mf_hard = 9'(hard_out);

endmodule
