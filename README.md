# cholesky_precoder

`cholesky_precoder` is the frequency-interpolated Cholesky precoder of a
massive-MIMO downlink baseband, built as an L-shaped hard macro in ASAP7
for 1.0 GHz. One instance serves 819 subcarriers for 8 layers from 64
antennas. For each anchor tone it forms the regularized Gram matrix of the
channel, factors it and stores the factor in SRAM; for each tone-symbol it
interpolates the factor between the two enclosing anchors and solves for
the precoded layer symbols. The block holds eight SRAM macros (four
256x64 channel banks, four 256x128 factor banks).

![Routed design, run route-4](doc/img/routed.png)

The picture is the routed and filled database of run route-4
(build/busfix/flowE/10_final), written by `scripts/layout_picture.tcl`
at 700 pixels. The four factor banks stand in the north-west arm of the
L, the four channel banks on the south edge of its east half; the
north-east quarter is the notch.

**Status: not signed off.** The current RTL (commit a47a775; the later
commits change only comments in rtl/) is routed as run route-4 and
judged by `signoff run` on its 10_final: SIGNOFF FAIL, with 25 checks
passing and slack, clocks and electrical failing (runs/route_4.rst).
The rtl check, open since the RTL freeze was reopened, passes every
item on this layout; it failed in that run only because its pending row
was left with nothing under it, and the row is removed. Setup misses by
31.8 ps at SS on 19 endpoints, 51 pins exceed the 320 ps slew limit at
SS, and 6 register clock pins exceed 60 ps of slew at TT. The setup
misses come from the clock tree: late branches launch into earlier
gated ones. The flow now balances the tree's branches from timed
arrivals (flow/clock_balance.tcl, after a tree built without the
builder's own latency balancing). Run route-5, route-4's placement with
that tree, reads -30.0 ps at SS after repair at global routing, with no
congestion (route-4 there: -57.4 ps and GRT-0116), and 8,002 hold
buffers against 11,631; it is not routed in detail yet
(runs/route_5.rst).

## Targets and results

The table compares the specification's targets with the latest figures.
All come from the whole `signoff run signoff/cholesky_precoder.toml -D
flow=build/busfix/flowE -D stage=10_final` on run route-4's 10_final
(runs/route_4.rst), the current RTL (commit a47a775) laid out by the
flow of commit 37c8b3e (global routing of commit c9d7c3b kept under
congestion), unless the source column says otherwise. The project's
own checks ran on the same database (`make own-checks`, `make views`;
the scan flush, the four-state simulation and the feed-point comparison
were run again by hand after the scan flush's trace was made faster,
commit 7e93c90, and all three passed).

| Target | Specification | Measured | Source |
|---|---|---|---|
| Clock, core_clk | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV | setup WNS -31.8 ps at SS (19 of 27,511 endpoints, TNS -279.1 ps); +131.3 ps at TT, +174.6 ps at FF | signoff slack, route-4 10_final |
| Hold | met at SS and FF | WNS +10.1 ps at SS, +12.5 ps at TT, +3.2 ps at FF | signoff slack, route-4 10_final |
| Shift mode | setup and hold met at 100 MHz | setup +102.2 ps at SS; hold +3.2 ps at FF | signoff slack, route-4 10_final |
| Slew | 320 ps at SS (Liberty limit) | 51 pins over at SS (13 at TT and FF), worst 378.6 ps | signoff electrical, route-4 10_final |
| Throughput | one tone-symbol every 32 cycles | 32.0000 cycles (bench_tone_symbol_cycles, mean per accepted tone-symbol after the first 16) | bench, test=workload |
| Function | bit-exact to the model | 10 of 10 bench runs pass on the RTL; gate simulation passes on route-4's synthesized and routed netlists | bench; gatesim, route-4 10_final |
| Coverage | 90% of lines and branches | 98.7% of lines, 98.1% of branches | coverage |
| Mutants | 85% of all, 70% of control | 28 of 30, 20 of 20 in control; two survivors that cannot change an output | mutants, runs/function_2.rst |
| Equivalence | final netlist against synthesis and RTL | equiv passes; every item of rtl passes (20 of 40,937 compare points on 20,000 random cycles) | equiv, rtl, route-4 10_final |
| Crossings | every crossing by a listed scheme | passes | crossings |
| Clock tree | port registers within 50 ps of the mean; clock-pin slew 60 ps at TT | port skew 49.0 ps, passes; clock-pin slew 82.9 ps at TT, 6 of 13,294 pins over (factor bank 0's write-data registers) | signoff clocks, route-4 10_final |
| Routing | no marker; signals on M1 to M7 | 0 markers after detailed routing (2 h 45 min at 12 threads), signals on M2 to M7; LVS by connectivity passes | routing, lvs |
| DRC | no judged marker | passes (66,300 markers in 17 rules that stock blocks break too, not judged) | signoff drc |
| Outline | L, box 1.6:1, north-east quarter notched | 326.160 x 204.120 um (66,576 um2 box, 49,932 um2 L) | signoff size; runs/rtl_freeze.rst |
| Utilization of the L | 46% at start | 45.9% from the netlist | check_floorplan, route-3 |
| Cells | about 50,000 | 121,869 placed at the end, 102,522 from synthesis | signoff figures |
| SLVT share | at most 35% of instances | 8.04% | check_slvt |
| Scan | eight chains, balanced within 10% | 8 chains of 1,655 to 1,662 flops, one lockup latch; the floorplan check passes them on 10_final; the scan flush passes (0 of 783 shifted bits wrong) on 10_final's netlist | check_floorplan; scan_flush |
| Static IR drop | 3% per rail | 2.21% (15.4 mV); 81.95 mW in the workload | signoff ir and power |
| Bank bus length | 1.3 x Manhattan | 5 of 8 buses over, worst 4.11 (factor bank 3); eco-4: 6 of 8, worst 4.59 | check_bus_length |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | all written; one Liberty view per corner, each in its own session; the abstract LEF leaves the notch free; check_views passes | make views, scripts/check_views.py |

## What is closed and what is open

Closed:

- Specification, interface, integration notes and the design review
  table (doc/), with every finding tied to a run.
- Bit-exact reference model and vectors. The full RTL passes all ten bench
  runs, coverage and the mutant bar, and gate simulation passes on
  route-4's synthesized and routed netlists.
- RTL freeze at commit a47a775, with the outline it gives; reopened once,
  from 754baff, for the rtl check (runs/rtl_freeze.rst). The rtl check
  now passes every item on a routed layout of the frozen RTL (route-4).
- The flow from committed scripts through synthesis, the L floorplan
  with soft blockages behind the banks' back edges, power grid, scan-flop
  swap with eight stitched chains, placement, clock trees, timing repair
  at both corners and in both modes, the repairs found on earlier routed
  layouts (6_3_fix), global and detailed routing on M2 to M7 to zero
  markers, fill, DEF and GDS, flavour swaps (10_final), and the hand-off
  views (Liberty at each corner, abstract LEF). eco.tcl and
  eco_route.tcl remain for a miss that needs new wires (make eco).
- Sign-off checks that pass on route-4's 10_final: lock, rebuilt, size,
  grid, structure, placement, design, bench, coverage, crossings, equiv,
  macros, lvs, parasitics, corners, gatesim, constrained, exceptions,
  sdc, routing, mutants, power, drc, goals and ir (runs/signoff.csv). The
  kit has no antenna rules, so antenna does not apply.
- Hold at every corner and in both modes, port skew (49.0 ps), static
  IR drop (2.21%) and the SLVT share (8.04%) on route-4.
- On earlier layouts of the RTL of 754baff (eco-4, runs/eco_4.rst) every
  check but rtl passed, with setup +8.4 ps after a routed ECO.

Open:

- Setup at SS on route-4: -31.8 ps on 19 endpoints. The worst path runs
  from lane B's select_a[0], a free register clocked at 583.5 ps, into a
  register behind the largest clock gate, clocked at 430.5 ps. The tree
  balancing now in the flow (route-5) targets exactly this; route-5 is
  at global routing (-30.0 ps after repair there, against -57.4 ps for
  route-4) and needs its detailed route, about three hours.
- Slew at SS on route-4: 51 pins over 320 ps, worst 378.6 ps, on nets
  of lane B's operand select. The flow's own timing on the routed
  database reads the same figures, but no slew repair ran once routes
  replaced the placement estimate, and flavour swaps cannot mend them
  (their drivers are SLVT already). A routed ECO (make eco) would buffer
  them; it routes the whole design again (eco-4: 2 h 20 min).
- Clock-pin slew at TT on route-4: 82.9 ps at six write-data registers
  of factor bank 0 (limit 60 ps).
- The read buses of five of the eight banks exceed 1.3 times their
  Manhattan distance on route-4 (worst 4.11, factor bank 3; eco-4: six,
  worst 4.59 at factor bank 0). Factor bank 0 fell to 1.82. The
  remaining detours come from loads behind the last bank of each row,
  which the soft blockages leave open (62 behind each of factor banks 1
  and 3 after placement).
- The session that makes the flavour swaps (flow/eco_vt.tcl) reads
  setup about 1 ns short after them, while the written database, loaded
  afresh, reads the same setup as sign-off (eco-3: +6.4 ps), so the
  stage picks every setup swap from the timing before any swap and
  prints no slack after the swaps. The cause in the timer's incremental
  update was not found.
- Port skew is judged only on the routed database: an estimate from the
  global routes of route-2's tree was 35 ps off in the mean. On route-4
  the swap step left 62 of 851 port registers more than 45 ps from the
  mean in its own measure; sign-off read 49.0 ps, inside the limit.
- The balanced tree adds 814 buffers and sets every register near the
  latest branch (about 590 ps at SS with placement wires); it balances
  with placement wires, and at global routing the largest branch came
  out 67 ps later than the rest (runs/route_5.rst).
- Most hold buffers left on route-5 (4,315 of 8,002) sit on scan inputs,
  where chains join flops on different clock leaves; stitching each
  chain leaf by leaf was not tried.
- Routing only the nets that an ECO changes stopped with DRT-1231 (a
  pin without an access point, on a net that was not changed) in a
  probe on route-2 and in eco-2, so an ECO routes the whole design
  again.
- The design is about twice the planned 50,000 cells, at the smallest
  Gram array (GRAM_ELEMENTS = 2). The multipliers of the lanes and the
  factor pipeline dominate.
- The output carries no slot number (design review S4), and a reciprocal
  can saturate beside an exponent step (S2).
- CI took 3,035 s on its last landing, over its 20-minute aim, because
  it places the full design; it now runs the flow and the function
  checks at twelve threads, not yet measured in CI.
- Route-4 was built stage by stage from route-3's synthesis in a build
  folder of its own (runs/route_4.rst), with its global-route database
  written by the probe whose commands route.tcl now holds; route-5 took
  route-4's placement. `make signoff` from a clean checkout has not run
  to its end; a whole run takes about six hours of machine time.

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
| `make views` | The hand-off views of 10_final: Liberty at SS and at FF, each in an OpenROAD session of its own, and the abstract LEF clipped to the L (flow/handoff.tcl), then scripts/check_views.py |
| `make signoff` | Everything above from a clean checkout, the hand-off views, the project's own checks on the final views, and the whole `signoff run` |
| `make test-early` | `signoff run --early` on the placed database |
| `make feed-points` | Writes the supply feed points again and compares them with the committed file |
| `scripts/run_bench.sh` | The ten bench runs in Verilator without signoff |
| `.ci/run` | What CI runs on every landing (`make test`, `make ci-flow`, `make feed-points`, `make test-early`) |

`make signoff` takes several hours and runs outside CI. CI itself took
3,035 s on its last landing, most of it placement, which is over its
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
| `scripts/check_views.py` | The hand-off views against each other: LEF pins in both Liberty views, the same arcs, every delay arc at least 5% faster at FF, no obstruction in the notch |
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
