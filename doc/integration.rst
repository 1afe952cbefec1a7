Sabarmati-MTI integration notes
===============================

Sabarmati-MTI is one hard macro of 569.808 x 356.400 um in ASAP7, and every SM places the same
macro without change. Rays enter on the west edge and hit records leave on the east edge, in
the same band of offsets. Leaf blocks are fetched from the L1 over the north edge, and the
clocks, resets, AHB-Lite slave and test controls are on the south edge. A 20 x 20 um keep-out
at the south-east corner holds the SM's thermal and process monitor. The ports, registers and
behaviour at the ports are specified in the interface specification, and the floorplan, power
grid and clock plan are derived in the design specification.

The macro handed over is release 1.1, commit ``47753af``, built by ``make signoff
SIGNOFF_FLAGS=--release`` from a clean checkout on an empty build folder, which gave SIGNOFF PASS at
both levels with the release bars (run record *Release 1.1: clean run of commit 47753af*). It
replaces release 1.0, commit ``271d61d`` (run record *Release 1.0: clean run of commit 271d61d*).
The figures below come from those runs where they name them.

Changes in release 1.1
----------------------

The outline, the keep-out, every pin's shape, layer and offset, the supply pins and the
obstructions stay those of release 1.0. The flow places every pin from release 1.0's abstract, and
``make check-release-pins`` compares both levels' abstracts with release 1.0's, pin by pin. The
floorplan therefore needs no change. What changes for the chip:

* The timing models carry new figures, because the layout changed (hold-fixing cells at both
  levels, a new tile netlist). The chip must read release 1.1's views.
* The scan chains keep their ports, lengths and pairing, but the order of the flops within each
  chain changed, because the chains are stitched again behind the clock tree. Test patterns must
  be generated from release 1.1's netlist.
* The macro's power at the typical corner fell from 340.9 mW to 336.5 mW (the sign-off's figure,
  each tile counted at its own run's 13.70 mW).

.. figure:: mti_top_final.png

   The routed top of release 1.1: tiles in three rows, the hub band with the row of cache SRAMs, the south-east
   annex and the keep-out.

Outline and orientation
-----------------------

The die runs from (0, 0) to (569.808, 356.400) um. Its height is a whole number of 2.16 um steps
and its width of 0.432 um steps, so the outline sits on the row, site and track grids. The
macro's cells and straps stay inside its core, from (5.022, 5.13) to (564.786, 351.27) um, and
no pin lies inside the outline.

The macro may be placed in R0 or MY. A macro mirrored about the y axis presents its result port
exactly where an unmirrored macro presents its ray port, so two SMs placed as mirror images can
run the ray bus of one and the result bus of the other through the one channel between them on
straight tracks of equal length, and the scan chains pass the same way. In MY the keep-out and
the clock pin move to the south-west corner. MX and R180 are not allowed, because they would
turn the fetch port away from the L1 and the clock, reset, AHB-Lite and test pins away from the
SM's controllers.

The abstract blocks M1 to M7 over the whole die except the keep-out, and M8 and M9 hold only the
macro's supply straps. The macro needs no halo
for its own cells. A placement halo of 2 um around the outline, as the macro keeps around its own
SRAMs, leaves the chip's router room to reach the edge pins at their 0.336 um pitch.

Keep-out and monitor
--------------------

The keep-out covers x = 549.808 to 569.808 um and y = 0 to 20 um in R0. The macro places no cell
there, has an obstruction on every routing layer from M1 to M9 over it in its own layout, and
stops its rows and power straps at its edges. No pin lies on its 20 um of the south or east edge.
The abstract leaves the keep-out open on every layer, so the chip places the monitor in it and
routes to it from outside the macro.

Pins
----

======== ===== ==================================================== =========================================
edge     pins  ports                                                placement
======== ===== ==================================================== =========================================
west     227   ``ray_valid``, ``ray_ready``, ``ray_data[0]`` to     M4, from south to north in this order,
               ``ray_data[191]``, ``scan_in[0]`` to ``scan_in[32]`` 0.336 um apart, centres from y = 187.644
                                                                    to 263.580 um
east     131   ``res_valid``, ``res_ready``, ``res_data[95:0]``,    M4, each at exactly the y of its west
               ``scan_out[32:0]``                                   partner
north    564   ``fetch_req_*``, ``fetch_ret_*``                     M7, centres within x = 230.800 to
                                                                    338.960 um
south    92    ``core_clk``                                         M7, at x = 548.816 um
               ``scan_en``, ``test_mode``                           M7, at x = 283.728 and 285.776 um
               ``core_rst_n``, ``fabric_clk``, ``fabric_rst_n``,    M7, within x = 384.66 to 546.81 um
               ``ahb_*``
======== ===== ==================================================== =========================================

The offsets are those of R0. The order of the north and south pins inside their windows is
chosen by the pin placer and is read from the LEF. The west and east offsets are fixed by the
flow and checked by the floorplan check on every run. ``res_data[n]`` lies at the y of
``ray_data[n]``, ``res_valid`` and ``res_ready`` at the y of ``ray_valid`` and ``ray_ready``, and
``scan_out[n]`` at the y of ``scan_in[n]``. The east edge has no pins at the offsets of
``ray_data[96]`` to ``ray_data[191]``.

Power
-----

The supply pins are the macro's M9 straps, 1.6 um wide and vertical, with a VDD and a VSS strap
every 10.8 um (51 of each net). The abstract also names the M8 straps as supply pins. The chip's
M9 or higher grid must meet the M9 straps at their pitch. Inside, M8 and M9 feed M7, M6 and M5
straps down to the M1 and M2 rails, the tiles through their M5 straps, and the SRAMs and record
files through their M4 pins.

The macro takes 3% per rail of static drop (18.9 mV at 0.63 V) from its M9 pins to every cell,
shared as 2.5% in the top and 0.5% in each tile. The chip grid's own drop up to the M9 pins comes
on top of that share. The drop assumes 2.0 mW per 256x64 SRAM (nine) and 0.6 mW per 32x46 record
file (four).

=================================== ============= ===================================
figure                              value         run
=================================== ============= ===================================
power at the typical corner         336.5 mW      sign-off of the top, ``47753af``
static drop in the top, VDD, VSS    1.85%, 1.97%  sign-off of the top, ``47753af``
static drop in a tile               0.089%        sign-off of the tile, ``47753af``
=================================== ============= ===================================

The figures come from release 1.1's run (run record *Release 1.1: clean run of commit 47753af*).
The power counts each tile with the 13.70 mW of its own run. The tile's and the top's drops
together come to at most 2.06% of the macro's 3%.

Clocks
------

``core_clk`` enters on the south edge at x = 548.816 um, 1 um west of the keep-out, where the
macro's clock trunk starts. The macro's tree takes the whole insertion budget from this pin to
every flop, tiles included: at most 595 ps at SS and at FF, with at most 100 ps of skew. The
chip's tree must be balanced against the latency that the Liberty models state for the pin. The
macro is timed with a BUFx8 cell, a leaf buffer of the chip's tree, driving ``core_clk`` and
``fabric_clk``, so the chip's driver must be at least as strong.

=========== ================ ============== ================
corner      insertion (ps)   skew (ps)      layout
=========== ================ ============== ================
SS          529.2            107.5          ``47753af``
FF          372.4            92.5           ``47753af``
=========== ================ ============== ================

The figures are the project's clock check over the 56,539 flops of release 1.1's routed macro,
with the constraints' 5% on-chip variation derates (run record *Clean run of commit af95851*).
The insertion is the latest late arrival at a flop, and the skew is that arrival less the
earliest early arrival, less the pessimism of the clock path that the two flops share. The skew
at SS misses the 100 ps limit by 7.5 ps (Open items).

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
10 ns shift period. The hand-off constraints carry the budgets resolved against the routed
macro's clock arrival. The tightest port paths are the ``fetch_ret_data`` inputs into the
decoder, which meet their 550 ps with 3.6 ps to spare at SS when the whole macro is timed flat
with the tiles' registers counted in the mean clock arrival (run G). The sign-off, which times
the tiles as blocks, reads these paths 17 to 19 ps better.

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

1. Hold both resets low for at least 20 ns with both clocks running, then release them. The L1
   must be reset with them or have answered every fetch request by then.
2. Poll STATUS until it reads 0x2 (core out of reset and idle, no load pending). The macro
   has then loaded its reset configuration (base 0, TIMEOUT 4096), and ``ray_ready`` can
   already be high. A STATUS read in the first cycle after a fabric reset returns 0, so a
   read of 0 does not count.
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

AHB-Lite slave
--------------

The slave runs on ``fabric_clk`` (400 MHz) with ``fabric_rst_n`` as HRESETn. It has the ports
``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``,
``ahb_hwdata[31:0]`` and ``ahb_hready`` in, and ``ahb_hrdata[31:0]``, ``ahb_hreadyout`` and
``ahb_hresp`` out, whose outputs come from flops. There are no burst, protection or lock
inputs, and ``ahb_htrans[0]`` is not read, because the slave treats NONSEQ and SEQ alike. It
takes 32-bit word accesses only. A wrong size, an unknown address or a write to a read-only
register gets the two-cycle ERROR response, and a read takes one wait state. A configuration write behind a pending one, and a counter read
behind a SNAPSHOT write, wait with ``ahb_hreadyout`` low, so software polls STATUS first to
avoid stalling the bus. The register map and the wait states are given in the interface
specification.

Test mode and scan
------------------

The macro has 33 scan chains, ``scan_in[n]`` on the west edge and ``scan_out[n]`` opposite
on the east edge. Chains 0 to 31 are clocked by ``core_clk``, and chain 2k + i ends in chain i
of tile k. Chain 32 holds the 209 fabric-domain flops and is clocked by ``fabric_clk``. In shift
mode ``scan_en`` and ``test_mode`` are high and both clocks run at 100 MHz. ``test_mode`` opens
every clock gate, holds every SRAM disabled and both resets inactive.

``scan_en`` and ``test_mode`` come registered from the SM's test controller at the south edge.
They change only in test, at the shift period, so the macro gives their setup paths ten core
periods. Every ASAP7 scan flop has only an inverting output, so the data inverts once at every
flop of a chain. The chain lengths follow from the flop counts and are delivered with the
netlist. Chains 0 to 31 hold at most 1,768 flops and chain 32 holds 209, so a full shift takes
17.7 us at 100 MHz.

Hand-off views
--------------

``make handoff`` builds the views into ``build/handoff/`` from the routed top and tile of one
checkout (stage ``9_final`` of each level), so every view comes from the layout of that commit.

==================================== ===================================================================
file                                 contents
==================================== ===================================================================
``mti_top.gds``                      the macro's layout, with the routed tile's GDS merged
``mti_top.lef``                      abstract with the pins, obstructions on M1 to M7 over the die
                                     except the keep-out, and VDD and VSS pins on the M8 and M9 straps
``mti_top_ss.lib``, ``_tt``, ``_ff`` timing models at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF
                                     (0.77 V, 0 C), each written from the routed top with its
                                     extracted parasitics in a session of its own, without the driving
                                     cells of the constraints
``mti_top.v``, ``mti_tile.v``        routed netlists, the top's with its tiles as blocks
``mti_top.spef``, ``mti_tile.spef``  parasitics of each level. The kit's extraction rules hold one
                                     corner, so one file of each level serves all three
``mti_top_func.sdc``, ``_shift``     constraints of the functional and the shift mode, with the port
                                     budgets resolved on the routed top
==================================== ===================================================================

The views handed over are those that release 1.1 (commit ``47753af``) built in its release run,
in ``build/handoff`` and, for the tile, ``build/mti_tile/final_views``. ``make handoff`` on a
checkout of that commit rebuilds them. Release 1.0's views (commit ``271d61d``) are withdrawn: the
layouts changed inside the same outline and pins, so the chip must not mix the two.

Each Liberty model must give every port's setup and hold and the clock latency within 10 ps of
the routed macro's own timing at its corner. ``make check-models`` compares a level's models with
the routed level in OpenSTA at SS, TT and FF, the macro flat with the tiles' netlists and
parasitics. In release 1.0 the tile's views lay within 0.5 ps at SS and TT and 0.3 ps at FF, and the macro's within
4.8 ps at SS, 3.5 ps at TT and 3.3 ps at FF, over 7,832 figures a corner (run record *Release 1.0: clean run of commit 271d61d*).
In release 1.1 the tile's views lay within 2.6 ps at SS, 1.7 ps at TT and 1.4 ps at FF over 6,352
figures a corner, and the macro's within 5.2 ps, 3.3 ps and 2.6 ps over 7,832 (run record
*Release 1.1: clean run of commit 47753af*).

The views leave out what the kit does not provide. The SRAMs and record files have a typical
timing view only, which serves SS and FF with a 10% derate on its delays, so every timing figure
through their pins is an estimate, in the models too. The kit ships no layout for them, so they
are empty cells in the GDS, which the chip must fill with the real macros. The drop analysis
feeds each of them at one node of its M4 pins and takes their power from the figures above, so
the drop figures are estimates as well.

Open items
----------

* The core clock skew with OCV is 107.5 ps at SS, over the 100 ps limit. The latest late
  arrival (529.2 ps) is at a tile flop, and the earliest early arrival (408.4 ps) at a traversal
  flop on a column tap of the top's tree. Only the clock trunk is shared, so 13.4 ps of
  pessimism comes off. The skew at FF (92.5 ps) and the insertion at both corners are within
  their limits.

* The sign-off's DRC checks a drawn sample of windows, 411 of the top's 2,052 windows of 10 um,
  judged on one draw (the same draw in every run so far).
* The tile's parasitics of commit ``4b3ac75`` left 6,396 loads of 794 nets without a resistive
  path to their drivers. Taken again with ``make tile-spef-paths``, which follows each net's
  resistors from its driver, the routed tiles of release 1.0 and 1.1 leave none.
* LEAF_LAT_MAX wraps at 64 where the interface specification asks it to saturate at 63. The
  pipeline bounds the latency at 29 cycles, so no reachable value differs.
* The L1 latency rule of the interface specification is derived from the RTL and not covered
  by a testbench run.
