First synthesis of both levels
==============================

Both levels were synthesized at medium effort at the slow corner (SS, 0.63 V, 100 C) with the LVT, RVT and SLVT
libraries, registers kept one to one with the RTL, and ``NUM_TILES`` = 16. The tile was
synthesized alone and the top with ``mti_tile`` as a black box, so the top's count holds its own
cells and the thirteen SRAMs but no tile.

``NUM_TILES`` stays at 16 whatever the count. With N tiles a leaf of 64 micro-triangles takes
ceil(64/N) cycles, so any count from 12 to 15 gives 64/ceil(64/N) tests per cycle, at most 12.8,
and a leaf bound of 33 cycles or more. Both fail the throughput criteria, so an overrun is reported
as size and is not met by cutting tiles.

Counts
------

=========  =======  =========  ============  ==========  ===============================
Level      Cells    Registers  Area (um2)    Estimate    Plan
=========  =======  =========  ============  ==========  ===============================
mti_tile   27,109   2,555      3,655.1       met, 1 ps   26,000 cells
mti_top    60,366   13,430     15,342.1      missed, 78  17,000 (requirements), 25,000
=========  =======  =========  ============  ==========  ===============================

The top's area includes 6,727 um2 of SRAM macros (nine 256x64 and four 32x46), so its own
cells take 8,615 um2. With sixteen tiles the macro holds 16 x 27,109 + 60,366 = 494,110 cells
against the 433,000 of the requirements (14% over). The tile is 4% over its estimate. The top is
3.5 times the requirements' figure and 2.4 times the plan's, and its 13,430 registers compare with
the plan's 8,300.

The latest paths of the estimate were in the depth interpolation of the tile and in the
traversal's projection products at the top (``u_trav.s3_prod_y`` to ``u_trav.s4_y_hi``). The
synthesis log lines are kept in ``tools/logs/synth_first.txt``.

The RTL was still moving while these runs were made. The tile's later commits (Booth rows in the
T_n and reciprocal products) took it to 27,690 cells and 2,799 registers at 3,872.5 um2.
