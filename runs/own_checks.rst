Project checks outside sign-off
===============================

Six checks of the project's own cover what the sign-off command does not measure. Each is a make
target of ``checks/checks.mk``, prints one ``PASS`` or ``FAIL`` line with its figures, keeps its logs
in ``build/checks/`` and exits nonzero when it fails or cannot run. ``make -k checks`` runs all six.

==================  ===================  =====================================================
Target              Key                  What it measures
==================  ===================  =====================================================
check-reset-x       reset_x              unknown control outputs after each reset, four-state
check-shift         scan_shift           a pattern through every scan chain at 100 MHz
check-slvt          slvt_share           SLVT cells in each level and in the whole macro
check-latency       clock_latency        core clock insertion delay and skew, SS and FF
check-flat-timing   flat_timing          setup and hold of the routed flat design, both modes
==================  ===================  =====================================================

Results
-------

The figures below were taken with the tile at ``9_final`` (routed, with parasitics) and the top at
``5_place``.

==================  =========  ================================================================
Key                 Result     Figures
==================  =========  ================================================================
reset_x             PASS       0 unknown of 8,082 samples of the six control outputs, on the RTL
                               and on the synthesized top with the tiles as RTL
scan_shift          PASS       tile: 2 chains of 1,399 and 1,400 flops; top: 33 chains of 145
                               to 1,767 flops, every one at its traced length and parity
slvt_share          PASS       tile 13.8%, top 9.7%, macro 13.2% (limit 35%)
clock_latency       FAIL       SS 4,116 ps insertion, 1,556 ps skew; FF 1,848 ps, 611 ps
                               (limits 595 ps and 100 ps) over 56,531 flops
flat_timing         FAIL       not routed yet: the top has no routed netlist and parasitics
==================  =========  ================================================================

The latency fails because the top has no clock tree yet: 5,507 of its flops sit on the
``core_clk`` pin's net, driven by the port's driving cell. Timed alone from its own pin with its
parasitics, the routed tile's tree reaches its flops in 117 to 134 ps at SS and 74 to 87 ps at FF,
inside the 180 ps share of a tile. Both failing checks are on the pending list.

Method
------

The reset simulation holds both resets for 12 fabric cycles from power-up, then applies a core
reset alone (asynchronous at the pin) and a fabric reset alone (released on a fabric edge). All
other inputs are idle, with ``ahb_hready`` high. The six control outputs are sampled on every
falling edge of either clock, from 8 fabric cycles into each reset until 300 core cycles after it
ends, which covers the configuration reload after a core reset. The netlist run takes the kit's
RVT cell models with ``-nospecify``. The LVT and SLVT models are the same text with the suffix
changed, written into the build folder by ``checks/cell_models.py``.

The shift check reads the netlists of ``5_place`` written from each level's DEF. It traces each
chain from ``scan_in`` to ``scan_out`` through buffers and inverters, and through the tile's own
chains at each tile instance. Every scan flop counts as one inversion, since the ASAP7 scan flop
has QN only. The trace fails when a net reaches no chain element, two of them, or leaves a scan
flop outside every chain. The testbench then shifts a pseudo-random pattern through all chains at
once with ``scan_en`` and ``test_mode`` high and both clocks at 100 MHz, and requires 256
consecutive output bits to equal the input delayed by exactly the traced length, inverted when
the parity is odd. No chain at either level has an inverter between flops.

The SLVT share counts the components of each level's latest DEF after placement. Fill, decap and
tap cells, SRAMs and tiles are left out, and the tile's cells count once for every tile instance
in the top.

Latency and flat timing link the top and tile netlists in the layout tool from Liberty alone and read the
tile's parasitics into every tile instance with ``read_spef -path``. The latency is the rising
clock arrival at every flop on ``core_clk`` without the on-chip variation derates, and the skew is
the spread between the earliest and the latest flop. A level whose clock pin reaches flops
directly is reported as having no tree and fails. The SRAM views are typical only and serve both
corners. A session of 570,000 cells takes about 30 seconds.

Runs on bad inputs
------------------

Each check was seen to fail on a throwaway copy outside the repository:

* reset_x: an unreset register ORed into ``ray_ready`` gave 36 unknown samples after power-up.
* scan_shift: one tile flop with ``SE`` tied low left chain 0 of the tile and every even top chain
  without the pattern. A tile flop fed back on its own ``SI`` failed the trace (chain 0, net
  ``_00222_`` after 139 flops reaches nothing).
* slvt_share: the tile's DEF with every cell renamed to SLVT gave tile 100.0% and macro 86.6%.
* clock_latency: an empty build folder gave "a placed DEF of mti_tile is missing".
* flat_timing: fails today for want of a routed top.

Open points
-----------

* The tile's SPEF leaves 6,396 loads of 794 nets without a resistive path to their drivers
  (STA-3192), so some tile nets are timed on lumped capacitance.
* The top is timed without parasitics until it has been routed.
* The shift check runs on the netlist before the clock tree. After the tree, buffers on the clock
  in a zero-delay simulation can race the shift data, so a later stage needs timing from SDF.

Model correlation
-----------------

``make check-models`` compares the Liberty model of a level with the routed level itself at SS,
TT and FF. ``MODEL_LEVEL`` names the level (``mti_tile`` by default), ``MODEL_STAGE`` its routed
stage (``9_final``) and ``MODEL_DIR`` the folder of its models. Each corner runs in its own
OpenSTA session, so the model is judged by the timer that reads it at the level above, not by the
tool that wrote it. The key is ``model_correlation`` and the bar is 10 ps.

The level is read from its routed netlist and SPEF with the corner's cell libraries, and with the
level's SDC minus its ``set_driving_cell`` lines, as for the model. Clocks are propagated. Every
data input gets an input delay of 0 against the clock port, so that each figure is measured from
the clock port's edge:

==================  ==========================================================================
Figure              Measured on the level
==================  ==========================================================================
setup               period minus the worst setup slack of paths from the port, per data edge
hold                minus the worst hold slack of paths from the port, per data edge
clock-to-output     latest and earliest arrival at the output port, per edge
clock latency       latest and earliest arrival of each clock edge at the register clock pins
==================  ==========================================================================

The model carries no clock uncertainty, so the uncertainty is set to zero for the measurement.
The timer derates the model's delay arcs but not its constraint arcs, so setup and hold are
measured with the SDC's derates, and clock-to-output and latency without them. The model's
tables are interpolated at the slew and load of the measurement, the way the timer does. Two
operating points are used, with the same slew on the clock and the data inputs: the SDC's own
(0 ps and 6 fF) and 40 ps with 20 fF. Every figure that one view has and the other lacks fails the
check, as does an arc of a type that is not compared. Pulse width and minimum period are left out.

Results with the tile at ``9_final``, 6,352 figures per corner:

======  ===========  ==========  ==========  ===============  ==========  =================
Corner  Result       Setup       Hold        Clock-to-output  Latency     Beyond 10 ps
======  ===========  ==========  ==========  ===============  ==========  =================
SS      FAIL         +9.7 ps     +25.8 ps    +1.3 ps          0.0 ps      206 (103 ports)
TT      FAIL         +6.5 ps     +18.4 ps    +1.2 ps          0.1 ps      98 (49 ports)
FF      FAIL         +4.8 ps     +14.0 ps    +1.2 ps          0.0 ps      2 (1 port)
======  ===========  ==========  ==========  ===============  ==========  =================

The columns give the largest difference, model minus level. Apart from the ``leaf_disp``
inputs, every figure agrees within 1.3 ps. Every failing figure is the falling-data hold of a
``leaf_disp`` input, and the worst is ``leaf_disp[259]``::

  arc leaf_disp[259]  hold  fall slew   0.0 load   6.00  model    50.69  level    24.99  diff   25.70
  arc leaf_disp[259]  hold  rise slew   0.0 load   6.00  model    23.78  level    23.49  diff    0.29

The worst hold path the timer finds from that port falls through ``input2256``, ``_52285_`` and
``_52482_`` into ``disp_held[5][6]`` with 24.99 ps of violation. The model asks for about 26 ps
more, so it is pessimistic there, and the cause is not yet known. The rising-data setup of the
same inputs is high by up to 9.7 ps at SS, within the bar. The check is on the pending list.

Method before and after the two conventions above were settled:

====================  ========================  ========================
Figure (SS, 0 ps)     Raw SDC                   Settled
====================  ========================  ========================
setup                 -30.1 to -20.4 ps         -0.1 to +9.7 ps
hold                  -8.1 to +17.7 ps          -0.1 to +25.8 ps
clock-to-output       -17.9 to +17.2 ps         -0.5 to +1.3 ps
clock latency         -6.2 to +5.3 ps           0.0 ps
====================  ========================  ========================

Against the raw SDC the setup and hold differ by the clock uncertainty (30 ps and 8 ps), and the
delays by the 5% derates.

A copy of the FF model in ``/tmp`` with the ``leaf_valid`` rising setup table raised by 20 ps
failed with ``worst +20.0 ps (setup rise of leaf_valid at 40 ps, 20 fF)``. A missing routed
netlist (``MODEL_STAGE=8_final_x``) failed with ``build/mti_tile/8_final_x.v is missing``.
