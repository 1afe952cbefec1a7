Release run of commit 35c1263
=============================

``make signoff SIGNOFF_FLAGS=--release`` was started at 17:59 UTC on commit ``35c1263`` in a fresh
clone, with ``build`` linked to an empty folder, and nothing else heavy ran on the machine until the
top's sign-off run had ended. It synthesized both levels, laid them out to GDS, wrote the tile's
views one corner a session, ran the sign-off command with the release bars on the tile while the top
was laid out, then ran it on the top, built the hand-off views and ran the project's own checks. Both
layouts came out equal, stage for stage, to run G of ``top_closure.rst`` and to the clean build of
``ed664ad`` in ``clean_signoff.rst`` (same cell counts, areas and slacks at every stage).

The tile gave SIGNOFF PASS. The top gave SIGNOFF FAIL on one check, ``record``: 29 checks passed,
among them the timing audit, which needed 84 minutes and passed within the doubled time-out. The
run is therefore not release 1.0, and the tag was not set.

Layout, from the flow's stage figures
-------------------------------------

Slack at SS with the flow's extracted parasitics, hold at FF; TNS is the sum of negative setup
slack. Overflow is counted at global route, DRC by the router on the final database.

==========  ===========  =========  =======  ========  ========  ======  =========  ======
level       stage        setup, ps  TNS, ps  hold, ps  overflow  DRC     area, um2  cells
==========  ===========  =========  =======  ========  ========  ======  =========  ======
mti_tile    9_final GDS  +30.2      0.0      +8.1      0         0       4,455.6    31,426
mti_top     9_final GDS  +20.5      0.0      +10.6     79        0       13,589.4   94,870
==========  ===========  =========  =======  ========  ========  ======  =========  ======

The top's 79 tracks of overflow lie within its routing reserve of 200 (every edge keeps free
tracks); the router ended with no violation on either level.

Sign-off, with the release bars
-------------------------------

The tile (21 minutes)::

  PASS  drc          3 of 3 items passed, 1262 s
  PASS  mutants      2 of 2 items passed, 1308 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        1 of 1 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       14 of 14 items passed, 0 s
  SIGNOFF PASS mti_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The top (143 minutes)::

  PASS  exceptions   3 of 3 items passed, 5060 s
  PASS  clocks       16 of 16 items passed, 5060 s
  PASS  constrained  19 of 19 items passed, 5061 s
  PASS  sdc          21 of 21 items passed, 5076 s
  PASS  mutants      2 of 2 items passed, 5750 s
  PASS  drc          3 of 3 items passed, 8611 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        3 of 3 items passed, 0 s
  FAIL  record       15 of 16 items passed, 0 s
          fail listed: 4 figures are not in runs/signoff.csv (--record writes them):
          excepted_endpoints, exceptions, max_delays_ns, timed_endpoints
  SIGNOFF FAIL mti_top (not signed off): 29 passed; failed: record; not applicable: frozen,
  antenna, rebuilt, faults

The cause lies in the record file, not in the layout. The top's figures in ``runs/signoff.csv`` were
written by the ``--record`` run on the clean build of ``ed664ad``, whose timing audit timed out, so
the four figures that only the audit gives were never written. Every figure that the file held
matched. The tile's record run had passed whole and held all its figures.

=====================  ==============================  ==============================
figure                 tile                            top
=====================  ==============================  ==============================
setup, SS              +34.8 ps (TT +115.4, FF +152.9)  +22.3 ps (TT +128.4, FF +170.9)
hold, FF               +7.5 ps (SS +25.0, TT +13.9)     +10.7 ps (SS +25.9, TT +16.0)
static IR drop         0.095% (0.67 mV)                 1.97% (13.78 mV)
power                  13.84 mW                         340.9 mW, 2.07 mW of it leakage
DRC                    0 on 36 of 81 windows            0 on 411 of 2,052 windows
cells                  28,580 synthesized, 31,426       50,841 synthesized (bar 51,000),
                       placed                           94,870 placed
timed endpoints        11,168, 4 exceptions             73,511, 13 exceptions, 493
                                                        endpoints under them
mutants                93.3% all, 95% control           96.7% all, 85% control
coverage               100% lines and branches          99.22% lines, 98.61% branches
outline                7,214.1 um2 (at most 7,300)      203,079.6 um2 (at most 205,000)
=====================  ==============================  ==============================

Hand-off views and own checks
-----------------------------

``make handoff`` (two minutes) built the GDS, abstract, three Liberty models, netlists, parasitics and the SDC of
both modes from the routed levels of this build. The own checks ran afterwards (``make -k checks``)::

  PASS reset_x: rtl 0 unknown of 8082 samples of 6 control outputs after 3 resets; netlist 0 ...
  PASS throughput: workload 16.00 tile tests per cycle (13440 in 840 cycles), longest of 252
       cached leaves 25 cycles ...; mixed longest of 74 cached leaves 29 cycles ...
  PASS scan_shift: mti_tile: 2 of 2 chains (1399 to 1400 flops) ...; mti_top: 33 of 33 chains
       (209 to 1768 flops) shift at 100 MHz with their traced length and inversion
  PASS slvt_share: mti_tile 12.8%, mti_top 20.7%, macro 14.1% (at most 35%)
  PASS clock_latency: SS insertion 539.9 ps (limit 595), skew 59.0 ps (limit 100) over 56539
       flops; FF insertion 380.2 ps (limit 595), skew 69.0 ps (limit 100) over 56539 flops
  PASS flat_timing: func SS setup 3.6 ps (total 0.0 ps), hold 24.8 ps ...; func FF setup 173.2 ps
       (total 0.0 ps), hold 8.6 ps ...
  PASS model_correlation: mti_tile SS worst +0.5 ps (output_max fall of scan_out[1] ...) over 6352
       figures, limit 10 ps; mti_tile TT worst +0.5 ps ...; mti_tile FF worst +0.3 ps ...;
       mti_top SS worst +4.8 ps (hold rise of fetch_req_ready on core_clk at 0 ps, 6 fF) over 7832
       figures, limit 10 ps; mti_top TT worst +3.5 ps ...; mti_top FF worst +3.3 ps ...
  PASS pin_offsets: mti_top: pins west 227, east 131, north 564, south 92, 131 west and east pairs
       within 0 nm, keep-out clear of 1016 pins, 26 obstructions and 330969 cells, core_clk
       0.992 um west of the keep-out, supply shapes VDD 83, VSS 83

All eight own checks passed. ``make signoff`` ended with status 2 after 252 minutes, for the top's
sign-off run alone.

The record renewed
------------------

The four missing figures were written by ``signoff run signoff/mti_top.toml --only
clocks,sdc,constrained,exceptions --record`` on this build afterwards. The audit passed all four
checks again, this time in 77 minutes, and the command wrote::

  N/A   record       4 figures were written to runs/signoff.csv, not compared
  figures: timed_endpoints=73511 exceptions=13 excepted_endpoints=493 max_delays_ns=26.5

These are the figures of the release run itself. The renewed ``runs/signoff.csv`` landed with this
record; every other figure in it is unchanged.

What this run does not show
---------------------------

Release 1.0 is one ``make signoff`` from a clean checkout on an empty build folder in which every
level gives SIGNOFF PASS and every own check passes. In this run the top failed the record check, so
neither the release nor the issue's sign-off bar is met. A clean run of the commit that holds the
renewed record is the next step; this run shows that every other check passes on this layout.
