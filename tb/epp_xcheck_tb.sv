`timescale 1ns/1ps

module epp_xcheck_tb;

  localparam real CH_HALF_NS = 0.3448;
  localparam real RING_HALF_NS = 5.0;
  localparam int SCAN_CHAINS = 64;
  localparam int SETTLE_CYCLES = 4;
  localparam int WATCH_CYCLES = 400;

  logic                   chclk = 1'b0;
  logic                   ch_rst_n = 1'b1;
  logic                   det_valid = 1'b0;
  logic                   det_t0_first = 1'b0;
  logic [27:0]            det_t0_sample = '0;
  logic [3:0]             det_t0_hard = '0;
  logic [19:0]            det_t0_rel = '0;
  logic                   det_t1_first = 1'b0;
  logic [27:0]            det_t1_sample = '0;
  logic [3:0]             det_t1_hard = '0;
  logic [19:0]            det_t1_rel = '0;
  logic                   ldpc_t0_valid;
  logic                   ldpc_t0_first;
  logic [3:0]             ldpc_t0_bits;
  logic [19:0]            ldpc_t0_rel;
  logic [1:0]             ldpc_t0_status;
  logic                   ldpc_t1_valid;
  logic                   ldpc_t1_first;
  logic [3:0]             ldpc_t1_bits;
  logic [19:0]            ldpc_t1_rel;
  logic [1:0]             ldpc_t1_status;
  logic [255:0]           wpn_data = '0;
  logic [7:0]             wpn_side = '0;
  logic [255:0]           wps_data;
  logic [7:0]             wps_side;
  logic                   ring_clk = 1'b0;
  logic                   ring_rst_n = 1'b1;
  logic                   ring_shift = 1'b0;
  logic                   ring_update = 1'b0;
  logic [7:0]             ring_din = '0;
  logic [7:0]             ring_dout;
  logic                   scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  epp dut (
    .chclk          (chclk),
    .ch_rst_n       (ch_rst_n),
    .det_valid      (det_valid),
    .det_t0_first   (det_t0_first),
    .det_t0_sample  (det_t0_sample),
    .det_t0_hard    (det_t0_hard),
    .det_t0_rel     (det_t0_rel),
    .det_t1_first   (det_t1_first),
    .det_t1_sample  (det_t1_sample),
    .det_t1_hard    (det_t1_hard),
    .det_t1_rel     (det_t1_rel),
    .ldpc_t0_valid  (ldpc_t0_valid),
    .ldpc_t0_first  (ldpc_t0_first),
    .ldpc_t0_bits   (ldpc_t0_bits),
    .ldpc_t0_rel    (ldpc_t0_rel),
    .ldpc_t0_status (ldpc_t0_status),
    .ldpc_t1_valid  (ldpc_t1_valid),
    .ldpc_t1_first  (ldpc_t1_first),
    .ldpc_t1_bits   (ldpc_t1_bits),
    .ldpc_t1_rel    (ldpc_t1_rel),
    .ldpc_t1_status (ldpc_t1_status),
    .wpn_data       (wpn_data),
    .wpn_side       (wpn_side),
    .wps_data       (wps_data),
    .wps_side       (wps_side),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_shift     (ring_shift),
    .ring_update    (ring_update),
    .ring_din       (ring_din),
    .ring_dout      (ring_dout),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // chclk starts with its first reset, so that no chclk edge meets the
  // domain's unknown start while the ring is reset alone
  logic ch_running = 1'b0;
  always #(CH_HALF_NS) chclk = ch_running ? ~chclk : 1'b0;
  always #(RING_HALF_NS) ring_clk = ~ring_clk;

  // watched outputs
  logic ch_watch = 1'b0;
  logic ring_watch = 1'b0;
  int   errors = 0;

  wire [7:0] ch_controls = {ldpc_t1_status, ldpc_t1_first, ldpc_t1_valid,
                            ldpc_t0_status, ldpc_t0_first, ldpc_t0_valid};

  always @(negedge chclk)
    if (ch_watch && $isunknown(ch_controls)) begin
      errors++;
      if (errors <= 10)
        $error("t=%0t ldpc controls unknown: t1 status %b first %b valid %b, t0 status %b first %b valid %b",
               $time, ldpc_t1_status, ldpc_t1_first, ldpc_t1_valid,
               ldpc_t0_status, ldpc_t0_first, ldpc_t0_valid);
    end

  always @(negedge ring_clk)
    if (ring_watch && $isunknown(ring_dout)) begin
      errors++;
      if (errors <= 10)
        $error("t=%0t ring_dout unknown: %b", $time, ring_dout);
    end

  // detector traffic
  // Known data with a first marker every 64 beats, so that a reset meets
  // codewords in flight.
  int beat = 0;
  logic traffic = 1'b0;
  always @(posedge chclk) begin
    #0.05;
    det_valid <= traffic;
    if (traffic) begin
      det_t0_first <= (beat % 64) == 0;
      det_t1_first <= (beat % 64) == 0;
      det_t0_sample <= {$urandom, $urandom};
      det_t1_sample <= {$urandom, $urandom};
      det_t0_hard <= $urandom;
      det_t1_hard <= $urandom;
      det_t0_rel <= $urandom;
      det_t1_rel <= $urandom;
      beat++;
    end
  end

  task automatic ch_cycles(int count);
    repeat (count) @(posedge chclk);
  endtask

  task automatic ring_cycles(int count);
    repeat (count) @(posedge ring_clk);
  endtask

  initial begin
    // ring domain alone, from the unknown start
    // ring_dout is 0 from the first ring_clk edge in reset; after release it carries
    // chclk status, which is not yet reset, so it is watched from the next step.
    #1.3;
    ring_rst_n = 1'b0;
    ring_cycles(SETTLE_CYCLES);
    ring_watch = 1'b1;
    ring_cycles(4);
    ring_watch = 1'b0;
    ring_rst_n = 1'b1;
    ring_cycles(2);

    // chclk domain alone
    ch_rst_n = 1'b0;
    ch_running = 1'b1;
    ch_cycles(SETTLE_CYCLES);
    ch_watch = 1'b1;
    ch_cycles(16);
    ch_rst_n = 1'b1;
    ring_cycles(SETTLE_CYCLES);
    ring_watch = 1'b1;
    ch_cycles(WATCH_CYCLES);

    // chclk domain alone in mid-traffic
    traffic = 1'b1;
    ch_cycles(300);
    ch_watch = 1'b0;
    ch_rst_n = 1'b0;
    ch_cycles(SETTLE_CYCLES);
    ch_watch = 1'b1;
    ch_cycles(8);
    ch_rst_n = 1'b1;
    ch_cycles(WATCH_CYCLES);

    // ring domain alone in mid-traffic
    ring_watch = 1'b0;
    ring_rst_n = 1'b0;
    ring_cycles(SETTLE_CYCLES);
    ring_watch = 1'b1;
    ring_cycles(4);
    ring_rst_n = 1'b1;
    ring_cycles(20);
    traffic = 1'b0;
    ch_cycles(WATCH_CYCLES);

    if (errors == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL %0d", errors);
    $finish;
  end

endmodule
