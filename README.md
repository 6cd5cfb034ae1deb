# Macaw-SRS

Macaw-SRS is the self-reference synthesizer of a wafer-inspection image
processor. Every 8x8 test block of a die image is compared with a reference
built from the four most similar 8x8 patches nearby, and the residual, test
minus reference, is streamed out to a defect detector. The block is eight
instances of one hardened search tile (`srs_tile`) around a spine (`srs_top`)
of 16 SRAM banks and shared logic, implemented in ASAP7 at 1.0 GHz.

<img src="runs/images/r15_top_final.png" width="150" alt="srs_top routed, r15: eight tiles in two columns around the spine and its banks">

This is release 1.1, built by the run r15 at commit 9720b52
(runs/r15_release.rst) from a clean checkout. Both levels give SIGNOFF PASS
in their sign-off runs and in `signoff run --release`. The design is **not
signed off**, because one of the project's own checks, flat timing across
both levels, fails by 2.4 ps of setup: `scan_in[13]` into `u_tile6` in func
mode at SS. The top reads that path at +68.5 ps through the tile's timing
view, whose setup values at its pins ignore the edge at the pin and the 5%
derate on the tile's own paths. The miss stands in signoff/pending. Release
1.0 (r13, commit 211331c) missed the same check by 74.3 ps, with 33 pins
inside the tiles over the kit's slew limit; r15 has none. The RTL was frozen
at commit 5914bf5 and has one change since, 76c734e, whose reason
doc/specification.rst gives in section 8.

## Targets and results

The table gives each target of the specification against the release run's
figure (r15, commit 9720b52) where that run measured it, and otherwise names
the run that did. Records of the runs are in runs/.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off, tile | SIGNOFF PASS | SIGNOFF PASS, 26 checks; release run 27 checks | r15 |
| Sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 28 checks; release run 29 checks | r15 |
| Clock `clk`, tile | 1.0 GHz, setup uncertainty 30 ps, 5% OCV, SS | +109.6 ps setup slack in sign-off | r15 |
| Clock `clk`, top | as above | +28.6 ps setup slack in sign-off, worst of every mode and clock | r15 |
| Clock `pclk` | 100 MHz, setup uncertainty 300 ps | met in the top's sign-off (inside the worst slack above) | r15 |
| Hold | 8 ps uncertainty at SS and FF | tile +4.8 ps, top +5.7 ps in sign-off; flat +5.5 ps | r15 |
| Port budgets | pixels 400 ps, residuals 450 ps, APB 5 ns | both levels pass sign-off; flat, `scan_in[13]` into `u_tile6` in func mode misses setup by 2.4 ps | r15 |
| Clock skew | at most 100 ps through the hierarchy | 60.8 ps over both levels' `clk` registers (flat) | r15 |
| Skew at port registers | at most 50 ps | 20.7 ps for `clk` at SS in sign-off | r15 |
| Slew | 320 ps, the kit's limit | both levels pass sign-off, the top against the tile's limits at its pins; flat, no pin over it | r15 |
| SLVT share | at most 35% at each level | tile 6.6%, top 5.3% (final) | r15 |
| Static IR drop | at most 3% per rail at 1.25 times full load | VDD 2.20%, VSS 2.22% (both levels added, from the whole run's power) | r15 |
| Idle power | at most 15% of full load | 9.3% (final netlists, extracted) | r15 |
| 512-pixel power | at most 60% of full load | 58.3% (final netlists, extracted) | r15 |
| Throughput | 512 pixels in 512/E + 36 cycles (goal figure at least 1.0) | 2.523 pixels per cycle at E = 3, goal figure 1.0185 | r15 |
| Size | about 201,000 cells | 250,556 synthesized cells at E = 3 (8 x 27,155 + 33,316), with equal registers kept apart at the top | r15 |
| Outline | tile at most 7,500 um2, top at most 112,000 um2 | tile 7,481.5 um2, top 111,724 um2 | r15 |
| Tile outline | 1.6:1 at 58% utilization | 68.418 x 109.350 um, 58.3% placed | r03 (a0d638b) |
| Tile channels | at most 12 um | 10 um | r04 (a0d638b) |

## Status

Closed: the specification (doc/specification.rst), the interface
(doc/interface.rst), the floorplan (doc/floorplan.rst), the review findings
and their cover (doc/design_review.rst), the reference model, the full RTL at
E = 3, the self-checking bench (nine runs, all passing on RTL and, in
sign-off's gatesim, on the synthesized and final netlists of both levels,
the BIST run among them), mutants over the bar, coverage over 90%, both
levels from RTL to GDS and hand-off views with SIGNOFF PASS, and the
integration and power notes (doc/integration.rst, doc/power.rst). Every view
is read back by the tool that consumes it. Scan shift through every chain of
both levels, the four-state reset check, the SLVT share, the summed IR drop,
the power ratios and the clock gate check pass (`make checks`), and
`make checks-fault` shows each of the project's checks failing on a bad input.

Open (signoff/pending): flat timing. Read flat, `scan_in[13]` misses setup
in func mode by 2.4 ps (r15); no pin is over its slew limit. Each level's
Liberty view now sets a slew limit at its input pins (flow/pin_slew_limits.tcl),
against which the top repairs its nets to the tiles and is signed off; in
r13 and r14 the view set none, and the miss was 74.3 and 70.7 ps. What is
left comes from the view's setup values at its pins, which ignore the edge
at the pin and are written without the 5% derate that acts on the tile's own
paths read flat (runs/r15_release.rst). The summed IR drop is judged on the
whole workload run, which averages in the fill and the drain and reads about
20% below full load, so the 1.25 factor is not fully applied (doc/power.rst).

`make signoff THREADS=8` rebuilds both levels from a clean checkout to GDS
and views, runs `signoff` on both, checks the bump file against the grid and
runs the own checks (mk/signoff.mk). It runs outside CI. r15 ran its steps
from an empty build folder, with the top's build beside the tile's sign-off
run, and took 2 h 50 min to the end of the checks at 8 threads.

## Test command

CI runs `.ci/run`, which installs what it needs and calls

    make ci

This runs the model's self-tests, `signoff lock`, `signoff run` with lock,
design, bench and mutants on the top, the clock gate check over the bench runs
and on its fault case, the tile's flow through placement with the floorplan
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
