Tile placement with hold repair
===============================

The placed tile missed hold by up to 10.4 ps at ideal clocks. All of the 20 paths in the hold
report run from a ray input straight into the register that holds it for the leaf's window, with
the input's minimum delay of 0::

  Startpoint: ray_sz[5] (input port clocked by core_clk)
  Endpoint: sz_held[5]$_DFF_P_
    -10.41   slack (VIOLATED)

Placement now repairs hold after setup with a margin of 5 ps, at both levels. The margin is small
because the clocks are still ideal and hold is repaired again behind the clock tree. At the tile,
236 endpoints were under the margin and 235 buffers were added (0.4% of the cell area). Setup did
not move.

===================  ==============  ====================
Figure               Placement       Placement, hold
===================  ==============  ====================
WNS (ps)             +8.8            +8.8
TNS (ps)             0.0             0.0
Hold WNS (ps)        -10.4           +16.0
Cell area (um2)      4,165.4         4,182.6
Cells                28,907          29,142
===================  ==============  ====================

The tile's views for the top are written from this placement. Not checked: hold at the fast
corner and behind the clock tree.
