compact-floorplans
==================

Two floorplans of the compact derivative were judged at placement and global routing before the layout
went on to detailed routing, repair and recovery (specification, Compact derivative). Both lay the
patched netlist (77,330 synthesized cells) out in the 217.728 x 136.080 um die, with the deskew band as
in release 1.2, density caps of 64, 68 and 74% for the band, the matrix and the east, a global placement
target of 0.72, pins spread over their spans in release 1.2's order, and spare islands on a 20 um grid.
They differ only in where the write path's registers stand. Both ran ``make compact-route`` at six
threads, about three minutes each.

Floorplan 1: write path at the edge
  Every boundary register took the free site nearest the core edge beside its pin. Over the deskew rows
  those sites are the mouths of the two pair channels, so the 264 registers of each stage packed into
  the channels' ends next to the deskew macros' pins. Placed timing at SS was -43.7 ps (TNS -1,679 ps),
  and after the tree and at global routing +16.9 and +15.4 ps. Global routing ended with one track of
  overflow on M5 and its tightest cell at 99% of the detailed router's capacity, at (37.6, 5.7) um, the
  south-west channel's mouth beside the pins of ``g_deskew[1]``'s second macro::

    M5              695629        177303           25.49%             0 /  1 /  1
    Total          3682155       1070918           29.08%             0 /  1 /  1
    Tightest area (37.6, 5.7) (39.9, 8.0) um: 99% of what detailed routing can fill

  The picture shows the channels' ends filled with write-path wiring on both edges.

  .. image:: compact-floorplan-1.png

Floorplan 2: write path inside the deskew rows
  Stage one takes the first rows inside the north deskew row and stage two the first rows inside the
  south row, each register under its pin, so that each bit runs straight over a macro on M5 and the
  channels keep their sites for the macros' pins. ``det_`` and ``ldpc_`` registers stay beside their
  pins. Placed timing at SS was -16.5 ps (TNS -193 ps), within 5% of the period; +17.2 ps after the tree
  and +17.4 ps at global routing, with hold +15.0 ps at FF. Global routing ended with no overflow and the
  tightest cell at 93%, over the south deskew row where the write path crosses it. Detailed routing then
  closed with no violation. Placed densities: band 57.0%, matrix 66.5%, east 71.5% (floorplan check).

  .. image:: compact-floorplan-2.png

  ======================  ===========  ===========
  figure                  floorplan 1  floorplan 2
  ======================  ===========  ===========
  placed setup, SS        -43.7 ps     -16.5 ps
  placed TNS, SS          -1,679 ps    -193 ps
  setup after the tree    +16.9 ps     +17.2 ps
  setup at global route   +15.4 ps     +17.4 ps
  hold at FF, global      +15.0 ps     +15.0 ps
  overflow                1 track      0
  tightest cell           99%          93%
  wire length             789,170 um   790,514 um
  router markers          0            0
  ======================  ===========  ===========

Decision
  Floorplan 2 is the compact layout. Its first full run showed two faults that the floorplan did not
  cause, both in the spare islands (record release-1.3): kept spare flops held their scan enables on the
  port's own net, and 44 of 106 spare flops hung on a leaf up to 8.3 um farther than the nearest. The
  spares are now kept from repair only once placement repair is done, and each spare flop moves to its
  nearest leaf before the repair behind the tree. Neither changes the floorplan.

Not checked
  The pictures of floorplan 1 come from its routed DEF before floorplan 2 replaced it; its reports were
  kept, its database was not.
