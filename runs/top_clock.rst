Top clock tree and global route
===============================

The top's clock tree follows the plan (Floorplan, Clocking): a trunk of BUFx16f cells from the
south-edge pin west through the annex and up the channel between columns 4 and 5, a branch
along the channel over row 3 where the trunk crosses it, and a spine along the band with one
drop per tile column (``flow/clock_top.tcl``). Every position is found from the tiles, the
macros and the pin. The tree builder then builds the trees below the taps only. The figures
below are on placement estimates, with the clock wires priced on M5. The trunk's layer is left
to the router within the clock layers (M4 to M7), because no standard command holds a net to
M7. The runs below up to ``routed_views`` held the trunk nets to M7 with the router's own command,
which the flow no longer uses. ``spread_srams`` is the present script without it, and the
global route below, on ``routed_views``, was not repeated without it.

Hand-built part
---------------

================  =================  =================
cell              place (um)         output (ps, SS)
================  =================  =================
``clk_trunk_0``   546.2, 5.9         26.7
``clk_trunk_1``   418.2, 5.9         75.6
``clk_trunk_2``   380.2, 95.0        125.6
``clk_band_1``    363.1, 191.7       175.3
``clk_band_2``    291.2, 225.4       222.9
``clk_band_west`` 140.5, 225.4       290.0
``clk_band_east`` 426.3, 225.4       284.0
``clk_row3_2``    189.3, 95.0        215.9
column taps       column, 225.4      309 to 337
row 3 taps        95.0 and 284.3     255 to 260
================  =================  =================

Each drop has two taps: one for its registers, on which the tree builder builds a tree, and
one that drives the two tiles of the column directly. A tile's registers then come one tile
insertion after its pin (115 ps at SS, the mean of the shortest and longest clock path in the
tile's view), which is what the register trees take below their taps. After the trees are
built, every tap that comes early gets delay buffers (BUFx4, 28 ps each at SS) ahead of it, so
that its registers, or its tiles' registers, arrive with those of the latest tap. The annex
tap took 12 buffers, the row 3 taps 4 to 5 and the column taps 0 to 4, 55 in all. The SRAM
and record file clock pins are left off the tree while it is built and are then hung on the
leaf net of the nearest free-running register, one pin to a net.

Runs
----

``single_call`` built the trees on the taps and behind the 58 clock gates in one call, with LVT
trunk and tree cells 90 um apart. Each gated tree was balanced as if its gate sat at the tap,
and the tap trees then placed the gates with the registers, so every gated register came one
gated tree (120 to 280 ps) late. All later runs use SLVT cells 130 um apart, which took the
taps from 400 ps to 310 to 340 ps. Building
the gated trees first and the tap trees after lets the tap trees take the gates' insertion
into account, but one gate still served the 849 capture registers of the hit tree, spread over
the whole die, with a tree of 260 ps. Each clock gate whose registers lie under more than one
drop is therefore copied into each of those drops, with the same enables (102 copies in
``spread_srams``). That brought the register trees below the taps to 130 to 210 ps.

``gate_copies`` balanced with an assumed 20 ps a buffer. The buffers took 29 ps, the annex
overshot to 579 ps, and the other taps followed it. The first round now adds one buffer to
every early tap and measures it, and all later rounds aim at the latest tap as it stood before
balancing.

The tile pins of the routed tile differ from those of the placed tile on which the top had been
placed (1,119 lines of the abstract differ, ``core_clk`` stays in the middle of the north edge),
so the top was placed again on the routed tile's views before ``routed_views``. Its placement
then ended at WNS -37.3 ps, TNS -86.2 ps and hold +5.8 ps at ideal clocks.

In ``routed_views`` the four record files hung on one leaf net and came 160 ps after the
registers (686 ps at SS). ``spread_srams`` puts each SRAM clock pin on its own leaf net, 2 to
64 um from the register chosen, and the latest SRAM pin then comes at 587 ps.

================  =======  ==========  =========  ==========  ======  ===============
Run               WNS      TNS         Hold       Area (um2)  Cells   Register mean
================  =======  ==========  =========  ==========  ======  ===============
single_call       -324.2   -181,114.5  -314.0     12,739.7    97,042  not balanced
gate_copies       -92.9    -3,016.2    +2.7       11,632.9    82,879  579 ps
balanced_old      -127.4   -7,332.2    +1.9       11,572.6    82,449  508 ps
routed_views      -86.0    -5,707.4    +2.6       12,032.1    86,542  522 ps
spread_srams      -86.8    -5,387.6    +2.6       11,980.1    86,158  522 ps
================  =======  ==========  =========  ==========  ======  ===============

WNS, TNS and hold are in ps after repair of both corners. The first three runs are on the top
as placed on the placed tile's views, the last two on the routed tile's views.

Insertion delay and skew
------------------------

``spread_srams``, from ``6_cts_insertion.rpt`` (early and late arrival with the 5% derates):

======  ==============  ==============  ============  ==============  ========  =======
corner  top registers   tile pins       tile share    tile registers  spread    top skew
======  ==============  ==============  ============  ==============  ========  =======
SS      434.4 to 554.9  348.5 to 414.7  106.9 to 123  455.3 to 538.1  120.5     237.4
FF      287.8 to 396.9  250.9 to 301.0  70.4 to 82.5  321.4 to 383.5  109.1     156.6
======  ==============  ==============  ============  ==============  ========  =======

Every register, tiles included, is clocked within 595 ps at both corners. The spread over all
registers is 120 ps at SS and 109 ps at FF against the 100 ps allowed, and it holds the early
and late derates of some 500 ps of clock path, about 50 ps of it. The top skew that the skew
report gives (237 ps, uncertainty included) is between a register and a clock gate, not
between two registers::

  543.54 source latency u_trav.current_index[6]$_DFF_P_/CLK ^
 -309.65 target latency u_trav.g_ray[0].u_best_gate.u_icg/CLK ^

A gate is clocked ahead of its registers by its gated tree, so its enable has that much less
of the cycle. The worst paths after repair end at clock gate enables and at the traversal's
stage 4 products::

  fetch_ret_valid -> u_decoder.u_level2_gate.u_icg_column_3/ENA   -127.4 ps (balanced_old)
  u_trav.s3_prod_z[0][0] -> u_trav.s4_z_lo[32]                     -84.8 ps (spread_srams)
  scan_en -> g_tile[9] scan_en                                      -86.8 ps (spread_srams)

``scan_en`` is timed at the functional period in the flow only. The tiles are now clocked
about 170 ps ahead of the top's registers, and its 200 ps input budget counts from their mean.

Global route
------------

Global routing of ``routed_views`` on M2 to M7 with an adjustment of 0.20 left 4,932 tracks of
overflow (8 horizontal and 9 vertical at the worst edge), 2,662,194 um of wire and 91,294 nets.
The crowding is at the band's south edge above the repeater registers, up to 169% of what
detailed routing can fill at (277.0, 182.4) um, on 6% of the die. On the global routes, before
repair, setup fell to -425.0 ps and hold to -32.2 ps. On the next clock tree (``spread_srams``
with the trunk still held to M7) the same route gives -311.6 ps. Its worst ends are the
traversal's tmax registers (``u_trav.current_tmax``, -311.6 ps), the broadcast inputs of the
far tiles (tile 11 ``leaf_disp[285]``, -264.2 ps) and clock gate enables (-173.0 ps).

The repair on the global routes was stopped after 15 minutes, still in its first pass over the
91,419 nets for slew and capacitance, so no repaired global route stands and
``7_global_route.odb`` was not written. Detailed routing would not have followed in any case.

Not done or not checked: detailed route, because the global route overflows and misses
timing by far; extraction; hold at FF on routes; the clock report of the global route stage.
The clock gate copies still have to be proved equal to the RTL, and the figures rest on the
typical-only SRAM models and the tile's timing model.
