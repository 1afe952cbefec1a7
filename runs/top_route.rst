Top global route on the routed tile's views
===========================================

The top was laid out again through make from its floorplan, on the routed tile's views, with the
broadcast repeater registers spread along the cache SRAMs (``flow/broadcast.tcl``). The global
route before repair now overflows by 276 tracks instead of 4,932. The design repair on the global
routes still adds some 50,000 buffers and leaves 661 tracks of overflow and a worst slack of
-170.7 ps, so detailed routing was not started.

Broadcast repeaters
-------------------

The 730 repeater registers had been held in a box of 60 x 15.6 um under the cache SRAMs. In the
congestion map of that layout about 3,800 of the 4,932 overflowing tracks lay at x 240 to 320 um
and y 180 to 210 um, horizontal and around the box, up to 169% at (277.0, 182.4) um.

The registers now take the rows of both strips beside the cache SRAMs, below them (y 187.0 to
202.6 um) and above them (y 248.6 to 264.3 um), over 220 um centred on the tiles' span (x 174.7 to
394.7 um), which is the width of the SRAM row. There are 114 rows. The registers follow one another
up the rows, and their x positions follow a golden-ratio sequence, so that no two stand close
together in one row or in neighbouring rows. The width is ``repeater_width`` in the top's
configuration.

The layouts below were placed from the same scan-inserted netlist and globally routed at
placement, without a clock tree, with the flow's layer adjustment of 0.20. Slacks are in ps at SS
with ideal clocks.

=================  ========  ========  ==========  =========  =========  ===========  ===========
Run                Overflow  Tightest  Die over    WNS place  WNS route  Tile inputs  Tile inputs
                                       100%                              place        route
=================  ========  ========  ==========  =========  =========  ===========  ===========
repeater_box       7,634     173%      5.8%        -37.3      -133.4     +75.1        -133.4
strips_160         1,832     119%      4.1%        -19.7      -97.6      +66.1        -64.7
strips_respread    3,258     117%      4.6%        -21.6      -49.8      +96.7        -38.6
strips_220         141       111%      2.5%        -117.1     -90.1      +82.3        -48.5
=================  ========  ========  ==========  =========  =========  ===========  ===========

``repeater_box`` is the previous script. ``strips_160`` spreads the registers over 160 um. Its
overflow was again horizontal and at x 240 to 320 um, now in both strips, where some 2,000 repair
buffers (``rebuffer*``) stood in each strip, against 192 and 378 cells of ``u_bcast``. The 16
tiles load every tree alike, so the trees branch at about the same places whatever the position of
their registers, and only a wider spread of the registers thinned them out. ``strips_220`` is in
the flow. Its worst slack at placement is one traversal path (``u_trav.s2_key[7]`` to
``u_trav.leaf_count[28][4]``). On these routes it times as well as ``strips_160``, but behind the
clock tree it is worse (below).

``strips_respread`` spreads ``strips_160`` again for routes after repair and repairs setup once
more. Its routes time better, but it overflows more, so it is not in the flow. Without the second
repair the same spread left 454 tracks of overflow but fell to -289.8 ps at placement, and with
the design repair repeated it came back to 2,047 tracks.

Clock tree
----------

``make cts-mti_top``:

=====================  ============  ============  ==========  ==========
Figure                 strips_220    strips_220    strips_160  previous
                       SS            FF            SS          SS
=====================  ============  ============  ==========  ==========
WNS (ps)               -92.7         +88.1         -83.8       -86.8
TNS (ps)               -11,023.1     0             -2,010.5    -5,387.6
Hold WNS (ps)          +20.2         +3.6          +20.7       +2.6 (FF)
Cell area (um2)        11,597.6                    11,803.5    11,980.1
Cells                  83,534                      84,897      86,158
=====================  ============  ============  ==========  ==========

The worst paths of ``strips_220`` after the tree are the traversal's stage 4 sums::

  u_trav.s3_oky[2] -> u_trav.s4_y_lo[34]          -92.7 ps
  u_trav.s3_prod_x[0][3] -> u_trav.s4_x_hi[34]    -92.2 ps
  u_trav.s3_prod_z[2][4] -> u_trav.s4_z_lo[32]    -90.8 ps

Insertion delay from ``6_cts_insertion.rpt`` (early and late arrival with the derates):

======  ==============  ==============  ==============  ========  ========
corner  top registers   tile pins       tile registers  top skew  spread
======  ==============  ==============  ==============  ========  ========
SS      414.6 to 532.1  328.6 to 396.7  435.5 to 520.1  194.6     117.6
FF      276.9 to 377.0  238.3 to 285.8  308.7 to 368.3  144.3     100.1
======  ==============  ==============  ==============  ========  ========

The spread over all registers, tiles included, is still above the 100 ps allowed, by 17.6 ps at SS
and 0.1 ps at FF.

Global route
------------

``make global-route-mti_top`` routed the clock tree stage with 276 tracks of overflow and stopped
at its overflow check after repair, as it should, so ``7_global_route.odb`` was not written::

  Total         16883931       3811487           22.57%             5 /  4 / 276
  global route overflow: 276
  on the routes: setup -177.9, hold -24.5

The remaining overflow is horizontal, at x 300 to 320 um, along the whole height of the band, and
reaches 114% of what detailed routing can fill at (301.0, 199.5) um, on 2.6% of the die.

The design repair on the global routes then inserts 50,052 buffers on 44,102 nets, for 6 slew and
2 capacitance violations, 12,009 long wires and 35,113 nets that run into or over the tiles. The
overflow grows to 661 tracks, up to 166% at (277.0, 272.5) um and on 4.8% of the die::

  global route overflow after repair: 661

==================  =============  ============  ============  =============  ============
Figure              strips_220     strips_220    strips_220    strips_160     strips_160
                    before repair  after repair  sizing only   before repair  after repair
==================  =============  ============  ============  =============  ============
Overflow (tracks)   276            661           276           3,707          7,240
WNS SS (ps)         -177.9         -170.7        -68.2         -149.6         -145.7
TNS SS (ps)         -19,474.1      -15,842.9     -845.8        -31,564.8      -28,565.6
Hold WNS SS (ps)    -2.9           +13.2         +20.7         +13.0          +19.0
Hold WNS FF (ps)    -24.5          -7.9          +2.6          -23.1          -4.7
Cells               83,534         118,068       88,141        84,897         125,438
==================  =============  ============  ============  =============  ============

``sizing only`` is the same stage run outside the flow with setup and hold repair alone, without
the design repair. It keeps the overflow at 276 tracks, and its worst slack is -68.2 ps, on
``scan_en`` to the tiles alone. The worst other path then has -29.6 ps (``fetch_req_ready`` to
``u_fetch.fetch_req_addr``). It leaves 89 slew violations, though, on clock gate ``SE`` pins, which
take ``test_mode``, up to 1,196.7 ps against the 320 ps limit, and the design repair mends these.
The same run on ``strips_160`` gave 3,717 tracks of overflow and -70.6 ps.

Insertion delay of ``sizing only`` on the global routes of ``strips_220``, from
``clock_report.tcl``:

======  ==============  ==============  ==============  ========  ========
corner  top registers   tile pins       tile registers  top skew  spread
======  ==============  ==============  ==============  ========  ========
SS      438.2 to 572.9  336.4 to 422.9  443.3 to 546.3  217.3     134.7
FF      278.1 to 413.0  245.1 to 296.9  315.5 to 379.4  168.7     134.9
======  ==============  ==============  ==============  ========  ========

The clock wires on the global routes add 36 to 41 ps to the latest register and widen the spread
to 135 ps at both corners.

Worst paths on the global routes before repair, at SS::

  u_bcast.leaf_disp[55] -> g_tile[9] leaf_disp[55]                   -177.9 ps
  u_trav.stack_size[5][0] -> u_ray_store.g_file[3] record file       -161.4 ps
  u_trav.s1_ray[0] -> u_trav.s2_ky_coord[1][2]                       -146.9 ps
  u_trav.s1_ray[0] -> u_trav.s2_key[5]                               -134.3 ps
  u_bcast.leaf_disp[362] -> g_tile[9] leaf_disp[362]                 -121.3 ps
  u_bcast.leaf_disp[55] -> g_tile[0] leaf_disp[55]                   -120.3 ps

The broadcast to tile 9 runs through 8 BUFx2 stages of 89 to 110 ps each, 800 ps from the
register's output inverter to the tile pin. In ``strips_160`` the same kind of path ran to tile
12 (``u_bcast.ray_kz_const[33]``, -149.6 ps, 12 BUFx2 stages), and the traversal's
``u_hit_tree.pop_pointer`` to ``u_trav.current_tmax`` path came next (-127.6 ps). The worst hold
paths at FF run from the ``fetch_ret_data`` ports into ``u_decoder`` (-24.5 ps), which hold repair
mends. After the design repair the worst paths are ``scan_en`` to tiles 2 and 12 (-170.7 and
-143.8 ps) and ``u_result.read_pointer`` to the ``res_data`` ports (-134.1 ps).

Changes the remaining paths call for
------------------------------------

In the RTL:

1. Broadcast (``u_bcast``). One copy of the 730 repeater registers for each group of four tiles,
   each copy driving only its group's ``leaf_*`` and ``ray_*`` inputs. Trees of four loads then
   take the place of the 16-load trees that fill the band's strips and of the far-tile paths (``u_bcast.leaf_disp[55]`` to tiles 9 and 0,
   ``u_bcast.ray_kz_const[33]`` to tile 12).
2. Traversal stage 4 (``u_trav``). ``sum_x``, ``sum_y`` and ``sum_z`` add four shifted partial
   products and an offset in one cycle (``u_trav.s3_prod_*`` and ``u_trav.s3_ok*`` to
   ``u_trav.s4_*_lo`` and ``s4_*_hi``, -92.7 ps after the tree). The pair sums should be
   registered in stage 3, or the sum split into its low and high halves with a registered carry.
3. Traversal stage 2 (``u_trav``). ``s2_kx_coord``, ``s2_ky_coord``, ``s2_kz_coord`` and
   ``s2_key`` (-146.9 ps on the routes) use the ray's stack entry in the same cycle in which
   ``u_trav.s1_ray`` selects it out of 32 (``top_level``, ``entry_path``, ``entry_mask``). The
   selected entry should be registered first.
4. Traversal to the record files. ``u_trav.stack_size`` reaches the read address (``raddr_in``)
   of ``u_ray_store.g_file[0]`` to ``g_file[3]`` through logic (-161.4 ps on the routes). The
   address should come from a register placed next to the record files.
5. Traversal tmax. The hit tree's head (``u_hit_tree.pop_pointer`` into ``next_slot``) selects
   ``tmax[next_slot]`` for ``u_trav.current_tmax`` in one cycle, and should be registered before
   the selection.
6. Clock gate enables. The enables of ``u_hit_tree.u_capture_gate`` and of
   ``u_decoder.u_level2_gate`` and ``u_level3_gate`` (from the ``fetch_ret_valid`` port) must come
   straight from registers, because each gate is clocked one gated tree (120 to 280 ps) ahead of
   its registers. On the routes of ``strips_160`` these paths had -102.9 ps (from
   ``u_hit_tree.delay[12]``) and -89.4 ps (from ``fetch_ret_valid``).

``scan_en`` to the far tiles (-170.7 ps after the design repair) is timed at the functional period
in the flow only. It needs a decision on the constraints or a pipelined scan enable, not a change
of the functional RTL, and the ``res_data`` paths need an output budget or a register at the port.

In the flow, the design repair on the global routes of the top must be limited to the real slew,
capacitance and fanout violations, and the 276 tracks of overflow at x 300 to 320 um remain
to be cleared, before detailed routing can start.

Not done or not checked: detailed route, because the global route overflows and misses timing by
far; extraction and sign-off. The figures rest on the typical-only SRAM models and the tile's
timing model.

Design repair limited to the violating nets
-------------------------------------------

The top's global route now repairs only the nets that break a slew or capacitance limit on the
routes. The setting ``route_design_repair`` in the top's backend configuration selects this
(``limits``). Its default, ``all``, keeps the full design repair, which the tile still runs. The
tile's global route was run again through make with the new script and wrote a
``7_global_route.odb`` with the same SHA-256 as before (``fe05897b...``), so the hash of its
detailed route stage did not change and that stage was not rerun.

In ``limits`` the violating pins are read from ``report_check_types`` on the global routes, every
other net is held with ``setDoNotTouch`` for one ``repair_design``, and released after it. The
setup and hold repair follow as before. The clock gate ``SE`` pins take ``test_mode`` through the
``rebuffer1`` to ``rebuffer7`` chain that the placement repair built. On placement estimates that
chain meets its limits (``6_cts_limits.rpt`` is empty), so a repair before the first route does
not mend it. A run that gave ``test_mode`` its tree that way, with no design repair on the routes,
inserted 6 buffers in 5 nets and ended with 92 pins above the slew limit, up to 1,244.9 ps at
``u_hit_tree.u_capture_gate.u_icg_row3_0/SE``. On the routes the limited repair finds the same 6
slew and 2 capacitance violations as the full repair, and mends them::

  design repair limited to 6 nets
  [INFO RSZ-0034] Found 6 slew violations.
  [INFO RSZ-0036] Found 2 capacitance violations.
  [INFO RSZ-0038] Inserted 91 buffers in 14 nets.

``7_global_route_limits.rpt`` is then empty. ``make global-route-mti_top`` still stops at the
overflow check, with 319 tracks after repair, up to 115% at (301.0, 217.7) um and on 2.8% of the
die.

===================  ============  ============  ============  ============  ============
Figure               full repair   sizing only   test tree     limits after  limits
                                                 before route  timing        (in flow)
===================  ============  ============  ============  ============  ============
Overflow (tracks)    661           276           274           290           319
WNS SS (ps)          -170.7        -68.2         -56.4         -63.6         -63.1
TNS SS (ps)          -15,842.9     -845.8        -716.9        -836.9        -918.8
Hold WNS SS (ps)     +13.2         +20.7         +23.0         +13.8         +20.1
Hold WNS FF (ps)     -7.9          +2.6          +3.5          -2.6          +2.4
Slew violations      0             89            92            0             0
Cells                118,068       88,141        88,322        88,240        88,278
Cell area (um2)      15,341.3                    12,836.8      12,804.7      12,791.2
===================  ============  ============  ============  ============  ============

``limits after timing`` ran the same limited repair after the setup and hold repair. Its buffers
and the incremental route then broke hold at FF by 2.6 ps (``fetch_ret_data[268]`` to
``u_decoder``), so the flow repairs before the timing repair, in the same place as the tile.
The first route gave 276 tracks in both limited runs and 252 in the ``test tree`` run, and the
overflow after repair lies between 274 and 319 tracks in all three.

The worst paths at SS in the flow are ``scan_en`` to the tiles (-63.1 ps to ``g_tile[9]``,
-52.4 ps to ``g_tile[0]``, -50.2 ps to ``g_tile[8]``), timed at the functional period in the flow
mode only. The worst other path is ``fetch_req_ready`` to ``u_fetch.fetch_req_addr[32]``
(-36.5 ps). Hold is met at both corners.

Without the full repair, the repair warns that 11,120 pins near the tiles may take crosstalk edges
above 71.3 ps from switching neighbours. The full repair buffered these nets (35,113 nets into or
over the tiles). They need a crosstalk check after extraction.

Overflow over cache SRAM 5
--------------------------

The overflow of the first route is horizontal (M4 106, M6 101 and M2 33 of the 276 tracks) and
lies on two gcell columns that run the height of the band. Every overflowing edge still has free
tracks, so the overflow is taken from the 20% reserve of the layer adjustment.

=========  ============  ========  ============================================================
x (um)     Edges over    Capacity  Place
=========  ============  ========  ============================================================
300.39     26            4 to 7    SRAM 5's pin edge (x 300.86), where M2 and M4 are obstructed
300.39     12            11 to 28  strips below and above the SRAM
308.94     6             7         over SRAM 5
308.94     53            12 to 28  strips below and above the SRAM
=========  ============  ========  ============================================================

The 1,620 nets on these edges are mostly data: 924 ``rebuffer*`` nets of the placement repair
(chiefly the broadcast trees), 161 ``load_slew*`` nets, ``u_trav`` and ``u_bcast`` nets, and only
29 clock nets. The tap of ``column_3`` stands at x 340.0, outside the column. Half the nets cross
the column with a span of 40 to 80 um. In every 5 um of width from x 240 to 370 um the strips
hold 213 to 358 cells. The upper strip is at its fullest (346 to 358) from x 285 to 310
um, but the lower strip holds its fewest (213) at x 305 um, where the overflow is as high. The
column is therefore the band's bisection, where the traffic between the two halves of the SRAM row
crosses the strips and SRAM 5 (on M6 alone), and not a crowded pin channel, repeater strip or
clock spine.

Each of the following was tried on the first route of the clock tree stage, outside the flow:

========================================================  ========  ================
Change                                                    Overflow  Tightest
========================================================  ========  ================
none (flow)                                               276       114%
M6 adjustment 0.10                                        83        121%
M4 and M6 adjustment 0.10                                 60        121%
placement blockage x 298 to 312 um in both strips         722       121%
signal layers M2 to M8                                    105       109%
========================================================  ========  ================

The blockage pushes the strip cells aside and makes the crossing worse. The laxer adjustments
leave overflow over SRAM 5 and act on the whole die. ``set_global_routing_region_adjustment`` only
removes capacity, so the reserve cannot be lifted over the SRAMs alone: an attempt with an
adjustment of 0 on M5 to M7 and region cuts around the SRAM footprints gave 15,468 tracks of
overflow. None of these is in the flow.

With M8 open to signals, M6 falls from 101 tracks of overflow to 11, but 65 remain on M4 and 18 on
M2, at the SRAM pin edges and in the strips, 31 of the overflowing edges again at x 300 to 320 um.
M8 would also change the top's layer range and pin settings from the floorplan on. The crossing
demand itself falls with the broadcast copies for each group of four tiles (item 1 of the changes
above), which take the 16-load trees out of the strips, and that change is the one left to clear
the column.

Not done or not checked: detailed route, because the global route overflows by 319 tracks;
extraction, crosstalk and sign-off.
