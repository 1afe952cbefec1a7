Top placement
=============

The top is floorplanned from the placed tile's side of 84.936 um: six columns with channels of
9.96 um and margins of 5 um give a die of 569.808 um, and 1.6:1 gives 356.400 um, which leaves a
band of 81.34 um between rows 2 and 1::

  die 569.808 x 356.400 um, tile 84.94 um, channel 9.960 um, band 81.34 um from 184.97 to 266.30

The synthesized top has 8,803 um2 of cells and 13,430 flops, 9,782 um2 with scan, against about
71,000 um2 of free core outside the macros, so it starts at 13.7% utilization.

Runs
----

Two floorplans were placed. The first put tiles 0 to 5 in row 1, 6 to 11 in row 2 and 12 to 15 in
row 3. The hit tree's first level merges tiles 4k to 4k+3, so group 1 spanned both ends of the
die. The second places each group of four as a block: groups 0 to 2 as 2 x 2 blocks across rows 1
and 2, group 3 along row 3.

================  ==========  ===========  =========  ==========  =======
Run               WNS (ps)    TNS (ps)     Hold (ps)  Area (um2)  Cells
================  ==========  ===========  =========  ==========  =======
tiles by row      -308.9      -32,341.7    -6.2       13,643.0    97,058
tiles by group    -360.3      -20,581.5    -5.4       13,330.5    94,871
================  ==========  ===========  =========  ==========  =======

Timing-driven global placement added 3,495 um2 (36%) of buffers, most of them on the broadcast
to sixteen tiles. The grouped floorplan lowered TNS by a third; its worst paths were these, by
unit, after repair:

=============================  =========  =========  =================================================
Endpoints                      Failing    WNS (ps)   Path
=============================  =========  =========  =================================================
``scan_out`` ports             20         -360.3     tile scan output across the die to the east edge
``fetch_ret_ready`` and        4          -189.4     ``test_mode`` through the reset OR and the port
other handshake outputs                              AND gates
``u_hit_tree``                 97         -173.7     ``in_t`` to ``l1_best``: two picks of 57 bits in one
                                                     cycle over the span of four tiles
``u_trav``                     86         -151.8     ``entry_level`` to ``s1_type``: stack top through
                                                     the scheduler, about 700 ps of logic
tile inputs                    14         -135.9     one set of broadcast repeaters to all sixteen tiles
``u_bcast``                    140        -108.8     the same broadcast, inside the unit
=============================  =========  =========  =================================================

Causes and what is open
-----------------------

The scan and ``test_mode`` paths follow from the flow constraints, which time ``scan_in`` and
``scan_out`` at 40% and 45% of the 1 ns functional period and ``test_mode`` at 20%. These ports
only move in shift mode at 10 ns, so the constraints, not the layout, decide them. The hit tree,
traversal and broadcast paths need RTL changes: a repeater copy for each group of four tiles
placed beside it, and less logic per stage in the first level of the hit tree and in the traversal
scheduler. The 50 ps target at the top is not met.

The scan chains: 28 of the 32 core chains take 20 to 622 of the top's flops ahead of their tile
(622 is the cap of 1.5 times an even share), four take none, and chain 32 takes the 145
fabric-domain flops. The 19 synchronizer flops stay out of the chains. One check fails
after global placement: ``u_core_reset.stage[0]/D``, fed by ``core_rst_n`` under
``set_max_delay`` with no input delay, counts as an unconstrained endpoint.

Not checked: the clock tree, hold, routing and congestion. The tile views used here come from the
placed tile at ideal clocks.
