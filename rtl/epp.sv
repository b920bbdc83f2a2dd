module epp #(
  parameter int JOINT_TYPES = 2,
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

  localparam int CFG_BITS = epp_pkg::cfg_bits(JOINT_TYPES);
  localparam int BEAT_WIDTH = epp_pkg::DESKEW_BEAT_BITS;
  localparam int T0_METRICS = 4 * epp_pkg::EVENT_TYPES;
  localparam int T1_METRICS = 6 * epp_pkg::EVENT_TYPES;
  localparam int METRIC_BITS = epp_pkg::METRIC_BITS;
  localparam int CANDIDATES = JOINT_TYPES * JOINT_TYPES * 5 * 4;
  localparam int GF_ELEMENTS = epp_pkg::GF_ELEMENTS;
  localparam int JOINT_BINS = epp_pkg::JOINT_BINS;

  // resets
  logic ch_rst_sync_n;
  logic ring_rst_sync_n;

  epp_reset_sync u_ch_reset (
    .clk        (chclk),
    .scan_en    (scan_en),
    .reset_in_n (ch_rst_n),
    .reset_n    (ch_rst_sync_n)
  );

  epp_reset_sync u_ring_reset (
    .clk        (ring_clk),
    .scan_en    (scan_en),
    .reset_in_n (ring_rst_n),
    .reset_n    (ring_rst_sync_n)
  );

  // configuration ring and banks
  logic [CFG_BITS-1:0]          cfg_bank_a;
  logic [CFG_BITS-1:0]          cfg_bank_b;
  logic [epp_pkg::DELAY_BITS-1:0] cfg_delay0;
  logic [epp_pkg::DELAY_BITS-1:0] cfg_delay1;
  logic                         cfg_pending;
  logic                         cfg_bank_sel;
  logic                         cfg_tag;
  logic [1:0]                   frame_error;

  epp_config_ring #(
    .JOINT_TYPES (JOINT_TYPES)
  ) u_config_ring (
    .chclk        (chclk),
    .ch_rst_n     (ch_rst_sync_n),
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_sync_n),
    .ring_shift   (ring_shift),
    .ring_update  (ring_update),
    .ring_din     (ring_din),
    .ring_dout    (ring_dout),
    .cfg_tag      (cfg_tag),
    .frame_error  (frame_error),
    .cfg_pending  (cfg_pending),
    .cfg_bank_sel (cfg_bank_sel),
    .cfg_bank_a   (cfg_bank_a),
    .cfg_bank_b   (cfg_bank_b),
    .cfg_delay0   (cfg_delay0),
    .cfg_delay1   (cfg_delay1)
  );

  // input registers
  logic                  in_valid;
  logic [1:0][BEAT_WIDTH-1:0] in_beat;

  epp_input u_input (
    .clk           (chclk),
    .rst_n         (ch_rst_sync_n),
    .det_valid     (det_valid),
    .det_t0_first  (det_t0_first),
    .det_t0_sample (det_t0_sample),
    .det_t0_hard   (det_t0_hard),
    .det_t0_rel    (det_t0_rel),
    .det_t1_first  (det_t1_first),
    .det_t1_sample (det_t1_sample),
    .det_t1_hard   (det_t1_hard),
    .det_t1_rel    (det_t1_rel),
    .in_valid      (in_valid),
    .in_beat0      (in_beat[0]),
    .in_beat1      (in_beat[1])
  );

  // deskew
  logic [1:0][epp_pkg::DELAY_BITS-1:0] cfg_delay;
  logic                       fmt_idle;
  logic [1:0]                 delay_change;
  // both deskew units count the same accepted slots, and the formatter takes track 0's
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0]                 slot_valid;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0]                 lane_valid;
  logic [1:0][BEAT_WIDTH-1:0] lane_beat;

  assign cfg_delay[0] = cfg_delay0;
  assign cfg_delay[1] = cfg_delay1;

  for (genvar t = 0; t < 2; t++) begin : g_deskew
    epp_deskew u_deskew (
      .clk          (chclk),
      .rst_n        (ch_rst_sync_n),
      .scan_en      (scan_en),
      .in_valid     (in_valid),
      .in_beat      (in_beat[t]),
      .cfg_delay    (cfg_delay[t]),
      .fmt_idle     (fmt_idle),
      .delay_change (delay_change[t]),
      .slot_valid   (slot_valid[t]),
      .lane_valid   (lane_valid[t]),
      .lane_beat    (lane_beat[t])
    );
  end

  // formatter
  logic [1:0]       fmt_valid;
  logic [1:0]       fmt_first;
  logic [1:0]       fmt_last;
  logic [1:0][5:0]  fmt_beat;
  logic [1:0][27:0] fmt_sample;
  logic [1:0][3:0]  fmt_hard;
  logic [1:0][19:0] fmt_rel;
  logic [1:0]       fmt_partner;
  logic [1:0]       fmt_seq;
  logic [1:0]       fmt_bank;

  epp_formatter u_formatter (
    .clk          (chclk),
    .rst_n        (ch_rst_sync_n),
    .slot_valid   (slot_valid[0]),
    .lane_valid   (lane_valid),
    .lane_beat    (lane_beat),
    .delay_change (delay_change),
    .cfg_pending  (cfg_pending),
    .cfg_bank_sel (cfg_bank_sel),
    .cfg_tag      (cfg_tag),
    .fmt_idle     (fmt_idle),
    .frame_error  (frame_error),
    .fmt_valid    (fmt_valid),
    .fmt_first    (fmt_first),
    .fmt_last     (fmt_last),
    .fmt_beat     (fmt_beat),
    .fmt_sample   (fmt_sample),
    .fmt_hard     (fmt_hard),
    .fmt_rel      (fmt_rel),
    .fmt_partner  (fmt_partner),
    .fmt_seq      (fmt_seq),
    .fmt_bank     (fmt_bank)
  );

  // residual, window and matched filter per track
  logic [1:0]       res_valid;
  logic [1:0]       res_last;
  logic [1:0][5:0]  res_beat;
  logic [1:0]       res_partner;
  logic [1:0]       res_bank;
  logic [1:0][31:0] res_r;
  logic [1:0][3:0]  res_hard;
  logic [1:0]       win_valid;
  logic [1:0]       win_lead;
  logic [1:0][5:0]  win_beat;
  logic [1:0]       win_last;
  logic [1:0]       win_partner;
  logic [1:0]       win_bank;
  logic [1:0][95:0] win_r;
  logic [1:0][11:0] win_hard;
  logic [1:0][1:0][17:0] win_own_tap;
  logic [1:0][1:0][17:0] win_other_tap;
  logic [1:0]       mf_valid;
  logic [1:0][5:0]  mf_beat;
  logic [1:0]       mf_last;
  logic [1:0]       mf_partner;
  logic [1:0]       mf_bank;
  logic [1:0][98:0] mf_m;
  logic [1:0][8:0]  mf_hard;

  for (genvar t = 0; t < 2; t++) begin : g_track
    epp_residual #(
      .TRACK       (t),
      .JOINT_TYPES (JOINT_TYPES)
    ) u_residual (
      .clk            (chclk),
      .rst_n          (ch_rst_sync_n),
      .cfg_bank_a     (cfg_bank_a),
      .cfg_bank_b     (cfg_bank_b),
      .fmt_valid      (fmt_valid[t]),
      .fmt_first      (fmt_first[t]),
      .fmt_last       (fmt_last[t]),
      .fmt_beat       (fmt_beat[t]),
      .fmt_sample     (fmt_sample[t]),
      .fmt_hard       (fmt_hard[t]),
      .fmt_partner    (fmt_partner[t]),
      .fmt_bank       (fmt_bank[t]),
      .fmt_other_hard (fmt_hard[1 - t]),
      .res_valid      (res_valid[t]),
      .res_last       (res_last[t]),
      .res_beat       (res_beat[t]),
      .res_partner    (res_partner[t]),
      .res_bank       (res_bank[t]),
      .res_r          (res_r[t]),
      .res_hard       (res_hard[t])
    );

    epp_window #(
      .TRACK       (t),
      .JOINT_TYPES (JOINT_TYPES)
    ) u_window (
      .clk           (chclk),
      .rst_n         (ch_rst_sync_n),
      .cfg_bank_a    (cfg_bank_a),
      .cfg_bank_b    (cfg_bank_b),
      .res_valid     (res_valid[t]),
      .res_last      (res_last[t]),
      .res_beat      (res_beat[t]),
      .res_partner   (res_partner[t]),
      .res_bank      (res_bank[t]),
      .res_r         (res_r[t]),
      .res_hard      (res_hard[t]),
      .win_valid     (win_valid[t]),
      .win_lead      (win_lead[t]),
      .win_beat      (win_beat[t]),
      .win_last      (win_last[t]),
      .win_partner   (win_partner[t]),
      .win_bank      (win_bank[t]),
      .win_r         (win_r[t]),
      .win_hard      (win_hard[t]),
      .win_own_tap   (win_own_tap[t]),
      .win_other_tap (win_other_tap[t])
    );

    epp_matched_filter #(
      .POSITIONS (t == 0 ? 7 : 9)
    ) u_matched_filter (
      .clk           (chclk),
      .rst_n         (ch_rst_sync_n),
      .win_valid     (win_valid[t]),
      .win_lead      (win_lead[t]),
      .win_beat      (win_beat[t]),
      .win_last      (win_last[t]),
      .win_partner   (win_partner[t]),
      .win_bank      (win_bank[t]),
      .win_r         (win_r[t]),
      .win_hard      (win_hard[t]),
      .win_own_tap   (win_own_tap[t]),
      .win_other_tap (win_other_tap[t]),
      .win_other_r   (win_r[1 - t]),
      .mf_valid      (mf_valid[t]),
      .mf_beat       (mf_beat[t]),
      .mf_last       (mf_last[t]),
      .mf_partner    (mf_partner[t]),
      .mf_bank       (mf_bank[t]),
      .mf_m          (mf_m[t]),
      .mf_hard       (mf_hard[t])
    );
  end

  // single metrics; track 1 also gives positions 4b+4 and 4b+5 for the joint offsets
  logic [1:0]                            met_valid;
  logic [1:0][5:0]                       met_beat;
  logic [1:0]                            met_last;
  logic [1:0]                            met_partner;
  logic [1:0]                            met_bank;
  logic [1:0][3:0]                       met_hard;
  logic [3:0]                            met_t0_next_hard;
  logic [5:0]                            met_t1_next_hard;
  logic [T0_METRICS*METRIC_BITS-1:0]     met_t0_lambda;
  logic [T0_METRICS-1:0]                 met_t0_cand;
  logic [T1_METRICS*METRIC_BITS-1:0]     met_t1_lambda;
  logic [T1_METRICS-1:0]                 met_t1_cand;
  logic [1:0][T0_METRICS*METRIC_BITS-1:0] bin_lambda;
  logic [1:0][T0_METRICS-1:0]            bin_cand;

  epp_event_metric #(
    .TRACK       (0),
    .POSITIONS   (4),
    .JOINT_TYPES (JOINT_TYPES)
  ) u_metric0 (
    .clk         (chclk),
    .rst_n       (ch_rst_sync_n),
    .cfg_bank_a  (cfg_bank_a),
    .cfg_bank_b  (cfg_bank_b),
    .mf_valid    (mf_valid[0]),
    .mf_beat     (mf_beat[0]),
    .mf_last     (mf_last[0]),
    .mf_partner  (mf_partner[0]),
    .mf_bank     (mf_bank[0]),
    .mf_m        (mf_m[0]),
    .mf_hard     (mf_hard[0]),
    .met_valid   (met_valid[0]),
    .met_beat    (met_beat[0]),
    .met_last    (met_last[0]),
    .met_partner (met_partner[0]),
    .met_bank    (met_bank[0]),
    .met_hard    (met_hard[0]),
    .met_next_hard (met_t0_next_hard),
    .met_lambda  (met_t0_lambda),
    .met_cand    (met_t0_cand)
  );

  epp_event_metric #(
    .TRACK       (1),
    .POSITIONS   (6),
    .JOINT_TYPES (JOINT_TYPES)
  ) u_metric1 (
    .clk         (chclk),
    .rst_n       (ch_rst_sync_n),
    .cfg_bank_a  (cfg_bank_a),
    .cfg_bank_b  (cfg_bank_b),
    .mf_valid    (mf_valid[1]),
    .mf_beat     (mf_beat[1]),
    .mf_last     (mf_last[1]),
    .mf_partner  (mf_partner[1]),
    .mf_bank     (mf_bank[1]),
    .mf_m        (mf_m[1]),
    .mf_hard     (mf_hard[1]),
    .met_valid   (met_valid[1]),
    .met_beat    (met_beat[1]),
    .met_last    (met_last[1]),
    .met_partner (met_partner[1]),
    .met_bank    (met_bank[1]),
    .met_hard    (met_hard[1]),
    .met_next_hard (met_t1_next_hard),
    .met_lambda  (met_t1_lambda),
    .met_cand    (met_t1_cand)
  );

  // the bins take positions 4b to 4b+3 of each track
  assign bin_lambda[0] = met_t0_lambda;
  assign bin_lambda[1] = met_t1_lambda[T0_METRICS*METRIC_BITS-1:0];
  assign bin_cand[0] = met_t0_cand;
  assign bin_cand[1] = met_t1_cand[T0_METRICS-1:0];

  // cross-track matrix and syndrome bins
  logic [CANDIDATES*METRIC_BITS-1:0] joint_metric;
  logic [CANDIDATES-1:0]             joint_cand;
  logic [1:0]                        bin_done;
  logic [1:0]                        bin_partner;
  logic [1:0]                        bin_bank;
  logic [1:0][3:0]                   bin_syndrome;
  logic [1:0][GF_ELEMENTS-1:0]       single_select;
  logic [JOINT_BINS-1:0]             joint_select;
  logic [1:0][GF_ELEMENTS-1:0]       single_valid;
  logic [1:0][GF_ELEMENTS-1:0][METRIC_BITS-1:0] single_metric;
  logic [1:0][GF_ELEMENTS-1:0][epp_pkg::TYPE_BITS-1:0] single_type;
  logic [1:0][GF_ELEMENTS-1:0][epp_pkg::POSITION_BITS-1:0] single_pos;
  logic [JOINT_BINS-1:0]             joint_bin_valid;
  logic [JOINT_BINS-1:0][METRIC_BITS-1:0] joint_bin_metric;
  logic [JOINT_BINS-1:0][epp_pkg::JOINT_INDEX_BITS-1:0] joint_bin_index;
  logic [JOINT_BINS-1:0][epp_pkg::POSITION_BITS-1:0] joint_bin_pos;

  epp_cross_matrix #(
    .JOINT_TYPES (JOINT_TYPES)
  ) u_cross_matrix (
    .clk           (chclk),
    .cfg_bank_a    (cfg_bank_a),
    .cfg_bank_b    (cfg_bank_b),
    .mf_t0_bank    (mf_bank[0]),
    .mf_t0_beat    (mf_beat[0]),
    .met_t1_valid  (met_valid[1]),
    .met_t0_beat   (met_beat[0]),
    .met_t0_lambda (met_t0_lambda),
    .met_t0_cand   (met_t0_cand),
    .met_t0_next_hard (met_t0_next_hard),
    .met_t1_lambda (met_t1_lambda),
    .met_t1_cand   (met_t1_cand),
    .met_t1_hard   (met_hard[1]),
    .met_t1_next_hard (met_t1_next_hard),
    .joint_metric  (joint_metric),
    .joint_cand    (joint_cand)
  );

  epp_syndrome_bins #(
    .JOINT_TYPES (JOINT_TYPES)
  ) u_syndrome_bins (
    .clk              (chclk),
    .rst_n            (ch_rst_sync_n),
    .scan_en          (scan_en),
    .met_valid        (met_valid),
    .met_beat         (met_beat),
    .met_last         (met_last),
    .met_partner      (met_partner),
    .met_bank         (met_bank),
    .met_hard         (met_hard),
    .met_lambda       (bin_lambda),
    .met_cand         (bin_cand),
    .joint_metric     (joint_metric),
    .joint_cand       (joint_cand),
    .bin_done         (bin_done),
    .bin_partner      (bin_partner),
    .bin_bank         (bin_bank),
    .bin_syndrome     (bin_syndrome),
    .single_select    (single_select),
    .joint_select     (joint_select),
    .single_valid     (single_valid),
    .single_metric    (single_metric),
    .single_type      (single_type),
    .single_pos       (single_pos),
    .joint_bin_valid  (joint_bin_valid),
    .joint_bin_metric (joint_bin_metric),
    .joint_bin_index  (joint_bin_index),
    .joint_bin_pos    (joint_bin_pos)
  );

  // selector
  logic [1:0]      dec_valid;
  logic [1:0]      dec_apply;
  logic [1:0][2:0] dec_type;
  logic [1:0][7:0] dec_pos;
  logic [1:0][4:0] dec_rel;
  logic [1:0][1:0] dec_status;

  epp_selector #(
    .JOINT_TYPES (JOINT_TYPES)
  ) u_selector (
    .clk              (chclk),
    .rst_n            (ch_rst_sync_n),
    .cfg_bank_a       (cfg_bank_a),
    .cfg_bank_b       (cfg_bank_b),
    .bin_done         (bin_done),
    .bin_partner      (bin_partner),
    .bin_bank         (bin_bank),
    .bin_syndrome     (bin_syndrome),
    .single_select    (single_select),
    .joint_select     (joint_select),
    .single_valid     (single_valid),
    .single_metric    (single_metric),
    .single_type      (single_type),
    .single_pos       (single_pos),
    .joint_bin_valid  (joint_bin_valid),
    .joint_bin_metric (joint_bin_metric),
    .joint_bin_index  (joint_bin_index),
    .joint_bin_pos    (joint_bin_pos),
    .dec_valid        (dec_valid),
    .dec_apply        (dec_apply),
    .dec_type         (dec_type),
    .dec_pos          (dec_pos),
    .dec_rel          (dec_rel),
    .dec_status       (dec_status)
  );

  // corrector and output registers
  logic [1:0]       ldpc_valid;
  logic [1:0]       ldpc_first;
  logic [1:0][3:0]  ldpc_bits;
  logic [1:0][19:0] ldpc_rel;
  logic [1:0][1:0]  ldpc_status;

  epp_corrector u_corrector (
    .clk         (chclk),
    .rst_n       (ch_rst_sync_n),
    .scan_en     (scan_en),
    .fmt_valid   (fmt_valid),
    .fmt_beat    (fmt_beat),
    .fmt_seq     (fmt_seq),
    .fmt_hard    (fmt_hard),
    .fmt_rel     (fmt_rel),
    .dec_valid   (dec_valid),
    .dec_apply   (dec_apply),
    .dec_type    (dec_type),
    .dec_pos     (dec_pos),
    .dec_rel     (dec_rel),
    .dec_status  (dec_status),
    .ldpc_valid  (ldpc_valid),
    .ldpc_first  (ldpc_first),
    .ldpc_bits   (ldpc_bits),
    .ldpc_rel    (ldpc_rel),
    .ldpc_status (ldpc_status)
  );

  assign ldpc_t0_valid = ldpc_valid[0];
  assign ldpc_t0_first = ldpc_first[0];
  assign ldpc_t0_bits = ldpc_bits[0];
  assign ldpc_t0_rel = ldpc_rel[0];
  assign ldpc_t0_status = ldpc_status[0];
  assign ldpc_t1_valid = ldpc_valid[1];
  assign ldpc_t1_first = ldpc_first[1];
  assign ldpc_t1_bits = ldpc_bits[1];
  assign ldpc_t1_rel = ldpc_rel[1];
  assign ldpc_t1_status = ldpc_status[1];

  // write path, north to south
  epp_write_path u_write_path (
    .clk        (chclk),
    .north_data (wpn_data),
    .north_side (wpn_side),
    .south_data (wps_data),
    .south_side (wps_side)
  );

  // scan chains are stitched after placement
  // verilator lint_off UNUSEDSIGNAL
  logic [SCAN_CHAINS-1:0] scan_in_open;
  // verilator lint_on UNUSEDSIGNAL
  assign scan_in_open = scan_in;
  assign scan_out = '0;

endmodule
