j2-pdn-stacks
=============

The grid fix that followed j2-signoff-full, on commit 6660aaf: no M8 straps over the SRAMs, so that
every M4 supply stripe of a macro gets its via stack under each M9 strap of its net, and at most four
columns of cuts in every stack, so that the pads on M7 stay under the 640 nm wrong-way width. The RTL
is unchanged. Sign-off ran with ``--only drc,ir,power,rtl,grid,routing,slack,clocks,placement,macros``.

Figures
  Routed with no router marker. On extracted wires SS setup +14.9 ps and FF hold +5.0 ps
  (``make layout-checks``). Sign-off: slack, clocks, routing, grid, placement, macros, power and rtl
  pass, with a worst setup slack of +20.0 ps and a worst hold slack of +9.2 ps over both modes and
  all corners, and 75.4 mW on the workload. The rtl check passes now that the formatter's registers are listed under ``[[retimed]]``
  (88 of 61,442 compare points rest on 20,000 random cycles).

  ===========================  ===================  ===================
  item                         j2-signoff-full      j2-pdn-stacks
  ===========================  ===================  ===================
  M7.W.2 markers               4,649                0
  M5.W.3 markers               0                    8,715
  V1.S.3 markers               8                    152
  drop on VDD                  13.2%                10.3%
  drop on VSS                  46.9%                39.7%
  ===========================  ===================  ===================

Diagnosis
  The narrower stacks moved the wrong-way width fault from M7 to M5, whose rule wants a width that is
  not an even multiple of the minimum. The drop fell by a sixth only: the worst points stay at the
  deskew macro nearest the south-west corner and at the staging macro in the south-east corner, both
  far from a feed point of their net, and the M8 straps that spread current along the rails
  (pdn-lateral-straps) left router violations. Both items stay open in ``signoff/pending``.

Report lines::

  FAIL  ir           0 of 2 items passed, 1486 s
          fail drop/VDD: 10.268 % (at most 2.5), 64.7 mV at g_deskew[1].u_deskew.g_macro[1].u_sram.u_macro (46.268, 23.016)
          fail drop/VSS: 39.656 % (at most 2.5), 250 mV at u_corrector.g_lane[1].u_staging.u_macro (222.836, 19.224)
  FAIL  drc          3 of 5 items passed, 1535 s
          fail rule/M5.W.3: 8715 of 'M5 horizontal width may not be an even integer multiple of its minimum width'
          fail rule/V1.S.3: 152 of 'Min. corner-to-corner spacing between two V1 instances'
  PASS  rtl          7 of 7 items passed, 1324 s

Picture
  ``j2-pdn-stacks.png``, drawn from the routed DEF of the same commit rebuilt by the clean-clone CI run
  at the same thread count, whose layout checks gave the same slack to the picosecond.
