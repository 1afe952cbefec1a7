Release 1.1: the run of commit 1bd30d3 and the candidate after it
==================================================================

Release 1.1 keeps release 1.0's RTL, outline and pins, and recovers hold-fixing cells and the tile's
area at their causes. It is not made yet. The release run of its first candidate, commit
``1bd30d3``, passed the tile's sign-off with the release bars and failed the top's ``clocks`` check,
and the own checks of the same design, run on a staged build, failed ``release_pins``. Commit
``94709c7`` fixes both causes, and its staged runs below meet every bar that they measure. Its
release run is the next step.

Changes
-------

Three changes reach the layout, each with its review row:

* The scan chains are stitched again behind the clock tree, before any hold repair, leaf by leaf
  in falling order of clock arrival (DR-45). Ordered by location at placement, about one hop in
  seven at the top had gone into a flop on a later clock leaf.
* The tile's broadcast inputs take a minimum delay of 40 ps (DR-46), measured on release 1.0's
  routed top as each tile's earliest input arrival after its own clock pin and register arrival
  (``make tile-input-arrivals``; design specification, Constraints).
* The tile's synthesis may use the kit's inverting and-or gates at the xp5 and xp67 drives, and the
  netlist step keeps the smallest replacement of a tied gate in the tile (DR-52). The top's netlist
  is release 1.0's, byte for byte.

Two more followed from the first candidate's runs:

* Each SRAM and record file clock pin takes a clock buffer of its own beside it (DR-55). The clock
  stage had hung each such pin on the leaf net of its nearest free-running register. In the first
  candidate two of those leaves reached pins 22 and 36 um away, and the sign-off read 74.3 ps of
  clock slew at TT on 8 of 11,974 pins against its limit of 60 ps. All 8 pins lay on those two
  leaves.
* Every pin of both levels is placed with the shape that release 1.0's abstract gives it, from the
  committed pin tables (DR-56). The pin placer assigns pins by the netlist and the placement, so the
  new tile netlist moved 1,272 of the tile's pin shapes, and through the tile's abstract 571 of the
  top's.

Hold-fixing cells by class
--------------------------

``make hold-cells`` follows each ``hold<N>`` cell, and chains of them, to the pins that they finally
load, on the final DEFs of both levels. Release 1.0's figures come from its clean rebuild (commit
``271d61d``). The layout bars the kit's delay cells and no clock cell was added for hold, so the
repair's buffers are all the hold-fixing cells.

========================== ======== ======== ======== ======== ======== ========
class                      1.0      1.0      1bd30d3  1bd30d3  94709c7  94709c7
                           cells    um2      cells    um2      cells    um2
========================== ======== ======== ======== ======== ======== ========
**mti_top**
scan inputs                6,390    519.4    677      53.8     769      60.5
``u_ray_in`` registers     1,269    109.0    853      74.5     1,121    93.5
``u_hit_tree`` registers   1,083    87.4     1,339    106.4    898      72.6
``u_decoder`` registers    1,070    86.2     635      53.1     917      74.9
``u_bcast`` registers      367      27.7     693      56.7     203      15.3
``u_leaf_queue`` registers 220      17.6     79       6.4      254      20.5
``u_trav`` registers       35       2.9      104      8.3      83       7.0
other registers            20       1.7      11       0.9      17       1.3
cache SRAM pins            463      36.2     993      80.6     277      20.9
record file pins           296      23.0     400      33.1     376      30.3
other gates                705      62.4     506      45.4     227      20.2
tile inputs                13       1.1      5        0.5      10       0.8
mixed                      104      8.0      18       1.4      16       1.2
total                      12,035   982.7    6,313    521.0    5,168    418.8
**mti_tile**
input capture registers    750      62.3     0        0.0      0        0.0
scan inputs                166      12.2     9        0.7      48       3.5
other gates                68       5.0      0        0.0      0        0.0
other registers            1        0.1      1        0.1      0        0.0
total                      985      79.7     10       0.8      48       3.5
**macro**, 16 tiles        27,795   2,257.3  6,473    533.1    5,936    475.3
========================== ======== ======== ======== ======== ======== ========

The candidate's second layout, placed from seed 2, holds 5,192 cells and 423.7 um2. The target was at most half of
release 1.0's area, 1,129 um2.

The scan class fell by about 88% at the top and from 166 cells to 48 or fewer in the tile. What
remains follows hops between leaves that arrive within a few picoseconds of each other, where a hop
at equal arrival meets hold by about 5 ps against the repair margin of 10 ps, and the first hop out
of each tile's chain, whose launching flop lies inside the tile. No lock-up latch was added.

The tile's input capture class is gone. On the first candidate's top no tile saw a new value
earlier than 36 ps after its register arrival at FF (one pin of tile 7), and every other pin 41 ps
or more, and the flat timing check met hold at FF with +9.9 ps.

At the top, the ray port, hit tree, decoder and broadcast registers keep about 3,100 to 3,500
cells. A hold path at FF into each of them on the first candidate showed the capture register
clocked 33 to 72 ps after its launch (``u_ray_in.held_ray[0]`` 33 ps after the port's reference
register, ``u_hit_tree.delay[8]`` 72 ps after ``delay[7]``, ``u_decoder.fill_const[0]`` 58 ps after
``u_trav.s3_prod_z[0][0]``, ``u_bcast.a_entry[0]`` 52 ps after ``u_leaf_queue.entry[0]``), and
the padded paths ended 23 to 65 ps above their hold, because the repair behind the tree and at
global route worked on estimates. Scheduling those taps and removing the excess in the ECO stage
are not done (DR-54).

The SRAM and record file pins hold 653 to 1,393 cells in the layouts of release 1.1. On the first
candidate's top their 832 timed input pins kept the same hold slack with the doubled derate of the
typical-only views removed, because the derate applies to cell delays and these paths launch from
flops. The cells come from the models' hold requirement of 50 ps (DR-53).

The tile's utilization
----------------------

The tile's cells with scan take 3,846.2 um2 at ``4_scan``, 54.8% of the held core of 83.808 x
83.700 um, against 4,205.5 um2 and 60.0% in release 1.0. The attempts, in order:

============================================ ============ ===========
attempt                                      4_scan (um2) utilization
============================================ ============ ===========
release 1.0                                  4,205.5      60.0%
smallest tied-gate replacement alone         4,192.2      59.8%
the same with synthesis effort ``max``       4,175.7      59.5%
tie cells shared by eight pins               4,142.8      59.1%
AOI and OAI xp67 gates allowed               4,203.5      59.9%
AOI and OAI xp5 and xp67 gates allowed       3,846.2      54.8%
============================================ ============ ===========

Shared tie cells were rejected, because placement gave every tied pin a tie cell of its own again
(4,416.4 um2 at ``5_place``). The xp67 gates alone were nearly unused (2 cells). With the xp5 and
xp67 gates the tied gates fell from 4,341 to 1,817 and the netlist step adds 68.3 um2 instead of
126.7. The tile now holds 30,333 synthesized cells against 28,580, and 4,083.8 um2 routed against
4,455.6. The netlist after global placement proves equal to the RTL (``ci-equivalence``), and the
first candidate's tile passed ``equiv`` and ``rtl`` in its release run.

Layouts
-------

The flow's stage figures: slack at SS with extracted parasitics, hold at FF; overflow is the tracks
over the routing reserve at global route.

==========  ===========================  =========  ========  ========  =====  =========  ======
level       layout                       setup, ps  hold, ps  overflow  DRC    area, um2  cells
==========  ===========================  =========  ========  ========  =====  =========  ======
mti_tile    release 1.0                  +30.2      +8.1      0         0      4,455.6    31,426
mti_tile    ``1bd30d3``, release run     +26.4      +9.9      7         0      4,062.4    32,611
mti_tile    ``94709c7``, seed 1          +28.5      +9.1      1         0      4,083.8    32,530
mti_tile    ``94709c7``, seed 2          +22.8      +9.0      3         0      4,057.2    32,582
mti_top     release 1.0, ECO             +20.5      +10.6     79        0      13,589.4   94,870
mti_top     ``1bd30d3``, release run     +25.3      +11.3     117       0      13,289.3   87,706
mti_top     ``94709c7``, seed 1          +34.7      +12.1     44        0      12,766.7   87,464
mti_top     ``94709c7``, seed 2          +31.3      +12.1     63        0      12,706.0   87,142
==========  ===========================  =========  ========  ========  =====  =========  ======

The first candidate's layouts were also placed from seed 2 (tile +31.2 ps and +8.7 ps, top +20.0 ps
and +11.9 ps in the flow; sign-off slack tile +33.1 ps and +8.5 ps, top +23.6 ps and +11.5 ps; flat
timing +20.0 ps and +8.7 ps). The release run rebuilt the staged layouts of the same commit stage for
stage, so the flow repeats exactly for a given seed.

Sign-off
--------

The first candidate's release run, ``make signoff SIGNOFF_FLAGS=--release CHECK_THREADS=8`` from a
fresh clone of ``1bd30d3`` on an empty build folder, started at 09:25 UTC. Synthesis and both
layouts took 13 minutes. The tile's run, 09:29 to 09:51::

  signoff run signoff/mti_tile.toml --release -j 5 --out build/signoff/mti_tile
  PASS  slack        30 of 30 items passed, 394 s
  PASS  drc          3 of 3 items passed, 1319 s
          note: the deck ran on 36 of the die's 81 windows; --seed draws others
  PASS  record       14 of 14 items passed, 0 s
  SIGNOFF PASS mti_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

with setup +30.4 ps at SS, hold +9.8 ps at FF, 13.16 mW and 0.103% of drop. The top's run started at
09:52. Every check that ended before 11:05 passed (lock, design, size, structure, placement,
crossings, grid, equiv, coverage, bench, electrical, parasitics, slack, corners, lvs, power, macros,
ir, rtl, routing, gatesim, exceptions, constrained, sdc), and then::

  FAIL  clocks       14 of 16 items passed, 4384 s
          fail slew/func/TT: 74.337 ps (at most 60), u_trav.s2_transform[83]$_DFF_P_/CLK; 8 of 11974 pins over
          fail slew/shift/TT: 74.337 ps (at most 60), u_trav.s2_transform[83]$_DFF_P_/CLK; 8 of 11974 pins over

The run was stopped there, because the verdict could no longer pass, and ``drc``, ``mutants`` and
the own checks of that run did not run. The top's slack was +21.4 ps and +8.6 ps, its power
330.5 mW with each tile at the 13.16 mW of its own run, and its drop 1.85% and 1.97%.

The candidate ``94709c7`` was taken through the sign-off's checks that its fixes touch, on staged
builds: the tile's ``slack`` and ``clocks`` (setup +32.5 ps, hold +8.9 ps, PASS), the top's
``slack``, ``clocks`` and ``electrical`` (setup +41.9 ps, hold +11.8 ps, ``clocks`` not finished when this record was written). Its second
layout, placed from seed 2, gave the tile +27.0 ps and +8.8 ps and the top +30.1 ps and +11.3 ps in
the sign-off's ``slack`` check, and +25.4 ps and +9.0 ps in the flat timing check. The worse of the
two layouts is +27.0 ps and +8.8 ps for the tile, +30.1 ps and +11.3 ps for the top and +20.4 ps and
+9.0 ps flat, each above its bar. The project's own measure of clock slew at TT
on the routed top reads no clock pin above 58 ps.

Power
-----

The sign-off's power at TT, from the first candidate: the tile 13.16 mW against 13.84 mW, and the
top 330.5 mW against 340.9 mW, each tile counted at its own run. The candidate's power was not
measured.

Own checks
----------

The own checks of the first candidate's design ran on a staged build of it (``make -k checks``),
since its release run was stopped before them::

  PASS reset_x: rtl 0 unknown of 8082 samples ...; netlist 0 unknown of 8082 samples ...
  PASS throughput: workload 16.00 tile tests per cycle (13440 in 840 cycles), longest of 252 cached leaves 25 cycles ...
  PASS scan_shift: mti_tile: 2 of 2 chains (1399 to 1400 flops) ...; mti_top: 33 of 33 chains (209 to 1768 flops) ...
  PASS slvt_share: mti_tile 14.6%, mti_top 20.5%, macro 15.4% (at most 35%)
  PASS clock_latency: SS insertion 533.6 ps (limit 595), skew 51.2 ps (limit 100) over 56539 flops; FF insertion 384.8 ps ...
  PASS flat_timing: func SS setup 25.3 ps (total 0.0 ps) ...; func FF ... hold 9.9 ps ...
  PASS model_correlation: mti_tile SS worst +2.5 ps ...; mti_top SS worst +8.5 ps (hold rise of fetch_req_ready ...), TT +6.1 ps, FF +6.6 ps
  PASS pin_offsets: mti_top: ... 131 west and east pairs within 0 nm, keep-out clear ...
  FAIL release_pins: mti_top 571 differences ...; mti_tile 1272 differences ... hit offset 69504 -> 49056 nm ...

The shift check now runs on the final netlists, where the chains are stitched again; the zero-delay
simulation shifted every chain at its traced length. On the candidate, ``check-release-pins``
passes (1,014 top and 794 tile signal pins as in release 1.0's tables), and the flat timing check
gives setup +20.4 ps at SS and hold +9.1 ps at FF.

What is left open
-----------------

* The candidate's release run: the whole sign-off with the release bars, its DRC and mutants, the
  audit, power and drop, and the own model, latency and shift checks on its layout.
* ``runs/signoff.csv`` holds the figures of staged ``--record`` runs
  of the first candidate only; the candidate's figures are still to be recorded.
* The hold cells that the ray port, hit tree, decoder and broadcast registers keep (DR-54), and the
  SRAM pins' class (DR-53).
* The tile starts at 54.8%, below the 58% of the floorplan rule, in the held outline.
