Tile placement
==============

The tile is placed from the netlist of high-effort synthesis with hand-written arithmetic rebuilt
(``tile_synthesis.rst``), on the RTL with Booth rows in the T_n and reciprocal products.

Floorplan
---------

The synthesized area is 3,872.5 um2 with 2,799 flops. Counted at the size of their scan twins
(0.0729 um2 more each) the cells take 4,076.5 um2, which fills a square core of 83.8 um at 58%.
The die side is rounded to an odd number of half M4 pitches, 84.936 um, so that a copy mirrored
about x keeps its side pins on the top's tracks::

  synthesized area 3872.5 um2, 2799 flops, 4076.5 um2 with scan
  tile side 84.936 um, core 83.808 x 83.700 um, 58.1% utilization with scan

Pins lie on the north edge and the north halves of the side edges, with ``core_clk`` in the middle
of the north edge. The supply pins are the M5 straps (0.12 um wide, 2.16 um pitch).

Placement
---------

Global placement is timing and routability driven at a density of 0.70. The 2,799 scan flops are
split at their median x into two chains and ordered down and up columns of 4 um::

  scan chain 0: 1400 flops
  scan chain 1: 1399 flops
  checks: 0 failures

===================  ================  ==========
Figure               Global placement  Placement
===================  ================  ==========
WNS (ps)             -199.9            +8.8
TNS (ps)             -10,181.8         0.0
Hold WNS (ps)        -10.5             -10.4
Cell area (um2)      4,161.0           4,165.4
Utilization          59.3%             59.8%
SLVT share           12.7%             12.6%
===================  ================  ==========

The worst path after repair, with ideal clocks::

  Startpoint: u_interp.depth_sum_e[1]$_DFF_P_
  Endpoint: u_interp.t_sum_f[40]$_DFF_P_
    8.76   slack (MET)

Hold is not repaired before the clock tree, so the -10.4 ps (scan input pins) is expected here.
No slew, capacitance or fanout limit is broken.

Equivalence
-----------

The netlist after global placement, with the scan chains stitched and ``scan_en`` held at 0, was
proved equal to the RTL in under three minutes on eight threads by the CI equivalence job (log
lines in ``tools/logs/tile_equivalence.txt``). A first attempt that kept the RTL's latch-and-AND clock gate in
the reference left 779 registers without a partner, so the reference now takes the same ICG
mapping as synthesis. The wrapper's own behaviour against the ICG is therefore not covered by this
proof.

Not checked at this stage: the clock tree, hold, routing and the timing views at TT and FF,
which are written from this placement (``flow/abstract.tcl``) for the top only.
