module epp_event_metric
  import epp_pkg::*;
#(
  parameter int TRACK = 0,
  parameter int POSITIONS = 4,
  parameter int JOINT_TYPES = 4
) (
  input  logic                                         clk,
  input  logic                                         rst_n,
  // each unit takes its own fields of the full banks
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [cfg_bits(JOINT_TYPES)-1:0]             cfg_bank_a,
  input  logic [cfg_bits(JOINT_TYPES)-1:0]             cfg_bank_b,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                                         mf_valid,
  input  logic [5:0]                                   mf_beat,
  input  logic                                         mf_last,
  input  logic                                         mf_partner,
  input  logic                                         mf_bank,
  // lane 0 reads positions 4b to 4b+6 only
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [98:0]                                  mf_m,
  input  logic [8:0]                                   mf_hard,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                                         met_valid,
  output logic [5:0]                                   met_beat,
  output logic                                         met_last,
  output logic                                         met_partner,
  output logic                                         met_bank,
  output logic [3:0]                                   met_hard,
  output logic [POSITIONS-1:0]                         met_next_hard,
  output logic [POSITIONS*EVENT_TYPES*METRIC_BITS-1:0] met_lambda,
  output logic [POSITIONS*EVENT_TYPES-1:0]             met_cand
);

  localparam int TERMS = POSITIONS + 3;

  logic                    s1_valid;
  logic [5:0]              s1_beat;
  logic                    s1_last;
  logic                    s1_partner;
  logic                    s1_bank;
  logic [POSITIONS-1:0]    s1_hard;
  logic                    s1_beat62;
  logic                    s1_beat63;
  logic signed [10:0]      term [TERMS];
  logic [POSITIONS*EVENT_TYPES-1:0][12:0] s1_sum;
  logic [POSITIONS*EVENT_TYPES-1:0] s1_cand;
  logic [cfg_bits(JOINT_TYPES)-1:0] bank;
  logic [EVENT_TYPES-1:0][ENERGY_BITS-1:0] s1_energy;
  logic [EVENT_TYPES-1:0][1:0][ENERGY_BITS-1:0] s1_energy_end;

  // stage 1: sums of -d*m over each mask and candidate checks
  always_ff @(posedge clk) begin
    if (!rst_n)
      s1_valid <= 1'b0;
    else
      s1_valid <= mf_valid;
  end

  always_ff @(posedge clk) begin
    s1_beat <= mf_beat;
    s1_last <= mf_last;
    s1_partner <= mf_partner;
    s1_bank <= mf_bank;
    s1_hard <= mf_hard[POSITIONS-1:0];
    s1_beat62 <= mf_beat == 6'd62;
    s1_beat63 <= mf_beat == 6'd63;
  end

  // the filter gives -d*m at each position
  for (genvar k = 0; k < TERMS; k++) begin : g_term
    assign term[k] = mf_m[(FILTER_BITS+1)*k +: FILTER_BITS+1];
  end

  // energies of the beat's bank, selected a stage ahead of the subtraction
  assign bank = mf_bank ? cfg_bank_b : cfg_bank_a;

  always_ff @(posedge clk) begin
    for (int e = 0; e < EVENT_TYPES; e++) begin
      s1_energy[e] <= bank[cfg_energy(TRACK, e) +: ENERGY_BITS];
      for (int n = 0; n < 2; n++)
        s1_energy_end[e][n] <= bank[cfg_energy_end(TRACK, e, n) +: ENERGY_BITS];
    end
  end

  // a candidate is dropped when its last flipped bit passes 255 or a polarity fails
  for (genvar j = 0; j < POSITIONS; j++) begin : g_check
    for (genvar e = 0; e < EVENT_TYPES; e++) begin : g_type
      localparam logic [3:0] MASK = event_mask(e);
      localparam int LAST62 = 248 + j + event_last(e);
      localparam int LAST63 = 252 + j + event_last(e);
      logic polarity;
      logic in_codeword;
      logic signed [12:0] sum;

      always_comb begin
        polarity = 1'b1;
        for (int k = 0; k < 3; k++)
          if (MASK[k] && MASK[k + 1] && mf_hard[j + k] == mf_hard[j + k + 1])
            polarity = 1'b0;
      end

      assign in_codeword = !((LAST62 > 255 && mf_beat == 6'd62) || (LAST63 > 255 && mf_beat == 6'd63));

      always_comb begin
        sum = '0;
        for (int k = 0; k < 4; k++)
          if (MASK[k])
            sum = sum + 13'(term[j + k]);
      end

      always_ff @(posedge clk) begin
        s1_cand[j*EVENT_TYPES + e] <= mf_valid && polarity && in_codeword;
        s1_sum[j*EVENT_TYPES + e] <= sum;
      end
    end
  end

  // stage 2: energy, saturation

  for (genvar j = 0; j < POSITIONS; j++) begin : g_metric
    for (genvar e = 0; e < EVENT_TYPES; e++) begin : g_type
      localparam int LAST62 = 248 + j + event_last(e);
      localparam int LAST63 = 252 + j + event_last(e);
      localparam bit END0_62 = LAST62 == 254;
      localparam bit END1_62 = LAST62 == 255;
      localparam bit END0_63 = LAST63 == 254;
      localparam bit END1_63 = LAST63 == 255;
      logic [ENERGY_BITS-1:0] energy;
      logic signed [12:0]     sum;
      logic signed [11:0]     lambda;

      always_comb begin
        if ((END1_62 && s1_beat62) || (END1_63 && s1_beat63))
          energy = s1_energy_end[e][1];
        else if ((END0_62 && s1_beat62) || (END0_63 && s1_beat63))
          energy = s1_energy_end[e][0];
        else
          energy = s1_energy[e];
      end

      assign sum = signed'(s1_sum[j*EVENT_TYPES + e]) - 13'(signed'({1'b0, energy}));

      always_comb begin
        if (sum > 13'sd2047)
          lambda = 12'sd2047;
        else if (sum < -13'sd2048)
          lambda = -12'sd2048;
        else
          lambda = sum[11:0];
      end

      always_ff @(posedge clk)
        met_lambda[(j*EVENT_TYPES + e)*METRIC_BITS +: METRIC_BITS] <= lambda;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      met_valid <= 1'b0;
    else
      met_valid <= s1_valid;
  end

  always_ff @(posedge clk) begin
    met_beat <= s1_beat;
    met_last <= s1_last;
    met_partner <= s1_partner;
    met_bank <= s1_bank;
    met_hard <= s1_hard[3:0];
    met_cand <= s1_cand;
  end

  // decisions of the beat in stage 1, for the matrix's sign registers
  assign met_next_hard = s1_hard;

endmodule
