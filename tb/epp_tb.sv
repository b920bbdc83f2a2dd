`timescale 1ns/1ps

module epp_tb;

  localparam int MAX_CYCLES = 262144;
  localparam int MAX_EVENTS = 4096;
  localparam int MAX_BEATS = 262144;
  localparam int MAX_CFG_BYTES = 32768;
  localparam int META_LINES = 8;
  localparam int MAX_LATENCY = 24;
  localparam int DRAIN_CYCLES = 300;
  localparam int REPORT_LIMIT = 12;
  localparam int SCAN_CHAINS = 64;
  localparam real RING_PERIOD_NS = 10.0;
  localparam real RING_PHASE_NS = 3.217;
  localparam real RING_DRIVE_NS = 1.0;

  localparam int EVENT_SHIFT_CONFIG = 1;
  localparam int EVENT_UPDATE = 2;
  localparam int EVENT_RING_RESET = 3;
  localparam int EVENT_CHECK_STATUS = 4;
  localparam int EVENT_SHIFT_PROBE = 5;

  // ports
  logic                   chclk = 1'b0;
  logic                   ch_rst_n = 1'b0;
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

  // case data, with spare high bits as a sentinel for unread lines
  logic [35:0]  meta [META_LINES];
  logic [111:0] stim [MAX_CYCLES];
  logic [67:0]  events [MAX_EVENTS];
  logic [15:0]  cfg [MAX_CFG_BYTES];
  logic [63:0]  expected_t0 [MAX_BEATS];
  logic [63:0]  expected_t1 [MAX_BEATS];

  string case_list = "";
  string case_names [$];
  string case_name = "";
  string case_dir = "";
  real   period_ns = 0.6896;
  int    stim_count = 0;
  int    event_count = 0;
  int    expected_count [2] = '{0, 0};
  int    cfg_sets = 0;
  int    joint_types = 0;
  int    cfg_bytes = 0;
  int    frame_expected = 'hFF;

  int    errors = 0;
  int    reported = 0;
  int    cycle = -1;
  bit    case_loaded = 1'b0;

  // chclk, edges placed on the exact period so the average rate holds
  initial begin
    int half;
    real edge_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    half = 0;
    forever begin
      half++;
      edge_ns = half * period_ns / 2.0;
      #(edge_ns - $realtime);
      chclk = ~chclk;
    end
  end

  // ring_clk, asynchronous to chclk
  initial begin
    #(RING_PHASE_NS);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD_NS / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD_NS / 2.0);
    end
  end

  function automatic void fail(input string message);
    errors++;
    if (reported < REPORT_LIMIT)
      $display("ERROR cycle %0d: %s", cycle, message);
    else if (reported == REPORT_LIMIT)
      $display("ERROR further errors not printed");
    reported++;
  endfunction

  // case loading
  function automatic bit file_present(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  // +case=a,b runs the cases one after the other in one simulation
  function automatic bit read_case_names();
    int start;
    if (!$value$plusargs("case=%s", case_list)) begin
      $display("ERROR no +case=<name> given");
      return 1'b0;
    end
    start = 0;
    for (int i = 0; i <= case_list.len(); i++)
      if (i == case_list.len() || case_list[i] == ",") begin
        if (i == start) begin
          $display("ERROR empty case name in +case=%s", case_list);
          return 1'b0;
        end
        case_names.push_back(case_list.substr(start, i - 1));
        start = i + 1;
      end
    return 1'b1;
  endfunction

  function automatic bit load_case(input string name);
    string files [6];
    bit ok;
    int lines;

    ok = 1'b1;
    case_name = name;
    case_dir = {"tests/cases/", case_name, "/"};
    files = '{"meta.hex", "stim.hex", "events.hex", "cfg.hex", "exp_t0.hex", "exp_t1.hex"};
    foreach (files[i])
      if (!file_present({case_dir, files[i]})) begin
        $display("ERROR missing case file %s%s", case_dir, files[i]);
        ok = 1'b0;
      end
    if (!ok)
      return 1'b0;

    foreach (meta[i])
      meta[i] = '1;
    $readmemh({case_dir, "meta.hex"}, meta);
    foreach (meta[i])
      if (meta[i][35:32] != 4'h0) begin
        $display("ERROR meta.hex has %0d lines, %0d expected", i, META_LINES);
        return 1'b0;
      end

    stim_count = int'(meta[0][31:0]);
    event_count = int'(meta[1][31:0]);
    expected_count[0] = int'(meta[2][31:0]);
    expected_count[1] = int'(meta[3][31:0]);
    cfg_sets = int'(meta[4][31:0]);
    joint_types = int'(meta[5][31:0]);
    cfg_bytes = int'(meta[6][31:0]);
    frame_expected = int'(meta[7][31:0]);

    if (stim_count < 1 || stim_count > MAX_CYCLES) begin
      $display("ERROR stimulus cycles %0d outside 1 to %0d", stim_count, MAX_CYCLES);
      ok = 1'b0;
    end
    if (event_count > MAX_EVENTS) begin
      $display("ERROR events %0d above %0d", event_count, MAX_EVENTS);
      ok = 1'b0;
    end
    if (expected_count[0] > MAX_BEATS || expected_count[1] > MAX_BEATS) begin
      $display("ERROR expected beats %0d, %0d above %0d", expected_count[0], expected_count[1], MAX_BEATS);
      ok = 1'b0;
    end
    if (joint_types < 2 || joint_types > 5 || cfg_bytes != 128 + 18 * joint_types * joint_types) begin
      $display("ERROR joint types %0d with %0d configuration bytes", joint_types, cfg_bytes);
      ok = 1'b0;
    end
    if (cfg_sets * cfg_bytes > MAX_CFG_BYTES) begin
      $display("ERROR %0d configuration sets of %0d bytes above %0d", cfg_sets, cfg_bytes, MAX_CFG_BYTES);
      ok = 1'b0;
    end
    if (frame_expected != 'hFF && frame_expected > 3) begin
      $display("ERROR frame bits %0h neither 2 bits nor FF", frame_expected);
      ok = 1'b0;
    end
    if (!ok)
      return 1'b0;

    foreach (stim[i])
      stim[i] = '1;
    foreach (events[i])
      events[i] = '1;
    foreach (cfg[i])
      cfg[i] = '1;
    foreach (expected_t0[i])
      expected_t0[i] = '1;
    foreach (expected_t1[i])
      expected_t1[i] = '1;
    $readmemh({case_dir, "stim.hex"}, stim);
    if (event_count > 0)
      $readmemh({case_dir, "events.hex"}, events);
    if (cfg_sets > 0)
      $readmemh({case_dir, "cfg.hex"}, cfg);
    if (expected_count[0] > 0)
      $readmemh({case_dir, "exp_t0.hex"}, expected_t0);
    if (expected_count[1] > 0)
      $readmemh({case_dir, "exp_t1.hex"}, expected_t1);

    // line counts against meta
    lines = 0;
    while (lines < MAX_CYCLES && stim[lines][111:108] == 4'h0)
      lines++;
    if (lines != stim_count) begin
      $display("ERROR stim.hex has %0d lines, meta says %0d", lines, stim_count);
      ok = 1'b0;
    end
    lines = 0;
    while (lines < MAX_EVENTS && events[lines][67:64] == 4'h0)
      lines++;
    if (lines != event_count) begin
      $display("ERROR events.hex has %0d lines, meta says %0d", lines, event_count);
      ok = 1'b0;
    end
    lines = 0;
    while (lines < MAX_CFG_BYTES && cfg[lines][15:8] == 8'h00)
      lines++;
    if (lines != cfg_sets * cfg_bytes) begin
      $display("ERROR cfg.hex has %0d lines, meta says %0d sets of %0d", lines, cfg_sets, cfg_bytes);
      ok = 1'b0;
    end
    lines = 0;
    while (lines < MAX_BEATS && expected_t0[lines][63:59] == 5'h00)
      lines++;
    if (lines != expected_count[0]) begin
      $display("ERROR exp_t0.hex has %0d lines, meta says %0d", lines, expected_count[0]);
      ok = 1'b0;
    end
    lines = 0;
    while (lines < MAX_BEATS && expected_t1[lines][63:59] == 5'h00)
      lines++;
    if (lines != expected_count[1]) begin
      $display("ERROR exp_t1.hex has %0d lines, meta says %0d", lines, expected_count[1]);
      ok = 1'b0;
    end

    // event order and arguments
    for (int i = 0; i < event_count; i++) begin
      int action;
      int argument;
      action = int'(events[i][39:32]);
      argument = int'(events[i][63:40]);
      if (i > 0 && events[i][31:0] < events[i-1][31:0]) begin
        $display("ERROR event %0d at cycle %0d comes before event %0d", i, events[i][31:0], i - 1);
        ok = 1'b0;
      end
      if (action < EVENT_SHIFT_CONFIG || action > EVENT_SHIFT_PROBE) begin
        $display("ERROR event %0d has unknown action %0d", i, action);
        ok = 1'b0;
      end
      if (action == EVENT_SHIFT_CONFIG && argument >= cfg_sets) begin
        $display("ERROR event %0d shifts set %0d of %0d", i, argument, cfg_sets);
        ok = 1'b0;
      end
      if (action == EVENT_RING_RESET && argument == 0) begin
        $display("ERROR event %0d resets the ring for 0 cycles", i);
        ok = 1'b0;
      end
    end
    return ok;
  endfunction

  // ring side: one event at a time, its first step driven in its own chclk cycle so that
  // the first ring edge after that cycle takes it, later steps shortly after each ring edge
  int   ring_queue [MAX_EVENTS];
  int   ring_queue_head = 0;
  int   ring_queue_tail = 0;
  int   ring_edges = 0;
  int   ring_start_edge = 0;
  int   ring_action = 0;
  int   ring_steps = 0;
  int   ring_set_base = 0;
  int   ring_byte = 0;
  int   ring_resets_active = 0;
  int   ring_event_count = 0;
  bit   ring_busy = 1'b0;
  bit   ring_armed = 1'b0;
  bit   ring_reset_seen = 1'b0;
  bit   ring_reset_at_last_edge = 1'b0;
  int   ring_quiet_edges = 0;
  logic [2:0] ring_reset_edges = 3'b111;
  logic [7:0] shadow [1024];
  bit   shadow_known = 1'b0;
  bit   dout_known = 1'b0;
  logic [7:0] dout_expected = 8'h00;
  int   dout_checks = 0;

  function automatic void ring_start(input int index);
    int argument;
    ring_action = int'(events[index][39:32]);
    argument = int'(events[index][63:40]);
    ring_start_edge = ring_edges;
    ring_event_count++;
    ring_busy = 1'b1;
    case (ring_action)
      EVENT_SHIFT_CONFIG: begin
        ring_set_base = argument * cfg_bytes;
        ring_steps = cfg_bytes + 1;
        ring_byte = 0;
        ring_shift = 1'b1;
        ring_din = 8'h00;
      end
      EVENT_SHIFT_PROBE: begin
        ring_steps = argument;
        ring_shift = (argument > 0);
        ring_din = 8'h00;
        ring_busy = (argument > 0);
      end
      EVENT_UPDATE: begin
        ring_steps = 3;
        ring_shift = 1'b0;
        ring_update = 1'b1;
      end
      default: ring_busy = 1'b0;
    endcase
  endfunction

  initial begin
    forever begin
      @(posedge ring_clk);
      ring_edges++;
      ring_reset_at_last_edge = !ring_rst_n;
      if (ring_rst_n === 1'b1 && ring_shift === 1'b0)
        ring_quiet_edges++;
      else
        ring_quiet_edges = 0;
      if (ring_rst_n == 1'b0) begin
        ring_armed = 1'b1;
        ring_reset_seen = 1'b1;
      end

      // shadow chain model: the chain takes a shift only when ring_rst_n was high at this edge
      // and the two before, and clears while it is held in reset
      ring_reset_edges = {ring_reset_edges[1:0], ring_rst_n};
      if (ring_reset_edges != 3'b111) begin
        for (int k = 0; k < cfg_bytes; k++)
          shadow[k] = 8'h00;
        shadow_known = 1'b1;
        dout_known = 1'b1;
        dout_expected = 8'h00;
      end else if (ring_shift) begin
        dout_known = shadow_known;
        dout_expected = shadow[cfg_bytes - 1];
        for (int k = cfg_bytes - 1; k > 0; k--)
          shadow[k] = shadow[k - 1];
        shadow[0] = ring_din;
      end else begin
        dout_known = 1'b0;
      end
      #(RING_DRIVE_NS);

      if (dout_known) begin
        dout_checks++;
        if (ring_dout !== dout_expected)
          fail($sformatf("ring_dout %h after ring edge %0d, expected %h from the shadow chain", ring_dout,
                         ring_edges, dout_expected));
      end

      if (ring_busy && ring_edges > ring_start_edge) begin
        ring_steps--;
        case (ring_action)
          EVENT_SHIFT_CONFIG: begin
            ring_byte++;
            if (ring_steps > 0)
              ring_din = cfg[ring_set_base + cfg_bytes - ring_byte][7:0];
          end
          EVENT_UPDATE:
            ring_update = 1'b0;
          default: ;
        endcase
        if (ring_steps == 0) begin
          ring_shift = 1'b0;
          ring_din = 8'h00;
          ring_busy = 1'b0;
        end
      end

      // an event that waited behind the previous one starts late, which the case must not need
      if (!ring_busy && ring_queue_head != ring_queue_tail) begin
        fail($sformatf("ring event %0d (cycle %0d) overlaps the previous ring event and starts late",
                       ring_queue[ring_queue_head], events[ring_queue[ring_queue_head]][31:0]));
        ring_start(ring_queue[ring_queue_head]);
        ring_queue_head++;
      end
    end
  end

  task automatic ring_reset(input int ring_cycles);
    ring_resets_active++;
    ring_rst_n = 1'b0;
    repeat (ring_cycles)
      @(posedge ring_clk);
    #(RING_DRIVE_NS);
    ring_resets_active--;
    if (ring_resets_active == 0)
      ring_rst_n = 1'b1;
  endtask

  // chclk side state
  logic [255:0] wpn_data_delayed [2];
  logic [7:0]   wpn_side_delayed [2];
  // ch_rst_n by cycle, bit 0 the current one; the bench holds it low before cycle 0
  logic [3:0]   reset_history = 4'b1110;
  bit           ch_armed = 1'b0;
  int           next_event = 0;
  int           status_checks [$];
  int           expected_index [2] = '{0, 0};
  int           burst_beat [2] = '{0, 0};
  int           mismatches [2] = '{0, 0};
  int           cut_beats [2] = '{0, 0};
  int           codewords [2] = '{0, 0};
  int           status_count = 0;
  bit           joint_field_failed = 1'b0;
  int           worst_latency = -1;
  int           first_cycle_t0 [int];
  int           first_cycle_t1 [int];
  int           run_length = 0;
  int           longest_run_beats = 0;
  int           longest_run_cycles = 0;

  // drive one cycle
  task automatic drive_cycle();
    logic [111:0] line;
    if (cycle < stim_count) begin
      line = stim[cycle];
    end else begin
      line = '0;
      line[107] = stim[stim_count - 1][107];
    end
    det_valid = line[0];
    det_t0_first = line[1];
    det_t0_sample = line[29:2];
    det_t0_hard = line[33:30];
    det_t0_rel = line[53:34];
    det_t1_first = line[54];
    det_t1_sample = line[82:55];
    det_t1_hard = line[86:83];
    det_t1_rel = line[106:87];
    ch_rst_n = line[107];
    reset_history = {reset_history[2:0], line[107]};

    wpn_data_delayed[1] = wpn_data_delayed[0];
    wpn_side_delayed[1] = wpn_side_delayed[0];
    wpn_data_delayed[0] = wpn_data;
    wpn_side_delayed[0] = wpn_side;
    for (int w = 0; w < 8; w++)
      wpn_data[32*w +: 32] = $urandom();
    wpn_side = 8'($urandom());
  endtask

  // dispatch the events of this cycle
  task automatic dispatch_events();
    while (next_event < event_count && int'(events[next_event][31:0]) <= cycle) begin
      int action;
      int argument;
      action = int'(events[next_event][39:32]);
      argument = int'(events[next_event][63:40]);
      case (action)
        EVENT_SHIFT_CONFIG, EVENT_UPDATE, EVENT_SHIFT_PROBE: begin
          if (!ring_busy && ring_queue_head == ring_queue_tail) begin
            ring_start(next_event);
          end else begin
            ring_queue[ring_queue_tail] = next_event;
            ring_queue_tail++;
          end
        end
        EVENT_RING_RESET: begin
          fork
            ring_reset(argument);
          join_none
        end
        EVENT_CHECK_STATUS:
          status_checks.push_back(next_event);
        default: ;
      endcase
      next_event++;
    end
  endtask

  function automatic string beat_text(input logic first, input logic [1:0] status, input logic [3:0] bits, input logic [19:0] rel);
    return $sformatf("first %0d status %0d bits %h rel %h", first, status, bits, rel);
  endfunction

  // one track's output in this cycle
  function automatic void check_track(input int track, input logic valid, input logic first, input logic [1:0] status,
                                      input logic [3:0] bits, input logic [19:0] rel);
    logic [63:0] expected;
    int latency;

    if (!ch_armed)
      return;

    if ($isunknown({valid, first, status, bits, rel})) begin
      fail($sformatf("track %0d output unknown: valid %b %s", track, valid, beat_text(first, status, bits, rel)));
      return;
    end

    if (valid !== 1'b1) begin
      if (burst_beat[track] != 0) begin
        if (reset_history[1] == 1'b0) begin
          while (expected_index[track] < expected_count[track]) begin
            expected = expected_beat(track, expected_index[track]);
            if (expected[0])
              break;
            expected_index[track]++;
            cut_beats[track]++;
          end
          $display("NOTE cycle %0d: track %0d burst stopped by ch_rst_n after %0d beats", cycle, track, burst_beat[track]);
        end else begin
          fail($sformatf("track %0d burst broken after %0d beats", track, burst_beat[track]));
        end
        burst_beat[track] = 0;
      end
      if ({first, status, bits, rel} != '0)
        fail($sformatf("track %0d fields not 0 without valid: %s", track, beat_text(first, status, bits, rel)));
      if (track == 0)
        run_length = 0;
      return;
    end

    // framing of the burst
    if (first) begin
      if (burst_beat[track] != 0)
        fail($sformatf("track %0d first beat inside a burst, at beat %0d", track, burst_beat[track]));
      burst_beat[track] = 1;
      codewords[track]++;
    end else if (burst_beat[track] == 0) begin
      fail($sformatf("track %0d beat outside a burst", track));
    end else begin
      burst_beat[track]++;
    end
    if (burst_beat[track] == 64)
      burst_beat[track] = 0;

    if (track == 0) begin
      run_length++;
      if (run_length > longest_run_cycles) begin
        longest_run_cycles = run_length;
        longest_run_beats = run_length;
      end
    end

    // against the expected stream
    if (expected_index[track] >= expected_count[track]) begin
      fail($sformatf("track %0d extra beat %0d beyond the %0d expected: %s", track, expected_index[track],
                     expected_count[track], beat_text(first, status, bits, rel)));
      expected_index[track]++;
      return;
    end
    expected = expected_beat(track, expected_index[track]);
    if ({rel, bits, status, first} !== expected[26:0]) begin
      mismatches[track]++;
      fail($sformatf("track %0d beat %0d (codeword %0d beat %0d) mismatch: got %s, expected %s", track,
                     expected_index[track], expected_index[track] / 64, expected_index[track] % 64,
                     beat_text(first, status, bits, rel),
                     beat_text(expected[0], expected[2:1], expected[6:3], expected[26:7])));
    end
    if (first && expected[0]) begin
      if (track == 0)
        first_cycle_t0[int'(expected[58:27])] = cycle;
      else
        first_cycle_t1[int'(expected[58:27])] = cycle;
      latency = cycle - int'(expected[58:27]);
      if (latency > worst_latency)
        worst_latency = latency;
      if (latency > MAX_LATENCY || latency < 0)
        fail($sformatf("track %0d codeword at beat %0d latency %0d cycles, completed in cycle %0d", track,
                       expected_index[track], latency, expected[58:27]));
    end
    expected_index[track]++;
  endfunction

  function automatic logic [63:0] expected_beat(input int track, input int index);
    return (track == 0) ? expected_t0[index] : expected_t1[index];
  endfunction

  // every other check of this cycle
  function automatic void check_cycle();
    if (reset_history[1] == 1'b0 && reset_history[2] == 1'b0)
      ch_armed = 1'b1;

    if (cycle >= 2 && wps_side !== wpn_side_delayed[1])
      fail($sformatf("write path: wps_side %h, wpn_side two cycles earlier %h", wps_side, wpn_side_delayed[1]));
    if (cycle >= 2 && wps_data !== wpn_data_delayed[1])
      fail($sformatf("write path: wps_data differs from wpn_data two cycles earlier in bits %h",
                     wps_data ^ wpn_data_delayed[1]));

    if (ring_armed && $isunknown(ring_dout))
      fail($sformatf("ring_dout unknown: %b", ring_dout));

    // the joint field is constant, so it shows whenever the status byte has been loaded
    if (ring_quiet_edges >= 3 && ring_dout[7:5] !== 3'(joint_types) && !joint_field_failed) begin
      fail($sformatf("status joint field %0d, case built for %0d", ring_dout[7:5], joint_types));
      joint_field_failed = 1'b1;
    end

    while (status_checks.size() > 0) begin
      int index;
      logic [7:0] expected;
      logic [7:0] mask;
      index = status_checks.pop_front();
      status_count++;
      expected = events[index][47:40];
      mask = events[index][55:48];
      if (ring_shift)
        fail($sformatf("status check of event %0d falls in a ring shift", index));
      else if ((ring_dout & mask) !== (expected & mask))
        fail($sformatf("status check of event %0d: ring_dout %b, expected %b under mask %b", index, ring_dout,
                       expected, mask));
    end

    check_track(0, ldpc_t0_valid, ldpc_t0_first, ldpc_t0_status, ldpc_t0_bits, ldpc_t0_rel);
    check_track(1, ldpc_t1_valid, ldpc_t1_first, ldpc_t1_status, ldpc_t1_bits, ldpc_t1_rel);
  endfunction

  // last part of the case path, so a folder elsewhere can stand in
  function automatic string case_leaf();
    int start;
    start = 0;
    for (int i = 0; i < case_name.len(); i++)
      if (case_name[i] == "/")
        start = i + 1;
    return case_name.substr(start, case_name.len() - 1);
  endfunction

  function automatic void finish_case();
    for (int t = 0; t < 2; t++) begin
      if (burst_beat[t] != 0)
        fail($sformatf("track %0d burst open at the end, after %0d beats", t, burst_beat[t]));
      if (expected_index[t] < expected_count[t])
        fail($sformatf("track %0d gave %0d of %0d expected beats", t, expected_index[t], expected_count[t]));
      $display("track %0d: %0d beats of %0d expected, %0d codewords, %0d mismatches, %0d beats cut by reset", t,
               expected_index[t], expected_count[t], codewords[t], mismatches[t], cut_beats[t]);
    end

    // partners complete in the same input cycle and must leave together
    foreach (first_cycle_t0[completion])
      if (first_cycle_t1.exists(completion) && first_cycle_t1[completion] != first_cycle_t0[completion])
        fail($sformatf("partnered codewords completed in cycle %0d leave in cycles %0d and %0d", completion,
                       first_cycle_t0[completion], first_cycle_t1[completion]));

    if (ring_rst_n !== 1'b1) begin
      fail("ring still in reset at the end, status not read");
    end else begin
      if (ring_dout[7:5] !== 3'(joint_types) && !joint_field_failed)
        fail($sformatf("status joint field %0d, case built for %0d", ring_dout[7:5], joint_types));
      if (frame_expected != 'hFF && ring_dout[4:3] !== 2'(frame_expected))
        fail($sformatf("frame bits {frame1, frame0} %b at the end, expected %b", ring_dout[4:3], 2'(frame_expected)));
    end
    $display("status checks: %0d, ring events: %0d, ring_dout checks against the shadow chain: %0d", status_count,
             ring_event_count, dout_checks);
    if (!ring_reset_seen)
      $display("NOTE ring_dout not checked for unknowns: the case never resets the ring");

    if (case_leaf() == "workload") begin
      if (longest_run_cycles == 0)
        fail("workload: no output on track 0 to measure throughput");
      else
        $display("FIGURE gbps_per_track %0.4f", 4.0 * longest_run_beats / (longest_run_cycles * period_ns));
    end
  endfunction

  // watchdog, with a deadline that each case moves on
  real watchdog_ns = 1.0e6;
  real deadline_ns = 1.0e6;
  initial begin
    #1;
    wait (case_loaded);
    while ($realtime < deadline_ns)
      #(deadline_ns - $realtime);
    $display("ERROR watchdog: case %s still going after %0.0f ns, at cycle %0d", case_name, watchdog_ns, cycle);
    $display("BENCH FAIL");
    $error("BENCH FAIL watchdog");
    $finish;
  end

  function automatic void clear_case_state();
    next_event = 0;
    status_checks.delete();
    expected_index = '{0, 0};
    burst_beat = '{0, 0};
    mismatches = '{0, 0};
    cut_beats = '{0, 0};
    codewords = '{0, 0};
    status_count = 0;
    joint_field_failed = 1'b0;
    first_cycle_t0.delete();
    first_cycle_t1.delete();
    run_length = 0;
    longest_run_beats = 0;
    longest_run_cycles = 0;
    ring_queue_head = 0;
    ring_queue_tail = 0;
    ring_event_count = 0;
    dout_checks = 0;
    ring_reset_seen = 1'b0;
  endfunction

  // main sequence
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    if (!read_case_names()) begin
      $display("BENCH FAIL");
      $error("BENCH FAIL");
      $finish;
    end

    foreach (case_names[n]) begin
      int last_cycle;
      int errors_before;
      real ring_event_ns;

      clear_case_state();
      errors_before = errors;
      if (!load_case(case_names[n])) begin
        $display("BENCH FAIL case %s could not be loaded", case_name);
        $error("BENCH FAIL");
        $finish;
      end

      // last cycle that has stimulus or starts an event, then ring time and drain
      last_cycle = stim_count;
      ring_event_ns = 0.0;
      for (int i = 0; i < event_count; i++) begin
        int argument;
        argument = int'(events[i][63:40]);
        if (int'(events[i][31:0]) + 1 > last_cycle)
          last_cycle = int'(events[i][31:0]) + 1;
        case (int'(events[i][39:32]))
          EVENT_SHIFT_CONFIG: ring_event_ns += (cfg_bytes + 4) * RING_PERIOD_NS;
          EVENT_SHIFT_PROBE: ring_event_ns += (argument + 4) * RING_PERIOD_NS;
          EVENT_RING_RESET: ring_event_ns += (argument + 2) * RING_PERIOD_NS;
          default: ring_event_ns += 5 * RING_PERIOD_NS;
        endcase
      end
      watchdog_ns = 2.0 * ((last_cycle + DRAIN_CYCLES) * period_ns + ring_event_ns) + 10000.0;
      deadline_ns = $realtime + watchdog_ns;
      $display("case %s: %0d cycles, %0d events, %0d and %0d beats expected, %0d configuration sets, J = %0d, period %0.4f ns",
               case_name, stim_count, event_count, expected_count[0], expected_count[1], cfg_sets, joint_types, period_ns);
      case_loaded = 1'b1;

      begin
        int drain;
        drain = DRAIN_CYCLES;
        cycle = 0;
        forever begin
          @(posedge chclk);
          #(period_ns * 0.2);
          drive_cycle();
          dispatch_events();
          @(negedge chclk);
          check_cycle();
          if (cycle >= last_cycle && !ring_busy && ring_queue_head == ring_queue_tail && ring_resets_active == 0) begin
            drain--;
            if (drain == 0)
              break;
          end
          cycle++;
        end
      end

      finish_case();
      $display("case %s: %0d errors", case_name, errors - errors_before);
    end

    if (worst_latency >= 0)
      $display("FIGURE latency_cycles %0d", worst_latency);
    else
      $display("FIGURE latency_cycles n/a (no codeword came out)");
    if (errors > 0) begin
      $display("BENCH FAIL %0d errors", errors);
      $error("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

  // port protocol, sampled mid-cycle where every registered output is settled
  logic assertions_on;
  int   burst_left [2];

  assign assertions_on = ch_armed && ch_rst_n;

  always @(negedge chclk) begin
    if (!assertions_on)
      burst_left[0] <= 0;
    else if (ldpc_t0_valid && ldpc_t0_first)
      burst_left[0] <= 63;
    else if (burst_left[0] != 0)
      burst_left[0] <= burst_left[0] - 1;

    if (!assertions_on)
      burst_left[1] <= 0;
    else if (ldpc_t1_valid && ldpc_t1_first)
      burst_left[1] <= 63;
    else if (burst_left[1] != 0)
      burst_left[1] <= burst_left[1] - 1;
  end

  property first_with_valid(logic valid, logic first);
    @(negedge chclk) disable iff (!ch_armed) first |-> valid;
  endproperty

  property burst_continues(int left, logic valid, logic first);
    @(negedge chclk) disable iff (!assertions_on) left != 0 |-> valid && !first;
  endproperty

  property quiet_when_idle(logic valid, logic first, logic [1:0] status, logic [3:0] bits, logic [19:0] rel);
    @(negedge chclk) disable iff (!ch_armed) !valid |-> {first, status, bits, rel} == '0;
  endproperty

  property status_code(logic valid, logic [1:0] status);
    @(negedge chclk) disable iff (!ch_armed) valid |-> status != 2'd3;
  endproperty

  // reset_history[3:1] holds ch_rst_n of the three cycles before this one
  property silent_in_reset(logic valid);
    @(negedge chclk) disable iff (!ch_armed) reset_history[3:1] != 3'b111 |-> !valid;
  endproperty

  assert property (first_with_valid(ldpc_t0_valid, ldpc_t0_first))
    else fail("assertion: ldpc_t0_first without ldpc_t0_valid");
  assert property (first_with_valid(ldpc_t1_valid, ldpc_t1_first))
    else fail("assertion: ldpc_t1_first without ldpc_t1_valid");
  assert property (burst_continues(burst_left[0], ldpc_t0_valid, ldpc_t0_first))
    else fail("assertion: track 0 burst is not 64 consecutive beats");
  assert property (burst_continues(burst_left[1], ldpc_t1_valid, ldpc_t1_first))
    else fail("assertion: track 1 burst is not 64 consecutive beats");
  assert property (quiet_when_idle(ldpc_t0_valid, ldpc_t0_first, ldpc_t0_status, ldpc_t0_bits, ldpc_t0_rel))
    else fail("assertion: track 0 fields not 0 without valid");
  assert property (quiet_when_idle(ldpc_t1_valid, ldpc_t1_first, ldpc_t1_status, ldpc_t1_bits, ldpc_t1_rel))
    else fail("assertion: track 1 fields not 0 without valid");
  assert property (status_code(ldpc_t0_valid, ldpc_t0_status))
    else fail("assertion: track 0 status 3");
  assert property (status_code(ldpc_t1_valid, ldpc_t1_status))
    else fail("assertion: track 1 status 3");
  assert property (silent_in_reset(ldpc_t0_valid))
    else fail("assertion: ldpc_t0_valid during ch_rst_n or the 2 cycles after");
  assert property (silent_in_reset(ldpc_t1_valid))
    else fail("assertion: ldpc_t1_valid during ch_rst_n or the 2 cycles after");

  // ring_dout reads 0 from the first ring edge in reset
  assert property (@(posedge ring_clk) !ring_rst_n && ring_reset_at_last_edge |-> ring_dout == 8'h00)
    else fail("assertion: ring_dout not 0 while the ring is in reset");

endmodule
