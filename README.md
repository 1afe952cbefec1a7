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
levels placed at 1.0 GHz. Of the next milestone, the tile is routed, streamed to GDS, has its
timing views and passes the whole sign-off (SIGNOFF PASS); the top has a clock tree but no clean
global route yet, so it has no GDS and no sign-off run.

## Targets and results

Placement figures come from the runs of commit 47a4659 on the RTL of commit f013d04; bench, mutant
and check figures from commit 4902e39; the tile's back end and sign-off from commit 4b3ac75; the
top's clock tree from commit b012ca8. Slack is at SS with 5% OCV and uncertainty; placement
slack is with ideal clocks.

| target | specification | measured | source |
|---|---|---|---|
| core clock, SS 0.63 V 100 C | 1.0 ns, placed slack within 50 ps | tile +8.8 ps, top -12.2 ps after placement | runs/tile_hold.rst, runs/top_rework.rst |
| tile sign-off | SIGNOFF PASS | PASS: setup +31.5 ps at SS, hold +9.8 ps at FF, routed, 0 violations | runs/tile_route.rst, runs/signoff.csv |
| top after its clock tree | setup and hold met | WNS -92.7 ps at SS, hold +3.6 ps at FF (placement estimates); on the global routes WNS -63.1 ps with 319 tracks of overflow | runs/top_route.rst |
| tests per cycle, sustained | 16 | 16.26 | top bench, run `workload` |
| cached leaf pop to tmax write | at most 32 cycles | 25 (27 in the slot case) | top bench, runs `workload` and `slot` |
| cells per tile | about 26,000 | 27,690 after synthesis | runs/synth_first.rst |
| cells of the top's own | about 17,000 | 48,267 after synthesis, 2.8 times over | runs/top_rework.rst |
| tile outline | square, 58% start | 84.936 um, 58.1% | runs/tile_place.rst |
| top outline | 1.6:1, channels at most 10 um | 569.808 x 356.400 um, 9.96 um | runs/top_place.rst |
| west and east pin offsets | matched | matched bit for bit | floorplan check (CI) |
| SLVT share | at most 35% | 13.2% (tile 13.8%, top 9.7%) | check-slvt, runs/own_checks.rst |
| no unknown control output after reset | none | none, RTL and synthesized top | check-reset-x |
| scan shift through every chain | 2 per tile, 33 at the top | all pass at traced length | check-shift |
| mutants caught (all, control) | 26 of 30, 14 of 20 | tile 28, 19; top 29, 16 | runs/tile_mutants.rst, runs/top_mutants.rst |
| tile clock insertion and skew | at most 180 ps of the 595 ps | 124.8 ps mean, 9.2 ps skew at SS | runs/tile_route.rst |
| clock insertion delay and skew, flat | 595 ps, 100 ps | within 595 ps; spread 117.6 ps at SS, 100.1 ps at FF after the top's tree (placement estimates) | runs/top_route.rst |
| static IR drop | 3% (tile 0.5%, top 2.5%) | tile 0.10%; top not measured | runs/signoff.csv |
| Liberty models within 10 ps | SS, TT, FF | tile: setup, clock-to-output and latency within 9.7 ps, falling-data hold off by up to 25.8 ps at SS (fails); top not built | check-models, runs/own_checks.rst |
| sign-off | SIGNOFF PASS at tile and top | tile PASS; top not run (no routed layout) | signoff/pending |

## What is open

`signoff/pending` lists every known miss with its figure. In short: the top's own cell count is
far above the requirements' estimate, and the locked cell limits of both levels are twice the
requirements' estimates, which the pending list states; the top has a clock tree but no clean
global route, so no GDS and no sign-off run; flat timing, the flat clock skew, the top's IR drop
and the Liberty correlation are not met or not measured. RTL freeze is not declared. Five top
mutants and three tile mutants survive; the run records give the reasons why none of them
changes an output.

## Using the repository

The test command, which CI runs, is

    make ci

It checks the lock, the design description, both testbenches and their mutants with the sign-off
command, runs the tile through global placement and proves that netlist equal to the RTL, and
runs the early sign-off checks on both levels and the floorplan and scan check. `make -k checks`
runs the project's own checks (reset X, scan shift, SLVT share, clock latency, flat timing, model
correlation).

Other targets: `make synth`, `make place` (both levels through placement), `make final-mti_tile`
and `make final-abstract` (the tile to GDS and its views), `make cts-mti_top`,
`make global-route-mti_top`, `make pictures`, and `make signoff`, which takes every level from a
clean checkout to GDS and runs the sign-off command and the own checks (it stops at the top's
missing final stage today). Outputs go to `build/`, which may be a link to a cache folder.
Stages are redone when the content of their inputs changes.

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
| `checks/` | the project's own checks that the sign-off command does not make |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `runs/` | run table and records |
