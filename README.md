# cholesky_precoder

`cholesky_precoder` is the frequency-interpolated Cholesky precoder of a
massive-MIMO downlink baseband, built as an L-shaped hard macro in ASAP7
for 1.0 GHz. One instance serves 819 subcarriers for 8 layers from 64
antennas. For each anchor tone it forms the regularized Gram matrix of the
channel, factors it and stores the factor in SRAM; for each tone-symbol it
interpolates the factor between the two enclosing anchors and solves for
the precoded layer symbols. The block holds eight SRAM macros (four
256x64 channel banks, four 256x128 factor banks).

![Routed design, run route-2](doc/img/routed.png)

The picture is the routed and filled database of run route-2
(build/flow2/8_final), written by `scripts/layout_picture.tcl` at 700
pixels. The four factor banks stand in the north-west arm of the L, the
four channel banks on the south edge of its east half; the north-east
quarter is the notch.

**Status: not signed off.** The RTL is frozen and passes its testbench,
coverage, mutants and gate simulation. The whole design is routed with
no detailed-routing marker, filled and written to GDS (run route-2), and
the whole `signoff run` has run on that layout. Its open items are
listed below and in `signoff/pending`: setup and hold misses of about
15 ps, the clock tree's port skew and slew, one constant net's slew, the
VSS drop on one cell row, 162 via-spacing markers in the GDS, and the
rtl check. That run's verdict was SIGNOFF FAIL only because ten pending
rows, written before any routed layout existed, had nothing left to
fail; those rows are removed here. The ECO stage that should repair the
timing and slew misses does not yet route cleanly (see below).

## Targets and results

The table compares the specification's targets with the latest figures.
Function figures come from `signoff run --only
lock,design,bench,coverage,mutants` on commit 4ae046c and from the whole
run below. Layout figures come from run route-2 (runs/route_2.rst): the
clock-tree database of run route-1 (flow of commit 49abf45) routed with
the route stage of commit e5f80cb and finished with finish.tcl, judged
by `signoff run signoff/cholesky_precoder.toml -D flow=build/flow2 -D
stage=8_final` (whole run, signoff 1.6d). The RTL is the frozen RTL of
commit 754baff throughout.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Clock, core_clk | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV | setup WNS -15.5 ps, TNS -27 ps (3 of 27,489 endpoints) | signoff slack, route-2 |
| Hold | met at SS and FF | WNS -15.9 ps at SS, -15.0 ps at FF (2 and 14 endpoints, scan_in ports) | signoff slack, route-2 |
| Shift mode | setup and hold met at 100 MHz | setup met; hold as func (the same scan_in paths) | signoff slack, route-2 |
| Throughput | one tone-symbol every 32 cycles | 32.0000 cycles (bench_tone_symbol_cycles, mean per accepted tone-symbol after the first 16) | bench, test=workload |
| Function | bit-exact to the model | 10 of 10 bench runs pass on the RTL; gate simulation passes on the synthesized and the routed netlist | bench, gatesim, route-2 |
| Coverage | 90% of lines and branches | 98.6% of lines, 98.2% of branches | coverage |
| Mutants | 85% of all, 70% of control | 28 of 30, 20 of 20 in control; two survivors that cannot change an output | mutants, runs/function_2.rst |
| Equivalence | final netlist against synthesis and RTL | equiv passes; rtl open (see below) | equiv, rtl |
| Crossings | every crossing by a listed scheme | passes | crossings, route-2 |
| Clock tree | port registers within 50 ps of the mean; clock-pin slew 60 ps at TT | 65 ps (65 of 853 over); 73.7 ps on 5 pins | signoff clocks, route-2 |
| Routing | no marker; signals on M1 to M7 | 0 markers after 7 detailed passes, signals on M2 to M7; LVS by connectivity passes | routing, lvs, route-2 |
| Outline | L, box 1.6:1, north-east quarter notched | 327.024 x 204.66 um (66,929 um2 box, 50,197 um2 L) | runs/rtl_freeze.rst |
| Utilization of the L | 46% at start | 45.8% from the netlist; 49.2% with taps, tree and repair after routing | check_floorplan, route-2 |
| Cells | about 50,000 | 116,729 logic cells after routing (100,578 placed before the tree) | check_slvt, route-2 |
| SLVT share | at most 35% of instances | 6.75% | check_slvt, route-2 |
| Scan | eight chains, balanced within 10% | 8 chains of 1,654 to 1,661 flops, one lockup latch; on the routed layout the chains pass the floorplan check and the scan flush (0 of 783 bits wrong) | check_floorplan, route-2 |
| Static IR drop | 3% per rail | VDD 1.93%, VSS 6.56% (45.9 mV on one cell row below two factor banks); 81.7 mW in the workload | signoff ir and power, route-2 |
| Bank bus length | 1.3 x Manhattan | 6 of 8 buses over, worst 4.59 (factor bank 0) | check_bus_length, route-2 |

## What is closed and what is open

Closed:

- Specification, interface, integration notes and the design review
  table (doc/), with every finding tied to a run.
- Bit-exact reference model and vectors. The full RTL passes all ten bench
  runs, coverage and the mutant bar, and gate simulation passes every run
  on the synthesized and the routed netlist.
- RTL freeze at commit 754baff, with the outline it gives
  (runs/rtl_freeze.rst).
- The flow from committed scripts through synthesis, the L floorplan,
  power grid, scan-flop swap with eight stitched chains, placement, clock
  trees, timing repair at both corners and in both modes, global and
  detailed routing on M2 to M7 to zero markers, fill, DEF and GDS.
- Sign-off checks that pass on the routed layout of route-2: lock,
  design, bench, coverage, mutants, gatesim, equiv, structure, crossings,
  size, placement, macros, grid, routing, antenna, lvs, corners,
  parasitics, sdc, constrained, exceptions, power, goals, record
  (runs/signoff.csv).

Open:

- Timing at sign-off misses by about 15 ps: three setup endpoints (a
  state register to a clock gate's enable in the factor pipeline) and
  2 to 14 hold endpoints on scan_in paths, whose capture registers are
  clocked up to 76 ps after the port registers' mean arrival.
- The clock tree spreads port registers to 65 ps from their mean (at
  most 50) and five clock pins see 73.7 ps of slew at TT (at most 60).
  The tree balances the 176 gated branches against the ungated one with
  chains of delay buffers in steps of about 25 ps; a hand-built tree is
  the next step.
- One tie cell drove 91 constant inputs across the die (4.6 ns of slew,
  the electrical check). The flow lacks a tie-fanout repair before
  placement; the ECO stage gives each load its own tie cell, but does
  not yet route (below).
- The ECO stage (flow/eco.tcl: tie fanout, slew, setup and hold repair on
  the routed database, incremental routing, fill and GDS) repaired the
  misses in the flow's own timing on route-2's 8_final, but its detailed
  routing then counted 1,224,632 markers at 30% of its first pass and was
  stopped (runs/route_2.rst). The stage does not yet work; route-2's
  8_final remains the judged layout.
- The read buses of six of the eight banks exceed 1.3 times their
  Manhattan distance (worst 4.59, factor bank 0): the data leaves the
  macros' pins on M4 and detours to free M6 tracks. Routing the buses
  first or with a layer assignment is not yet tried.
- Static IR drop on VSS is 6.56% (at most 3%) along one cell row just
  below factor banks 1 and 2, whose VSS rail reaches the grid only far
  away; VDD's worst is 1.93% and both rails average about 1 mV.
- The deck finds 162 V1.S.3 markers (corner-to-corner spacing of two V1
  cuts without an M2 end-cap) in the 139 of 693 windows that it ran on,
  spread over the die. The router does not know this rule; the cause in
  the layout is not yet read.
- The rtl check finds 384 of 13,487 registers whose next state differs
  from the RTL from matching random states. 64 are registers that
  synthesis merges because their next states are equal, which
  scripts/merged_sign_bits.sh proves; the rest come from the weight
  table of the interpolation lanes, which synthesis maps with a
  registered read. equiv and gate simulation pass.
- Detailed routing takes 3 h 10 min at 12 threads and 34 GB: most
  first-pass markers are pin-access markers on M2 among densely placed
  cells and about 7,000 hold buffers.
- The design is about twice the planned 50,000 cells, at the smallest
  Gram array (GRAM_ELEMENTS = 2). The multipliers of the lanes and the
  factor pipeline dominate.
- The output carries no slot number (design review S4), and a reciprocal
  can saturate beside an exponent step (S2).
- CI took 2,835 s on its last landing, over its 20-minute aim, because it places
  the full design.
- Route-2 was built by running route.tcl and finish.tcl on route-1's
  clock-tree database, whose inputs differ from the committed ones only
  in SDC comments; `make finish` from a clean checkout, which runs every
  stage, has not been run on the committed flow.

Flat timing across levels does not apply: the block is one flat level.
The SDC sets no clock-path slew limit, so the project has no slew script
of its own; signoff's clocks check judges clock-pin slew.

## Using the repository

| Command | What it does |
|---|---|
| `make test` | Model self-test, vector regeneration check, `signoff run --only lock,design,bench,coverage,mutants`, the four-state simulation and the merged-register proof |
| `make ci-flow` | Synthesis, floorplan, grid, scan-flop swap and placement, with their checks |
| `make finish` | The flow through clock trees, routing, fill and GDS (build/flow/8_final.*) |
| `make eco` | Timing repair on the routed database, then fill and GDS again (build/flow/9_eco.*) |
| `make signoff` | Everything above from a clean checkout, the project's own checks on the final views, and the whole `signoff run` |
| `make test-early` | `signoff run --early` on the placed database |
| `make feed-points` | Writes the supply feed points again and compares them with the committed file |
| `scripts/run_bench.sh` | The ten bench runs in Verilator without signoff |
| `.ci/run` | What CI runs on every landing (`make test`, `make ci-flow`, `make feed-points`, `make test-early`) |

`make signoff` takes several hours and runs outside CI. CI itself took
2,835 s on its last landing, most of it placement, which is over its
20-minute aim.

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
| `scripts/congestion_picture.py` | Routed wire density map from a DEF (doc/img/congestion.png for route-2) |
| `scripts/merged_sign_bits.sh` | Proves that the registers synthesis merges in the substitution MAC have equal next states in the RTL |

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
