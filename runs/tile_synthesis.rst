Tile synthesis settings
=======================

The first placed tile missed the clock by 70 ps. Every worst path ran from the carry-save
registers of the depth interpolation through a ripple of full-adder cells into ``t_sum_f``::

  Startpoint: u_interp.depth_carry_e[28]$_DFF_P_
  Endpoint: u_interp.t_sum_f[41]$_DFF_P_
    96.95  524.98 v _50823_/SN (FAx1_ASAP7_75t_R)
    ...
    67.20 1001.92 ^ _50829_/SN (FAx1_ASAP7_75t_R)
   -69.51   slack (VIOLATED)

The RTL writes its carry-save adders out by hand, and synthesis maps such text to adder cells
without reading the sums back, so six FAx1 cells stood in series at 50 to 97 ps each. Three
remedies were tried on the same RTL: barring FAx1, building hand-written adders, products and
chains anew from the operations that they compute, and high effort. All three met
the clock after placement; barring FAx1 cost 30% of area. The same comparison on a later RTL
snapshot (2,650 registers) shows the gain mostly at global placement, before repair, where the
rebuilt and high-effort netlists start 100 ps closer.

First RTL (2,555 registers)
---------------------------

==============  =======  ===========  ==============
Setting         Cells    Area (um2)   Placed WNS (ps)
==============  =======  ===========  ==============
medium          27,109   3,655.1      -69.5
FAx1 barred     36,830   4,762.8      +44.8
rebuild         27,735   3,669.2      +10.9
high effort     26,077   3,541.1      +10.7
==============  =======  ===========  ==============

RTL snapshot (2,650 registers)
------------------------------

The synthesis log lines of both comparisons are kept in ``tools/logs/tile_synthesis.txt``.

=====================  =======  ===========  ====================  ==============
Setting                Cells    Area (um2)   Global place WNS (ps)  Placed WNS (ps)
=====================  =======  ===========  ====================  ==============
medium                 29,418   3,902.7      -191.8                +9.6
rebuild                28,295   3,797.9      -89.4                 +8.5
high effort            28,010   3,804.7      -77.7                 +11.8
high effort, rebuild   27,399   3,756.3      -91.5                 +9.2
=====================  =======  ===========  ====================  ==============

High effort with the rebuild gives the smallest netlist, and the placed netlist of that setting was
proved equal to the RTL (``tile_place.rst``), so it is the default. FAx1 stays in use. None of these
runs has a clock tree, so the slack above is at ideal clocks and estimated wires only.
