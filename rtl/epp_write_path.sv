module epp_write_path (
  input  logic         clk,
  input  logic [255:0] north_data,
  input  logic [7:0]   north_side,
  output logic [255:0] south_data,
  output logic [7:0]   south_side
);

  logic [255:0] stage_data;
  logic [7:0]   stage_side;

  always_ff @(posedge clk) begin
    stage_data <= north_data;
    stage_side <= north_side;
    south_data <= stage_data;
    south_side <= stage_side;
  end

endmodule
