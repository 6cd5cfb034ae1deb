# Macaw-SRS

Macaw-SRS is the self-reference synthesizer of a wafer-inspection image
processor. Every 8x8 test block of a die image is compared with a reference
built from the four most similar 8x8 patches nearby, and the residual, test
minus reference, is streamed out to a defect detector. The block is eight
instances of one hardened search tile (`srs_tile`) around a spine (`srs_top`)
of 16 SRAM banks and shared logic, implemented in ASAP7 at 1.0 GHz.

<img src="doc/images/srs_top_place_small.png" width="150" alt="srs_top placed, eight tile abstracts around the spine">

The design is **not signed off**. Both levels are placed at full size at
1.0 GHz. Clock trees, routing, GDS and the sign-off runs are the next stage.

## Targets and results

The table gives each target of the specification against the latest measured
figure, with the run that measured it. Records of the runs are in runs/.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock `clk` | 1.0 GHz, setup uncertainty 30 ps, 5% OCV, SS | tile +158.2 ps, top +29.8 ps of setup slack after placement, ideal clock | r03, r04 (a0d638b) |
| Clock `pclk` | 100 MHz, setup uncertainty 300 ps | met after placement, ideal clock | r04 (a0d638b) |
| Hold | 8 ps uncertainty at SS and FF | tile +16.4 ps, top +11.9 ps at SS, ideal clock; FF not yet timed | r03, r04 (a0d638b) |
| Port budgets | pixels 400 ps, residuals 450 ps, APB 5 ns | constrained; `signoff run --early` passes at both levels | a0d638b |
| Clock skew | at most 100 ps through the hierarchy | not yet measured (no clock tree) | |
| SLVT share | at most 35% at each level | tile 6.8%, top 6.9% of placed cells | r03, r04 (a0d638b) |
| Static IR drop | at most 3% per rail at 1.25 times full load | not yet measured | |
| Idle power | at most 15% of full load | not yet measured | |
| 512-pixel power | at most 60% of full load | not yet measured | |
| Throughput | 512 pixels in 512/E + 36 cycles (goal figure at least 1.0) | 2.523 pixels per cycle at E = 3, goal figure 1.019 | bench workload (8c935ec) |
| Size | about 201,000 cells | 249,354 synthesized cells at E = 3 (8 x 27,155 + 32,114) | r01 (8c935ec) |
| Tile outline | 1.6:1 at 58% utilization | 68.418 x 109.350 um, 58.3% | r03 (a0d638b) |
| Tile channels | at most 12 um | 10 um | r04 (a0d638b) |
| Sign-off | SIGNOFF PASS at both levels | not yet run beyond lock, design, bench and mutants | |

## Status

Closed: the specification (doc/specification.rst), the interface
(doc/interface.rst), the review findings and their cover
(doc/design_review.rst), the reference model, the full RTL at E = 3, the
self-checking bench (nine runs, all passing), mutants over the bar, and
placement of both levels within the target.

Open: clock trees, routing, GDS, hand-off views, the full `signoff` runs of
both levels, and the project's own scripts that need a routed design (scan
shift through every chain, flat timing and skew, power ratios, summed IR
drop). Mutant survivors that no port can show are listed in
doc/design_review.rst.

## Test command

CI runs `.ci/run`, which installs what it needs and calls

    make ci

This runs the model's self-tests, `signoff lock`, `signoff run` with lock,
design, bench and mutants on the top, the tile's flow through placement with
the floorplan check, and `signoff run --early` on both levels.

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
    make top-synth top-floorplan top-pdn top-place
    make cells            # cell counts at ENGINES = 3, 4 and 5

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
| doc/ | specification, interface, review findings |
| runs/ | run table and run records |
