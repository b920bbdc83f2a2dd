j2-rtl-head
===========

The committed RTL of commit a87c356 (two joint types by default, the real configuration ring) through
the whole flow to the hand-off views, with scan_en free in the layout's constraints and port buffers
kept.

Cause
  A first run of this RTL with scan_en free and timed at the functional period spent its repairs on
  the scan enable tree: SS WNS -74.4 ps at global route, TNS -103.7 ns, 961 gcell edges over.
  Leaving scan_en's setup out of the flow constraints (it changes only between shift cycles) gave the
  figures below. The layout checks of this run also found the fill cells' 187,460 supply pins open
  in the routed database, which ``flow/filled.tcl`` now connects before the database is saved.

Figures
  75,200 cells from synthesis, 18,914 registers (18,910 scan flops and 4 with a scan multiplexer, in
  64 chains of 281 to 298); core 221.6 x 138.5 um at 58.0%; density caps raised 7 points. Placed
  density 46.4% west, 56.2% matrix, 65.5% east. SS WNS -111.1 ps placed, +16.3 ps after the tree,
  +14.2 ps at global route (TNS 0); FF hold +15.1 ps. Tree latency 224 to 234 ps, 9.5 ps of skew by the
  tree builder, 45.3 ps by the timer with derates. Global routing over the adjusted capacity by 731
  tracks on 705 gcell edges; the router closed with no marker. 86,721 cells, 13,872 um2 without taps
  and fill.

  On extracted wires: SS setup +2.5 ps, FF hold +10.9 ps. The routed netlist is proved equal to the
  RTL. Final report drop, all M9 straps fed: 6.3% on VDD, 6.6% on VSS. The SRAM clock pins, behind
  their clock gates, arrive within the registers' spread at both corners (clock report: 214 to 259 ps
  against 212 to 263 ps at SS, 140 to 169 ps against 138 to 176 ps at FF), so they were left on the
  tree as built rather than moved onto it.

Sign-off (``--only slack,clocks,electrical,placement,macros,grid,routing,antenna`` on this layout)
  passed placement, macros, electrical and routing (no marker, open or short), and setup and hold of
  the functional mode at SS, TT and FF.
  It failed the shift mode's hold at six ring_clk chain inputs (-28.3 ps at SS, -20.9 ps at FF), which
  the layout's constraints never timed, and the grid check on the fill cells' open supply pins. The
  scan shift simulation of the final netlist passed: 64 chains, 18,914 flops, 613 cycles.

Report lines::

  density: cells 12849 um2, caps raised 7 points, rows hold 13159 um2
  [INFO CTS-0901]  Latency 223.9 - 233.5 ps, skew 9.5 ps, largest slew at a register 37.7 ps, wire 22150 um
  [INFO GRT-9010] 705 gcell edges exceed the adjusted capacity by 731 tracks; all have free tracks.
  LAYOUT_CHECK setup_slack_slow=2.47 pass
  LAYOUT_CHECK hold_slack_fast=10.85 pass
  fail hold/shift/SS: -0.028294 ns (at least 0), scan_in[16] to u_config_ring.shadow[718]$_SDFFE_PP0P_/SI; 6 of 38401 endpoints miss
