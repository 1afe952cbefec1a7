# Sabarmati-MTI

Sabarmati-MTI is the micro-triangle ray intersector of the RT core: an ASAP7 hard macro at
1.0 GHz that tests rays against displaced micro-meshes. A ray arrives already sheared into the
fixed-point frame of one base triangle, a traversal controller walks the triangle's subdivision
hierarchy with a conservative footprint test, and sixteen identical tiles test every surviving
leaf's 64 micro-triangles with exact edge functions, one test per tile per cycle. The closest
hit of each ray comes back as a 96-bit hit record. Leaves are fetched from the L1 and kept in a
256-leaf cache of nine 256x64 SRAMs; ray records sit in four 32x46 register files. A 32-bit
AHB-Lite slave holds the configuration and the counters. The same macro is placed unchanged in
all 128 SMs.

![placed top](doc/mti_top_place.png)

The design is **not signed off**. The trial netlist milestone is reached: the specification,
the reference model, the whole RTL at full size, both testbenches, the constraints and both
levels placed at 1.0 GHz. Clock trees, routing, GDS, the hand-off views and the sign-off runs
are the next milestone.

## Targets and results

Placement figures come from the runs of commit 47a4659 on the RTL of commit f013d04; bench, mutant
and check figures from commit 4902e39. Slack is at SS with 5% OCV and uncertainty, ideal clocks.

| target | specification | measured | source |
|---|---|---|---|
| core clock, SS 0.63 V 100 C | 1.0 ns, placed slack within 50 ps | tile +8.8 ps, top -12.2 ps after placement | runs/tile_hold.rst, runs/top_rework.rst |
| tests per cycle, sustained | 16 | 16.26 | top bench, run `workload` |
| cached leaf pop to tmax write | at most 32 cycles | 25 (27 in the slot case) | top bench, runs `workload` and `slot` |
| cells per tile | about 26,000 | 27,690 after synthesis | runs/synth_first.rst |
| cells of the top's own | about 17,000 | 48,267 after synthesis (over) | runs/top_rework.rst |
| tile outline | square, 58% start | 84.936 um, 58.1% | runs/tile_place.rst |
| top outline | 1.6:1, channels at most 10 um | 569.808 x 356.400 um, 9.96 um | runs/top_place.rst |
| west and east pin offsets | matched | matched bit for bit | floorplan check (CI) |
| SLVT share | at most 35% | 13.2% (tile 13.8%, top 9.7%) | check-slvt, runs/own_checks.rst |
| no unknown control output after reset | none | none, RTL and synthesized top | check-reset-x |
| scan shift through every chain | 2 per tile, 33 at the top | all pass at traced length | check-shift |
| mutants caught (all, control) | 26 of 30, 14 of 20 | tile 28, 19; top 29, 16 | runs/tile_mutants.rst, runs/top_mutants.rst |
| clock insertion delay and skew | 595 ps, 100 ps | not met: the top has no clock tree yet | check-latency |
| static IR drop | 3% (tile 0.5%, top 2.5%) | not measured yet | |
| Liberty models within 10 ps | SS, TT, FF | not built yet | |
| sign-off | SIGNOFF PASS at tile and top | not run yet on a routed layout | signoff/pending |

## What is open

`signoff/pending` lists every known miss with its figure. In short: the top's own cell count is
far above the requirements' estimate, and the locked cell limits of both levels are twice the
requirements' estimates, which the pending list states; the top has no clock tree and neither
level has a signed-off routed layout; insertion delay, flat timing, IR drop and the Liberty
correlation are not met or not measured. Five top mutants and three tile mutants survive; the run
records give the reasons why none of them changes an output.

## Using the repository

The test command, which CI runs, is

    make ci

It checks the lock, the design description, both testbenches and their mutants with the sign-off
command, runs the tile through global placement and proves that netlist equal to the RTL, and
runs the early sign-off checks on both levels and the floorplan and scan check. `make -k checks`
runs the project's own checks (reset X, scan shift, SLVT share, clock latency, flat timing).

Other targets: `make synth`, `make place` (both levels through placement), `make abstract`,
`make pictures`. Outputs go to `build/`, which may be a link to a cache folder. Stages are redone
when the content of their inputs changes.

Tools: the machine's `signoff` command is the project's sign-off and is needed for CI. Synthesis,
layout, simulation and equivalence run on the team's tools, which `tools/README.rst` names with
their versions and steps; OpenROAD, Verilator, Python 3 and KLayout do the rest.

| folder | contents |
|---|---|
| `doc/` | specification (`plan.rst`), interface, integration notes, design review table |
| `rtl/`, `sim/` | RTL, one module per file; own SRAM models |
| `tb/`, `tests/cases/` | testbenches and the model's cases |
| `model/` | Python reference model and case generator |
| `constraints/` | SDC by level and mode |
| `flow/`, `tools/` | layout scripts and settings; everything that names the team's tools |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `runs/` | run table and records |
