Top bench throughput and leaf latency figures
=============================================

The top bench reported 16.26 tests per cycle for the sustained workload, above the 16 that sixteen
tiles can run. It counted 64 tests for each ray record of the window phase over the cycles from the
first record to the last (64 x 251 / 988). Near the end of the phase the last records follow their
leaves sooner than the first ones did, so the span of records is about 20 cycles shorter than the
span of tile work and the figure rose above 16.

A first fix counted the tests at the tiles by probes inside ``dut``. The sign-off's design check
forbids that (``bench/inside``, 11 places), and the mutant and gate-level checks run the same bench
on the RTL as Yosys reads it and on netlists, where the probed scopes do not exist. The top bench
therefore stays at the ports, and the probes moved to a bench of their own.

Top bench
---------

While the window phase of the sustained run goes on, the bench takes counter samples over the bus
one after another. A sample is a SNAPSHOT write followed by reads of CYCLES, LEAF_HITS and
LEAF_FILLS, and one more sample is taken before the phase. The samples come every 30 core cycles
(12 AHB cycles), 36 in all.

A sample is in the steady state when the phase has broadcast at least 16 and at most 236 of its 252
cached leaves, so the leaves in which the rays in flight build up and drain are left out. The
throughput window is the longest pair of steady samples whose CYCLES difference is a multiple of 4,
and ``tests_per_cycle`` is 64 times the LEAF_HITS difference over the CYCLES difference. The run
fails when no such pair exists, when LEAF_FILLS changed between the two samples, when the window
holds more leaves than windows of the broadcast slot, or when the figure is below 16.

The figure cannot exceed 16 because the broadcast slot starts a window at most every fourth cycle,
LEAF_HITS counts a cached leaf once in cycle 1 of its window, and a snapshot captures all counters
in one cycle. A span of 4n cycles therefore holds at most n leaves of 64 tests each. A span that is
not a whole number of windows can hold one leaf more and read above 16. Because the samples lie 30
cycles apart, pairs a multiple of 4 apart are 60 cycles apart, and the window loses up to about 60
cycles of the steady state at its ends.

``leaf_update_cycles_max`` comes from the design's LEAF_LAT_MAX. Every traffic counter check now
reads it too and fails above 32, and the workload and slot runs fail when it reads zero. The figure
is the largest value read in the run, printed by every run that reads a nonzero value. A watchdog
timeout now counts as a bench error, so that a bench that wraps this one sees it.

Probe bench and check
---------------------

``tb/mti_perf_tb.sv`` instantiates the top bench as ``bench`` and watches the macro inside it. It
therefore runs exactly the stimulus of the sign-off runs without a shared include, which the
sign-off's bench file list would not name. The sign-off command never reads it.

* Tile tests. In every cycle of the window phase the bench records the 16 tiles' test flags (the
  OR of bits 4 to 7 of each tile's ``live`` register) under the value of the design's CYCLES
  counter. Over the top bench's window every tile must test in every cycle, the cycles seen must
  equal the CYCLES difference, and the figure is the tile tests over the cycles, which cannot
  exceed 16.
* Latency. For each ray slot the bench keeps the cycles of the pops into the leaf queue. The hit
  tree's update with ``update_cached`` ends the oldest, and a cached window whose tag no longer
  matches drops it. The latency is the update cycle plus one less the pop cycle, and any cached
  leaf above 32 cycles fails.
* Agreement. LEAF_LAT_MAX keeps the largest update cycle plus one less the pop cycle since the core
  reset, from a 6-bit cycle stamp taken at the pop. At every traffic counter check of the top bench
  (after a snapshot, with no ray in flight) the value read must equal the longest latency the probe
  bench measured since the core reset, limited to 63, and no popped cached leaf may still wait.

``make check-throughput`` (in ``checks/checks.mk``) runs the probe bench in the simulator for the
seven runs that have cached leaves (workload, mixed, backpressure, config, core_reset, fabric_reset,
slot), one after another with ``check_simulation``, and ``checks/verdict.py`` gives one line. The
fetch, tmax, base and steps runs pop no cached leaf. The target is in the ``checks`` list, and CI
has a step ``throughput`` (``ci-throughput``).

Results
-------

======================================  ================  ====================  =======================
Figure                                  239bae7           probes in the bench   now
======================================  ================  ====================  =======================
bench_tests_per_cycle                   16.26             16.00                 16.00 (ports)
window                                  records 218 ns    core cycles 248 to    CYCLES 259 to 1099
                                        to 1206 ns        1127, leaves 16 to    (840 cycles), leaves 22
                                                          235                   to 232 of 252 (210)
tile tests in the window                not counted       14,080                13,440, 840 for each
                                                                                tile (16.00)
bench_leaf_update_cycles_max            25 (register)     25 (probes)           25 (register), probes
                                                                                25
bench_max_leaf_update_cycles_max        25                29                    29 (register), probes
                                                                                29
bench_cycles                            1303              1293                  1333
bench_max_cycles                        13498             13588                 13588
rtl_simulation_s                        9.64              11.23                 10.45
======================================  ================  ====================  =======================

The check's line::

  PASS throughput: workload 16.00 tile tests per cycle (13440 in 840 cycles), longest of 252 cached
  leaves 25 cycles, LEAF_LAT_MAX agreed at 1 of 1 checks; mixed longest of 74 cached leaves 29 cycles,
  LEAF_LAT_MAX agreed at 1 of 1 checks; backpressure longest of 77 cached leaves 29 cycles, ...;
  config ... 23 cycles ...; core_reset ... 26 cycles, LEAF_LAT_MAX agreed at 5 of 5 checks;
  fabric_reset ... 29 cycles, ... 3 of 3 checks; slot longest of 48 cached leaves 27 cycles ...

The tiles tested in every cycle of the window, so no bubble was found. The register agreed with the
probes at all 13 counter checks of the seven runs.

Sign-off runs
-------------

================================  =========  ==========================================================
Run                               Time       Result
================================  =========  ==========================================================
lock, design, bench               1 m 55 s   all PASS, ``bench/inside`` 0 places, 11 runs BENCH PASS
                                             in Verilator, figures as above
coverage                          2 m 41 s   PASS, lines 99.22% (1,023 of 1,031), branches 98.61%
                                             (426 of 432), as before
mutants                           14 m 08 s  PASS, 29 of 30 caught, 17 of 20 control (survivors
                                             4, 91, 106, 109), against 29 of 30 and 16 of 20
gatesim                           8 m 25 s   PASS, 22 of 22, every run on ``synth.v`` and the final
                                             netlist from three random starts and all ones, each
                                             workload start with the same window and 16.00
``make check-throughput``         15 s       PASS
================================  =========  ==========================================================

Survivor 96 of the last recorded mutant run is now caught. The lock check passed as well.

Checks seen to fail
-------------------

Each check was made to fail in scratch copies of both benches with a define per perturbation, run
in the simulator.

======================================  ============================================================
Perturbation                            Result
======================================  ============================================================
window pairs with an odd difference     ``no two of 36 counter samples in the steady state lie a
                                        whole number of windows apart``, since all samples lie an
                                        even number of cycles apart
window pairs with difference 2 mod 4    ``15.96 tests per cycle, below 16`` (202 leaves in 810
                                        cycles)
window one cycle short (839 cycles)     ``210 cached leaves in 839 cycles, more than one per
                                        window``, figure 16.02
ray supply stopped for 150 cycles       top bench ``15.00 tests per cycle, below 16`` (211 leaves in
after ray 120 of the window phase       900 cycles), probe bench ``tile 0 tested in 846 of the
                                        window's 900 cycles``, 15.04. Stops of 40 and 60 cycles are
                                        hidden by the rays in flight and read 16.00 in both.
cache flushed after ray 120             ``10 fills in the throughput window``, 14.26
ramp of 130 leaves                      no window, as above
LEAF_LAT_MAX limit 24 instead of 32     ``LEAF_LAT_MAX reads 29, above 32`` in mixed
probe latency one cycle long            ``LEAF_LAT_MAX reads 25, the longest cached leaf since the
                                        core reset took 26 cycles``
probe latency eight cycles long (slot)  ``cached leaf of slot 2 took 33 cycles from pop to tmax,
                                        above 32``
updates of slot 3 ignored               ``8 cached leaves popped and never reached tmax``
pops of slot 3 ignored (mixed)          ``cached window for slot 3, which popped no cached leaf``
tile 5 not counted                      ``tile 5 tested in 0 of the window's 840 cycles``, 15.00
CYCLES probe one high after 600         ``CYCLES 259 to 1099 span 840 cycles, 839 were seen``
======================================  ============================================================

The make target gave ``FAIL throughput: workload 15.00 tile tests per cycle ...`` with the tile 5
copy, and ``FAIL throughput: workload gave no result`` when the bench did not build.

Open
----

* The probe bench reads the top bench's own variables (``window_open``, the window's CYCLES values,
  the LEAF_LAT_MAX reads, ``errors``, ``test_name``, the cycle count and reset state). A rename
  there stops the probe bench from building, which the check reports as no result.
* The probe bench does not see the assertion messages of the handshake checker, which do not count
  as bench errors. The sign-off's bench check reads them.
* A bubble within the first or last 16 leaves of the phase, or within the up to 60 cycles that the
  sample spacing leaves out, is seen by neither figure.
* LEAF_LAT_MAX wraps and does not saturate at 63 as the interface specification says, because the
  register's latency is a 6-bit stamp difference. The pipeline bounds the latency at 29 cycles.
* The check runs the probe bench in the simulator only. It was built once in Verilator 5.046
  (4 minutes), where workload and mixed passed with the same figures.
