# cholesky_precoder

`cholesky_precoder` is the frequency-interpolated Cholesky precoder of a
massive-MIMO downlink baseband, built as an L-shaped hard macro in ASAP7
for 1.0 GHz. One instance serves 819 subcarriers for 8 layers from 64
antennas. For each anchor tone it forms the regularized Gram matrix of the
channel, factors it and stores the factor in SRAM; for each tone-symbol it
interpolates the factor between the two enclosing anchors and solves for
the precoded layer symbols. The block holds eight SRAM macros (four
256x64 channel banks, four 256x128 factor banks).

![Placed design, run place-4](doc/img/placed.png)

The picture is the placed database of run place-4, written by
`scripts/layout_picture.tcl` and scaled to 700 pixels.

**Status: not signed off.** The RTL passes its testbench, coverage and
the flow through placement. Placed timing at the slow corner is short of
the 1.0 GHz target, and the layout has not been taken past placement.
What is open is listed below and in `signoff/pending`.

## Targets and results

The table compares the specification's targets with the latest
figures. Function figures come from `signoff run --only
lock,design,bench,coverage,mutants` on commit 754baff; layout figures from run
place-4 (runs/place_4.rst) on the same RTL.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Clock, core_clk | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV | placed WNS -49.1 ps, TNS -0.46 ns (ideal clocks) | place-4 |
| Hold | met at SS and FF | placed FF hold WNS -10.9 ps, before hold repair | place-4 |
| Throughput | one tone-symbol every 32 cycles | 32.0000 cycles (bench_tone_symbol_cycles) | bench, test=workload |
| Function | bit-exact to the model | 10 of 10 bench runs pass | bench |
| Coverage | 90% of lines and branches | passed | coverage |
| Mutants | 26 of 30, and 14 of 20 in control | passed, 3 survivors | mutants |
| Outline | L, box 1.6:1, north-east quarter notched | 326.59 x 204.12 um, ratio 1.600 | check_floorplan, place-4 |
| Utilization of the L | 46% at start | 46.0% from the netlist, 46.3% placed | check_floorplan, place-4 |
| Cells | about 50,000 | 107,187 placed, 103,231 synthesized | place-4 |
| SLVT share | at most 35% of instances | 6.5% | check_floorplan, place-4 |
| Scan | eight chains, balanced within 10% | 8 chains of 1,654 to 1,661 flops | check_floorplan, place-4 |
| Routing layers | signals M1 to M7 | flow set to M2 to M7; not routed | not measured |
| Static IR drop | 3% per rail | not measured | not routed |
| Bank bus length | 1.3 x Manhattan | not measured | not routed |


## What is closed and what is open

Closed:

- Specification, interface, integration notes and the design review
  table (doc/), with every finding tied to a run.
- Bit-exact reference model and vectors; the full RTL passes all ten
  bench runs, coverage and the mutant bar.
- The L floorplan, power grid, scan-flop swap with eight stitched chains,
  and placement, from the project's own OpenROAD stages, with the
  floorplan check passing.

Open:

- Placed setup slack is -49.1 ps (TNS -0.46 ns), inside the 5% gate for
  going on, but not yet met. The worst paths lie in lane F's blend
  (runs/place_4.rst).
- Clock tree, routing, GDS and a whole `signoff run` have not been done,
  so timing at sign-off, IR drop, DRC, LVS, the bank bus lengths and the
  scan flush on the final netlist are not measured. Each stands in
  `signoff/pending`.
- The design is about twice the planned 50,000 cells, at the smallest
  Gram array (GRAM_ELEMENTS = 2). The multipliers of the lanes and the
  factor pipeline dominate.
- Three mutants survive and need better tests: the Gram array's pass
  flag without its reset (gram_array.v:189), bit 4 of the forward lane's
  schedule compare (solve_forward.v:133), and the output order condition
  (symbol_output.v:66).
- The output carries no slot number (design review S4), and a reciprocal
  can saturate beside an exponent step (S2).
- The crossing list for `signoff` and the supply feed points for the IR
  analysis are not written yet.
- `make signoff`, the rebuild to GDS with the whole sign-off run, is not
  written yet; the clock-tree, routing and finishing stages exist as
  scripts but have not run on this design.
- CI runs placement with timing-driven global placement, which takes
  about 40 minutes at this size, over the 20-minute aim.

Flat timing across levels does not apply: the block is one flat level.

## Using the repository

| Command | What it does |
|---|---|
| `make test` | Model self-test, vector regeneration check, `signoff run --only lock,design,bench,coverage,mutants`, and the four-state simulation |
| `make ci-flow` | Synthesis, floorplan, grid, scan-flop swap and global placement, with their checks |
| `make place` | The flow through detailed placement |
| `make test-early` | `signoff run --early` on the placed database |
| `scripts/run_bench.sh` | The ten bench runs in Verilator without signoff |
| `.ci/run` | What CI runs on every landing (`make test`, `make ci-flow`, `make test-early`) |

Tools that the project needs, as installed on the build machine:
`signoff` (the sign-off command), OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`, ASAP7 platform), Yosys, Verilator 5, Icarus Verilog,
KLayout and Python 3. The build folder `build/` may be a link to a cache
folder; every result rebuilds from the committed files.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | Specification, interface, integration notes, design review |
| `rtl/` | Verilog, one module per file |
| `tb/` | Top-level testbench, four-state and scan benches, SRAM and clock-gate models |
| `model/` | Bit-exact Python reference model and the vector generator |
| `tests/cases/` | Vectors written by `model/gen_cases.py` |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Synthesis settings and the OpenROAD stages |
| `scripts/` | The project's own checks |
| `signoff/` | Sign-off configuration, locked limits and open items |
| `runs/` | Run table and records |
