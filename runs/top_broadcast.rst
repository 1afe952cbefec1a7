Top placement: broadcast repeaters and scan enable
==================================================

The top was placed again on the first top RTL after the flow constraints stopped timing setup on
the scan ports outside shift mode and began to hold ``test_mode`` at 0. The scan output and
``test_mode`` paths of the first placement (``top_place.rst``) are gone, and the worst slack moved
to the tile inputs::

  run sdc_flow: WNS -173.7 ps, TNS -9,740.0 ps, hold -6.1 ps, 13,428.5 um2, 96,642 cells

=====================  =========  =========  ================================================
Endpoints              Failing    WNS (ps)   Path
=====================  =========  =========  ================================================
tile ``scan_en``       16         -173.7     ``scan_en`` pin to the far tiles
``u_hit_tree``         87         -92.9      ``in_t`` to ``l1_best``
``u_trav``             96         -86.3      stack and scheduler into ``fetched_leaf``
``fetch_ret_ready``    1          -64.3      output port
``u_bcast``            36         -63.3      ``a_prod`` products of S and o[kz]
``u_ray_in``           2          -48.4      ``next_slot``
tile broadcast inputs  2          -18.4      repeater register to tile 11
=====================  =========  =========  ================================================

Broadcast repeaters
-------------------

The repeater register that feeds ``ray_kx_const[28]`` of all sixteen tiles stood in the north-west
corner of the band, next to the record files. Its net ran as one chain of 20 buffers down the west
channel, east along the channel above row 3 and up to the east edge of tile 11::

  u_bcast.ray_kx_const[28]$_DFF_P_/QN        at (72.1, 263.7) um      52.8 ps
  rebuffer9891/Y  BUFx3_ASAP7_75t_SL       at (91.6, 94.4) um      297.5 ps
  rebuffer55313/Y BUFx2_ASAP7_75t_SL       at (377.0, 59.5) um     610.0 ps
  g_tile[11].g_present.u_tile/ray_kx_const[28]  at (564.4, 154.0)  938.4 ps
    -18.36   slack (VIOLATED)

The register lies inside the box of its sixteen loads, where its place does not change the wire
length of its output net, so global placement moved it by its input net alone, towards the source
of the ray transform. The output tree then had to span the whole die from one corner.

A first fix put the 730 repeater registers and their inverters into a placement region of 60 x
15.6 um at the middle of the tiles' span, between the band's south edge and the cache SRAMs. The
buffers that timing repair added on their nets joined the region too (3,327 members after global
placement), and legalization pulled the buffers of the trees back into it, up to 297 um each. The
trees lost their repeaters and the worst slack fell to -766.8 ps at ``leaf_disp[344]`` of tile 9.

The flow now places the repeater registers themselves, spread over the rows of that box
(x 254.7 to 314.7 um, y 187.0 to 202.6 um, 13 to a row), holds them fixed through global
placement and releases them for legalization (``flow/broadcast.tcl``). The registers are found
from the tile's ``leaf_*`` and ``ray_*`` pins back through buffers and inverters, so the script
follows the RTL. The same net now reaches tile 11 in 541 ps with 352 ps to spare, and the worst
broadcast input has 43.3 ps to spare (``leaf_disp[348]`` of tile 0).

Scan enable
-----------

The ``scan_en`` pin stood under the annex at x = 412 um. Its tree ran north into the band,
west along it and down the west channel to tile 12, 20 stages of BUFx6f and BUFx12f
from 200 ps to 780 ps, against the 364 ps setup of the tile model's ``scan_en`` pin::

  scan_en (in)                                          204.4 ps
  max_length49822/Y BUFx12f_ASAP7_75t_SL  at (95.0, 78.4) um   769.7 ps
  g_tile[12].g_present.u_tile/scan_en  at (89.9, 54.7) um      779.5 ps
    -173.73   slack (VIOLATED)

``scan_en`` and ``test_mode`` now stand on the south edge in the channel of row 3 nearest the
middle of the tiles (x = 283.73 and 285.78 um), with the AHB-Lite, clock and reset pins still under
the annex. The worst tile ``scan_en`` then has 9.6 ps to spare. A control run with the pins back
under the annex and every other change kept missed by 53.8 ps at tile 0's ``scan_en``.

Runs
----

=================  ========  ===========  =========  ==========  =======
Run                WNS (ps)  TNS (ps)     Hold (ps)  Area (um2)  Cells
=================  ========  ===========  =========  ==========  =======
sdc_flow           -173.7    -9,740.0     -6.1       13,428.5    96,642
repeater_region    -766.8    -72,110.5    +5.0       13,828.2    99,800
repeaters_fixed    -33.4     -312.6       +5.0       14,031.8    101,075
scan_en_annex      -77.9     -4,179.2     +5.8       13,904.6    99,684
=================  ========  ===========  =========  ==========  =======

The last three runs also carry the balanced scan chains and the hold repair below.
``scan_en_annex`` is the control run for the pin move.

================  =========  =========
Endpoints         Failing    WNS (ps)
================  =========  =========
``u_bcast``       4          -33.4
``u_trav``        6          -29.0
``u_fetch``       25         -27.1
``u_hit_tree``    3          -19.4
================  =========  =========

The hit tree's worst slack was -19.4 ps in ``repeaters_fixed`` and -77.9 ps in the control run,
whose hit tree and its surroundings were the same, so between placements it moves by some 60 ps.
The 50 ps target is met in ``repeaters_fixed`` but not with room to spare.

Scan chains and hold
--------------------

The top's 13,347 core-domain scan flops are cut into 32 parts of 417 or 418 flops by halving
the longer side of their box five times. Each part is matched to a tile chain input, nearest pairs
first and then by swaps while the summed distance falls, and is walked in 8 um columns towards its
tile pin. The 145 fabric-domain flops stay in chain 32 and the 19 synchronizer flops in none. The
floorplan check reports 33 chains of 145, 418 and 419 stages and no scan flop outside a chain.

Hold is repaired after setup with a margin of 5 ps at ideal clocks. The worst hold slack before
it was -5.7 ps (``u_decoder.s0_block``), 52 buffers were added, and it ends at +5.0 ps.

Not checked: the clock tree, routing and congestion. The tile views come from the placed tile at
ideal clocks.
