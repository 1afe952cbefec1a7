Sabarmati-MTI design review
===========================

The architecture plan was reviewed against the requirements before design work began, by
working concrete cases through it by hand. Rows DR-1 to DR-10 are the faults of that review,
each with the fix now in the design specification. Rows DR-11 onwards are faults found in the
specification while it was written or in the runs of the flow, each with its failing case. A
test named in the last column is a run of the top testbench unless the row says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 7 8 38 30 17

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR-1
     - high
     - The tile count was to bring the total nearest the 433,000-cell estimate. A tile of
       27,000 cells (4% over) then favours 15 tiles (422,000 cells against 449,000), a leaf
       takes ceil(64/15) = 5 cycles, throughput falls to 12.8 tests per cycle and the leaf
       bound grows to 33 cycles.
     - ``NUM_TILES`` is 16, because every smaller count fails both throughput criteria. An
       overrun is reported as a size figure (design specification, Size, and DR-42).
     - synthesis cell counts of both levels, ``tests_per_cycle`` of ``workload``
   * - DR-2
     - high
     - With the slot alternating between fills and cached jobs, a cached leaf could wait
       behind a fill, another cached leaf and a second fill, 12 cycles, which makes 34 cycles
       from pop to tmax.
     - A leaf pops only when the leaf queue is free, the slot is granted oldest first, a
       fill writes the cache in its own window, and a cached job carries its ray's transform
       from its pop.
     - ``slot`` (two fills and two cached leaves released together),
       ``leaf_update_cycles_max`` of ``workload``
   * - DR-3
     - high
     - The cull compared the nearest z of a child with tmax, but the tile's t is truncated
       after an approximate reciprocal. With tmax = 1000 and a nearest z of 1000.5 the child
       is culled, although a tile returns t = 1000 for one of its micro-triangles and the
       brute-force model reports that hit.
     - A child is culled only when z_lo - E lies strictly beyond tmax, with E = 2048 t units
       derived from the tile's arithmetic.
     - tile testbench (both bounds of E on every hit), ``tmax``
   * - DR-4
     - medium
     - The stack was updated in the cycle after the footprint tests returned and the ray
       issued one cycle later, one cycle longer than the fixed step latency.
     - The stack pops and pushes in the cycle the tests return, and the new top is bypassed
       to the scheduler, so node steps are six cycles apart.
     - ``steps``
   * - DR-5
     - high
     - After a change of the leaf table base, lines of the old mesh stayed valid and equal
       keys hit them. A miss issued between the two halves of a 48-bit base write fetched
       from a torn address.
     - The base is staged and committed by the BASE_HI write. The core applies it only with
       no ray in flight, holding ``ray_ready`` low, and clears every valid flop in that
       cycle.
     - ``base``
   * - DR-6
     - high
     - Returns were compared only with the oldest miss. One return with an unexpected key was
       discarded, every later return mismatched, eight stuck misses stopped all pops, and the
       macro hung until a core reset.
     - Returns are matched by key against every outstanding miss, in any order. Unmatched
       returns are dropped and counted, and a per-miss time-out completes the leaf with
       status bit 93 and frees its entry.
     - ``fetch``
   * - DR-7
     - high
     - A fabric reset alone cleared the configuration toggle and the core loaded the reset
       values. Two writes in successive fabric cycles changed the held data while the core
       was loading it.
     - Request and acknowledge handshake, with a further configuration write held by
       ``ahb_hreadyout`` until the acknowledge. While the core sees the fabric reset it
       ignores the handshake, which restarts afterwards without a load.
     - ``fabric_reset`` (configuration checked after a reset in mid-traffic), ``config``
       (back-to-back writes)
   * - DR-8
     - medium
     - A registered ``ray_ready`` was still high at the edge at which a synchronous reset took
       effect, so a ray was taken and lost. An AHB transfer in the first cycle after
       ``fabric_rst_n`` rose was lost behind a reset synchronizer. A gated register whose
       enable the reset cleared kept a stale valid bit.
     - The handshake outputs are gated with the synchronized core reset next to the pins.
       ``fabric_rst_n`` is used without a synchronizer. A clock gate that serves a register
       with a reset has its enable forced on by that reset.
     - ``core_reset``, ``fabric_reset`` (transfers across the assertion and in the first cycle
       after the release), four-state reset check of the RTL and the synthesized top
   * - DR-9
     - medium
     - A 74 um tile at 58% gives 0.122 um2 a cell. Once 3,500 scan flops take their 0.36 um2,
       0.085 um2 a cell is left for logic whose adder and multiplier cells take 0.13 to
       0.20 um2.
     - The first outline is 85 um, the die about 570 x 356 um and the band 81 um, all
       derived again from the first synthesis.
     - floorplan check (utilization of the first placed tile)
   * - DR-10
     - medium
     - The clock route from the south-east pin to the tile of row 3, column 1 went through
       the band, 760 um or 318 to 385 ps at SS, which left 130 to 250 ps for a tile tree that
       needs about 190 ps.
     - Row 3 is tapped where the trunk crosses the channel between rows 2 and 3, the trunk
       runs on the upper clock layers with SLVT buffers, and a tile's own latency is held to
       180 ps.
     - insertion report of the top's clock tree, clock latency check of the routed flat
       design (539.9 ps at SS on the layout of run G, commit ``b33f3f2``)
   * - DR-11
     - high
     - The wait counter of a miss was not stopped by its return. With TIMEOUT = 20 and a
       return matched at a count of 19, the count reaches 20 while the block is decoded, the
       miss times out and its ray can finish. The fill is then broadcast for a slot that a new
       ray may hold and writes its hit into that ray's tmax. With the core idle, a base change
       can also apply before the fill writes a line of the old mesh.
     - The counter runs only while the miss is outstanding. A matched miss stops counting and
       cannot time out.
     - ``fetch`` (returns just inside TIMEOUT)
   * - DR-12
     - medium
     - The projection was described as non-decreasing in each coordinate. With a positive
       shear X falls as c[kz] rises, so a box that takes its lower end from the d = 0 points
       and its upper end from the d = 2047 points can exclude displaced vertices and cull a
       child that the ray hits.
     - The box is the least and greatest value over all six points. The argument rests on P
       being affine before its floor and clamp.
     - ``workload``, ``mixed`` (shears of both signs against the brute-force model)
   * - DR-13
     - medium
     - A miss timed out when its counter equalled TIMEOUT. If TIMEOUT is lowered from 4096 to
       500 while a miss has waited 1,000 cycles, the miss waits for a 16-bit counter to wrap
       (64,536 more cycles), or forever with a saturating counter.
     - A miss times out when its counter is TIMEOUT or more, and the counter saturates.
     - ``config`` (TIMEOUT lowered with a return withheld)
   * - DR-14
     - low
     - A return and the time-out of its miss in the same cycle had no stated outcome, so the
       bench could not predict DROPPED and TIMEOUTS.
     - The time-out is taken and the return does not match that miss. Misses that reach their
       time-out together complete one per cycle, lowest entry first.
     - ``fetch``
   * - DR-15
     - medium
     - A return that arrives after its miss has timed out, or that was requested before a
       core reset, completes a newer miss of the same key. If the base changed in between, the
       newer miss is filled with a block of the old mesh and the hit record is wrong.
     - None in hardware, because a block carries no base. The interface specification
       requires an L1 latency below TIMEOUT and no base change after a core reset until the
       older requests are answered, and it states the outcome.
     - ``fetch`` (late returns with the base unchanged), ``core_reset`` (a pre-reset return
       completing a post-reset miss)
   * - DR-16
     - medium
     - The second configuration write after a base change or flush waits with
       ``ahb_hreadyout`` low until every ray in flight has finished. With ``res_ready`` held low, or with
       TIMEOUT = 0 and a lost return, no ray finishes and the AHB bus stays stalled for good.
     - None in hardware. STATUS[2] lets software check before writing, and the interface
       specification allows TIMEOUT = 0 only with an L1 that never loses a request.
     - ``config`` (a write while STATUS[2] is set, with ``res_ready`` low for a time)
   * - DR-17
     - medium
     - After a core reset the core's acknowledge restarts at zero while the fabric request
       may be one. The core then loads the held registers of the last write, and if that was
       a flush, the configuration is marked loaded with base 0 and rays fetch from 64 x key.
     - The fabric holds its requests at zero while it sees the core in reset, so both sides
       restart equal and only the reload, with the base-commit flag set, marks the
       configuration loaded.
     - ``core_reset`` (reset after an odd number of loads, the last a flush)
   * - DR-18
     - low
     - The budget of the 32-cycle bound added to 30, but the stage positions give 29,
       because the broadcast register was counted in both the SRAM stage and the repeater
       stage.
     - The budget follows the stage positions, 29 cycles at worst and 22 with an idle slot.
     - ``leaf_update_cycles_max`` of ``workload``, ``slot``
   * - DR-19
     - low
     - A cached job and a fill that reach the slot in the same cycle had no grant order.
       Either order keeps the bound, but the latency and the cache contents differ.
     - The cached job is granted first.
     - ``slot``
   * - DR-20
     - low
     - The plan gave the longest top clock route as about 600 um. That holds for row 3 only.
       The tiles of rows 1 and 2 in columns 1 and 6 are about 760 um away along the tree,
       and even a direct route to the tile of row 1, column 1 is at least 720 um long,
       318 to 385 ps against the top's 415 ps.
     - The top budget is derived for the longest tree path, about 770 um in the present
       floorplan, with the band spine rooted at the band's centre. The margin at the slow end
       is about 23 ps.
     - insertion report of the top's clock tree, clock latency check of the routed flat
       design (539.9 ps at SS on the layout of run G, commit ``b33f3f2``)
   * - DR-21
     - low
     - The snapshot registers clear with a core reset without any acknowledge, so a counter
       read whose data phase meets the reset edge captures a mix of old and cleared bits.
     - None, because the fabric learns of the reset only through a synchronizer and the
       counters restart anyway. The interface specification states the outcome.
     - ``core_reset`` (counter reads after the reset only)
   * - DR-22
     - low
     - After a fabric reset the fabric registers hold reset values while the core keeps its
       configuration. A later FLUSH write then also loads TIMEOUT 4096, replacing the value in
       use without any TIMEOUT write.
     - None in hardware. The interface specification asks software to write every
       configuration register again after a fabric reset.
     - ``fabric_reset``
   * - DR-23
     - low
     - After both resets the automatic reload marks the configuration loaded with base 0, so
       ``ray_ready`` rises before software has written the base, and a ray sent then fetches
       from address 64 x key.
     - None in hardware. The interface specification requires the base to be written before
       rays are sent.
     - ``core_reset`` (``ray_ready`` after the reset, before any write)
   * - DR-24
     - high
     - A depth-0 ray took its base triangle as its only leaf without a footprint test. A ray
       whose origin lies beside the base triangle in x, so that x_lo > 0 for the whole prism,
       still popped that leaf and fetched it, although the requirements fetch only a leaf
       that passes.
     - Every ray starts with a node step on a virtual parent with the grid corners (0, 0),
       (128, 0) and (0, 128), which tests the base triangle as its child 0 and keeps no other
       child, so every ray takes at least one node step. The corners of the parent's other
       children may wrap in the traversal's grid encoding, because they are never kept.
     - the reference model's traversal (node-step counts of the cases), ``steps``, ``mixed``
   * - DR-25
     - low
     - The interface specification required only an L1 latency below TIMEOUT. A return is
       matched in the cycle after its transfer, and ``fetch_ret_ready`` can stay low for 13
       cycles while the block before it waits for its broadcast window. With TIMEOUT = 200
       and a request accepted in cycle 0, a return first offered in cycle 190 is matched in
       cycle 204 at worst, after its miss timed out in cycle 201, and it is dropped although
       the L1 met the rule.
     - None in hardware. The interface specification counts the L1 latency to the first
       offer of the return and bounds it by TIMEOUT - 14 cycles, derived from the decoder,
       which holds one block from its return to cycle 1 of its fill's window.
     - not covered (open)
   * - DR-26
     - medium
     - The tile was closed with its broadcast inputs arriving 400 ps after the clock. In the
       placements of the top these inputs arrived up to about 370 ps later than that, because one
       repeater register set at the middle of the tiles cannot reach tiles 300 to 375 um
       away in 400 ps. The top's timing against the tile's model showed far less, because
       the model carries the short capture path behind the pins and not the budget.
     - The tile's input budget is 650 ps, which one repeater set reaches at SS, and the tile
       captures these inputs through its 16-to-1 select alone. The alternative, a copy of
       the repeater registers for each group of four tiles, costs about 894 um2, 7% of the
       placed top.
     - placement and sign-off of the tile against its constraints, flat timing of the routed
       macro (met on the layout of run G). The top's flow times these inputs against the
       tile's model, and in the reworked top they arrived up to 772.5 ps after the clock.
   * - DR-27
     - high
     - The top was placed on the abstract of the placed tile. Routing the tile moved its pins
       (1,119 lines of the abstract differ, only ``core_clk`` stays in the middle of the north
       edge), so the top's wires would have met pins that the routed tile no longer has.
     - The top is laid out on the views of the routed tile and was placed again on them. The
       placed tile's views serve only an early start of the top.
     - the top's sign-off checks of the tile's LEF against its layout and of its pins against
       its Liberty model (SIGNOFF PASS on the layout of ``d446620``)
   * - DR-28
     - medium
     - A clock gate is clocked ahead of its registers by the delay of its gated tree, so its
       enable path loses that delay from the cycle. At SS a gate's clock arrives at 309.65 ps
       and a register that feeds its enable at 543.54 ps, and the path from
       ``fetch_ret_valid`` into a column gate of the decoder's level 2 missed setup by
       127.4 ps in one run of the tree.
     - The decoder's load and level gates open while the decoder is idle (``~busy``) instead
       of on the accept, so no port reaches a gate enable. The whole sign-off of the frozen RTL
       had missed by 28.6 ps on this path; the layout after the change meets setup at SS.
     - ``slack`` of the top's sign-off, all top bench runs
   * - DR-29
     - high
     - With all clock trees built in one call, each gated tree was balanced as if its gate
       sat at the tap, and the tap trees then placed the gates beside the registers. Every
       gated register came one gated tree (120 to 280 ps) late, and hold fell to -314.0 ps.
     - The trees behind the clock gates are built first, so the tap trees count the gates'
       insertion.
     - insertion report of the top's clock tree
   * - DR-30
     - medium
     - One clock gate served the 849 capture registers of the hit tree, spread over the whole
       die, with a gated tree of 260 ps.
     - Each clock gate whose registers lie under more than one drop of the spine is copied
       into each of those drops, with the same enables.
     - insertion report of the top's clock tree, ``equiv`` and ``rtl`` of the top's sign-off,
       which the copies pass on the layout of ``d446620``
   * - DR-31
     - medium
     - The four record files had their clock pins on one leaf net, which came 160 ps after
       the registers, 686 ps after the pin at SS, beyond the insertion limit.
     - Each SRAM and record file clock pin is hung on a leaf net of its own, that of the
       nearest free-running register.
     - insertion report of the top's clock tree
   * - DR-32
     - high
     - The first global route of the top overflowed at the band's south edge above the
       broadcast repeater registers, where up to 169% of what detailed routing can fill was
       asked for.
     - The repeater registers are spread along the cache SRAM row, the design repair on the
       routes is limited to the nets that break a limit, and every layer of the top keeps a
       routing reserve of 0.10 instead of 0.20. The router then stops with 25 to 70 edges
       one track over the reserve, each with free tracks, and detailed routing closes without
       a violation. The repeater copies per group of four tiles were not needed.
     - global and detailed route of the top, run record *Top layout to GDS and sign-off*
   * - DR-33
     - high
     - A miss of key K times out under base A, its ray completes and base B is applied. A new
       ray misses K, and the late block of A arrives first, matches the new miss and is cached
       as valid. A core reset followed by a new base did the same.
     - The miss unit counts the requests that no return has answered, through a core reset
       alone. A new base, a flush and the first load after a core reset wait until the count
       is zero, so a late block always arrives before the base it was requested with is
       replaced.
     - ``base`` (late blocks of the old mesh after a base change), ``core_reset`` (the same
       across a core reset, with a new base and with base 0)
   * - DR-34
     - medium
     - The held configuration and the counter snapshots had synchronous resets, so a reset of
       one domain could move a word that the other was sampling. A core reset inside a
       counter read's wait state returned 0 while the snapshot held 215.
     - Neither word has a reset. The held configuration is written only with a request
       toggle, from registers that do reset, and a counter reads zero until the first
       SNAPSHOT write after a reset of either domain.
     - two assertions in the slave and the core, ``fabric_reset`` (resets right after base
       writes), ``core_reset`` (a reset inside a read's wait state)
   * - DR-35
     - medium
     - The plan gave the top's static drop analysis the SRAMs' power alone, 20.4 mW, and none
       for the sixteen tiles, which hold 416,000 of about 433,000 cells.
     - The sign-off adds each tile's power from its own run (13.83 mW, 221 mW for sixteen) to
       every instance, which its power report states.
     - ``ir`` of the top's sign-off
   * - DR-36
     - medium
     - The flow held ``test_mode`` at 0, and its timer gives a constant net no slew, so the
       ``test_mode`` tree to the clock gates went unrepaired and reached 588 ps of slew in
       sign-off against 320 ps.
     - The top's flow leaves ``test_mode`` free, with a multicycle path of ten core periods
       like ``scan_en``, since both change only at the shift period.
     - ``electrical`` of the top's sign-off
   * - DR-37
     - medium
     - The top's flops were stitched ahead of each tile's chain, so the 32 tile scan inputs
       differed from the synthesized netlist and the sign-off's equivalence failed.
     - The tile chains keep the scan_in ports of the RTL, and each share of the top's flops
       follows its tile's scan output.
     - ``equiv`` and ``rtl`` of the top's sign-off, the floorplan check's chain trace
   * - DR-38
     - medium
     - The record files, 6 um wide, were crossed by one core strap of each net, and the
       sign-off's drop analysis fed each through one via and 1.8 um of its M4 pin: 4.9% of
       drop against the top's 2.5%.
     - The record files get a macro grid with M5 straps of their own at 1.08 um, joined to
       the M6 straps, and the core straps end at their edges.
     - ``ir`` of the top's sign-off
   * - DR-39
     - medium
     - With the record file straps of DR-38 the top still read 2.56% of drop on VDD and 2.93%
       on VSS, in a 30 um area around the record files at the band's west end, where up to
       6 mA ran along one M8 strap between two M9 straps 21.6 um apart.
     - M8 and M9, which carry no signals, have straps every 10.8 um. The M9 straps are the
       macro's supply pins, so it has twice as many.
     - ``ir`` of the top's sign-off
   * - DR-40
     - high
     - Synthesis tied two inputs of AND-OR and OR-AND gates to one net wherever that was
       smaller than the reduced gate (a tied AO32x1 is 11% smaller than an AO22x1), 4,341 such
       gates in the tile's netlist and 10,686 in the top's. Timers read each input arc with the
       other inputs held, and so miss the faster edge of two inputs that switch together. By a
       SPICE run of the tied stages the falling-data hold of ``leaf_disp[259]`` is near 38 ps,
       which the sign-off's timer reads as 25 ps, 13 ps short and unsafe for hold.
     - A netlist step after synthesis replaces every such gate by the smallest gate of the
       reduced function, by the same gate with the repeated input held at its term's neutral
       value by a tie cell, or by two gates, and checks each replacement against the old gate's
       truth table. The tile grows by 834 cells to 28,580 and the top by 1,988 to 50,870.
       Barring the 18 gates had grown the tile to 31,231 cells and the top to 51,944, over the
       sign-off's size bar.
     - floorplan check (``tied_inputs`` fails above zero, seen at 4,341 on the tile's mapped
       netlist), CI, equivalence of the placed tile in CI and ``equiv`` of the sign-off
   * - DR-41
     - medium
     - The sustained run counted 64 tests for every result over the span from the first to the
       last result of its window. Results need not leave in step with the windows of their
       leaves, so that span can be shorter than the windows behind it, and the bench read 16.26
       tests per cycle, more than sixteen tiles can run. A shortfall of the tiles could pass.
     - The top bench samples CYCLES and LEAF_HITS over the bus during the sustained run and
       takes the longest pair of steady-state samples a whole number of 4-cycle windows apart,
       with no fill between them, so the figure cannot exceed 16. A probe bench that wraps it
       requires every tile to test in every cycle of that window.
     - ``bench`` of the top's sign-off (16.00 in ``workload``, 210 leaves in 840 cycles),
       ``make check-throughput`` (13,440 tile tests in 840 cycles, a CI step)
   * - DR-42
     - medium
     - The plan held each level to 1.5 times the requirements' estimates (26,000 cells per
       tile, 17,000 of the top's own). The top's own logic synthesizes to about 50,000 cells,
       so the floorplan check failed it at twice its bar (50,545 counted against 25,500)
       although no function can be cut, and the macro grew well past the 433,000 cells of the
       requirements without a plan that accounted for them.
     - The plan counts each unit from a synthesis that keeps the units apart, gives the reason
       for the size of each large unit, and holds each level to 1.1 times its own count
       (28,600 and 50,900 cells, so 31,460 and 55,990). The sign-off's bar of 1.5 times the
       locked ``cells`` stays, and the top passes it with 50,841 cells against 51,000. The
       routed macro holds 16 x 31,426 + 94,870 = 597,686 cells (design specification, Size).
     - floorplan check (``size``, 28,784 and 50,545 cells), ``size`` of the sign-off
   * - DR-43
     - medium
     - In run D of the run record *Top closure without tied-input gates* the flat timing
       check failed at -13.3 ps and the sign-off read +2.3 ps, both on ``fetch_ret_data``
       paths into the decoder's registers. The global-route repair had padded those paths
       with up to six hold buffers, because its estimate put the capture registers 35 to
       42 ps behind hold at FF against the reference register of the port budgets, while the
       extracted layout gave them about 60 ps of hold to spare.
     - Hold on the core-clocked data inputs without exceptions of their own is repaired in the
       ECO stage alone, on the extracted wires, with ECO margins of 20 ps for setup and 10 ps
       for hold and a second setup pass after the hold buffers.
     - run G of the same record (commit ``b33f3f2``): flat timing +3.6 ps setup and +8.6 ps
       hold, sign-off slack check +22.3 ps setup and +10.7 ps hold
   * - DR-44
     - low
     - The clean run of commit ``35c1263`` failed the top's ``record`` check: four figures that
       only the timing audit measures (``timed_endpoints``, ``exceptions``,
       ``excepted_endpoints``, ``max_delays_ns``) were not in ``runs/signoff.csv``, because the
       ``--record`` run that wrote the file had timed out in that audit. The layout was not at
       fault; every figure that the file held matched.
     - The four figures were written by a ``--record`` run of the audit's checks on that clean
       build, which ran to its end, and were committed before the next clean run.
     - release 1.0, commit ``271d61d``: ``record`` of the top 20 of 20, SIGNOFF PASS at both
       levels (run record *Release 1.0: clean run of commit 271d61d*)
   * - DR-45
     - medium
     - The chains were stitched by location after global placement, before the clock tree, so a
       hop often went into a flop on a later clock leaf. Such a hop meets hold only with delay:
       release 1.0's routed top held 12,035 hold cells (982.7 um2), of which 6,390 cells
       (519.4 um2) led to scan inputs alone, and each tile 166 cells (12.2 um2).
     - Behind the clock tree, before hold repair, each chain is stitched again with the same
       flops, head and scan output, leaf by leaf in falling order of clock arrival (design
       specification, Scan). The shift check runs on the final netlists.
     - release 1.1: ``make hold-cells`` (scan inputs 677 cells and 53.8 um2 at the top, 9 cells
       in the tile), ``check-shift`` on the final netlists (33 and 2 chains at traced length)
   * - DR-46
     - medium
     - The tile's broadcast inputs had a minimum input delay of 0 at the tile's register
       arrival, while on the routed top no tile saw a new value earlier than 36 ps after it at
       FF. Each tile padded its 750 input registers with hold buffers (62.3 um2 a tile, 997 um2
       in the macro).
     - A minimum delay of 40 ps, taken from the earliest arrival at each tile, measured per
       instance against that tile's own clock pin (design specification, Constraints). The top
       pads the branches to any tile that sees less.
     - release 1.1: ``make tile-input-arrivals`` (one pin of tile 7 at 36 ps at FF, every
       other pin at 41 ps or more),
       ``check-flat-timing`` (hold met at FF with every tile in its place), no hold cell on the
       tile's input registers
   * - DR-47
     - medium
     - Plan review: a tile budget taken against the spread of all tile clock pins leaves about
       0 ps for the row 2 tiles under the repeater registers, so the 750 buffers per tile would
       stay.
     - The budget is measured per instance, each tile's earliest input arrival less its own
       clock pin arrival, and the top pads the nearest tiles (DR-46).
     - release 1.1: ``make tile-input-arrivals``, ``check-flat-timing``
   * - DR-48
     - medium
     - Plan review: a lock-up latch on a hop from a late leaf to an early one does nothing, and
       a restitched hop into a leaf 40 ps later at FF misses hold by about 30 ps.
     - Chains are ordered by falling clock arrival, so a hop goes into an earlier or equal
       leaf. No lock-up latch was added: the hops that still go into a later leaf (15 of the
       top's 11,955 and none of the tile's at the stage's estimate, and the first hop out of
       each tile chain, whose launching flop lies inside the tile) take hold buffers.
     - release 1.1: the restitch counts of the clock stage's log, ``make hold-cells``
   * - DR-49
     - low
     - Plan review: a count of cells named ``hold<N>`` falls when one delay cell replaces a
       chain of buffers, with the delay and much of the area kept.
     - The target is the area of all hold-fixing cells with their count beside it, counted on
       release 1.0's cell set. The layout bars the kit's delay cells as before, so every
       hold-fixing cell is a buffer that the repair names ``hold<N>``, and no clock cell was
       added for hold.
     - ``make hold-cells`` on release 1.0 (27,795 cells, 2,257.3 um2) and release 1.1
   * - DR-50
     - low
     - Plan review: bars of release 1.0 less 2 ps would fail a recovered tile at +25 ps of setup
       that still clears its 20 ps repair margin, and two layouts at one seed repeat exactly.
     - The bars are the flows' margins: sign-off setup at least +20 ps and hold at least +7 ps
       at each level, flat timing at or above 0, judged on the worse of two layouts placed from
       seeds 1 and 2 (``PLACE_SEED``).
     - release 1.1 and its seed 2 layouts (run record *Release 1.1: clean run of commit 47753af*)
   * - DR-51
     - medium
     - Plan review: a reworked product wrong only near -32,768 passes ``equiv`` and ``rtl``,
       which compare with the new RTL.
     - No RTL unit was reworked in release 1.1, so the RTL is release 1.0's and the tile's
       netlist is proved against it. A reworked unit must first be proved equal to its released
       RTL.
     - ``ci-equivalence`` of the tile's netlist after global placement, ``equiv`` and ``rtl`` of
       the sign-off
   * - DR-52
     - medium
     - The tile started at 60.0% of its core, not 58%. The kit's small inverting and-or gates
       (``*xp*``) were barred, so synthesis built and-or functions from larger gates with two
       inputs on one net (4,341 such gates), and the netlist step that replaces them added
       126.7 um2 (DR-40).
     - The tile's synthesis may use the AOI and OAI gates at the xp5 and xp67 drives and
       O2A1O1Ixp5, and the netlist step takes the smallest of its replacements in the tile. The
       other small cells stay barred, and the layout's repair keeps the full bar. The tile starts
       at 54.8% (3,846.2 um2 with scan) in the released outline.
     - release 1.1: ``4_scan`` figures of the tile, floorplan check of the placed tile (56.3%,
       56% to 62% allowed), ``ci-equivalence``, the tile's routed timing
   * - DR-53
     - low
     - The SRAM and record file inputs held 759 hold cells in release 1.0, and their typical
       views take a doubled derate. Removing the doubled derate on the routed top moved the
       hold slack of none of their 832 timed input pins, because the derate applies to cell
       delays and these paths launch from flops. Only the 13 clock pins, whose paths run
       through the SRAMs' own delays, moved.
     - None: the buffers come from the models' hold requirement of 50 ps on every input pin,
       not from the derate, which stays.
     - hold slack of the SRAM pins with and without the doubled derate, release 1.1 layout
   * - DR-54
     - low
     - The ray port, hit tree, decoder and broadcast registers keep 3,520 hold cells
       (290.7 um2) at the top in release 1.1. Their capture registers are clocked 33 to 72 ps
       after the launching registers or the port's reference register at FF, and the repair
       behind the tree and at global route padded them on estimates by up to 65 ps more than
       the extracted layout needs.
     - Not fixed in release 1.1, which meets its target without it. Scheduling those
       registers' taps earlier, and removing excess hold buffers in the ECO stage, are left
       open (README, Open).
     - ``make hold-cells`` of release 1.1, hold paths at FF on the routed top
   * - DR-55
     - high
     - The release run of commit ``1bd30d3`` failed the top's ``clocks`` check: 8 of 11,974
       clock pins had up to 74.3 ps of slew at TT against 60 ps. All 8 lay on two leaf nets on
       which the clock stage had hung a cache SRAM's and a record file's clock pin, 36 and 22 um
       from the registers that the leaves were built for. The flow's own reports never judge clock
       slew at TT.
     - Each SRAM and record file clock pin takes a clock buffer of its own beside it, of the leaf
       buffer's cell and driven from that buffer's input, so the leaves keep the loads that they
       were built for.
     - release run of ``47753af``: the top's ``clocks`` check passes 16 of 16 items, worst clock
       slew at TT 26.8 ps (run record *Release 1.1: clean run of commit 47753af*)
   * - DR-56
     - high
     - The own checks of ``1bd30d3``'s design failed ``release_pins``: 1,272 of the tile's pin shapes
       and 571 of the top's differed from release 1.0's abstracts. The pin placer assigns pins by the
       netlist and the placement, so the tile's new netlist moved the tile's pins, and the tile's new
       abstract moved the top's fetch and AHB-Lite pins. A first fix by ``place_pin`` left 653 of the
       top's M7 pins one nanometre taller, because their odd heights put the centre on half a
       nanometre.
     - Every pin of both levels takes the shape that release 1.0's abstract gives it, written into
       the database from the committed pin tables.
     - release run of ``47753af``: ``release_pins`` passes on both levels (1,014 and 794 signal
       pins, run record *Release 1.1: clean run of commit 47753af*)

   * - DR-57
     - high
     - A top elaborated with ``NUM_TILES`` = 12 returns no hit on micro-triangles 48 to 63 of a leaf.
       The places of absent tiles were tied to no hit, but the broadcast always runs four windows
       a leaf and gives tile k micro-triangles 4k to 4k + 3, so micro-triangles 4N to 63 were never
       tested.
     - The parameter accepts 16 alone, and elaboration stops with a message that names the value on
       any other. The hardened macro has 16 tiles, and its netlist is unchanged.
     - ``check-num-tiles``: 12 to 15 refused with the message and 16 elaborated, in the simulator,
       synthesis' reader and Verilator
   * - DR-58
     - high
     - With the constraints' 5% OCV derates, the core clock skew of release 1.1's layout is
       107.5 ps at SS, over the 100 ps limit. The latest late arrival (529.2 ps) is at a flop of a
       tile in the row farthest from the clock pin, whose hit-tree capture registers are clocked
       late with it, and the earliest early arrival (408.4 ps) at a traversal flop on a column tap.
       The two share only the trunk, so the derates act on 422 ps and 314 ps of unshared path.
       Without the derates the spread is 59.3 ps.
     - None yet. Moving the row's tiles earlier or the column taps later shifts the hit-tree
       captures, the broadcast into the far row and the column taps' paths, so it needs a new
       schedule of the top's taps with its timing closed again.
     - ``check-latency`` fails on SS skew (run record *Clean run of commit af95851*); listed in
       the pending list
