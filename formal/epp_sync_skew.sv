module epp_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] first_stage;
  logic [WIDTH-1:0] sampled;

  // left undriven, so that the solver picks how each bit resolves at every edge
  logic [WIDTH-1:0] resolve_old;

  // a bit that changed since the previous edge may resolve to its old value at the first flop, so
  // each bit reaches q two or three edges after it changes, independently of the other bits
  always_ff @(posedge clk) begin
    sampled <= d;
    for (int i = 0; i < WIDTH; i++)
      first_stage[i] <= (d[i] != sampled[i] && resolve_old[i]) ? sampled[i] : d[i];
    q <= first_stage;
  end

endmodule
