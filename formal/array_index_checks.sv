module deskew_index_check #(
  parameter int WORDS = 3
) (
  input logic       clk,
  input logic       rst_n,
  input logic [1:0] buffer_head,
  input logic [1:0] buffer_tail
);

  // the block is reset before use, so the check starts from the first reset cycle
  logic started = 1'b0;

  always_ff @(posedge clk)
    started <= 1'b1;

  always_comb
    if (!started)
      assume (!rst_n);

  always_comb
    if (started) begin
      head_in_range: assert (buffer_head < 2'(WORDS));
      tail_in_range: assert (buffer_tail < 2'(WORDS));
    end

endmodule

module formatter_index_check #(
  parameter int WINDOW = 4
) (
  input logic       clk,
  input logic       rst_n,
  input logic [2:0] select_tap
);

  logic started = 1'b0;

  always_ff @(posedge clk)
    started <= 1'b1;

  always_comb
    if (!started)
      assume (!rst_n);

  // tap n reads history entry n - 1, and the history holds WINDOW entries
  always_comb
    if (started)
      tap_in_range: assert (select_tap <= 3'(WINDOW));

endmodule

bind epp_deskew deskew_index_check #(.WORDS(BUFFER_WORDS)) u_index_check (
  .clk         (clk),
  .rst_n       (rst_n),
  .buffer_head (buffer_head),
  .buffer_tail (buffer_tail)
);

bind epp_formatter formatter_index_check #(.WINDOW(ALIGN_WINDOW)) u_index_check (
  .clk        (clk),
  .rst_n      (rst_n),
  .select_tap (select_tap)
);
