Sabarmati-MTI integration notes
===============================

Sabarmati-MTI is one hard macro of 569.808 x 356.400 um in ASAP7, and every SM places the same
macro without change. Rays enter on the west edge and hit records leave on the east edge, in
the same band of offsets. Leaf blocks are fetched from the L1 over the north edge, and the
clocks, resets, AHB-Lite slave and test controls are on the south edge. A 20 x 20 um keep-out
at the south-east corner holds the SM's thermal and process monitor. The ports, registers and
behaviour at the ports are specified in the interface specification, and the floorplan, power
grid and clock plan are derived in the design specification.

.. figure:: mti_top_place.png

   The placement of the reworked top: tiles in three rows, the hub band with the row of cache
   SRAMs, the south-east annex and the keep-out.

Hand-off views
--------------

The macro's own views come from its routed top, which does not exist yet, so only the
constraints can be handed off today. The tile, which the macro holds sixteen times, is routed
and has every view, written the way the macro's will be. The top is laid out on the tile's
routed views.

============ ========================================== ==================================== ===============
view         contents                                   mti_tile                             mti_top (macro)
============ ========================================== ==================================== ===============
GDS          merged layout, the macro's with its 16     built: 9_final.gds                   not built
             tiles
LEF          abstract with pins and obstructions, the   built: final_views/mti_tile.lef      not built
             macro's with its supply pins on M9
Liberty      timing model at SS (0.63 V, 100 C), TT     built: final_views/mti_tile_ss.lib,  not built
             (0.70 V, 25 C) and FF (0.77 V, 0 C)        mti_tile_tt.lib and mti_tile_ff.lib
netlist      routed netlist, the macro's with its       built: 9_final.v                     not built
             tiles as blocks
SPEF         parasitics of the routed layout            built: 9_final.spef                  not built
SDC          constraints of both modes                  built                                built
============ ========================================== ==================================== ===============

The tile's files lie in build/mti_tile/ and are written by ``make final-mti_tile`` and
``make final-abstract``. Each Liberty view is written from the routed database with its
extracted parasitics, in a session of its own. The macro's constraints are
constraints/mti_top.sdc with constraints/mti_top_func.sdc or constraints/mti_top_shift.sdc.
``make synth-mti_top`` writes the synthesized netlist of the top (build/mti_top/synth.v),
before scan and placement, for early use only.

Each Liberty model must give every port's setup and hold and the clock latency within 10 ps
of the routed block's own timing at its corner. The tile's models exist, but no script checks
this yet.

Outline and pins
----------------

The die runs from (0, 0) to (569.808, 356.400) um and has no pins inside its outline. Its
height is a whole number of 2.16 um steps and its width of 0.432 um steps, so the outline
sits on the row, site and track grids.

======== ===== ==================================================== =========================================
edge     pins  ports                                                placement
======== ===== ==================================================== =========================================
west     227   ``ray_valid``, ``ray_ready``, ``ray_data[0]`` to     M4, from south to north in this order,
               ``ray_data[191]``, ``scan_in[0]`` to ``scan_in[32]`` 0.336 um apart, within y = 184.968 to
                                                                    266.304 um
east     131   ``res_valid``, ``res_ready``, ``res_data[95:0]``,    M4, each at exactly the y of its west
               ``scan_out[32:0]``                                   partner
north    564   ``fetch_req_*``, ``fetch_ret_*``                     M7, within x = 230.76 to 339.05 um
south    92    ``core_clk``                                         M7, at x = 548.808 um
               ``scan_en``, ``test_mode``                           M7, at x = 283.73 and 285.78 um
               ``core_rst_n``, ``fabric_clk``, ``fabric_rst_n``,    M7, within x = 384.66 to 546.81 um
               ``ahb_*``
======== ===== ==================================================== =========================================

The order of the north and south pins inside their windows is chosen by the pin placer and is
read from the LEF. The west and east offsets are fixed by the flow and checked by the
floorplan check on every run.

``res_data[n]`` lies at the same y as ``ray_data[n]``, ``res_valid`` and ``res_ready`` at the
y of ``ray_valid`` and ``ray_ready``, and ``scan_out[n]`` at the y of ``scan_in[n]``. A macro
mirrored about the y axis therefore presents its result port exactly where an unmirrored
macro presents its ray port. Two SMs placed as mirror images can run the ray bus of one and
the result bus of the other through the one channel between them on straight tracks of equal
length, and the scan chains pass the same way. The east edge has no pins at the offsets of
``ray_data[96]`` to ``ray_data[191]``.

Keep-out and monitor
--------------------

The keep-out covers x = 549.808 to 569.808 um and y = 0 to 20 um. The macro places no cell
there, has an obstruction on every routing layer from M1 to M9 over it, and stops its rows and
power straps at its edges. No pin lies on its 20 um of the south or east edge. The chip
places the monitor in the keep-out and routes to it from outside the macro.

Power
-----

============ ============================================================================
item         value
============ ============================================================================
supply pins  vertical M9 straps, 1.6 um wide, one VDD and one VSS every 21.6 um
grid         M1 and M2 rails, M5 to M7 straps, M8 and M9 at 21.6 um
IR drop      3% per rail (18.9 mV at 0.63 V) from the M9 pins to every cell, shared as
             2.5% (15.75 mV) in the top and 0.5% (3.15 mV) in each tile
SRAM loads   2.0 mW per 256x64 SRAM (nine) and 0.6 mW per 32x46 record file (four)
============ ============================================================================

The macro's share of the IR drop starts at its M9 pins, so the chip grid's own drop up to
those pins comes on top of it. The chip's M9 and higher grid must meet the M9 straps at
their 21.6 um pitch. The routed tile's power and static drop have been measured (design
specification, Power grid). The macro's total power and the top's drop have not, because the
top is not routed yet.

Clocks
------

``core_clk`` enters on the south edge at x = 548.808 um, 1 um west of the keep-out, where the
macro's clock trunk starts. The insertion delay from this pin to every flop, tiles included,
must not exceed 595 ps at SS and at FF, with at most 100 ps of skew. The macro's tree takes
the whole budget, 180 ps of it inside each tile, and its latency will be stated in the
Liberty models. The chip's tree delivers ``core_clk`` at the pin through a leaf buffer of BUFx8
size or less, and must be balanced against that latency. On placement estimates the present
tree meets the insertion limit but not the skew limit (design specification, Clocking).

``fabric_clk`` enters on the south edge under the annex, driven the same way. It is
asynchronous to ``core_clk`` and has no insertion limit.

============ ============ =========== ============ =============
clock        functional   shift       setup        hold
                                      uncertainty  uncertainty
============ ============ =========== ============ =============
``core_clk`` 1.0 ns       10 ns       30 ps        8 ps
fabric_clk   2.5 ns       10 ns       75 ps        8 ps
============ ============ =========== ============ =============

Port budgets
------------

The budgets are the delays outside the macro, measured from the mean clock arrival at the
macro's registers. They assume that every input is driven by a buffer of BUFx4 size and that
every output sees at most 6 fF, the input of a BUFx4 buffer and at most 30 um of M4 or M5
before the chip's first repeater. Every port has a minimum delay of 0. An input may change at
the clock edge at the macro's registers, and an output may change right after it, so the
chip's receiving registers need their own hold margin.

============================================================ ========== ============ ======
ports                                                        clock      input        output
============================================================ ========== ============ ======
``ray_valid``, ``ray_data``, ``ray_ready``                   core_clk   400 ps       400 ps
``res_ready``, ``res_valid``, ``res_data``                   core_clk   450 ps       450 ps
``fetch_req_ready``, ``fetch_ret_valid``, ``fetch_ret_data`` core_clk   550 ps
``fetch_req_valid``, ``fetch_req_addr``, ``fetch_ret_ready`` core_clk                500 ps
``ahb_*``, ``fabric_rst_n``                                  fabric_clk 1.0 ns       1.0 ns
``scan_in[31:0]``, ``scan_out[31:0]``                        core_clk   4.0 ns       4.5 ns
``scan_in[32]``, ``scan_out[32]``                            fabric_clk 4.0 ns       4.5 ns
``scan_en``, ``test_mode``                                   core_clk   static
``core_rst_n``                                               none       asynchronous
============================================================ ========== ============ ======

The functional budgets apply in both modes, and the scan budgets are 40% and 45% of the
10 ns shift period. ``scan_en`` and ``test_mode`` are held at one value through
each mode, and the flow gives them 20% of the core period so that they can come registered
from the SM's test controller at the south edge.

Resets and start-up
-------------------

Both resets are synchronous inside the macro, so both clocks must run while either reset is
asserted. ``core_rst_n`` may be asserted and released at any time and passes a two-flop
synchronizer. ``fabric_rst_n`` is the AHB-Lite reset, released on a ``fabric_clk`` edge. Each
pulse must last at least 8 cycles of the slower clock (20 ns), so that each domain sees the
other's reset through its status synchronizer. ``test_mode`` holds both resets inactive and
must be low in functional operation.

Only control registers are reset. Datapath registers (the per-ray data words, the record
files, the cache lines and the pipeline data) have no reset and are never read before they
are written. The data outputs ``res_data`` and ``fetch_req_addr`` are therefore unknown until
their valid is first asserted.

A reset of one domain alone leaves the other running, with the outcomes given in the
interface specification. At power-up software brings the macro up in this order:

1. Hold both resets low for at least 20 ns with both clocks running, then release them.
2. Poll STATUS until it reads 0x2 (core out of reset and idle, no transfer pending). The
   macro has then loaded its reset configuration (base 0, TIMEOUT 4096), and ``ray_ready``
   can already be high. The first read after a fabric reset returns 0 whatever the state, so
   a read of 0 does not count.
3. Write TIMEOUT if the reset value does not suit the L1, whose latency it bounds (interface
   specification, Integration rules).
4. Write BASE_LO and then BASE_HI with the leaf table base, a multiple of 64. The BASE_HI
   write commits the base, and the core applies it at once, because no ray is in flight.
5. Poll STATUS until it reads 0x2 again, then let the traversal unit send rays.

The traversal unit must not send rays between steps 1 and 5, although ``ray_ready`` is
high, because they would fetch from address 64 x key. After a core reset alone the macro
reloads the base and TIMEOUT from its AHB-Lite registers by itself and raises ``ray_ready``
once the reload has been applied, so no write is needed. The reload waits until every fetch
request accepted before the reset has been answered, so the L1 must still deliver those blocks
after the reset. A request that the L1 has lost keeps ``ray_ready`` low until both
resets are applied together. After a fabric reset alone software writes TIMEOUT, BASE_LO and
BASE_HI again. Counter registers then read zero until the next SNAPSHOT write.

Scan
----

The macro has 33 scan chains, ``scan_in[n]`` on the west edge and ``scan_out[n]`` opposite
on the east edge. Chains 0 to 31 are clocked by ``core_clk``, and chain 2k + i ends in chain i
of tile k. Chain 32 holds the fabric-domain flops and is clocked by ``fabric_clk``. In shift
mode ``scan_en`` and ``test_mode`` are high and both clocks run at 100 MHz.

Every ASAP7 scan flop has only an inverting output, so the data inverts once at every flop
of a chain. The chain lengths change with every placement and are delivered with the
netlist. The longest chain of the present placement is given in the design specification
(Scan).

Open items
----------

* The top has a clock tree but no clean global route, so none of the macro's views except the
  SDC is built, and the macro has no sign-off run (design specification, Routing and
  sign-off).
* After its clock tree the top misses setup on placement estimates, and the spread of its
  register clock arrivals exceeds the skew limit (design specification, Clocking).
* The top's own cells exceed the requirements' estimate, and the macro exceeds the
  requirements' total (the size table at the head of the design specification).
* Flat timing of the macro, the top's static IR drop and the correlation of the Liberty models
  are not checked yet. Every timing figure of the top rests on placement estimates and on the
  SRAMs' typical-only models.
* The tile's parasitics leave 6,396 loads of 794 nets without a resistive path to their
  drivers, so those nets are timed on their lumped capacitance.
* The L1 latency rule of the interface specification is derived from the RTL and not yet
  covered by a testbench run.
* The flow constraints take the mean clock arrival from a procedure of the sign-off tools.
  The hand-off SDC will carry the resolved values.
