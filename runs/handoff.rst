Hand-off views of the macro and their checks
============================================

``make handoff`` writes what the chip's floorplan receives into ``build/handoff/``: the merged GDS,
an abstract LEF, Liberty models at SS, TT and FF, the routed netlists and parasitics of both levels,
and the constraints of the functional and the shift mode. Three checks judge the set:
``check-models`` (models against the routed levels in OpenSTA), ``check-pins`` (the abstract's pins,
obstructions and supply pins, and the keep-out in the routed DEF) and ``check-latency`` (clock
insertion and skew of the flat macro on the final databases). All three are part of ``checks`` and
so of ``make signoff``.

The scripts were first run on a copy of an earlier build (netlists with the tied-input gates
barred), because the top was being laid out again. The results below are those of run G of
``top_closure.rst`` (commit ``b33f3f2``, netlists with the tied-input gates reduced), unless a row
names the copy. Scratch copies of the inputs for the failing cases lay under the build folder.

Views
-----

=====================================  ================================================================
file                                   written by
=====================================  ================================================================
``mti_top.gds``                        copy of ``build/mti_top/9_final.gds`` (tile merged, SRAMs empty)
``mti_top.lef``                        ``flow/handoff_lef.tcl``, 3 s
``mti_top_ss.lib``, ``_tt``, ``_ff``   ``flow/handoff_model.tcl``, one session a corner, 20 s each
``mti_top.v``, ``mti_tile.v``          copies of each level's ``9_final.v``
``mti_top.spef``, ``mti_tile.spef``    copies of each level's ``9_final.spef``
``mti_top_func.sdc``, ``_shift``       ``flow/handoff_sdc.tcl``, SS, TT and FF loaded together
=====================================  ================================================================

``make handoff`` takes 1.6 minutes at four threads once the routed levels exist.

The abstract as ``write_abstract_lef -bloat_occupied_layers`` writes it blocks every layer that holds
any shape over the whole die. On the top that includes M8 and M9 (the straps and the keep-out's own
obstructions), so the straps would sit under a full obstruction, and only the M9 straps were pins.
The script therefore turns every strap above M7 into a pin shape of VDD or VSS, then takes those
straps, their vias and the obstructions above M7 out of the session's copy before it writes. Every
whole-die obstruction is then split into two rectangles that leave the 20 x 20 um keep-out open::

    abstract: 166 supply pin shapes above M7
    abstract: keep-out left open in 13 obstructions

The abstract holds 32 M8 and 51 M9 shapes of each net at 10.8 um, and obstructions on M1 to M7
and the threshold-voltage layers.

The kit's ``rcx_patterns.rules`` holds a single model (``DensityRate 1 0``), and the sign-off's
timing help says the same of ASAP7, so one SPEF of each level serves all three corners.

The mode constraints are the committed mode files read on the routed top with the tree built, so
every port budget resolves to a ``-reference_pin`` on a top register: ``u_ray_in.held_ray[80]`` for
``core_clk`` and ``u_ahb.u_slave.cfg_held_base[25]`` for ``fabric_clk`` in this layout. The writer
names the slow corner's library in every ``set_driving_cell``, which a session at another corner
cannot find, so the script strips ``-library``. Both files read in ``sta`` on the hand-off
netlists without a warning, and a path from ``ray_data[0]`` shows the 400 ps budget against the
reference register's propagated clock.

The models are written from ``constraints/mti_top.sdc`` without its ``set_driving_cell`` lines,
like the tile's. They hold setup and hold arcs for both clocks on ``scan_en``, ``test_mode`` and
``fabric_rst_n``, setup only on ``core_rst_n``, hold only on ``scan_in``, and no arcs on
``ahb_htrans[0]`` and ``fetch_ret_data[511:488]``, which nothing reads. ``test_mode`` reaches
``ray_ready``, ``res_valid``, ``fetch_req_valid`` and ``fetch_ret_ready`` through gates alone, so
each model has combinational arcs from it. The writer warns that it leaves out exceptions with
``-through`` or ``-to`` (LPN-0006), so the chip must apply the mode constraints around the model.

Model correlation in OpenSTA
----------------------------

The check now times each level in ``sta``: the tile from its netlist and SPEF, the macro flat from
the hand-off's two netlists, with the top's SPEF and the tile's SPEF read into each of the sixteen
instances by ``read_spef -path`` (``checks/flat_design.tcl``). Setup and hold follow the model
writer's definition, data arrival less capture latency plus the register's setup, or latency less
arrival plus hold, taken from the path ends of each input against one clock at a time. On a small
block this reproduced the writer's tables to 0.01 ps. Clock-to-output, input-to-output delays and
the clock latency are compared as before, at 0 ps with 6 fF and at 40 ps with 20 fF. Several
things had to change on the way.

* A search from one port costs as much as one from many: 4.7 s from ``ray_data[5]`` and 4.9 s from
  all 192 ``ray_data`` bits on the flat macro, and 122 ms on the tile, which made the first version
  take 7 minutes on the tile and would have taken hours on the macro. The inputs are searched in
  groups whose ports reach no common endpoint (17 groups in the tile, 22 in the macro).
* OpenSTA refuses to replace an input delay that carries a reference pin with one on another clock
  (``ahb_hready already has an input delay with a reference pin``), and resolving the budgets cost 8
  minutes a session. The check drops the port delays and that procedure from its copy of the
  constraints and sets its own.
* Removing input delays with ``unset_input_delay`` made the next search crash ``sta`` (segmentation
  fault on the tile). The inputs wait on a virtual clock between searches instead.
* ``sta`` reads its script as it runs it, so a script edited during a run fails at the next command
  (seen once, on the macro at SS).
* After a timing update, a lighter load is not timed until the parasitics are read again. On a
  small block a port read 472.1 ps at 6 fF and still 472.1 ps after ``set_load 0``, against 449.3 ps
  in a fresh session. The checks do not depend on the load, and the delays pass reads the
  parasitics again when the load changes.
* A timer adds the output pin's own capacitance (8.95 fF on ``fetch_req_addr[30]``) to the net's
  load before it looks up the model's table, so the check does too. ``report_dcalc`` in a session
  with the model shows ``total_output_net_capacitance = 14.950`` at ``set_load 6``.

Before the last two changes the macro read 26 to 32 ps on ``fetch_req_addr`` at 20 fF and 21 ps on
``ahb_hrdata`` at 0 fF, all of it the check's own error. A run of the copy at SS at three points
showed it gone:

===============  ==================  ==================  ==================
figure (SS)      0 ps, 6 fF          40 ps, 20 fF        40 ps, 0 fF
===============  ==================  ==================  ==================
setup            -0.40 ps            -0.41 ps            -0.41 ps
hold             +2.48 ps            +2.49 ps            +2.49 ps
clock-to-output  +1.82 ps            -3.07 ps            -2.89 ps
through          -0.57 ps            +0.48 ps            +0.49 ps
latency          +0.39 ps            +0.36 ps            +0.36 ps
===============  ==================  ==================  ==================

Results on the build's layouts, as the check prints them (largest difference, model minus level):

=====  ======  ======  ========  ==========================================================
level  corner  result  figures   worst
=====  ======  ======  ========  ==========================================================
tile   SS      PASS    6,352     +0.5 ps, output_max fall of ``scan_out[1]``, 0 ps, 6 fF
tile   TT      PASS    6,352     +0.5 ps, output_max fall of ``scan_out[1]``, 0 ps, 6 fF
tile   FF      PASS    6,352     +0.3 ps, output_max fall of ``scan_out[1]``, 40 ps, 20 fF
macro  SS      PASS    7,832     +4.8 ps, hold rise of ``fetch_req_ready``, 0 ps, 6 fF
macro  TT      PASS    7,832     +3.5 ps, setup fall of ``fetch_req_ready``, 40 ps, 20 fF
macro  FF      PASS    7,832     +3.3 ps, hold rise of ``fetch_req_ready``, 40 ps, 20 fF
=====  ======  ======  ========  ==========================================================

By figure at SS the macro lies within -0.4 to +4.7 ps on setup, -0.6 to +4.8 ps on hold, -2.7 to
+2.0 ps on clock-to-output, -0.8 to +1.0 ps on the test_mode arcs and -0.1 to +0.1 ps on latency.
On the copy with the barred gates the tile read up to +3.7 ps of hold and the macro up to -3.1 ps.
A tile session takes about a minute at four threads and a macro session 22 to 27 minutes and
10 GB, so the corners run one after another. The whole check took 85 minutes.

Failing inputs
--------------

model_correlation
  Copies of the SS models in ``build/scratch/bad_model/``, run with ``BUILD`` pointed there
  and ``MODEL_CORNERS=SS``:

  * the tile's falling-data hold of ``leaf_disp[258]`` raised by 12 ps in its first row:
    ``mti_tile SS worst +11.9 ps (hold fall of leaf_disp[258] on core_clk at 0 ps, 6 fF)``
  * the macro's rising-data setup of ``ray_data[5]`` raised by 15 ps in its first row:
    ``mti_top SS worst +14.9 ps (setup rise of ray_data[5] on core_clk at 0 ps, 6 fF)``
  * before the hand-off existed:
    ``mti_top SS not timed, build/handoff/mti_top_ss.lib is missing``

pin_offsets
  The copy's abstract and DEF, run as ``make check-pins`` with ``HANDOFF_DIR`` or ``BUILD`` pointed
  at a throwaway copy:

  * ``res_data[7]`` moved up by two M4 tracks:
    ``FAIL pin_offsets: mti_top: pairs more than one track apart: res_data[7] +96 nm from ray_data[7]``
  * the abstract as written, with the whole-die obstructions:
    ``FAIL pin_offsets: mti_top: in the keep-out: obstruction on LVTN, obstruction on LVTP,
    obstruction on M1, ...``
  * buffer ``_095746_`` moved to (560.0, 10.26) um in a copy of the DEF:
    ``FAIL pin_offsets: mti_top: in the keep-out: cell _095746_ (BUFx3_ASAP7_75t_R)``
  * no abstract: ``FAIL pin_offsets: build/scratch/bad_pins/missing/mti_top.lef is missing``

  The build's own set reads ``PASS pin_offsets: mti_top: pins west 227, east 131, north 564, south
  92, 131 west and east pairs within 0 nm, keep-out clear of 1016 pins, 26 obstructions and 330969
  cells, core_clk 0.992 um west of the keep-out, supply shapes VDD 83, VSS 83``.

clock_latency
  A copy of the top's netlist with the row 3 branch buffers ``clk_row3_1`` and ``clk_row3_2``
  changed from BUFx16f to HB1xp67 failed with ``SS insertion 959.3 ps (limit 595), skew 524.9 ps
  (limit 100) ... FF insertion 517.5 ps (limit 595), skew 222.8 ps (limit 100)``. BUFx2 in place of
  the first two trunk buffers only moved SS from 498.4 to 554.1 ps, which passes. An empty build
  folder failed with ``FAIL clock_latency: build/mti_tile/9_final.def is missing``. The build's own
  layouts read ``SS insertion 539.9 ps, skew 59.0 ps; FF insertion 380.2 ps, skew 69.0 ps over 56539
  flops``.

Not checked
-----------

* ``make signoff`` has not run the new targets end to end. Each target ran on its own, and
  ``make handoff`` ran with the flow's files marked old (``make -o``), so that no layout stage could
  start. The hash rules of the flow then still wrote and removed their ``.hash.new`` files in
  ``build/mti_tile/``, with no change.
* The tile's TT view in ``build/mti_tile/final_views/`` is older than the tile's ``9_final`` (11:32
  against 11:42), because the top's stages ask only for SS and FF. The tile's TT check still passed
  at 0.5 ps, and ``make handoff`` now asks for all three views.
* The GDS was copied, not opened. The keep-out and pins were checked in the abstract and the DEF,
  not in the GDS.
* No tool of the chip's floorplan read the abstract or the models. ``sta`` read the models only
  through the check's own table lookup and, for one output, in a small wrapper.
