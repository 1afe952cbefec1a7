Sign-off from a clean checkout
==============================

``make signoff`` was started on commit ``ed664ad`` in a fresh clone, with ``build`` linked to an
empty folder. It synthesized both levels, laid them out to GDS, wrote the tile's views, and ran the
sign-off command on the tile while the top was laid out. The layouts came out equal to run G of
``top_closure.rst`` stage for stage (same cell counts, areas and slacks at every stage), as the flow
is deterministic at eight threads.

The tile's sign-off run ended in SIGNOFF FAIL with one failed check, ``record``: its figures are
compared with ``runs/signoff.csv``, which still held those of the tile of commit ``4b3ac75``::

  FAIL  record       12 of 14 items passed, 0 s
          fail cell_area_um2: 4455.6, recorded as 4335.7 (within 86.7)
          fail synth_cells: 28580, recorded as 27746 (within 555)
  SIGNOFF FAIL mti_tile (not signed off): 27 passed; failed: record

The top's run would have failed the same check for the same reason (its record held 16.26 tests per
cycle and the cell counts of the layout of commit ``d446620``), so it was stopped after 25 minutes
and both levels were run again, in the same build folder and on the same layouts, with
``--record``, which writes the new figures into ``runs/signoff.csv`` in place of comparing them.
The project's own checks ran in the same folder afterwards (``make -k checks`` of ``ed664ad``).

Sign-off
--------

The tile::

  SIGNOFF PASS mti_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels,
  faults, record

=====================  =====================================================================
figure                 tile
=====================  =====================================================================
setup, SS              +34.8 ps (TT +115.4 ps, FF +152.9 ps)
hold, FF               +7.5 ps (SS +25.0 ps, TT +13.9 ps)
static IR drop         0.095% (0.67 mV)
power                  13.84 mW
DRC                    0 violations on 36 of the 81 windows that the command drew
cells                  28,580 synthesized, 31,426 placed, 4,455.6 um2, 64.0% of the core
mutants                93.3% of all and 95% of control mutants caught
coverage               100% of lines and branches
=====================  =====================================================================

The top's run with ``--record`` (155 minutes) passed 24 checks and failed five::

  ERROR sdc          0 of 1 items passed, 4743 s
          error run: openroad had not finished after 60 minutes (patience = 3 triples every
          time-out); see .../timing/func/SS/audit.log
  ERROR exceptions, clocks, constrained: the same session
  FAIL  levels       0 of 1 items passed, 0 s
          fail mti_tile: build/signoff/mti_tile/report.json says FAIL
  SIGNOFF FAIL mti_top (not signed off): 24 passed; failed: clocks, sdc, constrained,
  exceptions, levels

The four timing checks share one audit session in OpenSTA, which had written 4.6 MB of its table
when the time-out stopped it. The machine was loaded during that hour (a 10 GB timing session, the
tile's run and CI beside it). The configuration now sets ``patience = 6``; the checks have not been
run again. ``levels`` read the tile's report of the first run, which the tile's second run replaced
with SIGNOFF PASS after the top's run had started.

=====================  =====================================================================
figure                 top
=====================  =====================================================================
setup, SS              +22.3 ps (TT +128.4 ps, FF +170.9 ps)
hold, FF               +10.7 ps (SS +25.9 ps, TT +16.0 ps)
static IR drop         1.97% (13.78 mV), each tile's own-run power added to its instance
power                  340.9 mW, 2.07 mW of it leakage
DRC                    0 violations on 411 of the 2,052 windows that the command drew, and
                       325,543 markers in rules that stock blocks break too, not judged
cells                  50,841 synthesized (size bar 51,000), 94,870 placed, 13,589.4 um2
routing                0 router violations, 2,151,684 um of wire
bench                  16.00 tests per cycle, 25 cycles from a cached leaf's pop to its tmax
                       write, coverage 99.22% of lines and 98.61% of branches
mutants                96.7% of all and 85% of control mutants caught
=====================  =====================================================================

Own checks
----------

All seven checks of commit ``ed664ad`` passed on the clean build::

  PASS reset_x: rtl 0 unknown of 8082 samples of 6 control outputs after 3 resets; netlist 0 ...
  PASS throughput: workload 16.00 tile tests per cycle (13440 in 840 cycles), longest of 252 ...
  PASS scan_shift: mti_tile: 2 of 2 chains (1399 to 1400 flops) ...; mti_top: 33 of 33 chains
       (209 to 1768 flops) shift at 100 MHz with their traced length and inversion
  PASS slvt_share: mti_tile 12.8%, mti_top 20.7%, macro 14.1% (at most 35%)
  PASS clock_latency: SS insertion 539.9 ps (limit 595), skew 59.0 ps (limit 100) over 56539
       flops; FF insertion 380.2 ps, skew 69.0 ps
  PASS flat_timing: func SS setup 3.6 ps, hold 24.8 ps; func FF setup 173.2 ps, hold 8.6 ps; ...
  PASS model_correlation: mti_tile SS worst -0.7 ps ... over 6352 figures, limit 10 ps

The model check of ``ed664ad`` still timed the tile in the layout tool. The check of commit
``7f2aae9`` times it in OpenSTA and adds the macro's models; it was run on run G's identical layout
in the working build (tile within 0.5 ps at every corner, macro within 4.8 ps at SS and 3.5 ps at
TT), not on the clean build. The hand-off views and the pin check came after ``ed664ad`` and were
not part of this run.

What this run does not show
---------------------------

The design is signed off when one ``make signoff`` from a clean checkout gives SIGNOFF PASS at both
levels and every own check passes. This run gave SIGNOFF FAIL at the tile for the stale record, the
tile's PASS comes from the renewed run on the same build, and the top's renewed run failed on the
time-out of its timing audit and on the tile's report that it read. A second clean ``make signoff`` on
the commit that holds the renewed record, the hand-off views and their checks has not been run.
