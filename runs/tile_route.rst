Tile clock tree, routing and first sign-off
===========================================

The tile is taken from its placement to a routed GDS and to timing views at SS, TT and FF by the
back-end stages ``6_cts``, ``7_global_route``, ``8_route`` and ``9_final``. Repair behind the
clock tree loads the SS and FF libraries in one session, so setup is repaired at SS and hold at
FF. The GDS is streamed by KLayout with the platform's layer map, the cells taken from the kit's
GDS files.

Clock tree
----------

The tree is built with SLVT buffers (BUFx4, BUFx8 and BUFx12f, a BUFx16f at the root), at most 24
registers a leaf and a skew bound of 30 ps. Clock wires are estimated on M5, where the tree is
routed, because the platform's clock value of 51 ohm/um (19 on M5) would overstate the insertion
delay. Every port gets a buffer of its own first (516 inputs and 55 outputs), since sign-off
allows no port to meet logic directly::

  [INFO CTS-0010]  Clock net "core_clk" has 2799 sinks.
  [INFO CTS-0901]  Latency 133.7 - 140.2 ps, skew 6.6 ps, largest slew at a register 37.5 ps

The constraints are then read again with the tree marked as built, so the port budgets count from
the registers' mean arrival. Hold at the inputs fell from -136.3 ps to -17.0 ps by that alone, and
520 hold buffers took it to the 10 ps margin. After routing and extraction the latency at the
registers is 111 to 141 ps at SS with the 5% derates, 85 to 108 ps at TT and 71 to 91 ps at FF,
well inside the tile's share of 180 ps.

Global and detailed route
-------------------------

Signals are routed on M2 to M5 and the clock on M4 and M5. With the platform's capacity
adjustment of 25% the first global route left 5 tracks of overflow at the middle of the north
edge, where the clock pin and the densest row of input pins meet. An adjustment of 20% routes
with none, and the router then cleared the area in six passes::

  [INFO GRT-9011] Tightest area (69.5, 80.9) (71.8, 83.2) um: 104% of what detailed routing can fill
  global route overflow after repair: 0
  [INFO DRT-0199]   Number of violations = 3180.
  [INFO DRT-0199]   Number of violations = 0.
  [INFO DRT-9903] check_drc: 0 violations.

Fill and decap cells go into every row before detailed routing, so the router sees them. The kit
has no antenna rules, and check_antennas finds nothing.

Input budget and margins
------------------------

The first routed tile met timing with the tile's former input budget of 400 ps. The constraints
now give the broadcast inputs 650 ps, so the tile was synthesized and placed again. With setup
margins of 10 ps behind the tree and 5 ps on the global routes it routed with only 3.8 ps to
spare, all of it on the 16:1 select from ``tile_index`` into ``disp_held``. Margins of 20 ps at
both stages give 28.7 ps for 15 um2 more.

======================  ==============  ==============  ==============
Figure                  400 ps budget   650 ps budget   650 ps, margins
======================  ==============  ==============  ==============
WNS at SS (ps)          +31.0           +3.8            +28.7
TNS (ps)                0.0             0.0             0.0
Hold WNS at FF (ps)     +9.7            +10.5           +8.9
Global route overflow   0               0               0
Router violations       0               0               0
Cell area (um2)         4,312.6         4,320.6         4,335.7
Cells                   30,452          30,500          30,743
======================  ==============  ==============  ==============

The final slacks by corner, on extracted wires::

  corner ss: setup 28.7, hold 25.9
  corner tt: setup 111.7, hold 15.8
  corner ff: setup 147.9, hold 8.9

Note that ``tile_index`` is tied at the top, so its paths are never timed there. They hold the
tile's worst setup slack only because the tile's constraints give it the same 650 ps as the
broadcast inputs.

Views
-----

The LEF and the three Liberty views of the routed tile are written from ``9_final`` with its
extracted wires, each corner in a session of its own, from a copy of the constraints without the
driving cells. They stand beside the views of the placed tile, which the top still reads.

Sign-off
--------

The whole sign-off of the tile, on ``9_final.def``, ``9_final.gds`` and the synthesized netlist,
passes every check that applies (26 passed; frozen, macros, antenna, rebuilt, levels, goals and
faults have nothing to judge). A first run failed only the record check, because no figures had
been recorded for the tile. The second run wrote them to ``runs/signoff.csv`` with ``--record``,
on byte-identical layout files::

  SIGNOFF PASS mti_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

================================  ==============  ==============
Figure                            Flow            Sign-off
================================  ==============  ==============
Setup slack at SS (ps)            +28.7           +31.5
Setup slack at TT (ps)            +111.7          +113.2
Hold slack at FF (ps)             +8.9            +9.8
Hold slack at SS (ps)             +25.9           +26.5
Router violations                 0               0
Mean clock arrival at SS (ps)                     124.8
Clock skew (ps)                                   9.2
Clock slew at TT (ps)                             26.1
Power (mW)                                        13.8
Static drop                                       0.10%
================================  ==============  ==============

The flow's slacks are within 3 ps of the sign-off's, so the margins above can stay as they are.
The DRC deck ran on 36 of the tile's 81 windows of 10 um, and the other 45 were not checked. It
left out 20,048 markers of the rules that stock blocks break too. The GDS was first written with
timestamps, which changed its checksum on every stream. The stream now writes none, so the same
DEF always gives the same file.

Not checked: the routed views against the top, which still reads the placed tile's views, and the
shift mode's hold at the top. No run was made with another placement seed.
