Clean run of commit af95851
===========================

Commit ``af95851`` makes two changes and no other. The top takes 16 tiles alone, and the project's
clock check measures insertion and skew with the constraints' OCV derates.
``make signoff CHECK_THREADS=8`` was started at 23:59 UTC on that commit in a fresh clone, with
``build`` linked to an empty folder. It ran without ``--release``, because the clock check was
known from a staged build to fail on the skew at SS, so this run is no release. Both levels gave
SIGNOFF PASS, and of the ten own checks nine passed and ``clock_latency`` failed.
The make call ended with status 2 after 216 minutes (23:59 to 03:36 UTC), from the failed check.

Both levels came out equal, file for file, to a staged build of commit ``87df0a6``, whose design
files are release 1.1's (commit ``47753af``). The final DEF and GDS of each level and both
synthesized netlists have the same SHA-256 sums (``f2d00395``, ``54c800a0``, ``10c9d902``,
``335fb2b0``, top netlist ``7ff1e7cd``, tile netlist ``b8cd3a1f``). The figures below are
therefore those of release 1.1's layout.

Timings: synthesis and both layouts 23:59 to 00:09 (the top's GDS at 00:09); the tile's sign-off
run to 00:20; the top's sign-off run 00:21 to 02:42 (142 minutes, the DRC deck on 411 windows the
long pole at 8,498 s, the timing checks done at 6,419 s); hand-off views and own checks 02:44 to
03:36, the model check the last of them. CI (``.ci/run`` on a clean clone of ``af95851``, empty
HOME) ran beside the top's sign-off from 00:28 to 00:41 and passed, 10 of 10 steps.

The tile count
--------------

``mti_top`` tied ``hit``, ``t``, ``b1`` and ``b2`` of every tile place k >= ``NUM_TILES`` to zero,
while the broadcast always runs four windows a leaf and gives tile k micro-triangles 4k to 4k + 3.
A top elaborated with fewer than 16 tiles therefore never tested micro-triangles 4N to 63 of a
leaf. The parameter now accepts 16 alone. Any other value stops elaboration with a message that
names it, and the branch for absent tiles is gone (design review, DR-57). The synthesized top is
byte for byte that of release 1.1, so the layout does not change.

``check-num-tiles`` elaborates the top with ``NUM_TILES`` from 12 to 16 in the simulator, in
synthesis' reader and in Verilator, which runs the sign-off's benches. It passes when 12 to 15 are
refused with the message and 16 elaborates. On the RTL of commit ``87df0a6`` it failed, because all
three readers elaborated 12 to 15 (exit 0)::

  FAIL num_tiles: simulator 12: elaborated; simulator 13: elaborated; ... verilator 15: elaborated

On ``af95851``::

  PASS num_tiles: NUM_TILES 12, 13, 14, 15 refused with the message and 16 elaborated, by simulator, synthesis, verilator

The readers' own lines are kept in ``tools/logs/num_tiles.txt``. The check is part of ``make ci``
and ``make checks``.

The clock check with OCV
------------------------

The check used to remove the derates before it measured. It now keeps the constraints' early
(0.95) and late (1.05) derates. The insertion is the latest late arrival of the rising edge at a
flop's clock pin, and the skew is that arrival less the earliest early arrival at a flop, less the
late-early difference at the last driver that both flops' clock paths share. That driver is found
by tracing each clock pin back through the tree's buffers and clock gates to the port.

On the layout of this run, from the run's log::

  FAIL clock_latency: SS with OCV insertion 529.2 ps (limit 595), skew 107.5 ps (limit 100, shared path pessimism 13.4 ps removed) over 56539 flops; FF with OCV insertion 372.4 ps (limit 595), skew 92.5 ps (limit 100, shared path pessimism 9.6 ps removed) over 56539 flops

====== =================== =================== =================== ===================
corner insertion, no OCV   skew, no OCV        insertion, OCV      skew, OCV
====== =================== =================== =================== ===================
SS     504.0 ps            59.3 ps             529.2 ps            107.5 ps
FF     354.7 ps            63.9 ps             372.4 ps            92.5 ps
====== =================== =================== =================== ===================

The figures without OCV are release 1.1's run (run record *Release 1.1: clean run of commit
47753af*). The skew at SS misses the 100 ps limit by 7.5 ps, and it stands in the pending list.
Insertion at both corners and the skew at FF are met.

At SS the latest late arrival is at ``g_tile[14]``'s ``vertex_unit[0].u_vertex.scale_2[1]`` and
the earliest early arrival at ``u_trav.g_ray[18].ray_tmax[14]``. Their paths part after
``clk_trunk_2`` (107.6 ps late, 94.2 ps early), so 13.4 ps of pessimism comes off, and the
derates act on the 422 ps and 314 ps that follow. The first path runs through the row-3
branch (``clk_row3_*`` and five ``clk_balance_*`` buffers) and the tile's own tree, the second
through the east band, ``clk_tap_column_3`` and the ray's clock gate.

The spread lies in the top's schedule of taps, not in a few flops. A dump of every flop's late and
early arrival at SS (a script outside the repository, on the staged build) gives:

=========================================== ======== ============ ==============
flops                                       count    latest late  earliest early
=========================================== ======== ============ ==============
tiles 12 to 15, the row farthest out        11,196   529.2 ps     452.3 ps
tiles 0 to 11                               33,588   517.1 ps     426.1 ps
hit-tree registers on the row-3 taps        290      519.6 ps     445.7 ps
every other flop of the top                 11,465   508.1 ps     408.4 ps
=========================================== ======== ============ ==============

Within 5 ps of the latest late arrival lie 5,515 flops on 369 leaves, and within 10 ps of the
earliest early arrival 1,872 flops on 163 leaves, mostly traversal, broadcast and decoder
registers of the column taps. The hit-tree registers of row 3 are clocked late with the tiles whose
results they take (design review, DR-54), and the column taps early. Moving either end
shifts setup and hold on the broadcast, the hit tree and the traversal, so meeting 100 ps needs a
new schedule of the top's taps with the timing closed again (design review, DR-58). That was not
attempted in this run.

Sign-off
--------

From the run's log::

  SIGNOFF PASS mti_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS mti_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

================================ ============== ==============
figure                           mti_tile       mti_top
================================ ============== ==============
setup slack at SS (ps)           +32.5          +41.9
hold slack at FF (ps)            +8.9           +11.8
clock slew at TT, worst pin (ps) 24.9           26.8
power, typical corner (mW)       13.70          336.5
static drop, worst rail          0.089%         1.97%
cell area (um2)                  4,083.8        12,766.7
placed cells                     32,530         87,464
wire length (um)                 132,033        2,152,925
record                           14 of 14       20 of 20
================================ ============== ==============

The figures are taken from the run's ``build/signoff/LEVEL/report.json``, and each equals release
1.1's, as the layouts do.

Own checks
----------

From the run's log::

  PASS num_tiles: NUM_TILES 12, 13, 14, 15 refused with the message and 16 elaborated, by simulator, synthesis, verilator
  PASS reset_x: rtl 0 unknown of 8082 samples of 6 control outputs after 3 resets; netlist 0 unknown of 8082 samples ...
  PASS throughput: workload 16.00 tile tests per cycle (13440 in 840 cycles), longest of 252 cached leaves 25 cycles ...
  PASS scan_shift: mti_tile: 2 of 2 chains (1399 to 1400 flops) ...; mti_top: 33 of 33 chains (209 to 1768 flops) ...
  PASS slvt_share: mti_tile 19.0%, mti_top 20.6%, macro 19.3% (at most 35%)
  FAIL clock_latency: SS with OCV insertion 529.2 ps (limit 595), skew 107.5 ps (limit 100, ...) over 56539 flops; FF ...
  PASS flat_timing: func SS setup 20.4 ps (total 0.0 ps), hold 25.5 ps ...; func FF setup 178.8 ps (total 0.0 ps), hold 9.1 ps ...
  PASS model_correlation: mti_tile SS worst +2.6 ps ...; TT +1.7 ps ...; FF +1.4 ps ...; mti_top SS worst +5.2 ps ...
  PASS pin_offsets: mti_top: pins west 227, east 131, north 564, south 92, 131 west and east pairs within 0 nm ...
  PASS release_pins: mti_top outline 569808 x 356400 nm, 1014 signal pins and 2 supply pins as in ...; mti_tile outline 84936 x 84936 nm, 794 signal pins ...

Nine of the ten own checks passed, with release 1.1's figures, and ``clock_latency`` failed on the
skew at SS.

What was not run: no release bars (``--release``), no second layout from another seed, and no
``make hold-cells`` count, since the layout is release 1.1's. No change to the clock tree was
tried.
