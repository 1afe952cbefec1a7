# Sabarmati-MTI

Sabarmati-MTI is the micro-triangle ray intersector of the RT core: an ASAP7 hard macro at
1.0 GHz that tests rays against displaced micro-meshes. A ray arrives already sheared into the
fixed-point frame of one base triangle, a traversal controller walks the triangle's subdivision
hierarchy with a conservative footprint test, and sixteen identical tiles test every surviving
leaf's 64 micro-triangles with exact edge functions, one test per tile per cycle. The closest
hit of each ray comes back as a 96-bit hit record. Leaves are fetched from the L1 and kept in a
256-leaf cache of nine 256x64 SRAMs, and ray records sit in four 32x46 register files. A 32-bit
AHB-Lite slave holds the configuration and the counters. The same macro is placed unchanged in
all 128 SMs.

![routed top](doc/mti_top_final.png)

The routed top of release 1.0, drawn by `make pictures` from run G (commit `b33f3f2`); the clean
builds of commits `ed664ad`, `35c1263` and `271d61d` gave the same layout, stage for stage.

**Release 1.0 is commit `271d61d` (tag `v1.0`), and the design is signed off.** `make signoff
SIGNOFF_FLAGS=--release` of that commit, started from a clean checkout on an empty build folder,
rebuilt both levels to GDS, gave SIGNOFF PASS at both levels with the release bars (tile 28 checks,
top 30), built the hand-off views and passed all eight own checks, the macro's models within
4.8 ps at SS, 3.5 ps at TT and 3.3 ps at FF of the routed macro (run record *Release 1.0: clean
run of commit 271d61d*). The figures below come from that run unless the row names another. What
stays open is listed under Open.

The RTL was frozen at commit `5946a37`. One change followed, commit `69e1a03`, which opens the
decoder's clock gates while it is idle, because the `fetch_ret_valid` port reached a gate enable
that is clocked 117 ps early (review row DR-28). Later RTL changes need a reason from a report, a
review or a failing test.

## Targets and results

Slack is at SS with 5% OCV and uncertainty, hold at FF. Run G stands for the layouts of both
levels under commit `b33f3f2`, whose tile was laid out from the synthesis of commit `c80f30a`;
release 1.0 (commit `271d61d`) is the same layout, rebuilt from a clean checkout.

| target | specification | measured | commit and run |
|---|---|---|---|
| whole sign-off, release bars | SIGNOFF PASS, both levels | tile PASS, 28 checks: setup +34.8 ps, hold +7.5 ps. Top PASS, 30 checks: setup +22.3 ps, hold +10.7 ps (TT +128.4 ps and +16.0 ps), DRC 0 on 411 of 2,052 windows, 0 router violations, timing audit in 87 minutes, record 20 of 20 | `271d61d`, release 1.0, clean `make signoff SIGNOFF_FLAGS=--release` |
| top timing in the flow, extracted | met, no router violation | setup +20.5 ps, hold +10.6 ps, 0 violations, 79 tracks over the routing reserve (at most 200) | `b33f3f2`, run G |
| tile timing in the flow, extracted | met, no router violation | setup +30.2 ps, hold +8.1 ps, 0 overflow, 0 violations | `c80f30a`, tile of run G |
| flat timing, tiles' netlists and parasitics in the top | met at SS and FF | setup +3.6 ps (`fetch_ret_data` into the decoder), hold +8.6 ps at FF (inside the tiles), shift met | `271d61d`, release 1.0, `check-flat-timing` |
| clock insertion and skew, every flop | 595 ps, 100 ps | 539.9 ps and 59.0 ps at SS, 380.2 ps and 69.0 ps at FF, 56,539 flops | `271d61d`, release 1.0, `check-latency` |
| static IR drop | 3% (tile 0.5%, top 2.5%) | tile 0.095% at 13.84 mW, top 1.97% at 340.9 mW | `271d61d`, release 1.0 |
| tests per cycle, sustained | 16 | 16.00 (210 leaves in 840 cycles), 13,440 tile tests in the same cycles | `271d61d`, release 1.0, top bench `workload`, `check-throughput` |
| cached leaf pop to tmax write | at most 32 cycles | 25 in `workload`, at most 29 in any run, LEAF_LAT_MAX agreed at 13 of 13 checks | `271d61d`, release 1.0, top bench, `check-throughput` |
| coverage over both benches | 90% of lines and branches | top 99.22% of lines and 98.61% of branches, tile 100% | `271d61d`, release 1.0, sign-off `coverage` |
| mutants caught (all, control) | 26 of 30, 14 of 20 | top 29 and 17, tile 28 and 19 | `271d61d`, release 1.0, sign-off `mutants` |
| cells per tile | about 26,000, planned 28,600 | 28,580 synthesized, 31,426 routed | `c80f30a`, run G |
| cells of the top's own | about 17,000, planned 50,900, sign-off bar 51,000 | 50,870 synthesized, 50,841 in the sign-off's size check, 94,870 routed | `c80f30a`, run G |
| cells of the macro, taps and fill aside | about 433,000 | 16 x 31,426 + 94,870 = 597,686 routed (1.38 times) | run G |
| tile outline | square, 58% at the start | 84.936 um held by the outline limit, 60.0% at the start | `c80f30a` |
| top outline | 1.6:1, channels at most 10 um | 569.808 x 356.400 um, 9.96 um | floorplan check, run G |
| west and east pin offsets | matched | matched bit for bit | floorplan check (CI) |
| SLVT share | at most 35% | 14.1% (tile 12.8%, top 20.7%) | `271d61d`, release 1.0, `check-slvt` |
| no unknown control output after reset | none | none, RTL and synthesized top | `271d61d`, release 1.0, `check-reset-x` |
| scan shift through every chain | 2 per tile, 33 at the top | all pass at traced length (209 to 1,768 flops), 100 MHz | `271d61d`, release 1.0, `check-shift` |
| Liberty models within 10 ps | SS, TT, FF | in OpenSTA, tile within 0.5 ps at SS and TT and 0.3 ps at FF, macro within 4.8 ps at SS, 3.5 ps at TT and 3.3 ps at FF | `271d61d`, release 1.0, `check-models` |
| hand-off pin offsets and keep-out | matched within one track, keep-out clear | 131 west and east pairs within 0 nm, keep-out clear, `core_clk` 0.992 um west of it | `271d61d`, release 1.0, `check-pins` |

## Closed since the last whole sign-off

- Gates with one net on two inputs, which the timers read too fast, are replaced by a netlist step
  after synthesis, and the floorplan check fails on any that remain (DR-40).
- The top passes the sign-off's size bar with 50,841 cells against 51,000, and the floorplan check
  holds each level to 1.1 times the plan's counts (DR-42).
- Tests per cycle are measured at the ports over whole broadcast windows, so the figure cannot
  exceed 16, and a probe bench confirms it at the tiles (DR-41).
- Hold on the core-clocked data inputs of the top is repaired on extracted wires in the ECO stage,
  which lifted the flat timing from -13.3 ps to +3.6 ps (DR-43).
- The top's timing audit, which had timed out at 60 minutes, passes within the doubled time-out
  (84 and 87 minutes in the clean runs of `35c1263` and `271d61d`), and `levels` reads the tile's
  PASS.
- One clean `make signoff SIGNOFF_FLAGS=--release`, of commit `271d61d`, gave SIGNOFF PASS at both
  levels and passed every own check: release 1.0, tag `v1.0`. The run of `35c1263` before it had
  failed `record` alone, for four audit figures missing from `runs/signoff.csv` (DR-44).

## Open

- The top's timing audit took 84 and 87 minutes in the two clean runs, against the sign-off
  command's doubled time-out of 120 minutes. On a slower or busier machine it could time out,
  which fails the run; `make signoff` should run with the machine otherwise quiet.
- The tile starts at 60.0% of its core instead of 58%. Its outline is held at 84.936 um because
  58% would need 86.2 um (7,436 um2), above the tile's outline limit of 7,300 um2.
- LEAF_LAT_MAX wraps at 64 instead of saturating at 63 as the interface specification says. The
  RTL is frozen, and the pipeline bounds the latency at 29 cycles, so the difference cannot be
  reached.
- The benches have known limits (run record *Top bench throughput and leaf latency figures*). A
  tile bubble within the first or last 16 leaves of the phase, or within the up to 60 cycles that
  the sample spacing leaves out, is seen by neither figure. The probe bench reads the top bench's own variables, so a
  rename there stops it from building, which the check reports as no result. It does not see the
  handshake checker's assertion messages, and it runs in the simulator only.
- Four top mutants and three tile mutants survive, and the run records give the reasons why none
  changes an output. The stop at 254 unanswered fetch requests is never reached by the bench, and
  STATUS has no bit for unanswered requests. A stage 4 bound of the traversal off by one least
  significant bit passes all eleven top runs.
- The sign-off's DRC checks a drawn sample of windows (36 of the tile's 81 and 411 of the top's
  2,052 on the last whole runs) and leaves markers in rules that stock blocks break too unjudged.
- The SRAMs and record files have typical timing views only, and the top's drop analysis feeds
  each of them at one node of its pins.
- The flat timing check reads the `fetch_ret_data` paths 17 to 19 ps worse than the sign-off,
  because its mean clock arrival counts the 44,784 tile registers, which the sign-off's block view
  leaves out.
- The macro holds 1.38 times the requirements' estimate of 433,000 cells, which the design
  specification accounts for unit by unit (Size).
- Sign-off rests on the checks as run: equivalence compares with `scan_en = 0` only (scan is
  covered by the own scan-shift check, not by a proof), the layout-versus-schematic check traces
  metal and vias to the cells' pins because the kit has no LVS deck, and the top's power counts
  each tile at the power of the tile's own run.

## Using the repository

The test command, which CI runs, is

    make ci

It checks the lock, the design description, both testbenches with coverage and their mutants
with the sign-off command, runs the probe bench (`make check-throughput`), runs the tile through
global placement and proves that netlist equal to the RTL, and runs the early sign-off checks and
the floorplan and scan check on both levels. `make -k checks` runs the project's own checks
(reset X, throughput, scan shift, SLVT share, clock latency, flat timing, model correlation, pin
offsets on the hand-off abstract, both levels' pins against release 1.0).

Other targets: `make synth`, `make synth-units-mti_top` and `synth-units-mti_tile` (cells and
flops by unit, for counting only), `make place` (both levels through placement),
`make final-mti_tile` and `make final-abstract` (the tile to GDS and its views),
`make final-mti_top` (the top through its clock tree, routing, the ECO stage and GDS),
`make pictures`, and `make signoff`, which takes every level from a clean checkout to GDS and runs
the sign-off command, the hand-off views and the own checks; `make signoff SIGNOFF_FLAGS=--release`
makes a release, whose sign-off runs apply the release bars. Outputs go to `build/`, which may be
a link to a cache folder. Stages are redone when the content of their inputs changes.

The machine's `signoff` command is the project's sign-off and is needed for CI. Synthesis,
layout, simulation and equivalence run on the team's tools, which `tools/README.rst` names with
their versions and steps. OpenROAD, Verilator, Python 3 and KLayout do the rest.

| folder | contents |
|---|---|
| `doc/` | design specification, interface specification, integration notes, design review |
| `rtl/`, `sim/` | RTL, one module per file; own SRAM models |
| `tb/`, `tests/cases/` | testbenches and the model's cases |
| `model/` | Python reference model and case generator |
| `constraints/` | SDC by level and mode |
| `flow/`, `tools/` | layout scripts and settings; everything that names the team's tools |
| `checks/` | the project's own checks that the sign-off command does not make |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `runs/` | run table and records |
