module epp_write_path (
  input  logic         clk,
  input  logic [255:0] north_data,
  input  logic [7:0]   north_side,
  output logic [255:0] south_data,
  output logic [7:0]   south_side
);

  logic [255:0] stage_data;
  logic [7:0]   stage_side;
  logic [255:0] south_data_n;
  logic [7:0]   south_side_n;

  // the south registers hold the complement, so that the library's inverting
  // flip-flops drive the ports with no inverter behind them
  always_ff @(posedge clk) begin
    stage_data <= north_data;
    stage_side <= north_side;
    south_data_n <= ~stage_data;
    south_side_n <= ~stage_side;
  end

  assign south_data = ~south_data_n;
  assign south_side = ~south_side_n;

endmodule
