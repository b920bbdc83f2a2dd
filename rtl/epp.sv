module epp #(
  parameter int JOINT_TYPES = 4,
  parameter int SCAN_CHAINS = 64
) (
  // clock and reset
  input  logic                   chclk,
  input  logic                   ch_rst_n,

  // detector, west
  input  logic                   det_valid,
  input  logic                   det_t0_first,
  input  logic [27:0]            det_t0_sample,
  input  logic [3:0]             det_t0_hard,
  input  logic [19:0]            det_t0_rel,
  input  logic                   det_t1_first,
  input  logic [27:0]            det_t1_sample,
  input  logic [3:0]             det_t1_hard,
  input  logic [19:0]            det_t1_rel,

  // ldpc decoder, east
  output logic                   ldpc_t0_valid,
  output logic                   ldpc_t0_first,
  output logic [3:0]             ldpc_t0_bits,
  output logic [19:0]            ldpc_t0_rel,
  output logic [1:0]             ldpc_t0_status,
  output logic                   ldpc_t1_valid,
  output logic                   ldpc_t1_first,
  output logic [3:0]             ldpc_t1_bits,
  output logic [19:0]            ldpc_t1_rel,
  output logic [1:0]             ldpc_t1_status,

  // write path, north to south
  input  logic [255:0]           wpn_data,
  input  logic [7:0]             wpn_side,
  output logic [255:0]           wps_data,
  output logic [7:0]             wps_side,

  // configuration ring, west
  input  logic                   ring_clk,
  input  logic                   ring_rst_n,
  input  logic                   ring_shift,
  input  logic                   ring_update,
  input  logic [7:0]             ring_din,
  output logic [7:0]             ring_dout,

  // scan, west
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

endmodule
