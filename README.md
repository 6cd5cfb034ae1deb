# Macaw-SRS

Macaw-SRS is the self-reference synthesizer of a wafer-inspection image
processor. Every 8x8 test block of a die image is compared with a reference
built from the four most similar 8x8 patches nearby, and the residual, test
minus reference, is streamed out to a defect detector. The block is eight
instances of one hardened search tile (`srs_tile`) around a spine (`srs_top`)
of 16 SRAM banks and shared logic, implemented in ASAP7 at 1.0 GHz.

<img src="runs/images/r23_top_final.png" width="150" alt="srs_top routed, r23: eight tiles in two columns around the spine and its banks">

Release 1.4 is r23 (runs/r23_release.rst), laid out at commit b989732,
with its release runs at dea697f (tile) and 14d2c42 (top), which add the
bench's new checks, documents and sign-off figures. Its top was laid out
again at that RTL, in which the BIST-busy level falls once
the `pclk` side has taken a run's result, so that a start written after a
read that shows DONE is accepted. Its tile is the one r21 built, whose
inputs have not changed since. Both levels gave SIGNOFF PASS, also with
`--release`, every one of the project's own checks passed, and
signoff/pending holds no row.

The RTL was frozen at commit 5914bf5. It has changed since in 76c734e, for
the reset and BIST crossings in 70c0743 to 2bb1fcc and 88c9f95, and for the
BIST start after a result in b989732 (doc/specification.rst, section 8). The
layout is built by the flow alone, with its ECO as a stage of it, and no
separate ECO script or patch exists.

## Targets and results

The table gives each target of the specification against r23's figure
(layout at commit b989732), and names the run where another one measured it.
Records of the runs are in runs/.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off, tile | SIGNOFF PASS | SIGNOFF PASS, 27 checks; release run 28 checks | r23 |
| Sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 29 checks; release run 30 checks | r23 |
| Clock `clk`, tile | 1.0 GHz, setup uncertainty 30 ps, 5% OCV, SS | +108.5 ps setup slack in sign-off | r23 |
| Clock `clk`, top | as above | +34.4 ps setup slack in sign-off, worst of every mode and clock | r23 |
| Clock `pclk` | 100 MHz, setup uncertainty 300 ps | met in the top's sign-off, +3.900 ns in shift mode at the APB inputs | r23 |
| Hold | 8 ps uncertainty at SS and FF | tile +3.9 ps, top +7.7 ps in sign-off; flat +6.7 ps | r23 |
| Port budgets | pixels 400 ps, residuals 450 ps, APB 5 ns | both levels pass sign-off, the top through the tile's table views; flat, setup +34.4 ps | r23 |
| Clock skew | at most 100 ps through the hierarchy | 60.7 ps over both levels' `clk` registers (flat); r17 57.3 ps | r23 |
| Skew at port registers | at most 50 ps | 23.0 ps for `clk` at SS in sign-off | r23 |
| Slew | 320 ps, the kit's limit | both levels pass sign-off, the top against the tile's limits at its pins; flat, no pin over it | r23 |
| SLVT share | at most 35% at each level | tile 6.6%, top 6.0% (final) | r23 |
| Static IR drop | at most 3% per rail at 1.25 times full load | VDD 1.31%, VSS 1.46% (both levels added, steady window); top alone 0.740% and 0.863% | r23 |
| Flat timing | setup and hold met across both levels | setup +34.4 ps, hold +6.7 ps | r23 |
| Idle power | at most 15% of full load | 8.6% (final netlists, extracted, every pin simulated) | r23 |
| 512-pixel power | at most 60% of full load | 59.4% (as above) | r23 |
| Throughput | 512 pixels in 512/E + 36 cycles (goal figure at least 1.0) | 2.523 pixels per cycle at E = 3, goal figure 1.0185 | r23 |
| Size | about 201,000 cells | 250,693 synthesized cells at E = 3 (8 x 27,155 + 33,453), with equal registers kept apart at the top | r23 |
| Outline | tile at most 7,500 um2, top at most 112,000 um2 | tile 7,481.5 um2, top 111,724 um2 | r23 |
| Tile outline | 1.6:1 at 58% utilization | 68.418 x 109.350 um, 58.3% placed | r03 (a0d638b) |
| Tile channels | at most 12 um | 10 um | r04 (a0d638b) |

## Status

Closed: the specification (doc/specification.rst), the interface
(doc/interface.rst), the floorplan (doc/floorplan.rst), the review findings
and their cover (doc/design_review.rst), the reference model, the full RTL at
E = 3, the self-checking bench (twelve runs, all passing on RTL and, in
r23's sign-off gatesim, on the synthesized and final netlists of both
levels), mutants over the bar, coverage over 99%, both levels from RTL to
GDS and hand-off views, and the integration and power notes
(doc/integration.rst, doc/power.rst). Every view is read back by the tool
that consumes it. On r23, scan shift through every chain of both levels,
the four-state reset check, the SLVT share, flat timing, the summed IR drop
at full load, the power ratios and the clock gate check pass, and on r23's
databases `make checks-fault` showed each of the project's checks failing on
its bad input.

Nothing is open in signoff/pending. The view correlation check (`make
check-view-correlation`) reads every pin group of both levels' views within
its 5 ps bound, the worst at 2.3 ps (r23). Open outside sign-off are the
banks' layout (empty cells in the GDS) and test patterns
(doc/integration.rst, section 8).

One weakness is known. The 512-pixel power passes by 0.6 points, and
only because the power-ratio check gives the clock trees of the stopped
tiles their simulated activity. With the clocks left defined, the timer
clocks the ungated part of those trees at 1 GHz and the ratio reads 61.6%
(r21; doc/power.rst, section 2).

r22's top, built again at 8 threads from an empty folder at 5eb2d4f, gave
the same netlist and the same placement, tree, routed, ECO and final
databases, final DEF and netlist byte for byte (runs/r23_release.rst). The
whole layout was repeated at 8 threads only, and the stages up to global
routing at 1, 2 and 4 as well (runs/r19_route_repeat.rst).

The mutants check in r23's sign-off caught 28 of 30 mutants over all
modules and 19 of 20 in control logic. The survivors are a clock gate's
test enable held high, a hold count of the tiles' gates that never runs
down (both keep a gate open, which costs power only) and a patch row that
rotation writes back but no later read uses. None was seen to change an
output that the bench can see; this rests on reading the RTL, not on a
proof. One bit of a replace mask in the last pass, a survivor in r22, was
set aside by the check in r23.

`make signoff THREADS=8` rebuilds both levels from a clean checkout to GDS
and views, runs `signoff` on both, checks the bump file against the grid and
runs the own checks (mk/signoff.mk). It runs outside CI. r21 ran its steps
from a clean clone, with the tile's sign-off beside the top's build and the
own checks beside the top's sign-off, and took 3 h 51 min to the end of the
checks at 8 threads; the top's build took 3 h 6 min of it. r23 reused
r21's tile, whose inputs had not changed, so that make ran none of its
stages again, and its top build from synthesis took 2 h 34 min
(runs/r23_release.rst).

## Test command

CI runs `.ci/run`, which installs what it needs and calls

    make ci

This runs the model's self-tests, `signoff lock`, `signoff run` with lock,
design, bench and mutants on the top, the clock gate check over the bench runs
and on its fault case, the summed-drop check on its fault cases, the tile's flow through placement with the floorplan
check and the flow's own checks (each also on its fault case), the view
read-backs on the placed tile's abstract and on three faulty views
(`make read-back-faults`), and `signoff run --early` on the placed tile and on
the top's synthesized netlist. It closes with a line `ci: N passed, N failed`.

## Tools

The project needs the installed sign-off command `signoff`, which is the
project's sign-off: only SIGNOFF PASS at both levels signs the design off. It
also needs Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus
Verilog, KLayout with its Python module (`$PYTHON_EXE`), Python 3 and GNU
make, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

## Building

Each level is built stage by stage, with a checkpoint after each stage in
build/LEVEL/. A stage reruns only when the content of its inputs changes.

    make tile-synth tile-floorplan tile-pdn tile-place
    make tile-cts tile-route tile-final tile-gds tile-views
    make top-synth top-floorplan top-pdn top-place
    make cells            # cell counts at ENGINES = 3, 4 and 5
    make checks           # the project's own sign-off scripts

`tile-views`, `top-views`, `tile-gds` and `top-gds` end by reading each view
back in the tool that consumes it (mk/views.mk): the LEF in OpenROAD, each
Liberty file and the netlist with its SDC and SPEF in OpenSTA, and the GDS in
KLayout. A view that fails its read-back fails the target, and the top's
floorplan and GDS stages wait for the tile's read-backs. The reports are in
build/LEVEL/read_back/. The hand-off to the chip (outline, pins, power,
clocks, resets, test and views) is described in doc/integration.rst.

Sign-off of a level is `signoff run signoff/srs_tile.toml` (then
`signoff/srs_top.toml`), with its report in build/signoff/LEVEL/.

## Repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file (common/, tile/, top/) |
| sim/ | simulation models for the project's own runs (SRAM, clock gate) |
| tb/ | self-checking top-level testbench |
| model/ | reference model and vector generator |
| tests/cases/ | vectors written by model/gen_cases.py |
| constraints/ | SDC by level and mode |
| flow/ | Yosys and OpenROAD scripts by stage |
| scripts/ | flow helpers and the project's own checks |
| signoff/ | sign-off configurations and locked limits |
| designs/ | design descriptions for sign-off |
| doc/ | specification, interface, floorplan, power, integration, review findings |
| runs/ | run table and run records |
