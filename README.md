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

The routed top of release 1.1, drawn by `make pictures` from the staged build of its netlist (the
layout that the release run rebuilds).

## Releases

Releases are named by commit. A release is one `make signoff SIGNOFF_FLAGS=--release` from a clean
checkout on an empty build folder, recorded in `runs/`.

| release | commit | run record | verdict |
|---|---|---|---|
| 1.0 | `271d61d` | *Release 1.0: clean run of commit 271d61d* | SIGNOFF PASS at both levels with the release bars, all eight own checks passed |

Release 1.1 is being made from this commit, whose clean release run had not ended when it was
committed. It recovers the hold-fixing cells and the tile's area at their causes, with the function,
the outline, the pins and the margins of release 1.0. The chains are stitched again behind the clock
tree so that they shift from later clock leaves to earlier ones, the tile's broadcast inputs take a
hold budget of 40 ps measured on the routed top, and the tile's synthesis may use the kit's small
inverting and-or gates, so it no longer builds those functions from larger gates with tied inputs.
The RTL is release 1.0's.

## Targets and results

Slack is at SS with 5% OCV and uncertainty, hold at FF. Release 1.0's figures come from its clean
run. Release 1.1's come from staged sign-off runs on a build of this commit's design (sign-off slack
and power of both levels, the tile's whole sign-off, flat timing); rows that only the release run
gives say so. The second layout (seed 2) is the same netlist placed from another seed, and the bars
are judged on the worse of the two.

| target | specification | release 1.0 (`271d61d`) | release 1.1 |
|---|---|---|---|
| whole sign-off, release bars | SIGNOFF PASS, both levels | tile PASS, 28 checks. Top PASS, 30 checks, DRC 0 on 411 of 2,052 windows, timing audit in 87 minutes, record 20 of 20 | tile SIGNOFF PASS, 28 checks, record 14 of 14 (staged, without the release bars); top: release run |
| sign-off setup and hold, tile | at least +20 ps and +7 ps | +34.8 ps, +7.5 ps | +30.4 ps, +9.8 ps (seed 2: +33.1 ps, +8.5 ps) |
| sign-off setup and hold, top | at least +20 ps and +7 ps | +22.3 ps, +10.7 ps | +21.4 ps, +8.6 ps (seed 2: +23.6 ps, +11.5 ps) |
| flat timing, tiles' netlists and parasitics in the top | at or above 0 | setup +3.6 ps, hold +8.6 ps | setup +25.3 ps, hold +9.9 ps (seed 2: +20.0 ps, +8.7 ps) |
| hold-fixing cells of the macro (top and 16 tiles) | at most half of release 1.0's area | 27,795 cells, 2,257.3 um2 | 6,473 cells, 533.1 um2 (23.6%) |
| tile at the start, with scan | 58% of the held core (4,068 um2) | 60.0% (4,205.5 um2) | 54.8% (3,846.2 um2) |
| power at TT, sign-off | the macro's may not rise | tile 13.84 mW, top 340.9 mW (tiles counted at 13.84) | tile 13.16 mW, top: release run (119.9 mW of its own cells) |
| static IR drop | 3% (tile 0.5%, top 2.5%) | tile 0.095%, top 1.97% | tile 0.103% (staged); top: release run |
| clock insertion and skew, every flop | 595 ps, 100 ps | 539.9 ps and 59.0 ps at SS, 380.2 ps and 69.0 ps at FF | release run |
| tests per cycle, sustained | 16 | 16.00 | release run (RTL of release 1.0) |
| cached leaf pop to tmax write | at most 32 cycles | 25 | release run (RTL of release 1.0) |
| coverage over both benches | 90% of lines and branches | top 99.22% and 98.61%, tile 100% | tile 100% (staged); top: release run (RTL of release 1.0) |
| mutants caught (all, control) | 26 of 30, 14 of 20 | top 29 and 17, tile 28 and 19 | tile 28 and 19 (staged); top: release run |
| cells per tile | about 26,000, planned 30,400 | 28,580 synthesized, 31,426 routed | 30,333 synthesized, 32,611 routed |
| cells of the top's own | about 17,000, planned 50,900, sign-off bar 51,000 | 50,841 in the size check, 94,870 routed | 50,841 in the size check, 87,706 routed |
| cells of the macro, taps and fill aside | about 433,000 | 597,686 routed (1.38 times) | 609,482 routed (1.41 times), 78,288 um2 against 84,879 |
| outline and pins | release 1.0's | 569.808 x 356.400 um, tile 84.936 um | unchanged by design; `check-release-pins` in the release run |
| SLVT share | at most 35% | 14.1% | release run |
| Liberty models within 10 ps | SS, TT, FF | macro within 4.8, 3.5 and 3.3 ps | release run |
| scan shift and reset X | every chain, no unknown control output | pass | release run |

The tile's seed 2 layout and the top's seed 2 layout (on the seed 2 tile) were taken through the
sign-off's slack check and the flat timing check only.

## Closed in release 1.1

- The chains are stitched again behind the clock tree, leaf by leaf in falling order of clock
  arrival, which removed 5,713 of the top's 6,390 hold cells on scan inputs and the tile's 166
  (DR-45, DR-48).
- The tile's broadcast inputs take a minimum delay of 40 ps, taken from each tile's earliest
  input arrival after its own clock pin on the routed top, which removed the tile's 750 hold
  cells on its input registers. The top pads any tile that sees less, and the flat timing check
  times every tile in its place (DR-46, DR-47).
- The hold-fixing cells of the macro fell from 2,257.3 um2 to 533.1 um2, counted by `make
  hold-cells` on the final layouts of both levels (DR-49).
- The tile's synthesis may use the kit's inverting and-or gates at the xp5 and xp67 drives, so it
  no longer builds and-or functions from larger gates with tied inputs. The tile starts at 54.8%
  of its held core (DR-52).
- The top's timing audit has 140 minutes (`patience = 7`), more than one and a half times the
  longest audit seen.
- A check compares both levels' outlines and pins with release 1.0's abstracts
  (`check-release-pins`).
- The tile's parasitics leave no load without a resistive path (`make tile-spef-paths`, on the
  tiles of release 1.0 and 1.1).

## Open

- The ray port, hit tree, decoder and broadcast registers keep 3,520 hold cells (290.7 um2) at
  the top. Their capture registers are clocked 33 to 72 ps after their launch at FF, and the
  repair on estimates padded some of them by up to 65 ps more than the extracted layout needs.
  Scheduling those taps and removing excess hold cells in the ECO stage are not done (DR-54).
- The SRAM and record file pins keep 1,393 hold cells, from the models' hold requirement of 50 ps,
  not from the doubled derate (DR-53).
- No lock-up latch is used. The hops that still go into a later leaf, and the first hop out of
  each tile's chain, take hold cells (DR-48).
- The tile starts at 54.8%, below the 58% of the floorplan rule, because its outline is held at
  release 1.0's for the chip's floorplan. A tile sized by the rule for this netlist would have a
  core of 81.43 um.
- The `rtl` checks of the sign-off rest some compare points on random cycles rather than a proof:
  in release 1.0, the next states of 499 of the tile's 2,799 registers (345 in the vertex units, 137
  in the edge unit, 17 in the reciprocal) and of 434 of the top's 11,974 (338 in the traversal, 52
  in the decoder's `fill_const`, 44 in the leaf queue) were compared on 64 random runs of 20,000
  cycles only. In the staged run of release 1.1 the tile rests 500 registers (345 in the vertex units, 138 in the edge unit, 17 in the reciprocal).
- LEAF_LAT_MAX wraps at 64 instead of saturating at 63 as the interface specification says. The
  pipeline bounds the latency at 29 cycles, so the difference cannot be reached.
- The benches have known limits (run record *Top bench throughput and leaf latency figures*). A
  tile bubble within the first or last 16 leaves of the phase, or within the up to 60 cycles that
  the sample spacing leaves out, is seen by neither figure. The probe bench reads the top bench's
  own variables, so a rename there stops it from building, which the check reports as no result.
- Mutants that survive: top 1 of 30 in the all-mutant set and 3 of 20 control, tile 2 and 1. The
  run records give the reasons why none changes an output. The stop at 254 unanswered fetch
  requests is never reached by the bench, and STATUS has no bit for unanswered requests.
- The sign-off's DRC checks a drawn sample of windows and leaves markers in rules that stock
  blocks break too unjudged.
- The SRAMs and record files have typical timing views only, and the top's drop analysis feeds
  each of them at one node of its pins.
- The macro holds 1.41 times the requirements' estimate of 433,000 cells, which the design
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
