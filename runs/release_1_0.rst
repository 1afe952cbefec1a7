Release 1.0: clean run of commit 271d61d
========================================

``make signoff SIGNOFF_FLAGS=--release`` was started at 22:40 UTC on commit ``271d61d`` in a fresh
clone, with ``build`` linked to an empty folder, and nothing else heavy ran on the machine while it
ran. It synthesized both levels, laid them out to GDS, wrote the tile's views one corner a session,
ran the sign-off command with the release bars on the tile while the top was laid out, then on the
top, built the hand-off views and ran the project's own checks. It ended with status 0 after
277 minutes (22:40 to 03:17 UTC).

Both levels gave SIGNOFF PASS with the release bars, and all eight own checks passed. The sign-off
runs were the command's release runs (``signoff run --release`` on each level), so their verdict,
PASS at both levels, is the release verdict. This run is release 1.0, and commit ``271d61d``
carries the tag ``v1.0``. The commit holds the record file that
the run of ``35c1263`` lacked (run record *Release run of commit 35c1263*); it changed no design,
constraint or flow file, and both layouts came out equal, stage for stage, to that run and to run G
of the run record *Top closure without tied-input gates* (same cell counts, areas and slacks at every stage).

Timings: synthesis and both layouts 22:40 to 22:53; the tile's sign-off run 22:43 to 23:04
(21 minutes, while the top was laid out); the top's sign-off run 23:04 to 01:39
(155 minutes, the DRC deck on 411 windows the long pole at 9,292 s); hand-off views 01:40 to 01:41;
own checks 01:41 to 03:17, of which the model check took 90 minutes.

Layout, from the flow's stage figures
-------------------------------------

Slack at SS with the flow's extracted parasitics, hold at FF; TNS is the sum of negative setup
slack. Overflow is counted at global route, DRC by the router on the final database.

==========  ===============  =========  =========  ========  ========  =====  =========  ======
level       stage            setup, ps  TNS, ps    hold, ps  overflow  DRC    area, um2  cells
==========  ===============  =========  =========  ========  ========  =====  =========  ======
mti_tile    5_place          +8.5       0.0        +5.6                       4,317.2    29,930
mti_tile    7_global_route   +31.1      0.0        +9.5      0                4,455.6    31,426
mti_tile    9_final GDS      +30.2      0.0        +8.1      0         0      4,455.6    31,426
mti_top     5_place          -26.2      -26.2      +5.0                       12,552.7   89,160
mti_top     6_cts            +1.3       0.0        +10.0                      12,224.5   86,875
mti_top     7_global_route   -17.9      -35.4      -53.0     79               13,343.9   91,754
mti_top     8_route          +22.0      0.0        -25.6               0      13,343.9   91,754
mti_top     8_eco            +20.5      0.0        +10.6               0      13,589.4   94,870
mti_top     9_final GDS      +20.5      0.0        +10.6     79        0      13,589.4   94,870
==========  ===============  =========  =========  ========  ========  =====  =========  ======

Area is the cells' area; the outlines are 7,214.1 um2 (tile) and 203,079.6 um2 (top). The top's 79
tracks of overflow at global route lie within its routing reserve of 200; the router ended with no
violation on either level. The hold misses after global and detailed routing are those that the
scripted ECO stage repairs on the extracted wires (review row DR-43).

Sign-off with the release bars
------------------------------

The tile, from the run's log::

  signoff run signoff/mti_tile.toml --release -j 5 --out build/signoff/mti_tile
  PASS  slack        30 of 30 items passed, 428 s
  PASS  ir           2 of 2 items passed, 937 s
  PASS  drc          3 of 3 items passed, 1261 s
          note: the deck ran on 36 of the die's 81 windows; --seed draws others
  PASS  mutants      2 of 2 items passed, 1284 s
  PASS  goals        1 of 1 items passed, 0 s
  PASS  record       14 of 14 items passed, 0 s
  SIGNOFF PASS mti_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The top::

  signoff run signoff/mti_top.toml --release -j 5 --out build/signoff/mti_top
  PASS  slack        36 of 36 items passed, 1293 s
          note: paths that touch fakeram_256x64, fakeregfile_32x46 are estimates: the timing views
          are typical only
  PASS  ir           2 of 2 items passed, 2537 s
  PASS  exceptions   3 of 3 items passed, 5197 s
  PASS  constrained  19 of 19 items passed, 5198 s
  PASS  clocks       16 of 16 items passed, 5198 s
  PASS  sdc          21 of 21 items passed, 5199 s
  PASS  mutants      2 of 2 items passed, 5855 s
  PASS  drc          3 of 3 items passed, 9292 s
          note: the deck ran on 411 of the die's 2052 windows; --seed draws others
          note: 325543 markers lie in 16 rules that stock blocks break too, and are not judged
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS mti_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The timing audit (``exceptions``, ``constrained``, ``clocks``, ``sdc``) took 87 minutes and passed
within the doubled time-out of 120 minutes. ``levels`` read the tile's PASS from the same build. The
record check compared every figure of ``runs/signoff.csv`` with this run and found each one equal.

Figures from the two reports (``report.json`` of each level):

=====================  ================================  ================================
figure                 tile                              top
=====================  ================================  ================================
setup                  +34.8 ps SS, +115.4 TT, +152.9 FF  +22.3 ps SS, +128.4 TT, +170.9 FF
hold                   +7.5 ps FF, +25.0 SS, +13.9 TT     +10.7 ps FF, +25.9 SS, +16.0 TT
worst setup path       inside the tile                   ``fetch_ret_data[205]`` into the
                                                         decoder's vertex register
static IR drop         0.095% VDD, 0.089% VSS            1.85% VDD, 1.97% VSS (13.8 mV), at
                       (at most 0.5%)                    a ray record file (at most 2.5%)
power, TT              13.84 mW (stream test)            340.9 mW (workload test), each tile
                                                         counted at 13.84 mW
DRC                    0 on 36 of 81 windows             0 on 411 of 2,052 windows
cells                  28,580 synthesized, 31,426        50,841 synthesized (bar 51,000),
                       routed                            94,870 routed
timed endpoints        11,168, 4 exceptions              73,511, 13 exceptions, 493
                                                         endpoints under them
mutants                93.3% all, 95% control            96.7% all, 85% control
outline goal           7,214.1 um2 (at most 7,300)       203,079.6 um2 (at most 205,000)
tests per cycle        n/a                               16 (goal at least 16)
leaf update, cycles    n/a                               25 (goal at most 32)
=====================  ================================  ================================

Hand-off views and own checks
-----------------------------

``make handoff`` built the GDS (the tile's merged, the kit's SRAMs empty cells), the abstract LEF,
the Liberty models at SS, TT and FF (one corner a session), the netlists and parasitics of both
levels and the SDC of both modes, from the routed levels of this build. The own checks followed
(``make -k checks``)::

  PASS reset_x: rtl 0 unknown of 8082 samples of 6 control outputs after 3 resets; netlist 0
       unknown of 8082 samples of 6 control outputs after 3 resets
  PASS throughput: workload 16.00 tile tests per cycle (13440 in 840 cycles), longest of 252
       cached leaves 25 cycles, LEAF_LAT_MAX agreed at 1 of 1 checks; ...
  PASS scan_shift: mti_tile: 2 of 2 chains (1399 to 1400 flops) ...; mti_top: 33 of 33 chains
       (209 to 1768 flops) shift at 100 MHz with their traced length and inversion
  PASS slvt_share: mti_tile 12.8%, mti_top 20.7%, macro 14.1% (at most 35%)
  PASS clock_latency: SS insertion 539.9 ps (limit 595), skew 59.0 ps (limit 100) over 56539
       flops; FF insertion 380.2 ps (limit 595), skew 69.0 ps (limit 100) over 56539 flops
  PASS flat_timing: func SS setup 3.6 ps (total 0.0 ps), hold 24.8 ps ...; func FF setup 173.2 ps
       (total 0.0 ps), hold 8.6 ps ...; shift met at SS and FF
  PASS model_correlation: mti_tile SS worst +0.5 ps (output_max fall of scan_out[1] on core_clk
       at 0 ps, 6 fF) over 6352 figures, limit 10 ps; mti_tile TT worst +0.5 ps ...; mti_tile FF
       worst +0.3 ps ...; mti_top SS worst +4.8 ps (hold rise of fetch_req_ready on core_clk at
       0 ps, 6 fF) over 7832 figures, limit 10 ps; mti_top TT worst +3.5 ps (setup fall of
       fetch_req_ready ...); mti_top FF worst +3.3 ps (hold rise of fetch_req_ready ...)
  PASS pin_offsets: mti_top: pins west 227, east 131, north 564, south 92, 131 west and east pairs
       within 0 nm, keep-out clear of 1016 pins, 26 obstructions and 330969 cells, core_clk
       0.992 um west of the keep-out, supply shapes VDD 83, VSS 83

All eight own checks passed, with the same figures as in the run of ``35c1263``, and ``make
signoff`` ended with status 0. The views that this run built are the views of release 1.0; none of
them is committed, and ``make handoff`` on a checkout of the tag rebuilds them.

What this run leaves open
-------------------------

The run is the release, not the end of every question. The README's Open list holds what stays
open; from this run's own notes:

* The DRC deck ran on a drawn sample of windows (36 of 81 in the tile, 411 of 2,052 in the top),
  and the markers in rules that stock blocks break too are not judged.
* Paths through the SRAMs and record files are timed by typical-only views, and their power and
  drop are estimates.
* The mutants that survive (two in the tile's all-mutant set and one control, one and three in the
  top's) are those of the earlier runs; each is listed in the mutant records.
* The equivalence runs compare with ``scan_en = 0`` only; the scan paths are covered by the own
  scan-shift check.
