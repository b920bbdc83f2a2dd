module epp_config_ring
  import epp_pkg::*;
#(
  parameter int JOINT_TYPES = 4
) (
  input  logic                             chclk,
  input  logic                             ch_rst_n,
  input  logic                             ring_clk,
  input  logic                             ring_rst_n,
  input  logic                             ring_shift,
  input  logic                             ring_update,
  input  logic [7:0]                       ring_din,
  output logic [7:0]                       ring_dout,
  input  logic                             cfg_tag,
  input  logic [1:0]                       frame_error,
  output logic                             cfg_pending,
  output logic                             cfg_bank_sel,
  output logic [cfg_bits(JOINT_TYPES)-1:0] cfg_bank_a,
  output logic [cfg_bits(JOINT_TYPES)-1:0] cfg_bank_b,
  output logic [DELAY_BITS-1:0]            cfg_delay0,
  output logic [DELAY_BITS-1:0]            cfg_delay1
);

  localparam int BYTES = cfg_ring_bytes(JOINT_TYPES);
  localparam int BANK_BITS = cfg_bits(JOINT_TYPES);
  localparam int CROSS_ENTRIES = 5 * JOINT_TYPES * JOINT_TYPES;
  localparam int CROSS_END0_ENTRIES = 3 * JOINT_TYPES * JOINT_TYPES;
  localparam int CROSS_END1_ENTRIES = JOINT_TYPES * JOINT_TYPES;
  localparam int ENABLE_COPIES = 8;

  logic [8*BYTES-1:0]      shadow;
  logic [BANK_BITS-1:0]    shadow_bank;
  logic [DELAY_BITS-1:0]   shadow_delay [2];

  logic                    update_previous;
  logic                    request;
  logic                    request_toggle;
  logic                    reset_previous_n;
  logic [4:0]              status_ring;

  logic                    toggle_sync;
  logic                    ring_live;
  logic                    toggle_seen;
  logic                    copy_pulse;
  logic                    accept;
  logic                    reject;
  logic                    copy_write;
  logic [ENABLE_COPIES-1:0] copy_enable_a;
  logic [ENABLE_COPIES-1:0] copy_enable_b;
  logic                    busy;
  logic [5:0]              busy_count;
  logic                    rejected;
  logic [1:0]              framing;

  // byte k of the chain
  function automatic logic [7:0] chain_byte(input logic [8*BYTES-1:0] chain, input int k);
    return chain[8*k +: 8];
  endfunction

  function automatic logic [15:0] chain_pair(input logic [8*BYTES-1:0] chain, input int k);
    return {chain[8*(k+1) +: 8], chain[8*k +: 8]};
  endfunction

  // register map onto the bank layout
  always_comb begin
    shadow_bank = '0;
    for (int t = 0; t < 2; t++) begin
      for (int k = 0; k < 3; k++) begin
        shadow_bank[cfg_h(t, k) +: TAP_BITS] = chain_byte(shadow, 62 * t + k)[TAP_BITS-1:0];
        shadow_bank[cfg_g(t, k) +: TAP_BITS] = chain_byte(shadow, 62 * t + 3 + k)[TAP_BITS-1:0];
        shadow_bank[cfg_f(t, k) +: TAP_BITS] = chain_byte(shadow, 62 * t + 6 + k)[TAP_BITS-1:0];
        shadow_bank[cfg_c(t, k) +: TAP_BITS] = chain_byte(shadow, 62 * t + 9 + k)[TAP_BITS-1:0];
      end
      for (int e = 0; e < EVENT_TYPES; e++) begin
        shadow_bank[cfg_energy(t, e) +: ENERGY_BITS] = chain_pair(shadow, 62 * t + 12 + 2 * e)[ENERGY_BITS-1:0];
        for (int n = 0; n < 2; n++)
          shadow_bank[cfg_energy_end(t, e, n) +: ENERGY_BITS] = chain_pair(shadow, 62 * t + 28 + 4 * e + 2 * n)[ENERGY_BITS-1:0];
      end
      shadow_delay[t] = chain_pair(shadow, 62 * t + 60)[DELAY_BITS-1:0];
    end
    shadow_bank[CFG_T_SINGLE +: THRESHOLD_BITS] = chain_pair(shadow, 124)[THRESHOLD_BITS-1:0];
    shadow_bank[CFG_T_DOUBLE +: THRESHOLD_BITS] = chain_pair(shadow, 126)[THRESHOLD_BITS-1:0];
    for (int x = 0; x < CROSS_ENTRIES; x++)
      shadow_bank[cfg_cross(JOINT_TYPES, x) +: CROSS_BITS] = chain_pair(shadow, 128 + 2 * x)[CROSS_BITS-1:0];
    for (int y = 0; y < CROSS_END0_ENTRIES; y++)
      shadow_bank[cfg_cross_end0(JOINT_TYPES, y) +: CROSS_BITS] = chain_pair(shadow, 128 + 2 * CROSS_ENTRIES + 2 * y)[CROSS_BITS-1:0];
    for (int z = 0; z < CROSS_END1_ENTRIES; z++)
      shadow_bank[cfg_cross_end1(JOINT_TYPES, z) +: CROSS_BITS] = chain_pair(shadow, 128 + 2 * (CROSS_ENTRIES + CROSS_END0_ENTRIES) + 2 * z)[CROSS_BITS-1:0];
  end

  // shadow chain and status byte
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      shadow <= '0;
      ring_dout <= '0;
    end else if (ring_shift) begin
      shadow <= {shadow[8*BYTES-9:0], ring_din};
      ring_dout <= shadow[8*BYTES-1 -: 8];
    end else begin
      ring_dout <= {3'(JOINT_TYPES), status_ring};
    end
  end

  // update request, one toggle per request
  assign request = ring_update && !update_previous;

  // tracks the port through a reset too, so that an update held high across it is not a request
  always_ff @(posedge ring_clk) begin
    update_previous <= ring_update;
  end

  // the toggle clears on the second edge of a ring reset, after chclk has seen the reset through its synchronizer
  always_ff @(posedge ring_clk) begin
    reset_previous_n <= ring_rst_n;
    if (!ring_rst_n && !reset_previous_n)
      request_toggle <= 1'b0;
    else if (ring_rst_n && request)
      request_toggle <= !request_toggle;
  end

  epp_sync #(.WIDTH(5)) u_status_sync (
    .clk (ring_clk),
    .d   ({framing, rejected, cfg_pending, busy}),
    .q   (status_ring)
  );

  epp_sync #(.WIDTH(2)) u_request_sync (
    .clk (chclk),
    .d   ({request_toggle, ring_rst_n}),
    .q   ({toggle_sync, ring_live})
  );

  // no reset, so that a toggle met by ch_rst_n is dropped rather than copied after it
  always_ff @(posedge chclk) begin
    toggle_seen <= toggle_sync;
  end

  // copy decision
  assign accept = copy_pulse && !busy && !cfg_tag;
  assign reject = copy_pulse && (busy || cfg_tag);

  always_ff @(posedge chclk) begin
    if (!ch_rst_n) begin
      copy_pulse <= 1'b0;
      copy_write <= 1'b0;
      copy_enable_a <= '0;
      copy_enable_b <= '0;
    end else begin
      copy_pulse <= ring_live && (toggle_sync != toggle_seen);
      copy_write <= accept;
      copy_enable_a <= {ENABLE_COPIES{accept && cfg_bank_sel}};
      copy_enable_b <= {ENABLE_COPIES{accept && !cfg_bank_sel}};
    end
  end

  // banks, each enable copy loading one eighth of the bits
  always_ff @(posedge chclk) begin
    for (int i = 0; i < BANK_BITS; i++) begin
      if (!ch_rst_n)
        cfg_bank_a[i] <= 1'b0;
      else if (copy_enable_a[i * ENABLE_COPIES / BANK_BITS])
        cfg_bank_a[i] <= shadow_bank[i];
    end
  end

  always_ff @(posedge chclk) begin
    for (int i = 0; i < BANK_BITS; i++) begin
      if (!ch_rst_n)
        cfg_bank_b[i] <= 1'b0;
      else if (copy_enable_b[i * ENABLE_COPIES / BANK_BITS])
        cfg_bank_b[i] <= shadow_bank[i];
    end
  end

  always_ff @(posedge chclk) begin
    if (!ch_rst_n) begin
      cfg_delay0 <= '0;
      cfg_delay1 <= '0;
    end else if (copy_write) begin
      cfg_delay0 <= shadow_delay[0];
      cfg_delay1 <= shadow_delay[1];
    end
  end

  // pointer, pending and busy
  always_ff @(posedge chclk) begin
    if (!ch_rst_n) begin
      cfg_bank_sel <= 1'b0;
      cfg_pending <= 1'b0;
      busy <= 1'b0;
      busy_count <= '0;
    end else begin
      if (cfg_tag)
        cfg_bank_sel <= !cfg_bank_sel;
      if (cfg_tag)
        cfg_pending <= 1'b0;
      else if (copy_write)
        cfg_pending <= 1'b1;
      if (cfg_tag) begin
        busy <= 1'b1;
        busy_count <= '0;
      end else if (busy) begin
        busy_count <= busy_count + 1'b1;
        if (busy_count == 6'd63)
          busy <= 1'b0;
      end
    end
  end

  // sticky status
  always_ff @(posedge chclk) begin
    if (!ch_rst_n) begin
      rejected <= 1'b0;
      framing <= '0;
    end else begin
      if (reject)
        rejected <= 1'b1;
      else if (accept)
        rejected <= 1'b0;
      for (int t = 0; t < 2; t++) begin
        if (frame_error[t])
          framing[t] <= 1'b1;
        else if (accept)
          framing[t] <= 1'b0;
      end
    end
  end

endmodule
