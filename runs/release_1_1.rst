Release 1.1: clean run of commit 47753af
========================================

Release 1.1 keeps release 1.0's RTL, outline and pins, and recovers hold-fixing cells and the
tile's area at their causes. ``make signoff SIGNOFF_FLAGS=--release CHECK_THREADS=8`` was started at
13:35 UTC on commit ``47753af`` in a fresh clone, with ``build`` linked to an empty folder. It
synthesized both levels, laid them out to GDS, ran the sign-off command with the release bars on
the tile while the top was laid out, then on the top, built the hand-off views and ran the project's
own checks. It ended with status 0 after 235 minutes (13:35 to 17:30 UTC).

Both levels gave SIGNOFF PASS with the release bars, and all nine own checks passed. This run is release
1.1. Commit ``47753af`` carries the design of candidate ``94709c7`` unchanged, and the record file
of that design, written by ``--record`` runs on a staged build of it (the tile's whole run, and the
top's ``size``, ``placement``, ``routing``, ``power`` and ``slack``); the commits between them
changed only documents and that file. Both layouts came out equal to the staged build's, file for
file (the final DEF and GDS of each level have the same checksums).

Beside the run, a staged sign-off of the top's ``clocks`` check alone ran on one thread from 13:10
until it was stopped at 15:42, once the release run's own timing audit was well ahead of it; nothing
else heavy ran.

Timings: synthesis and both layouts 13:35 to 13:46 (the top's GDS at 13:45); the tile's sign-off
run 13:38 to 13:57 (while the top was laid out); the top's sign-off run 13:57 to 16:29 (152
minutes, the DRC deck on 411 windows the long pole at 8,944 s, the timing audit of the functional
mode at SS 91 minutes of its 140); hand-off views and own checks 16:29 to 17:30.

The first candidate, commit ``1bd30d3``, is kept below: its release run passed the tile and failed
the top's ``clocks`` check, and its design failed the own ``release_pins`` check. Commit
``94709c7`` fixed both.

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

The ``94709c7`` columns are release 1.1's: ``make hold-cells`` read them from a staged build whose
final DEFs have the same checksums as the release run's. The second layout, placed from seed 2,
holds 5,192 cells and 423.7 um2. The target was at most half of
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
mti_tile    ``47753af``, release run     +28.5      +9.1      1         0      4,083.8    32,530
mti_tile    ``94709c7``, seed 2, staged  +22.8      +9.0      3         0      4,057.2    32,582
mti_top     release 1.0, ECO             +20.5      +10.6     79        0      13,589.4   94,870
mti_top     ``1bd30d3``, release run     +25.3      +11.3     117       0      13,289.3   87,706
mti_top     ``47753af``, release run     +34.7      +12.1     44        0      12,766.7   87,464
mti_top     ``94709c7``, seed 2, staged  +31.3      +12.1     63        0      12,706.0   87,142
==========  ===========================  =========  ========  ========  =====  =========  ======

The first candidate's layouts were also placed from seed 2 (tile +31.2 ps and +8.7 ps, top +20.0 ps
and +11.9 ps in the flow; sign-off slack tile +33.1 ps and +8.5 ps, top +23.6 ps and +11.5 ps; flat
timing +20.0 ps and +8.7 ps). The release run rebuilt the staged layouts of the same commit stage for
stage, so the flow repeats exactly for a given seed.

Sign-off with the release bars
------------------------------

The tile, from the run's log::

  signoff run signoff/mti_tile.toml --release -j 5 --out build/signoff/mti_tile
  PASS  slack        30 of 30 items passed, 275 s
  PASS  clocks       10 of 10 items passed, 858 s
  PASS  mutants      2 of 2 items passed, 1127 s
  PASS  drc          3 of 3 items passed, 1144 s
          note: the deck ran on 36 of the die's 81 windows; --seed draws others
  PASS  record       14 of 14 items passed, 0 s
  SIGNOFF PASS mti_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The top::

  signoff run signoff/mti_top.toml --release -j 5 --out build/signoff/mti_top
  PASS  lock         3 of 3 items passed, 1 s
  PASS  slack        36 of 36 items passed, 1233 s
  PASS  power        4 of 4 items passed, 1501 s
          note: each mti_tile counts with the 13.7 mW of its own run
  PASS  ir           2 of 2 items passed, 2249 s
  PASS  rtl          7 of 7 items passed, 2272 s
          note: not a full proof: 433 of 49027 compare points rest on 20000 random cycles (u_decoder.fill_const[110], ...)
  PASS  mutants      2 of 2 items passed, 6606 s
  PASS  clocks       16 of 16 items passed, 6693 s
  PASS  drc          3 of 3 items passed, 8944 s
          note: the deck ran on 411 of the die's 2052 windows; --seed draws others
          note: 328278 markers lie in 16 rules that stock blocks break too, and are not judged
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS mti_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The tile's ``rtl`` check rests 500 of its 8,450 compare points on random cycles (the edge unit's
``det_abs`` products among them). The sign-off's figures of both levels against release 1.0's
(taken from the reports of this run, ``build/signoff/LEVEL/report.json``):

======================================== ============== ============== ============== ==============
figure                                   mti_tile, 1.0  mti_tile, 1.1  mti_top, 1.0   mti_top, 1.1
======================================== ============== ============== ============== ==============
setup slack at SS (ps)                   +34.8          +32.5          +22.3          +41.9
hold slack at FF (ps)                    +7.5           +8.9           +10.7          +11.8
clock slew at TT, worst pin (ps)                        24.9           53.1           26.8
power, typical corner (mW)               13.84          13.70          340.9          336.5
static drop, VDD and VSS                 0.095%, 0.089% 0.089%, 0.089% 1.85%, 1.97%   1.85%, 1.97%
cell area (um2)                          4,455.6        4,083.8        13,589.4       12,766.7
wire length (um)                                        132,033                       2,152,925
DRC windows checked                      36 of 81       36 of 81       411 of 2,052   411 of 2,052
======================================== ============== ============== ============== ==============

The worse of the two layouts decides the timing bars. The second layout, placed from seed 2 on a
staged build of the same design, gave the tile +27.0 ps and +8.8 ps and the top +30.1 ps and
+11.3 ps in the sign-off's ``slack`` check, and +25.4 ps and +9.0 ps in the flat timing check. The
worse figures are therefore tile +27.0 ps and +8.8 ps, top +30.1 ps and +11.3 ps, flat +20.4 ps and
+9.1 ps, each above its bar (+20 ps and +7 ps at each level, 0 flat).

Power
-----

The sign-off's power at TT: the tile 13.70 mW against release 1.0's 13.84 mW, and the top, with
each tile counted at the 13.70 mW of the tile's own run, 336.5 mW against 340.9 mW. The macro's
power fell by 4.4 mW. The tile's own power rose from the first candidate's 13.16 mW, whose tile
had its pins moved and placed differently, and stays under release 1.0's.

Own checks
----------

From the run's log::

  PASS reset_x: rtl 0 unknown of 8082 samples of 6 control outputs after 3 resets; netlist 0 unknown of 8082 samples ...
  PASS throughput: workload 16.00 tile tests per cycle (13440 in 840 cycles), longest of 252 cached leaves 25 cycles ...
  PASS scan_shift: mti_tile: 2 of 2 chains (1399 to 1400 flops) ...; mti_top: 33 of 33 chains (209 to 1768 flops) ...
  PASS slvt_share: mti_tile 19.0%, mti_top 20.6%, macro 19.3% (at most 35%)
  PASS clock_latency: SS insertion 504.0 ps (limit 595), skew 59.3 ps (limit 100) over 56539 flops; FF insertion 354.7 ps ..., skew 63.9 ps ...
  PASS flat_timing: func SS setup 20.4 ps (total 0.0 ps), hold 25.5 ps ...; func FF setup 178.8 ps (total 0.0 ps), hold 9.1 ps ...
  PASS model_correlation: mti_tile SS worst +2.6 ps ...; TT +1.7 ps ...; FF +1.4 ps ...; mti_top SS worst +5.2 ps (hold rise of res_ready ...), TT +3.3 ps, FF +2.6 ps ...
  PASS pin_offsets: mti_top: pins west 227, east 131, north 564, south 92, 131 west and east pairs within 0 nm, keep-out clear ...
  PASS release_pins: mti_top outline 569808 x 356400 nm, 1014 signal pins and 2 supply pins as in checks/release_1_0/mti_top_pins.csv; mti_tile outline 84936 x 84936 nm, 794 signal pins ...

All nine own checks passed. The model check took 55 minutes (16:35 to 17:30), one corner at a time.

Release 1.0's clock insertion and skew were 539.9 ps and 59.0 ps at SS and 380.2 ps and 69.0 ps at
FF, its SLVT share 14.1%. The SLVT share rose with the new tile netlist and stays far under its
limit of 35%.

The first candidate's run
-------------------------

The release run of ``1bd30d3``, from a fresh clone on an empty build folder, started at 09:25 UTC
on the day before. The tile passed (setup +30.4 ps, hold +9.8 ps, 13.16 mW, drop 0.103%). The top's
run failed ``clocks``::

  FAIL  clocks       14 of 16 items passed, 4384 s
          fail slew/func/TT: 74.337 ps (at most 60), u_trav.s2_transform[83]$_DFF_P_/CLK; 8 of 11974 pins over

and was stopped, because the verdict could no longer pass; its ``drc``, ``mutants`` and own checks
did not run there. Its own checks, run on a staged build, failed ``release_pins`` (571 top and
1,272 tile pin shapes moved) and passed the rest (models within 8.5, 6.1 and 6.6 ps, latency
533.6 ps and 51.2 ps at SS, SLVT 15.4%). DR-55 and DR-56 give the causes and fixes.

What is left open
-----------------

* The hold cells that the ray port, hit tree, decoder and broadcast registers keep (DR-54), and the
  SRAM pins' class (DR-53).
* No lock-up latch is used; hops into a later leaf and the first hop out of each tile's chain take
  hold cells (DR-48).
* The tile starts at 54.8%, below the 58% of the floorplan rule, in the held outline.
* The sign-off's DRC ran on one draw of windows at each level, the ``rtl`` check rests 500 of the
  tile's and 433 of the top's compare points on random cycles, and the SRAMs have typical views only.
