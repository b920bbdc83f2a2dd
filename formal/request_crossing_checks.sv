module request_crossing_top #(
  parameter int JOINT_TYPES = 4,
  parameter int PERIOD_EDGES = 4
) (
  input logic       step,
  input logic       chclk,
  input logic       ring_clk,
  input logic       ring_reset_pin_n,
  input logic       ring_shift,
  input logic       ring_update,
  input logic [7:0] ring_din,
  input logic       cfg_tag,
  input logic [1:0] frame_error
);

  logic       ch_rst_n;
  logic       ring_rst_n;
  logic       chclk_previous = 1'b1;
  logic       ring_clk_previous = 1'b1;
  logic       ring_rst_previous_n;
  logic       ring_update_previous;
  logic       edge_previous;
  logic       chclk_edge;
  logic       ring_edge;
  logic [2:0] chclk_since_ring = 3'(PERIOD_EDGES);
  logic [1:0] start_ring_edges = '0;
  logic [2:0] start_chclk_edges = '0;
  logic       settled = 1'b0;
  logic       update_sampled;
  logic       request_edge;
  logic       reset_edge;
  logic       copy_decision;
  logic [1:0] outstanding = '0;
  logic       copied = 1'b0;
  logic       reset_after_copy = 1'b0;

  epp_config_ring #(
    .JOINT_TYPES (JOINT_TYPES)
  ) u_ring (
    .chclk        (chclk),
    .ch_rst_n     (ch_rst_n),
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .ring_shift   (ring_shift),
    .ring_update  (ring_update),
    .ring_din     (ring_din),
    .ring_dout    (),
    .cfg_tag      (cfg_tag),
    .frame_error  (frame_error),
    .cfg_pending  (),
    .cfg_bank_sel (),
    .cfg_bank_a   (),
    .cfg_bank_b   (),
    .cfg_delay0   (),
    .cfg_delay1   ()
  );

  // the ring reset pin, free after power-on, through the block's own reset synchronizer
  epp_reset_sync u_ring_reset_sync (
    .clk        (ring_clk),
    .scan_en    (1'b0),
    .reset_in_n (ring_reset_pin_n),
    .reset_n    (ring_rst_n)
  );

  always_comb
    if (!settled)
      power_on_reset: assume (!ring_reset_pin_n);

  // the flops clocked by step are turned into flops of the solver's own time step by the script
  always_ff @(posedge step) begin
    chclk_previous <= chclk;
    ring_clk_previous <= ring_clk;
    ring_rst_previous_n <= ring_rst_n;
    ring_update_previous <= ring_update;
    edge_previous <= chclk_edge || ring_edge;
  end

  assign chclk_edge = chclk && !chclk_previous;
  assign ring_edge = ring_clk && !ring_clk_previous;

  // clocks
  always_ff @(posedge step)
    if (ring_edge)
      chclk_since_ring <= '0;
    else if (chclk_edge && chclk_since_ring != 3'(PERIOD_EDGES))
      chclk_since_ring <= chclk_since_ring + 1'b1;

  // every ring_clk period holds at least PERIOD_EDGES rising chclk edges (the two clocks give 14),
  // and every second step at least has a rising edge, so that induction meets no long idle run
  always_comb begin
    if (ring_edge)
      ring_period: assume (chclk_since_ring == 3'(PERIOD_EDGES));
    no_idle_steps: assume (chclk_edge || ring_edge || edge_previous);
  end

  // power-on: both resets low, chclk released once the toggle has cleared and crossed
  always_ff @(posedge step) begin
    if (ring_edge && start_ring_edges != 2'd2)
      start_ring_edges <= start_ring_edges + 1'b1;
    if (chclk_edge && start_ring_edges == 2'd2 && start_chclk_edges != 3'd4)
      start_chclk_edges <= start_chclk_edges + 1'b1;
    if (start_chclk_edges == 3'd4)
      settled <= 1'b1;
  end

  assign ch_rst_n = settled;

  // requests not yet copied. The shadow clears at a ring_clk edge that sees the ring reset, so a
  // request still in flight there counts as dropped and may no longer be copied.
  assign request_edge = ring_edge && ring_rst_previous_n && ring_update_previous && !update_sampled;
  assign reset_edge = ring_edge && !ring_rst_previous_n;
  assign copy_decision = chclk_edge && u_ring.copy_pulse;

  always_ff @(posedge step) begin
    if (ring_edge)
      update_sampled <= ring_update_previous;
    if (reset_edge)
      outstanding <= '0;
    else if (request_edge && !copy_decision && outstanding != 2'd3)
      outstanding <= outstanding + 1'b1;
    else if (copy_decision && !request_edge && outstanding != 2'd0)
      outstanding <= outstanding - 1'b1;
  end

  always_comb
    copy_follows_request: assert (!copy_decision || outstanding != 2'd0);

  // reachability: a copy, a ring reset and a copy of a later request
  always_ff @(posedge step) begin
    if (copy_decision)
      copied <= 1'b1;
    if (reset_edge && copied)
      reset_after_copy <= 1'b1;
  end

  always_comb
    copy_after_ring_reset: cover (copy_decision && reset_after_copy);

  // induction aids: a stopped ring_clk can hold these states for any number of steps
  always_comb begin
    toggle_clear_at_release: assert (u_ring.reset_previous_n || !ring_rst_n || !u_ring.request_toggle);
    reset_sync_order: assert (u_ring_reset_sync.first_stage || !ring_rst_n);
    reset_seen_before_release: assert (!u_ring_reset_sync.first_stage || ring_rst_n || !u_ring.reset_previous_n);
    power_on_order: assert (!settled || (start_ring_edges == 2'd2 && start_chclk_edges == 3'd4));
    if (start_ring_edges != 2'd0 && !ring_edge)
      update_history_agrees: assert (update_sampled == u_ring.update_previous);
  end

endmodule
