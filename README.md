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

![routed top](doc/mti_top_final.png)

The design is **not signed off**. Both levels are routed and streamed to GDS, and both give
SIGNOFF PASS in a whole run of the sign-off command: the tile on its layout of commit 4b3ac75, the
top on its layout of commit d446620. The design is not signed off because the project's own
floorplan check holds the top's size open (48,778 cells of its own against 25,500), and because
`make signoff` has not yet been run from a clean checkout. The RTL is frozen (below), and
coverage is part of CI.
The routed tile is in `doc/mti_tile_final.png`, and the placed levels in `doc/*_place.png`.

## RTL freeze

The RTL was frozen at commit 5946a37, after the first full pass through layout and sign-off and
the cases of the second plan review. One change followed, with its reason from the top's whole
sign-off: commit 69e1a03 opens the decoder's clock gates while it is idle, because the
`fetch_ret_valid` port reached a gate enable that is clocked 117 ps early and missed setup by
28.6 ps (review row DR-28). Later RTL changes need a reason from a report, a review or a failing
test.

## Targets and results

Figures of the top come from the layout of commit d446620 (RTL of commit 69e1a03) unless the row
names another run; the tile's from commit 4b3ac75 (unchanged since). Bench, coverage and mutant
figures are from commit 69e1a03. Slack is at SS with 5% OCV and uncertainty, hold at FF.

| target | specification | measured | source |
|---|---|---|---|
| tile sign-off | SIGNOFF PASS | PASS: setup +31.5 ps, hold +9.8 ps, 0 router violations | runs/tile_route.rst, runs/signoff.csv |
| top sign-off | SIGNOFF PASS | PASS: setup +21.3 ps, hold +9.2 ps, DRC on 411 of 2,052 windows, 340.0 mW | runs/top_final.rst, runs/signoff.csv |
| top setup and hold (flow, extracted) | met | setup +11.0 ps, hold +9.6 ps, 0 router violations, 18 tracks over the routing reserve at global route | runs/top_final.rst |
| flat timing, tiles' netlists and parasitics in the top | met at SS and FF | met: setup +4.4 ps at SS, hold +9.6 ps at FF in the functional mode; shift met | check-flat-timing |
| clock insertion and skew, flat, every flop | 595 ps, 100 ps | 489.1 ps insertion and 42.6 ps skew at SS, 351.4 ps and 55.4 ps at FF, over 56,539 flops | check-latency |
| static IR drop | 3% (tile 0.5%, top 2.5%) | tile 0.10%; top 1.85% on VDD, 1.97% on VSS | runs/signoff.csv, runs/top_final.rst |
| tests per cycle, sustained | 16 | 16.26 | top bench, run `workload` |
| cached leaf pop to tmax write | at most 32 cycles | 25 (27 in the slot case) | top bench, runs `workload` and `slot` |
| coverage over both benches | 90% of lines and branches | tile 100%; top 99.2% of lines, 98.6% of branches | sign-off `coverage` |
| mutants caught (all, control) | 26 of 30, 14 of 20 | tile 28, 19; top 29, 17 | runs/tile_mutants.rst, doc/plan.rst |
| cells per tile | about 26,000 | 27,690 after synthesis | runs/synth_first.rst |
| cells of the top's own | about 17,000 | 48,882 after synthesis, 2.9 times over | doc/plan.rst |
| tile outline | square, 58% start | 84.936 um, 58.1% | runs/tile_place.rst |
| top outline | 1.6:1, channels at most 10 um | 569.808 x 356.400 um, 9.96 um | runs/top_place.rst |
| west and east pin offsets | matched | matched bit for bit | floorplan check (CI) |
| SLVT share | at most 35% | 16.3% (tile 14.6%, top 26.2%) | check-slvt |
| no unknown control output after reset | none | none, RTL and synthesized top | check-reset-x |
| scan shift through every chain | 2 per tile, 33 at the top | all pass at traced length, 100 MHz | check-shift |
| Liberty models within 10 ps | SS, TT, FF | tile within 1.0 ps, timed in the tool that writes the models | check-models, runs/own_checks.rst |

## What is open

`signoff/pending` lists every known miss with its figure. In short:

- The project's floorplan check holds the top's own cells open: 48,778 against 25,500 (1.5 times
  the requirements' 17,000). The top's first whole sign-off run, on the frozen RTL's layout,
  failed in slack, IR drop and crossings; all three pass in the second (runs/top_final.rst).
- The locked `cells` limits of both levels are twice the requirements' estimates, and the top's
  own cells are 2.9 times the requirements' estimate; both stand in the pending list.
- Four top mutants and three tile mutants survive; the run records give the reasons why none
  changes an output. The top's stop at 254 unanswered fetch requests is never reached by the
  bench, a return beyond one per request (which the integration rules forbid) would lower that
  count, and STATUS has no bit for unanswered requests; and a stage 4 bound of the traversal off by one least significant bit passes all
  eleven top runs (runs/trav_retime.rst).
- The model correlation check times the tile in the tool that writes its views, because that
  tool and OpenSTA read gates with tied inputs up to 26 ps apart; a SPICE spot check puts the
  real hold between them (runs/own_checks.rst).
- The sign-off DRC sampled 36 of the tile's 81 windows and 411 of the top's 2,052, and leaves
  markers in rules that stock blocks break too unjudged (327,569 at the top); the top's drop
  analysis feeds each SRAM and record file at one node; the SRAMs have typical timing views only.
- `make signoff` has not been run from a clean checkout. The figures come from the staged runs
  of the flow in the build cache, each stage redone when its inputs changed.

## Using the repository

The test command, which CI runs, is

    make ci

It checks the lock, the design description, both testbenches and their mutants with the sign-off
command, runs the tile through global placement and proves that netlist equal to the RTL, and
runs the early sign-off checks on both levels and the floorplan and scan check. Coverage has
been part of it since the RTL freeze. `make -k checks` runs the project's own checks (reset X,
scan shift, SLVT share, clock latency, flat timing, model correlation).

Other targets: `make synth`, `make place` (both levels through placement), `make final-mti_tile`
and `make final-abstract` (the tile to GDS and its views), `make final-mti_top` (the top through
its clock tree, routing, the scripted ECO stage and GDS), `make pictures`, and `make signoff`,
which takes every level from a clean checkout to GDS and runs the sign-off command and the own
checks. Outputs go to `build/`, which may be a link to a cache folder. Stages are redone when
the content of their inputs changes.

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
