# Macaw-SRS

Macaw-SRS is the self-reference synthesizer of a wafer-inspection image
processor. Every 8x8 test block of a die image is compared with a reference
built from the four most similar 8x8 patches nearby, and the residual, test
minus reference, is streamed out to a defect detector. The block is eight
instances of one hardened search tile (`srs_tile`) around a spine (`srs_top`)
of 16 SRAM banks and shared logic, implemented in ASAP7 at 1.0 GHz.

<img src="doc/images/srs_top_place_small.png" width="150" alt="srs_top placed, eight tile abstracts around the spine">

The design is **not signed off**. The tile (`srs_tile`) is routed, streamed to
GDS with its hand-off views, and its whole sign-off run gives SIGNOFF PASS
(r05, and again in the run of `make signoff` at 2a570fe). The top (`srs_top`)
has been routed and streamed to GDS, and its first whole sign-off run (r08)
gave SIGNOFF FAIL with 21 checks passed; its misses stand in signoff/pending.
The RTL is frozen at commit 5914bf5 (doc/specification.rst, section 8).

## Targets and results

The table gives each target of the specification against the latest measured
figure, with the run that measured it. Records of the runs are in runs/.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off, tile | SIGNOFF PASS | SIGNOFF PASS, every check at SS and FF in func and shift | r05 (96ba1b7) |
| Sign-off, top | SIGNOFF PASS | SIGNOFF FAIL, 21 checks passed; misses in signoff/pending | r08 (4ffcc26) |
| Clock `clk`, tile | 1.0 GHz, setup uncertainty 30 ps, 5% OCV, SS | +107.8 ps setup slack, routed and extracted | r05 (96ba1b7) |
| Clock `clk`, top | as above | +14.7 ps setup slack, routed and extracted; hold -48.4 ps at FF | r07 (3afe0aa) |
| Clock `pclk` | 100 MHz, setup uncertainty 300 ps | met after placement, ideal clock | r04 (a0d638b) |
| Hold, tile | 8 ps uncertainty at SS and FF | +14.7 ps at SS, +3.1 ps at FF, extracted | r05 (96ba1b7) |
| Port budgets | pixels 400 ps, residuals 450 ps, APB 5 ns | tile passes sign-off; top passes `signoff run --early` | r05, a0d638b |
| Clock skew | at most 100 ps through the hierarchy | tile alone 49.8 ps among its registers; top not yet measured | r05 (96ba1b7) |
| SLVT share | at most 35% at each level | tile 6.0% (final), top 6.9% (placed) | r05, r04 |
| Static IR drop | at most 3% per rail at 1.25 times full load | tile 0.25% of its 0.5% share; top not yet measured | r05 (96ba1b7) |
| Idle power | at most 15% of full load | 11.0% (placed top, estimated parasitics) | `make check-power-ratio` (96ba1b7) |
| 512-pixel power | at most 60% of full load | 59.9% (placed top, estimated parasitics) | `make check-power-ratio` (96ba1b7) |
| Throughput | 512 pixels in 512/E + 36 cycles (goal figure at least 1.0) | 2.523 pixels per cycle at E = 3, goal figure 1.019 | bench workload (8c935ec) |
| Size | about 201,000 cells | 249,354 synthesized cells at E = 3 (8 x 27,155 + 32,114) | r01 (8c935ec) |
| Tile outline | 1.6:1 at 58% utilization | 68.418 x 109.350 um, 58.3% placed | r03 (a0d638b) |
| Tile channels | at most 12 um | 10 um | r04 (a0d638b) |

## Status

Closed: the specification (doc/specification.rst), the interface
(doc/interface.rst), the floorplan (doc/floorplan.rst), the review findings
and their cover (doc/design_review.rst), the reference model, the full RTL at
E = 3, the self-checking bench (nine runs, all passing), mutants over the bar,
coverage over 90%, the tile from RTL to GDS and views with SIGNOFF PASS, and
the top's placement within the target.

Open: the top's sign-off misses listed in signoff/pending (hold at the
banks' inputs, slew, clock pin slew, IR drop share, V6 spacing, structure,
crossings and the rtl comparison); the project's own scripts on the routed
top (scan shift through the top's chains, flat timing and skew across the
hierarchy, summed IR drop, power ratio), which have not been run on a routed
top that was kept; the top's ECO stage (`make top-eco`), whose detailed route
crashed in r07; and the FF hold margin of the tile (+3.7 ps against the 5 ps
that the flow aims at for flat timing). The own scripts are `make checks`;
`make checks-fault` shows each of them failing on a bad input. Mutant
survivors that no port can show are listed in doc/design_review.rst.

`make signoff THREADS=8` rebuilds both levels from a clean checkout to GDS
and views, runs `signoff` on both, checks the bump file against the grid and
runs the own checks (mk/signoff.mk). It takes about two hours and runs
outside CI. Its first run is r08. A second run, at 2a570fe, built the tile
and passed its sign-off (tile-build 1,815 s, signoff-tile 667 s); its top
spent over three hours in global-route repair and detailed routing, and had
not ended when this record was written.

## Test command

CI runs `.ci/run`, which installs what it needs and calls

    make ci

This runs the model's self-tests, `signoff lock`, `signoff run` with lock,
design, bench and mutants on the top, the tile's flow through placement with
the floorplan check and the flow's own checks (each also on its fault case),
and `signoff run --early` on the placed tile and on the top's synthesized
netlist. It closes with a line `ci: N passed, N failed`.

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
| doc/ | specification, interface, review findings |
| runs/ | run table and run records |
