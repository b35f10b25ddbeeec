# cholesky_precoder

`cholesky_precoder` is the frequency-interpolated Cholesky precoder of a
massive-MIMO downlink baseband, built as an L-shaped hard macro in ASAP7
for 1.0 GHz. One instance serves 819 subcarriers for 8 layers from 64
antennas. For each anchor tone it forms the regularized Gram matrix of the
channel, factors it and stores the factor in SRAM; for each tone-symbol it
interpolates the factor between the two enclosing anchors and solves for
the precoded layer symbols. The block holds eight SRAM macros (four
256x64 channel banks, four 256x128 factor banks).

![Routed design, run eco-4](doc/img/routed.png)

The picture is the routed and filled database of run eco-4
(build/flow5/10_final), written by `scripts/layout_picture.tcl` at 700
pixels. The four factor banks stand in the north-west arm of the L, the
four channel banks on the south edge of its east half; the north-east
quarter is the notch.

**Status: not signed off.** The RTL passes its testbench, coverage and
mutants. It was changed after the freeze, for sign-off's rtl check
(runs/rtl_freeze.rst): commit 0bc4111 keeps no register that synthesis
merges or moves into a ROM, and commit a47a775 shortens the
interpolation lanes' first blend stage, which the first change had
slowed. The last judged layout, run eco-4 (build/flow5/10_final), was
built from the RTL before those changes (commit 754baff): every sign-off
check but rtl passed on it. No layout of the current RTL is routed yet.
Route-3 took it through global routing from an empty build folder and
stopped there with setup at -125.8 ps, from a clock leaf behind factor
bank 0 (runs/route_3.rst). Route-4 adds soft blockages behind the
banks' back edges, which keep that leaf and the read-bus loads out of
the strip. It reached global routing: after repair there, setup read
-57.4 ps at SS (21 endpoints, the worst in the Gram array), but the
global route after the repairs ended in congestion (GRT-0116), so it
wrote no database (runs/route_4.rst). The flow now routes once in detail:
the repairs that the ECO stage found on routed layouts run ahead of
routing, and only flavour swaps, which change no wire, follow the route.

## Targets and results

The table compares the specification's targets with the latest figures.
Function figures (bench, coverage, mutants) come from `signoff run
--only lock,design,bench,coverage,mutants` on the current RTL (commit
a47a775; the later commits change only comments in rtl/). Layout
figures come from run eco-4 (runs/eco_4.rst), the last judged layout:
route-2's routed database (runs/route_2.rst) taken through flow/eco.tcl
and flow/eco_route.tcl of commit d35a9be (9_eco), then through
flow/eco_vt.tcl of commit f4bcc77 (10_final), judged by `signoff run
signoff/cholesky_precoder.toml -D flow=build/flow5 -D stage=10_final`
(whole run). Those layouts were built from the RTL of commit 754baff,
before the current RTL; the outline row is the current RTL's.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Clock, core_clk | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV | setup WNS +8.4 ps | signoff slack, eco-4 10_final |
| Hold | met at SS and FF | WNS +6.8 ps at FF, +13.5 ps at TT, +11.0 ps at SS | signoff slack, eco-4 10_final |
| Shift mode | setup and hold met at 100 MHz | setup met (+72.6 ps at SS); hold +6.8 ps at FF | signoff slack, eco-4 10_final |
| Slew | 320 ps at SS (Liberty limit) | worst 310.3 ps | signoff electrical, eco-4 10_final |
| Throughput | one tone-symbol every 32 cycles | 32.0000 cycles (bench_tone_symbol_cycles, mean per accepted tone-symbol after the first 16) | bench, test=workload |
| Function | bit-exact to the model | 10 of 10 bench runs pass on the current RTL; gate simulation passed on eco-4's synthesized and routed netlists (RTL of 754baff) | bench; gatesim, eco-4 10_final |
| Coverage | 90% of lines and branches | 98.7% of lines, 98.1% of branches | coverage, current RTL |
| Mutants | 85% of all, 70% of control | 28 of 30, 20 of 20 in control; two survivors that cannot change an output | mutants, runs/function_2.rst |
| Equivalence | final netlist against synthesis and RTL | equiv passes; rtl open (see below) | equiv, rtl |
| Crossings | every crossing by a listed scheme | passes | crossings, eco-4 10_final |
| Clock tree | port registers within 50 ps of the mean; clock-pin slew 60 ps at TT | port skew 48.6 ps at SS, 34.8 ps at TT, 35.9 ps at FF; clock-pin slew 59.0 ps at TT | signoff clocks, eco-4 10_final |
| Routing | no marker; signals on M1 to M7 | 0 markers after 8 detailed passes, signals on M2 to M7; LVS by connectivity passes | routing, lvs, eco-4 10_final |
| DRC | no judged marker | passes, 258 rules run (route-2: 162 V1.S.3) | signoff drc, eco-4 10_final |
| Outline | L, box 1.6:1, north-east quarter notched | 326.160 x 204.120 um (66,576 um2 box, 49,932 um2 L) for the current RTL; eco-4: 327.024 x 204.66 um | runs/rtl_freeze.rst |
| Utilization of the L | 46% at start | 45.9% from the netlist (current RTL) | check_floorplan, route-3 |
| Cells | about 50,000 | 118,102 placed after the ECO (100,578 placed before the tree) | check_slvt, eco-4 10_final |
| SLVT share | at most 35% of instances | 6.70% | check_slvt, eco-4 10_final |
| Scan | eight chains, balanced within 10% | 8 chains of 1,654 to 1,661 flops, one lockup latch; on 10_final the chains pass the floorplan check; the scan flush passes (0 of 783 bits wrong) on the netlist of eco-4's first 10_final, which differs only in four clock cells' flavours | check_floorplan, eco-4 10_final; scan_flush, eco-4 build/flow4 |
| Static IR drop | 3% per rail | VDD 1.73%, VSS 1.84%; 81.8 mW in the workload | signoff ir and power, eco-4 10_final |
| Bank bus length | 1.3 x Manhattan | 6 of 8 buses over, worst 4.59 (factor bank 0) | check_bus_length, eco-4 10_final |

## What is closed and what is open

Closed:

- Specification, interface, integration notes and the design review
  table (doc/), with every finding tied to a run.
- Bit-exact reference model and vectors. The full RTL passes all ten bench
  runs, coverage and the mutant bar. Gate simulation passed every run on
  eco-4's synthesized and routed netlists (RTL of 754baff); it has not
  run on a netlist of the current RTL.
- RTL freeze at commit a47a775, with the outline it gives; reopened once,
  from 754baff, for the rtl check (runs/rtl_freeze.rst).
- The flow from committed scripts through synthesis, the L floorplan,
  power grid, scan-flop swap with eight stitched chains, placement, clock
  trees, timing repair at both corners and in both modes, global and
  detailed routing on M2 to M7 to zero markers, fill, DEF and GDS, and
  the ECO stages on the routed database (eco-4). The flow now runs the
  ECO's repairs ahead of routing (6_3_fix) and flavour swaps after one
  detailed route (10_final); eco.tcl and eco_route.tcl remain for a miss
  that needs new wires.
- Sign-off checks that passed on the routed layout of eco-4 (10_final,
  RTL of 754baff):
  clocks, slack, electrical, lock, design, bench, coverage, mutants, gatesim,
  equiv, structure, crossings, size, placement, macros, grid, routing,
  lvs, corners, parasitics, sdc, constrained, exceptions, power, goals,
  ir and drc (runs/signoff.csv).
  The kit has no antenna rules, so antenna does not apply.
- Static IR drop: pdngen left the VSS rail between the last strap end
  and the factor banks' halo joined only beyond the banks' span (6.56%
  on route-2). flow/rail_vias.tcl extends those 16 straps.
- The deck's V1.S.3 markers: every one paired a supply via1 with a
  signal cut beside the rail, both without an M2 end-cap. The supply
  via1 landings are now extended on M2 (flow/rail_vias.tcl).
- The tie cell that drove 91 constant inputs: each load has its own tie
  cell after the ECO.
- Setup at SS (+8.4 ps) and hold at every corner (+6.8 ps at FF), after
  eco-1's hold fault (clock drivers moved into the factor banks'
  outline) was undone by running the corrected eco.tcl on route-2 again;
  the last small margins are mended by flavour swaps (flow/eco_vt.tcl).
- Slew at SS: the last pin over the limit was mended by a flavour swap
  of its driver (310.3 ps worst in eco-4).
- Port skew: eco.tcl now measures port registers against the mean of
  all the clock's registers, as sign-off does, delays those more than
  38 ps early and speeds up the clock cells above those more than 38 ps
  late (48.6 ps worst, early, at SS).
- Clock-pin slew: leaf clock drivers with far registers move to the
  centre of their loads in eco.tcl, and drivers still over 60 ps at SS
  take the SL flavour in eco_vt.tcl (59.0 ps worst at TT).

Open:

- The session that makes the flavour swaps (flow/eco_vt.tcl) reads
  setup about 1 ns short after them, while the written database, loaded
  afresh, reads the same setup as sign-off (eco-3: +6.4 ps), so the
  stage picks every setup swap from the timing before any swap. The cause in the timer's
  incremental update was not found, so the stage prints no slack after
  the swaps.
- Port skew at SS has 1.4 ps left on the early side: the clock-pin
  step of eco_vt.tcl also swaps drivers of clock-gate pins, which the
  limit does not cover (delaybuf_18_core_clk), and that clocks the
  ingest registers under it earlier (runs/eco_4.rst).
- The scan flush ran on the netlist of eco-4's first 10_final, which
  differs from the judged one only in four clock cells' flavours.
- The read buses of six of the eight banks exceed 1.3 times their
  Manhattan distance on eco-4 (worst 4.59, factor bank 0). The placer
  puts read-bus loads behind the banks, across the macro from their pins
  (route-3's placement: 221 and 224 of the 256 loads of factor banks 0
  and 2, 39 and 28 of the 48 of channel banks 0 and 2), where the route
  must go round the macro. The floorplan now puts a soft blockage behind
  each bank's back edge, out to the next bank or to the row's start.
  On route-4's placement no load lies behind factor banks 0 and 2 or
  channel banks 1 to 3, 10 lie behind channel bank 0 and 62 behind
  each of factor banks 1 and 3. Route-4 is not routed yet, so
  check_bus_length has not run on it.
- rtl: on eco-4, 384 of 13,487 registers of the netlist differ from the
  RTL of 754baff from matching random states, because synthesis merged
  equal registers and moved a register into the weight table's read
  port. The current RTL keeps none of those registers, and the rtl
  check passed on its own synthesis and floorplan (commit 0bc4111), but
  no layout of it is routed yet (route-3, route-4 above), so the item
  stays open.
- Clock skew that only global routing shows: on route-3 a leaf behind
  factor bank 0 read 601 ps with placement wires and 722 ps at global
  route, against about 480 ps at the registers it feeds, and setup
  repair at global route stopped at -125.8 ps. A step that moved such
  leaves up the tree made it worse and was taken out (runs/route_3.rst).
- Port skew is judged only on the routed database: an estimate from the
  global routes of route-2's tree was 35 ps off in the mean. The flavour
  swaps after the route mend registers more than 45 ps out; a larger
  miss needs the routed ECO (make eco).
- Routing only the nets that an ECO changes stopped with DRT-1231 (a
  pin without an access point, on a net that was not changed) in a
  probe on route-2 and in eco-2, so an ECO routes the whole design
  again (eco-4: 2 h 20 min at 13 threads, 33 GB).
- The design is about twice the planned 50,000 cells, at the smallest
  Gram array (GRAM_ELEMENTS = 2). The multipliers of the lanes and the
  factor pipeline dominate.
- The output carries no slot number (design review S4), and a reciprocal
  can saturate beside an exponent step (S2).
- CI took 3,331 s on its last landing, over its 20-minute aim, because it
  places the full design.
- Route-2 was built by running route.tcl and finish.tcl on route-1's
  clock-tree database, whose inputs differ from the committed ones only
  in SDC comments, and eco-4 by running the ECO stages of commits d35a9be
  and f4bcc77 on route-2, in build folders of their own (runs/eco_4.rst).
  Since then pdn.tcl joins the rails and caps the via1 landings from the
  start, and the flow routes once in detail. `make signoff` from a clean
  checkout has not run to its end: route-3 and route-4 ran its stages
  from empty build folders only as far as global routing, and a whole
  run takes about six hours of machine time.

Flat timing across levels does not apply: the block is one flat level.
The SDC sets no clock-path slew limit, so the project has no slew script
of its own; signoff's clocks check judges clock-pin slew.

## Using the repository

| Command | What it does |
|---|---|
| `make test` | Model self-test, vector regeneration check, `signoff run --only lock,design,bench,coverage,mutants`, the four-state simulation and the merged-register proof |
| `make ci-flow` | Synthesis, floorplan, grid, scan-flop swap and placement, with their checks |
| `make finish` | The flow through clock trees, the repairs found on routed layouts (6_3_fix: flow/eco.tcl with ECO_AT=cts), global routing and repair (7_1_groute), detailed routing (7_route), fill and GDS (build/flow/8_final.*) |
| `make final` | Threshold-flavour swaps on the routed database for the last setup, hold, slew, clock-pin slew and port-skew misses, with no wire changed, then DEF, netlist and GDS (build/flow/10_final.*) |
| `make eco` | Only where a miss needs new wires: repair on the routed database (9_1_eco: flow/eco.tcl with ECO_AT=routed), then routing, fill and GDS again (build/flow/9_eco.*); `make final VT_FROM=9_eco` then swaps on that |
| `make signoff` | Everything above from a clean checkout, the project's own checks on the final views, and the whole `signoff run` |
| `make test-early` | `signoff run --early` on the placed database |
| `make feed-points` | Writes the supply feed points again and compares them with the committed file |
| `scripts/run_bench.sh` | The ten bench runs in Verilator without signoff |
| `.ci/run` | What CI runs on every landing (`make test`, `make ci-flow`, `make feed-points`, `make test-early`) |

`make signoff` takes several hours and runs outside CI. CI itself took
3,288 s on its last landing, most of it placement, which is over its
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
| `scripts/merged_sign_bits.sh` | Proves that the tree bits the substitution MAC drops before its registers equal the sign bit it keeps |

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
