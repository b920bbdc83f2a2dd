Sizing of the joint event types
===============================

The number of joint event types per track, ``JOINT_TYPES``, sets most of the
area and nothing of the throughput. It was chosen at the first synthesis, as
the value whose placed cell count comes nearest the planned 85,000 cells.

The trial synthesized the RTL of commit d5e04e4 at the slow corner with RVT,
LVT and SLVT cells. The configuration ring had not been written then, so a
stand-in with the same register count took its place. The log lines are in
``tools/logs.rst``.

==============  ========  =========  ==================  ====================
JOINT_TYPES     cells     registers  area (um2, macros   clock missed by
                                     included)           (synthesis estimate)
==============  ========  =========  ==================  ====================
2               80,436    17,122     17,826              89 ps
3               106,248   21,221     21,220              140 ps
4               139,060   24,323     25,396              216 ps
==============  ========  =========  ==================  ====================

A placement of the four-type netlist grew the cell area by 5.4% before the
clock tree and scan, so three types would place near 112,000 cells and four
near 146,000, against 85,000 planned and about 110,000 that one level of the
sign-off command fits on this machine. Two types place nearest 85,000, and the
block is built with ``JOINT_TYPES = 2``. The placed count of the chosen value
is recorded in the run table.
