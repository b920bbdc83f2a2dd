module epp_input (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           det_valid,
  input  logic                           det_t0_first,
  input  logic [27:0]                    det_t0_sample,
  input  logic [3:0]                     det_t0_hard,
  input  logic [19:0]                    det_t0_rel,
  input  logic                           det_t1_first,
  input  logic [27:0]                    det_t1_sample,
  input  logic [3:0]                     det_t1_hard,
  input  logic [19:0]                    det_t1_rel,
  output logic                           in_valid,
  output logic [epp_pkg::DESKEW_BEAT_BITS-1:0] in_beat0,
  output logic [epp_pkg::DESKEW_BEAT_BITS-1:0] in_beat1
);

  // a beat is taken only once the synchronized reset has been high at the previous edge
  always_ff @(posedge clk) begin
    if (!rst_n)
      in_valid <= 1'b0;
    else
      in_valid <= det_valid;
  end

  // beat layout: first, reliabilities, decisions, samples
  always_ff @(posedge clk) begin
    in_beat0 <= {det_t0_first, det_t0_rel, det_t0_hard, det_t0_sample};
    in_beat1 <= {det_t1_first, det_t1_rel, det_t1_hard, det_t1_sample};
  end

endmodule
