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

The routed top of release 1.1, drawn by `make pictures` from a staged build of commit `94709c7`,
whose layout the release run of commit `47753af` rebuilt file for file.

## Releases

Releases are named by commit. A release is one `make signoff SIGNOFF_FLAGS=--release` from a clean
checkout on an empty build folder, recorded in `runs/`.

| release | commit | run record | verdict |
|---|---|---|---|
| 1.0 | `271d61d` | *Release 1.0: clean run of commit 271d61d* | SIGNOFF PASS at both levels with the release bars, all eight own checks passed |
| 1.1, first candidate | `1bd30d3` | *Release 1.1: clean run of commit 47753af* | not released: tile SIGNOFF PASS with the release bars; top FAIL in `clocks` (clock slew at TT 74.3 ps on 8 of 11,974 pins, limit 60 ps), run stopped after it; the staged own checks failed `release_pins` |
| 1.1, candidate | `94709c7` | *Release 1.1: clean run of commit 47753af* | its design, released as 1.1 |
| 1.1 | `47753af` | *Release 1.1: clean run of commit 47753af* | SIGNOFF PASS at both levels with the release bars, all nine own checks passed |

**Release 1.1 is commit `47753af`: its release run gave SIGNOFF PASS at both levels with the
release bars, and all nine own checks passed.** Release 1.1 recovers the hold-fixing cells and
the tile's area at their causes, with the function, the outline, the pins and the margins of
release 1.0. The chains are stitched again behind the
clock tree so that they shift from later clock leaves to earlier ones, the tile's broadcast inputs
take a hold budget of 40 ps measured on the routed top, and the tile's synthesis may use the kit's
small inverting and-or gates, so it no longer builds those functions from larger gates with tied
inputs. The RTL is release 1.0's.

The first candidate's release run failed the top's clock slew, because a cache SRAM's and a record
file's clock pins hung on two leaf nets 22 and 36 um from the registers that those leaves were
built for (DR-55). Its pins also moved: the pin placer assigns pins by the netlist and the
placement, so the tile's new netlist moved 1,272 tile pin shapes and, through the tile's abstract,
571 of the top's (DR-56). The candidate `94709c7` gives each SRAM clock pin a buffer of its own
and places every pin from release 1.0's abstract. Commit `47753af` adds the record file of that
design to it, and its release run is release 1.1.

## Since release 1.1

Commit `af95851` keeps release 1.1's layout and changes two things. The top takes 16 tiles alone,
and elaboration stops with a message on any other `NUM_TILES`, because the broadcast gives tile k
micro-triangles 4k to 4k + 3 of each leaf and a top of 12 to 15 tiles left micro-triangles 4N to
63 untested (DR-57). The project's clock check measures insertion and skew with the constraints'
5% OCV derates, and on release 1.1's layout the skew at SS is 107.5 ps, over the 100 ps limit
(DR-58). **The clean run of commit `af95851` (run record *Clean run of commit af95851*) rebuilt
release 1.1's layout file for file and gave SIGNOFF PASS at both levels. Of its ten own checks,
nine passed and `clock_latency` failed on that skew, so the macro is not signed off against every
target, and the run is no release.** The macro handed over stays release 1.1.

## Targets and results

Slack is at SS with 5% OCV and uncertainty, hold at FF. Each release's figures come from its
clean run (run records *Release 1.0: clean run of commit 271d61d* and *Release 1.1: clean run of
commit 47753af*), with two exceptions. The hold-fixing cells were counted by `make hold-cells` on
a staged build whose final DEFs equal the release run's, and release 1.1's clock insertion and
skew with OCV come from the clean run of commit `af95851`, which rebuilt the same layout and gave
the same sign-off and own-check figures otherwise. The second layout (seed 2) is the same netlist placed from
another seed on a staged build, and the bars are judged on the worse of the two.

| target | specification | release 1.0 (`271d61d`) | release 1.1 (`47753af`) |
|---|---|---|---|
| whole sign-off, release bars | SIGNOFF PASS, both levels | tile PASS, 28 checks. Top PASS, 30 checks, DRC 0 on 411 of 2,052 windows, timing audit in 87 minutes, record 20 of 20 | tile PASS, 28 checks. Top PASS, 30 checks, DRC 0 on 411 of 2,052 windows, timing audit in 91 minutes, record 20 of 20 |
| sign-off setup and hold, tile | at least +20 ps and +7 ps | +34.8 ps, +7.5 ps | +32.5 ps, +8.9 ps (seed 2: +27.0 ps, +8.8 ps) |
| sign-off setup and hold, top | at least +20 ps and +7 ps | +22.3 ps, +10.7 ps | +41.9 ps, +11.8 ps (seed 2: +30.1 ps, +11.3 ps) |
| clock slew at TT, sign-off | at most 60 ps | 53.1 ps | tile 24.9 ps, top 26.8 ps |
| flat timing, tiles' netlists and parasitics in the top | at or above 0 | setup +3.6 ps, hold +8.6 ps | setup +20.4 ps, hold +9.1 ps (seed 2: +25.4 ps, +9.0 ps) |
| hold-fixing cells of the macro (top and 16 tiles) | at most half of release 1.0's area | 27,795 cells, 2,257.3 um2 | 5,936 cells, 475.3 um2 (21.1%) (seed 2: 5,192 cells, 423.7 um2) |
| tile at the start, with scan | 58% of the held core (4,068 um2) | 60.0% (4,205.5 um2) | 54.8% (3,846.2 um2) |
| outline and every pin | release 1.0's | 569.808 x 356.400 um, tile 84.936 um | equal: `release_pins` passes on both levels (1,014 top and 794 tile signal pins) |
| power at TT, sign-off | the macro's may not rise | tile 13.84 mW, top 340.9 mW (tiles counted at 13.84) | tile 13.70 mW, top 336.5 mW (tiles counted at 13.70) |
| static IR drop | 3% (tile 0.5%, top 2.5%) | tile 0.095%, top 1.97% | tile 0.089%, top 1.85% VDD and 1.97% VSS |
| clock insertion and skew with OCV, every flop | 595 ps, 100 ps | not measured with OCV | 529.2 ps and **107.5 ps, over the limit**, at SS; 372.4 ps and 92.5 ps at FF |
| Liberty models within 10 ps | SS, TT, FF | macro within 4.8, 3.5 and 3.3 ps | macro within 5.2, 3.3 and 2.6 ps, tile within 2.6 ps |
| tests per cycle and leaf update | 16, at most 32 cycles | 16.00, 25 cycles | 16.00, 25 cycles |
| cells per tile | about 26,000, planned 30,400 | 28,580 synthesized, 31,426 routed | 30,333 synthesized, 32,530 routed |
| cells of the top's own | about 17,000, planned 50,900, sign-off bar 51,000 | 50,841 in the size check, 94,870 routed | 50,841 in the size check, 87,464 routed |
| SLVT share, scan shift, reset X | at most 35%, every chain, none | 14.1%, pass, pass | 19.3%, pass, pass |

## Closed since release 1.0

- The chains are stitched again behind the clock tree, leaf by leaf in falling order of clock
  arrival, which cut the top's hold cells on scan inputs from 6,390 to 769 and the tile's from 166
  to 48 (DR-45, DR-48).
- The tile's broadcast inputs take a minimum delay of 40 ps, taken from each tile's earliest
  input arrival after its own clock pin on the routed top, which removed the tile's 750 hold
  cells on its input registers. The top pads any tile that sees less, and the flat timing check
  times every tile in its place (DR-46, DR-47).
- The hold-fixing cells of the macro fell from 2,257.3 um2 to 475.3 um2, counted by `make
  hold-cells` on the final layouts of both levels (DR-49).
- Each SRAM and record file clock pin takes a buffer of its own, which keeps the clock slew of the
  leaves that they are timed with under the sign-off's 60 ps at TT (DR-55).
- Every pin of both levels is placed with the shape that release 1.0's abstract gives it, and
  `check-release-pins` compares both levels' outlines and pins with release 1.0's (DR-56).
- The tile's synthesis may use the kit's inverting and-or gates at the xp5 and xp67 drives, so it
  no longer builds and-or functions from larger gates with tied inputs. The tile starts at 54.8%
  of its held core (DR-52).
- Release 1.1 is made: the release run of commit `47753af` gave SIGNOFF PASS at both levels with
  the release bars (run record *Release 1.1: clean run of commit 47753af*).
- The top's timing audit has 140 minutes (`patience = 7`), more than one and a half times the
  longest audit seen.
- The tile's parasitics leave no load without a resistive path (`make tile-spef-paths`, on the
  tiles of release 1.0 and 1.1).

## Open

- The core clock skew with OCV is 107.5 ps at SS, over the 100 ps limit, so `check-latency` fails
  and the item stands in the pending list. The latest late arrival (529.2 ps) is at a flop of the
  tile row farthest from the clock pin, and the earliest early arrival (408.4 ps) at a traversal
  flop on a column tap; the two share only the trunk. Meeting the limit needs a new schedule of
  the top's taps with its timing closed again, which was not attempted (DR-58). Insertion at both
  corners (529.2 and 372.4 ps) and the skew at FF (92.5 ps) are met.
- The ray port, hit tree, decoder and broadcast registers keep 3,139 hold cells (256.3 um2) at
  release 1.1's top. Their capture registers are clocked 33 to 72 ps after their launch at FF,
  and the repair on estimates padded some of them by up to 65 ps more than the extracted layout
  needs. Scheduling those taps and removing excess hold cells in the ECO stage are not done (DR-54).
- The SRAM and record file pins keep 653 hold cells at release 1.1's top (1,393 in the first
  candidate), from the models' hold requirement of 50 ps, not from the doubled derate (DR-53).
- No lock-up latch is used. The hops that still go into a later leaf, and the first hop out of
  each tile's chain, take hold cells (DR-48).
- The tile starts at 54.8%, below the 58% of the floorplan rule, because its outline is held at
  release 1.0's for the chip's floorplan. A tile sized by the rule for this netlist would have a
  core of 81.43 um.
- The `rtl` checks of the sign-off rest some compare points on random cycles rather than a proof:
  in release 1.0, the next states of 499 of the tile's 2,799 registers (345 in the vertex units, 137
  in the edge unit, 17 in the reciprocal) and of 434 of the top's 11,974 (338 in the traversal, 52
  in the decoder's `fill_const`, 44 in the leaf queue) were compared on 64 random runs of 20,000
  cycles only. In the first candidate's runs of release 1.1 the tile rests 500 registers (345 in
  the vertex units, 138 in the edge unit, 17 in the reciprocal) and the top 436 (339 in the
  traversal, 52 in the decoder, 45 in the leaf queue). The release run of release 1.1 reports 500
  of the tile's 8,450 compare points and 433 of the top's 49,027 resting on random cycles.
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
global placement and proves that netlist equal to the RTL, runs the early sign-off checks and
the floorplan and scan check on both levels, and elaborates the top at each tile count
(`make check-num-tiles`). `make -k checks` runs the project's own checks (tile count, reset X,
throughput, scan shift, SLVT share, clock latency with OCV, flat timing, model correlation, pin
offsets on the hand-off abstract, both levels' pins against release 1.0).

Other targets: `make synth`, `make synth-units-mti_top` and `synth-units-mti_tile` (cells and
flops by unit, for counting only), `make place` (both levels through placement),
`make final-mti_tile` and `make final-abstract` (the tile to GDS and its views),
`make final-mti_top` (the top through its clock tree, routing, the ECO stage and GDS),
`make pictures`, `make hold-cells` (hold-fixing cells of both routed levels by the pins they
load), `make tile-input-arrivals` (each tile's earliest broadcast input on the routed top, for the
tile's hold budget), `make tile-spef-paths` (loads that the tile's parasitics leave without a
resistive path), and `make signoff`, which takes every level from a clean checkout to GDS and runs
the sign-off command, the hand-off views and the own checks; `make signoff SIGNOFF_FLAGS=--release`
makes a release, whose sign-off runs apply the release bars. `PLACE_SEED=2` places both levels
from another seed, for a second layout of the same netlist; every later make call in that build
folder must pass the same seed, or the levels are placed again. Outputs go to `build/`, which may be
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
