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

**Status: not signed off.** The RTL is frozen and passes its testbench,
coverage, mutants and gate simulation. The whole flow runs from committed
scripts, and its first full run (route-1) reached detailed routing with
the flow's own timing estimate at global route within 5 ps of the target.
Detailed routing had not finished when these figures were written, so no
routed layout, GDS or whole `signoff run` exists yet. What is open is
listed below and in `signoff/pending`.

## Targets and results

The table compares the specification's targets with the latest figures.
Function figures come from `signoff run --only
lock,design,bench,coverage,mutants` on commit 4ae046c. Layout figures
come from run route-1 (runs/route_1.rst), built from commit 49abf45 by
`make BUILD=build/flow2 THREADS=8 finish`, and the logic checks from
`signoff run --only gatesim,equiv,rtl,structure,crossings,size,macros,grid,placement`
on its clock-tree database (build/flow2/6_cts). The RTL is the frozen RTL
of commit 754baff throughout.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Clock, core_clk | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV | flow estimate at global route: setup WNS -4.4 ps, TNS -15 ps; signoff not run on a routed layout | route-1 |
| Hold | met at SS and FF | flow estimate at global route: FF hold WNS -14.5 ps, TNS -73 ps | route-1 |
| Shift mode | setup and hold met at 100 MHz | flow estimate after the tree: setup +17.2 ps, hold +6.6 ps at FF | route-1 |
| Throughput | one tone-symbol every 32 cycles | 32.0000 cycles (bench_tone_symbol_cycles, mean per accepted tone-symbol after the first 16) | bench, test=workload |
| Function | bit-exact to the model | 10 of 10 bench runs pass on the RTL; gate simulation passes on the synthesized and clock-tree netlists | bench, gatesim |
| Coverage | 90% of lines and branches | 98.6% of lines, 98.2% of branches | coverage |
| Mutants | 85% of all, 70% of control | 28 of 30, 20 of 20 in control; two survivors that cannot change an output | mutants, runs/function_2.rst |
| Equivalence | final netlist against synthesis and RTL | equiv passes; rtl open (364 registers differ) | equiv, rtl |
| Crossings | every crossing by a listed scheme | passes (reset, synchroniser, qualified) | crossings |
| Outline | L, box 1.6:1, north-east quarter notched | 327.024 x 204.66 um (66,929 um2 box, 50,197 um2 L) | runs/rtl_freeze.rst |
| Utilization of the L | 46% at start | 45.8% from the netlist | floorplan, route-1 |
| Cells | about 50,000 | 100,578 placed standard cells (107,256 instances with taps and macros); about 7,000 hold buffers were added after the tree | place-5, route-1 |
| SLVT share | at most 35% of instances | 6.95% placed | check_slvt, place-5 |
| Scan | eight chains, balanced within 10% | 8 chains of 1,654 to 1,661 flops, one lockup latch | scan stage, route-1 |
| Routing layers | signals M1 to M7 | flow set to M2 to M7; global route 0 overflow | route-1 |
| Static IR drop | 3% per rail | not measured | no routed layout |
| Bank bus length | 1.3 x Manhattan | not measured | no routed layout |

## What is closed and what is open

Closed:

- Specification, interface, integration notes and the design review
  table (doc/), with every finding tied to a run.
- Bit-exact reference model and vectors. The full RTL passes all ten bench
  runs, coverage and the mutant bar, and gate simulation passes every run
  on the synthesized and the final netlist.
- RTL freeze at commit 754baff, with the outline it gives
  (runs/rtl_freeze.rst).
- The flow from committed scripts through synthesis, the L floorplan,
  power grid, scan-flop swap with eight stitched chains, placement, clock
  trees, timing repair at both corners and in both modes, and global
  routing on M2 to M7. Detailed routing, fill, GDS and the ECO stage exist
  as scripts (flow/route.tcl, finish.tcl, views.tcl, eco.tcl).
- Sign-off configuration for both modes, with the crossing list, the scan
  insertion, the supply feed points at the chip's M8 strap crossings and
  the macros' power.

Open:

- Detailed routing of run route-1 was slow to converge: its first pass
  took 51 minutes and left 33,873 markers, most of them end-of-line and
  spacing markers on M2, the pin-access layer, and its second pass took
  80 minutes and left 4,688. Fill, GDS, the ECO stage
  and the whole `signoff run` follow once it ends. The ECO script
  (flow/eco.tcl) has not yet run on any database.
- Timing at sign-off is not measured. The flow's estimate at global route
  is setup -4.4 ps at SS and hold -14.5 ps at FF.
- The clock tree spreads register arrivals over about 100 ps (5th to 95th
  percentile, runs/cts_1.rst), and about 7,000 hold buffers were needed.
  Signoff's port-register skew bar (30 ps of the mean at ASAP7) is likely
  to fail until the tree is balanced by hand.
- The rtl check finds 364 of 13,471 registers whose next state differs
  from the RTL from matching random states, all in the top two bits of
  each accumulator half of the substitution lanes. equiv and gate
  simulation pass; the cause is not found yet.
- The design is about twice the planned 50,000 cells, at the smallest
  Gram array (GRAM_ELEMENTS = 2). The multipliers of the lanes and the
  factor pipeline dominate.
- The output carries no slot number (design review S4), and a reciprocal
  can saturate beside an exponent step (S2).
- CI takes about 55 minutes, over its 20-minute aim, because it places
  the full design.

Flat timing across levels does not apply: the block is one flat level.
The SDC sets no clock-path slew limit, so the project has no slew script
of its own; signoff's clocks check judges clock-pin slew.

## Using the repository

| Command | What it does |
|---|---|
| `make test` | Model self-test, vector regeneration check, `signoff run --only lock,design,bench,coverage,mutants`, and the four-state simulation |
| `make ci-flow` | Synthesis, floorplan, grid, scan-flop swap and placement, with their checks |
| `make finish` | The flow through clock trees, routing, fill and GDS (build/flow/8_final.*) |
| `make eco` | Timing repair on the routed database, then fill and GDS again (build/flow/9_eco.*) |
| `make signoff` | Everything above from a clean checkout, the project's own checks on the final views, and the whole `signoff run` |
| `make test-early` | `signoff run --early` on the placed database |
| `make feed-points` | Writes the supply feed points again and compares them with the committed file |
| `scripts/run_bench.sh` | The ten bench runs in Verilator without signoff |
| `.ci/run` | What CI runs on every landing (`make test`, `make ci-flow`, `make feed-points`, `make test-early`) |

`make signoff` takes several hours and runs outside CI. CI itself takes
about 55 minutes, most of it placement, which is over its 20-minute aim.

Tools that the project needs, as installed on the build machine:
`signoff` (the sign-off command), OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`, ASAP7 platform), Yosys, Verilator 5, Icarus Verilog,
KLayout and Python 3. The build folder `build/` may be a link to a cache
folder; every result rebuilds from the committed files.

## The project's own checks

| Script | What it judges |
|---|---|
| `scripts/check_floorplan.tcl` | L outline and utilization, keep-outs, pin edges, macro orientation, routing layers, scan chains |
| `scripts/check_slvt.tcl` | SLVT share of instances, at most 35% |
| `scripts/check_bus_length.tcl` | Each bank read bus's routed length against 1.3 times its Manhattan distance |
| `scripts/scan_flush.sh` | A pattern shifted through all eight chains of the final netlist |
| `scripts/four_state_sim.sh` | No control output unknown after reset, in Icarus |
| `scripts/feed_points.tcl` | Generates the feed points that the IR analysis uses |
| `scripts/congestion_picture.py` | Routed wire density map from a DEF |

Each was seen to fail once on a bad input (runs/own_checks.rst).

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
| `signoff/` | Sign-off configuration, locked limits, feed points and open items |
| `runs/` | Run table and records |
