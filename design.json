{
  "top": "epp",
  "files": [
    "rtl/epp_pkg.sv",
    "rtl/epp_sync.sv",
    "rtl/epp_reset_sync.sv",
    "rtl/epp_clock_gate.sv",
    "rtl/epp_sram_sp.sv",
    "rtl/epp_sram_tp.sv",
    "rtl/epp_input.sv",
    "rtl/epp_deskew.sv",
    "rtl/epp_formatter.sv",
    "rtl/epp_config_ring.sv",
    "rtl/epp_residual.sv",
    "rtl/epp_window.sv",
    "rtl/epp_matched_filter.sv",
    "rtl/epp_event_metric.sv",
    "rtl/epp_cross_matrix.sv",
    "rtl/epp_syndrome_bins.sv",
    "rtl/epp_selector.sv",
    "rtl/epp_corrector.sv",
    "rtl/epp_write_path.sv",
    "rtl/epp.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "chclk", "period_ns": 0.6896, "target_ns": 0.6896},
    {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "ch_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ring_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "epp_tb",
    "files": ["tb/epp_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+case=workload",
      "+case=gaps",
      "+case=selector",
      "+case=deskew_small",
      "+case=deskew_large",
      "+case=alignment",
      "+case=config",
      "+case=ch_reset",
      "+case=ring_reset",
      "+case=bins,bank_ends",
      "+case=joint_rows,joint_ends",
      "+case=deskew_track0"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/epp_model.py",
  "macros": ["fakeram_256x64", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_gbps_per_track", "claimed": 5.8},
  "lineage": {"kind": "own", "documents": []}
}
