Top placement of the reworked top
=================================

The reworked top RTL tests the base triangle in the traversal's first step, computes the per-ray
constants in the traversal instead of the broadcast, picks one-hot in the hit tree and decodes a
block in place. Synthesis gives 48,238 cells and 11,902 registers, 7,346.1 um2, or 8,212.4 um2
with scan, so the top starts at 11.5% utilization on the unchanged floorplan.

The same netlist and tile views were placed twice: with the placement scripts of the first top
placement (``rework_old_flow``), and with the current scripts, which place the broadcast
repeaters and the test control pins, balance the scan chains and repair hold
(``top_broadcast.rst``). The tile views come from the tile placement with hold repair
(``tile_hold.rst``) in both runs.

==============================  ===============  ===========
Figure                          rework_old_flow  rework
==============================  ===============  ===========
WNS (ps)                        -115.9           -12.2
TNS (ps)                        -3,025.1         -78.5
Failing endpoints               106              12
Hold WNS (ps)                   +3.0             +5.9
Cell area (um2)                 11,670.8         12,069.0
Cells                           82,817           85,277
Worst tile broadcast input      -30.2 ps         +106.1 ps
Latest broadcast arrival        920.3 ps         772.5 ps
Worst tile ``scan_en``          -81.1 ps         +11.7 ps
Top flops per core chain        31 to 551        366 or 367
==============================  ===============  ===========

========================  ==================  ==================
Endpoints                 rework_old_flow     rework
========================  ==================  ==================
``res_data`` ports        25, -116.0 ps
tile inputs               18, -81.1 ps
``u_trav``                39, -76.3 ps        7, -12.2 ps
``u_ahb``                 4, -46.6 ps
``u_ray_store``           8, -31.1 ps
``u_hit_tree``            12, -30.7 ps
``u_fetch``                                   1, -7.0 ps
``u_decoder``                                 4, -3.5 ps
========================  ==================  ==================

The 50 ps target is met at the top with ideal clocks. The worst path runs from the configured
time-out through the miss compare into a ray's leaf count, 24 cells deep::

  Startpoint: u_ahb.u_core.cfg_timeout[8]$_DFFE_PP_
  Endpoint: u_trav.leaf_count[4][4]$_DFF_P_
   68.15   68.15 ^ u_ahb.u_core.cfg_timeout[8]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_SL)
   35.50  776.20 ^ _086598_/CON (FAx1_ASAP7_75t_L)
    0.03  941.66 ^ u_trav.leaf_count[4][4]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
   -12.21   slack (VIOLATED)

Hold stood at +5.9 ps after setup repair, above the 5 ps margin, so no hold buffer was added. The
``res_data`` paths of the old flow did not come back in the new one, although neither flow changes
the result port. Runs on one netlist have moved by 50 to 60 ps at single units (see
``top_broadcast.rst``), so a figure within that of the target is not a stable margin.

Tile input budget
-----------------

The tile was closed with its broadcast inputs arriving 400 ps after the clock. The top times
them against the tile's timing model, whose setup at most inputs leaves far more than that, and
repair stops once the model is met. Against the budget itself the broadcast is late:

=================  ========================  ===============
Run                Inputs later than 400 ps  Latest arrival
=================  ========================  ===============
sdc_flow           6,033 of 11,680           938.4 ps
repeaters_fixed    5,607 of 11,680           800.4 ps
rework_old_flow    6,076 of 11,680           920.3 ps
rework             6,753 of 11,680           772.5 ps
tile_budget        627 of 11,680             497.2 ps
=================  ========================  ===============

``tile_budget`` repeated ``repeaters_fixed`` on the first top RTL with a maximum delay on each
tile broadcast input that leaves exactly 400 ps to the pin after the model's setup and the clock
uncertainty. Repair then brought most inputs under the budget, but the farthest tiles (9 and 11 in
the north-east and east, 0 in the north-west) still received up to 497 ps, and the worst slack of
the constraints alone fell to -47.6 ps (TNS -2,695.5 ps, hold +5.2 ps, 13,729.0 um2, 97,671 cells).
From the middle of the band to the farthest tile pins is 300 to 375 um, which one repeater
register and its buffer tree do not cross in 400 ps at these cell and wire values. The budget was
therefore not put into the flow.

Meeting the budget needs one repeater register per group of four tiles, placed at that group's
middle, each driving its four tiles over at most about 180 um. That is three more copies of the
730 repeater registers with their output inverters, about 2,190 x (0.365 + 0.044) um2 = 894 um2,
or 7% of the placed top, and the broadcast registers then drive four copies instead of sixteen
tiles. The present trees of the single register take 22,880 buffers and inverters (2,412.8 um2),
part of which the copies would save.

Not checked: the clock tree, routing and congestion, and the tile views at ideal clocks.
