j2-signoff-full
===============

The first whole sign-off run, on the layout of commit 8c36c7d (RTL with the three-stage filter and the
reworked bin read, M9 straps every 5.4 um with M8 straps over the SRAMs, bump feed points under 16 um
pads), in both modes at SS, TT and FF.

Figures
  78,138 cells from synthesis, 20,055 registers on 64 scan chains of 279 to 317 flip-flops. Core
  224.9 x 140.7 um at 57.9% starting utilization, die 229.2 x 145.0 um. Placed cell area 14,194 um2,
  power 75.7 mW on the workload. Worst setup slack +6.9 ps and worst hold slack +11.6 ps over both
  modes and all corners. Latency 21 cycles and 5.8005 Gb/s per track from the bench. 71.1% RVT,
  16.1% LVT and 12.8% SLVT cells (``scripts/vt_mix.py`` on the final DEF). The scan shift simulation
  passed on all 64 chains, and the four-state reset run passed on the RTL and on the final netlist.

Verdict
  25 checks passed. Three failed:

  * drc: 4,649 markers of M7.W.2 (maximum wrong-way width of M7, 640 nm) on the pads that the M1-M9
    via stacks leave on M7 under every M9 strap, 1.47 um long, and 8 of V1.S.3.
  * ir: 13.2% on VDD at a deskew macro and 46.9% on VSS at a staging macro. The macros' M4 stripes
    under an M8 strap of the other net had no via stack, so most of each macro's current took a few
    stripes.
  * rtl: 31 formatter registers whose names the check does not pair (an alignment history indexed
    from 1 and beat counts kept as an unpacked array of words), and what they feed. The routed
    netlist is proved equal to the RTL by the project's equivalence run.

Fix that followed
  Four cut columns per stack (pads of about 0.5 um), no M8 straps over the SRAMs so that every
  stripe gets its stack, and the formatter's registers listed under ``[[retimed]]``. Its figures are
  in the next record.

Report lines::

  PASS  slack        42 of 42 items passed, 639 s
  FAIL  drc          3 of 5 items passed, 1289 s
          fail rule/M7.W.2: 4649 of 'Max. horizontal width of M7 : 640nm' at (193.69, 87.21) in epp ...
  FAIL  ir           0 of 2 items passed, 1557 s
          fail drop/VDD: 13.182 % (at most 2.5), 83 mV at g_deskew[1].u_deskew.g_macro[1].u_sram.u_macro
          fail drop/VSS: 46.948 % (at most 2.5), 296 mV at u_corrector.g_lane[1].u_staging.u_macro
  FAIL  rtl          5 of 6 items passed, 1904 s
  SIGNOFF FAIL epp (not signed off): 25 passed; failed: rtl, ir, drc
