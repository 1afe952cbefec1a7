Project checks outside sign-off
===============================

This record describes the six checks as they stood at commit ``b550cb0`` and their run on the
layouts of commit ``d446620``. Three changes came later and are recorded elsewhere: the model check
now times each level in OpenSTA and covers the macro as well as the tile (run record *Hand-off views
of the macro and their checks*), ``check-throughput`` counts the tiles' tests (run record *Top bench
throughput and leaf latency figures*), and ``check-pins`` reads the hand-off abstract. The section
on model correlation below is kept as it was run. The clock check takes the constraints' OCV
derates, and ``check-num-tiles`` elaborates the top at each tile count, both from commit ``af95851``
on (run record *Clean run of commit af95851*), so the method of the latency check below, which
left the derates out, is that of the earlier commits.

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
check-models        model_correlation    the tile's Liberty views against the routed tile
==================  ===================  =====================================================

Results
-------

The figures below were taken with the tile at ``9_final`` and the top at ``9_final`` of commit
``d446620``, both routed and extracted (run record *Top layout to GDS and sign-off*).

==================  =========  ================================================================
Key                 Result     Figures
==================  =========  ================================================================
reset_x             PASS       0 unknown of 8,082 samples of the six control outputs, on the RTL
                               and on the synthesized top with the tiles as RTL
scan_shift          PASS       tile: 2 chains of 1,399 and 1,400 flops; top: 33 chains of 209
                               to 1,768 flops, every one at its traced length and parity
slvt_share          PASS       tile 14.6%, top 26.2%, macro 16.3% (limit 35%)
clock_latency       PASS       SS 489.1 ps insertion, 42.6 ps skew; FF 351.4 ps, 55.4 ps
                               (limits 595 ps and 100 ps) over 56,539 flops
flat_timing         PASS       functional mode: setup +4.4 ps at SS, hold +25.1 ps at SS and
                               +9.6 ps at FF; shift mode met
model_correlation   PASS       tile views within 1.0 ps at SS, TT and FF
==================  =========  ================================================================

Before the top had a clock tree, the latency check read 4,116 ps at SS, because 5,507 of its flops
sat on the ``core_clk`` pin's net. Flat timing first read -403.6 ps on the ports, because it read
the constraints before the parasitics and without the tree marked as built, so the port budgets
counted from the ideal clock edge.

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
stage (``9_final``) and ``MODEL_DIR`` the folder of its models. Each corner runs in its own session
of the layout tool, which is the timer that writes the models and times the flat design. The
model's tables are read and interpolated by the check's own Liberty reader. The key is
``model_correlation`` and the bar is 10 ps.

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

Results with the tile at ``9_final``, 6,352 figures per corner, on views written by
``flow/abstract.tcl`` in 12 seconds a corner (the three corners side by side, four threads each).
The check itself takes about 4 seconds for all three corners.

======  ======  =======  =======  ===============  =======  ============
Corner  Result  Setup    Hold     Clock-to-output  Latency  Beyond 10 ps
======  ======  =======  =======  ===============  =======  ============
SS      PASS    -1.0 ps  0.0 ps   -0.6 ps          0.0 ps   0
TT      PASS    -1.0 ps  0.0 ps   -0.5 ps          0.0 ps   0
FF      PASS    -1.0 ps  0.0 ps   -0.4 ps          0.0 ps   0
======  ======  =======  =======  ===============  =======  ============

The columns give the largest difference, model minus level.

Gates with one net on several inputs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The check first timed the level in OpenSTA. The falling-data hold of 103 ``leaf_disp`` inputs
then missed the bar by up to 25.8 ps at SS, 18.4 ps at TT and 14.0 ps at FF, and their
rising-data setup was high by up to 9.7 ps. The cause is how the two timers read a gate that has
one net on two or more of its inputs. Synthesis left 4,236 such gates in the tile, mostly
``AO32x1``, ``OA332x1`` and ``AO332x1`` with two inputs of one term tied together. The layout tool
times tied inputs as switching together. Where they drive parallel transistors, an edge that
turns both on at once makes the gate faster, which lowers the early arrival and raises hold.
Where they drive series transistors, the gate is slower, which raised setup. OpenSTA times each
input on its own arc with the other inputs held, as the Liberty tables were characterized. The
model is written by the layout tool, so its tables carry the joint reading.

The worst port, ``leaf_disp[259]``, at SS and 0 ps shows the difference. Its earliest falling
path runs through ``input2256``, ``_52285_`` (``AO32x1``, A2 and A3 tied), ``_52482_``
(``AO332x1``, A2 and A3 tied) and ``_52484_`` into ``disp_held[5][6]``:

=========================  ==========  ===========  ========
Figure                     OpenSTA     Layout tool  Model
=========================  ==========  ===========  ========
``_52285_`` A2 to Y, fall  24.30 ps    17.04 ps
``_52482_`` A2 to Y, fall  37.64 ps    19.33 ps
Data arrival at D          108.80 ps   83.08 ps
Clock arrival plus hold    133.80 ps   133.77 ps
Falling-data hold          24.99 ps    50.69 ps     50.69 ps
Rising-data hold           23.49 ps    23.78 ps     23.78 ps
=========================  ==========  ===========  ========

Views written with tied inputs timed one at a time agreed with OpenSTA within 0.3 ps on every
setup and hold figure at all three corners, so the tied inputs account for the whole gap.

A SPICE run of the two stages with the kit's SS models (0.63 V, 100 °C, 13 ps input slew, the
path's loads, side inputs in their fastest state) places the real delay between the two readings.
Delays are given without the 5% early derate:

================  =====================  ==============  ========================
Stage             One input, Liberty     Tied, SPICE     Tied, layout tool
================  =====================  ==============  ========================
``AO32x1`` SLVT   25.6 ps (SPICE 26.4)   21.0 ps         17.9 ps
``AO332x1`` RVT   39.6 ps (SPICE 40.1)   32.1 ps         20.3 ps
================  =====================  ==============  ========================

By this estimate the real falling-data hold of ``leaf_disp[259]`` is near 38 ps. OpenSTA reads
it 13 ps short, which is unsafe for hold, and the model asks about 13 ps more than needed, which
only costs hold buffers at the top. The views are kept as written, and the check times the level in
the same timer as the model so that it judges the model and not a difference between timers.
Note that any flat timing of the tile in OpenSTA, sign-off's included, reads these paths up to
26 ps better than the model does.

Failing runs
~~~~~~~~~~~~

Each of these failed the check, with the views in a throwaway folder:

* Views written with tied inputs timed one at a time failed with ``worst -25.8 ps (hold fall of
  leaf_disp[259] at 40 ps, 20 fF)`` at SS, -18.4 ps at TT and -14.0 ps at FF.
* A copy of the TT model with the first row of the falling hold table of ``leaf_disp[258]``
  raised by 12 ps failed with ``worst +12.0 ps (hold fall of leaf_disp[258] at 0 ps, 6 fF)``,
  while SS and FF passed.
* A missing routed netlist (``MODEL_STAGE=8_final_x``) failed with
  ``build/mti_tile/8_final_x.v is missing``.

The two conventions above were settled with the level in OpenSTA. Against the raw SDC the setup
and hold differ by the clock uncertainty (30 ps and 8 ps), and the delays by the 5% derates:

====================  ========================  ========================
Figure (SS, 0 ps)     Raw SDC                   Settled
====================  ========================  ========================
setup                 -30.1 to -20.4 ps         -0.1 to +9.7 ps
hold                  -8.1 to +17.7 ps          -0.1 to +25.8 ps
clock-to-output       -17.9 to +17.2 ps         -0.5 to +1.3 ps
clock latency         -6.2 to +5.3 ps           0.0 ps
====================  ========================  ========================
