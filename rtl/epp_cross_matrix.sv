module epp_cross_matrix
  import epp_pkg::*;
#(
  parameter int JOINT_TYPES = 4,
  localparam int CANDIDATES = JOINT_TYPES * JOINT_TYPES * 5 * 4
) (
  input  logic                               clk,
  // each unit takes its own fields of the full banks
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [cfg_bits(JOINT_TYPES)-1:0]   cfg_bank_a,
  input  logic [cfg_bits(JOINT_TYPES)-1:0]   cfg_bank_b,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                               mf_t0_bank,
  input  logic [5:0]                         mf_t0_beat,
  input  logic                               met_t1_valid,
  input  logic [5:0]                         met_t0_beat,
  // types from JOINT_TYPES up take no part in joint candidates
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [4*EVENT_TYPES*METRIC_BITS-1:0] met_t0_lambda,
  input  logic [4*EVENT_TYPES-1:0]           met_t0_cand,
  input  logic [3:0]                         met_t0_next_hard,
  input  logic [6*EVENT_TYPES*METRIC_BITS-1:0] met_t1_lambda,
  input  logic [6*EVENT_TYPES-1:0]           met_t1_cand,
  input  logic [3:0]                         met_t1_hard,
  input  logic [5:0]                         met_t1_next_hard,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [CANDIDATES*METRIC_BITS-1:0]  joint_metric,
  output logic [CANDIDATES-1:0]              joint_cand
);

  localparam int J = JOINT_TYPES;

  logic [2*J*METRIC_BITS-1:0] history_lambda;
  logic [2*J-1:0]             history_cand;
  logic [1:0]                 history_hard;
  logic [1:0]                 next_history_hard;
  logic                       beat0;
  logic                       ahead_bank;
  logic                       ahead_beat62;
  logic                       ahead_beat63;
  logic [J*J*5-1:0][CROSS_BITS-1:0] cross_energy_q;
  logic [J*J*3-1:0][CROSS_BITS-1:0] cross_energy_end0_q;
  logic [J*J-1:0][CROSS_BITS-1:0]   cross_energy_end1_q;

  // track 1 positions 4b+2 and 4b+3 become 4b-2 and 4b-1 of the next beat
  always_ff @(posedge clk) begin
    if (met_t1_valid) begin
      for (int k = 0; k < 2; k++) begin
        for (int q = 0; q < J; q++) begin
          history_lambda[(k*J + q)*METRIC_BITS +: METRIC_BITS] <= met_t1_lambda[((k + 2)*EVENT_TYPES + q)*METRIC_BITS +: METRIC_BITS];
          history_cand[k*J + q] <= met_t1_cand[(k + 2)*EVENT_TYPES + q];
        end
      end
    end
  end

  // track 1 decisions at 4b-2 and 4b-1 for the beat in the metric unit's first stage
  assign next_history_hard = met_t1_valid ? met_t1_hard[3:2] : history_hard;

  always_ff @(posedge clk)
    history_hard <= next_history_hard;

  assign beat0 = met_t0_beat == 6'd0;

  // the bank and the end flags are taken from the filter output one stage ahead of the
  // metrics, so that the cross-energies of the beat's bank are registered when its metrics
  // arrive; a bank select in the adder's cycle leaves too little time for the sum
  always_ff @(posedge clk) begin
    ahead_bank <= mf_t0_bank;
    ahead_beat62 <= mf_t0_beat == 6'd62;
    ahead_beat63 <= mf_t0_beat == 6'd63;
    for (int x = 0; x < J*J*5; x++)
      cross_energy_q[x] <= ahead_bank ? cfg_bank_b[cfg_cross(J, x) +: CROSS_BITS] : cfg_bank_a[cfg_cross(J, x) +: CROSS_BITS];
    for (int y = 0; y < J*J*3; y++)
      cross_energy_end0_q[y] <= ahead_bank ? cfg_bank_b[cfg_cross_end0(J, y) +: CROSS_BITS] : cfg_bank_a[cfg_cross_end0(J, y) +: CROSS_BITS];
    for (int z = 0; z < J*J; z++)
      cross_energy_end1_q[z] <= ahead_bank ? cfg_bank_b[cfg_cross_end1(J, z) +: CROSS_BITS] : cfg_bank_a[cfg_cross_end1(J, z) +: CROSS_BITS];
  end

  // candidate c = joint index * 4 + j, track 0 at 4b+j and track 1 at 4b+j+d
  for (genvar p = 0; p < J; p++) begin : g_p
    for (genvar q = 0; q < J; q++) begin : g_q
      for (genvar d = -2; d <= 2; d++) begin : g_d
        localparam int INDEX = joint_index(J, p, q, d);
        localparam int DELTA = d + event_last(q) - event_last(p);
        for (genvar j = 0; j < 4; j++) begin : g_j
          localparam int C = INDEX * 4 + j;
          localparam int K = j + d;
          localparam int LAST0_62 = 248 + j + event_last(p);
          localparam int LAST1_62 = 248 + K + event_last(q);
          localparam int LAST0_63 = 252 + j + event_last(p);
          localparam int LAST1_63 = 252 + K + event_last(q);
          localparam int EARLIER62 = LAST0_62 < LAST1_62 ? LAST0_62 : LAST1_62;
          localparam int EARLIER63 = LAST0_63 < LAST1_63 ? LAST0_63 : LAST1_63;
          localparam bit END0_62 = EARLIER62 == 254 && DELTA >= -1 && DELTA <= 1;
          localparam bit END0_63 = EARLIER63 == 254 && DELTA >= -1 && DELTA <= 1;
          localparam bit END1_62 = EARLIER62 == 255 && DELTA == 0;
          localparam bit END1_63 = EARLIER63 == 255 && DELTA == 0;
          logic signed [11:0] lambda0;
          logic signed [11:0] lambda1;
          logic               cand1;
          logic               next_hard1;
          logic               agree;
          logic signed [10:0] cross_energy;
          logic signed [10:0] charge;
          logic signed [13:0] sum;

          assign lambda0 = met_t0_lambda[(j*EVENT_TYPES + p)*METRIC_BITS +: METRIC_BITS];

          if (K < 0) begin : g_history
            assign lambda1 = history_lambda[((K + 2)*J + q)*METRIC_BITS +: METRIC_BITS];
            assign cand1 = history_cand[(K + 2)*J + q] && !beat0;
            assign next_hard1 = next_history_hard[K + 2];
          end else begin : g_current
            assign lambda1 = met_t1_lambda[(K*EVENT_TYPES + q)*METRIC_BITS +: METRIC_BITS];
            assign cand1 = met_t1_cand[K*EVENT_TYPES + q];
            assign next_hard1 = met_t1_next_hard[K];
          end

          // earlier last flipped bit 254 or 255; a candidate reaches it in one beat at most, since
          // the two end beats are four bits apart, so one end value and one select serve it
          if (END0_62 || END0_63) begin : g_end0
            logic end_copy;

            always_ff @(posedge clk)
              end_copy <= END0_62 ? ahead_beat62 : ahead_beat63;

            assign cross_energy = end_copy ? cross_energy_end0_q[cross_end0_index(J, p, q, DELTA)] : cross_energy_q[INDEX];
          end else if (END1_62 || END1_63) begin : g_end1
            logic end_copy;

            always_ff @(posedge clk)
              end_copy <= END1_62 ? ahead_beat62 : ahead_beat63;

            assign cross_energy = end_copy ? cross_energy_end1_q[p*J + q] : cross_energy_q[INDEX];
          end else begin : g_inner
            assign cross_energy = cross_energy_q[INDEX];
          end

          // The sign is registered per candidate from the decisions a stage ahead, and X is
          // subtracted as its complement and a carry-in, so that the cross-energy's path gains one
          // gate and the lambdas' path none.
          always_ff @(posedge clk)
            agree <= met_t0_next_hard[j] == next_hard1;

          assign charge = agree ? ~cross_energy : cross_energy;
          assign sum = 14'(lambda0) + 14'(lambda1) + 14'(charge) + 14'(signed'({1'b0, agree}));

          always_ff @(posedge clk) begin
            joint_metric[C*METRIC_BITS +: METRIC_BITS] <= sum > 14'sd2047 ? 12'sd2047 : sum < -14'sd2048 ? -12'sd2048 : sum[11:0];
            joint_cand[C] <= met_t0_cand[j*EVENT_TYPES + p] && cand1;
          end
        end
      end
    end
  end

endmodule
