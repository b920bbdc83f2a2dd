module epp_reset_sync (
  input  logic clk,
  input  logic scan_en,
  input  logic reset_in_n,
  output logic reset_n
);

  logic clear_n;
  logic first_stage;

  // scan_en holds the clear off, so that shifting through these flops does not depend on the reset pin
  assign clear_n = reset_in_n | scan_en;

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      first_stage <= 1'b0;
      reset_n <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      reset_n <= first_stage;
    end
  end

endmodule
