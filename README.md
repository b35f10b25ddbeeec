# cholesky_precoder

`cholesky_precoder` is the frequency-interpolated Cholesky precoder of a
massive-MIMO downlink baseband, built as an L-shaped hard macro in ASAP7
for 1.0 GHz. One instance serves 819 subcarriers for 8 layers from 64
antennas. For each anchor tone it forms the regularized Gram matrix of the
channel, factors it and stores the factor in SRAM; for each tone-symbol it
interpolates the factor between the two enclosing anchors and solves for
the precoded layer symbols. The block holds eight SRAM macros (four
256x64 channel banks, four 256x128 factor banks).

![Routed design, run route-8](doc/img/routed.png)

The picture is the routed and filled database of run route-8 (10_final
of its build folder), written by `scripts/layout_picture.tcl` at 700
pixels. The four factor banks stand in the north-west arm of the L, the
four channel banks on the south edge of its east half; the north-east
quarter is the notch.

**Status: not signed off.** Run route-8 lays out the current RTL
(commit 0b8a182: status rounds whenever the status handshake is idle,
on top of the mended enables at a mid-slot first beat and the reset
pins gating the ports) in the box frozen at RTL freeze (327.024 x
204.660 um), from an empty build folder, routed to zero markers
(runs/route_8.rst). Its sign-off misses the reset-to-port bounds of
100 ps (core_rst_n to chan_ready 180.1 ps, to sym_out_valid 161.0 ps,
to sym_in_ready 123.9 ps at SS), which signoff/pending lists with the
bus-length miss. A first sign-off run on route-8's 10_final also failed
electrical on 9 inputs at FF (321.9 ps against 320 ps); the flavour
swaps now mend that net (commit 2ab2724), and the sign-off run
of the mended 10_final had not ended when this was written. The table
below gives eco-6's figures (the RTL of commit a47a775 at the
box then derived, 326.160 x 204.120 um), which are not those of the
current RTL or outline.

## Targets and results

The table compares the specification's targets with the latest figures.
All come from `make THREADS=10 signoff SIGNOFF_FLAGS="-j 12 --record"`
with the flow of commit 3006d0b on run eco-6's 10_final (runs/eco_6.rst,
section 7; the same command with the flow of b688c24 gave every item
the same), unless the source column says otherwise. The project's own
checks ran in the same command on the same database.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Clock, core_clk | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV | setup WNS +3.5 ps at SS; +112.5 ps at TT, +154.7 ps at FF | signoff slack, eco-6 10_final |
| Hold | met at SS and FF | WNS +9.4 ps at SS, +15.3 ps at TT, +6.4 ps at FF | signoff slack, eco-6 10_final |
| Shift mode | setup and hold met at 100 MHz | setup +80.7 ps at SS (a port path); hold +6.4 ps at FF | signoff slack, eco-6 10_final |
| Slew | 320 ps at SS (Liberty limit) | passes at every corner in both modes (worst 304.6 ps at SS) | signoff electrical, eco-6 10_final |
| Throughput | one tone-symbol every 32 cycles | 32.0000 cycles (bench_tone_symbol_cycles, mean per accepted tone-symbol after the first 16) | bench, test=workload |
| Function | bit-exact to the model | eco-6: 10 of 10 bench runs on its RTL, gate simulation on its synthesized and final netlists (20 of 20); the current RTL passes all twelve runs in Verilator (scripts/run_bench.sh, not a sign-off run) | bench; gatesim, eco-6 10_final |
| Coverage | 90% of lines and branches | 98.7% of lines, 98.1% of branches | coverage |
| Mutants | 85% of all, 70% of control | 28 of 30, 20 of 20 in control; two survivors that cannot change an output | mutants, runs/function_2.rst |
| Equivalence | final netlist against synthesis and RTL | equiv passes; rtl passes (13,390 of 13,410 registers' next states proved, 0 differences in 64 random runs of 20,000 cycles) | equiv, rtl, eco-6 10_final |
| Crossings | every crossing by a listed scheme | passes | crossings |
| Clock tree | port registers within 50 ps of the mean; clock-pin slew 60 ps at TT | port skew 35.6 ps at SS; clock-pin slew 50.4 ps at TT (factors.bank[0].macro.wdata[34]), no pin over | signoff clocks, eco-6 10_final |
| Routing | no marker; signals on M1 to M7 | 0 markers after detailed routing (route-5: 1 h 12 min at 12 threads; eco-6's second route: 1 h 18 min at 10 threads), signals on M2 to M7; LVS by connectivity passes | routing, lvs |
| DRC | no judged marker | passes (66,330 markers in 17 rules that stock blocks break too, not judged) | signoff drc |
| Outline | L, box 1.6:1, north-east quarter notched | 326.160 x 204.120 um (66,576 um2 box, 49,932 um2 L) | signoff size; runs/rtl_freeze.rst |
| Utilization of the L | 46% at start | 45.9% from the netlist | check_floorplan, eco-6 |
| Cells | about 50,000 | 116,463 placed at the end, 102,522 from synthesis (94,284 logic cells, buffers and ties aside) | signoff figures and size |
| SLVT share | at most 35% of instances | 6.25% | check_slvt, eco-6 |
| Scan | eight chains, balanced within 10% | 8 chains of 1,655 to 1,662 flops, one lockup latch; the floorplan check passes them on 10_final; the scan flush passes (0 of 783 shifted bits wrong) on 10_final's netlist | check_floorplan; scan_flush, eco-6 |
| Static IR drop | 3% per rail | 2.54% on VDD, 2.56% on VSS (17.9 mV); 82.81 mW in the workload | signoff ir and power |
| Bank bus length | 1.3 x Manhattan | 5 of 8 buses over, worst 3.724 (factor bank 3's rd_out[25]); eco-5: 5 of 8, worst 3.758 | check_bus_length, eco-6 |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | all written; one Liberty view per corner, each in its own session; the abstract LEF leaves the notch free; check_views passes | make views, scripts/check_views.py |

## What is closed and what is open

Closed:

- Specification, interface, integration notes and the design review
  table (doc/), with every finding tied to a run.
- Bit-exact reference model and vectors. The current RTL passes all
  twelve bench runs; `signoff run --only lock,design,bench,coverage,mutants`
  passed on commit 3d72ba4 (bench 16 items, coverage, mutants with two
  survivors: gram_array.v:189 reset stuck at 1, solve_forward.v:133 pc
  bit 4 stuck at 1); eco-6's RTL passed the ten bench runs then listed, coverage and the mutant bar, and gate simulation passes on
  eco-6's synthesized and final netlists.
- RTL freeze at commit a47a775, with the outline it gives; reopened once,
  from 754baff, for the rtl check (runs/rtl_freeze.rst). The rtl check
  passes every item on eco-6's 10_final.
- The flow from committed scripts through synthesis, the L floorplan
  with soft blockages behind the banks' back edges, power grid, scan-flop
  swap with eight stitched chains, placement, clock trees balanced from
  timed arrivals, timing repair at both corners and in both modes, the
  repairs found on earlier routed layouts (6_3_fix), global and detailed
  routing on M2 to M7 to zero markers, fill, DEF and GDS, the routed ECO
  with its split clock leaves (make eco), flavour swaps in timed rounds
  with a clock-skew step (10_final), and the hand-off views (Liberty at
  each corner, abstract LEF).
- Sign-off: every check of `signoff run` passes on eco-6's 10_final
  (SIGNOFF PASS, 29 checks; the kit has no antenna rules, and frozen,
  levels, faults and record have nothing to judge), in both modes and at
  every corner: setup +3.5 ps at SS, hold +6.4 ps at FF, clock-pin slew
  50.4 ps at TT, port skew 35.6 ps, IR drop 2.56% (runs/eco_6.rst,
  runs/signoff.csv).
- A rebuild from an empty build folder: on 2026-12-27 every stage of
  route-5 was built by `make` from the committed files (synthesis to
  10_final, identical figures to the earlier route-5 at every stage it
  had reached). Eco-6 started from that build's 8_final. Rebuild-6 then
  built the whole signed-off flow from an empty folder on a new build
  machine (`make THREADS=12 finish`, `make THREADS=10 eco` and `final`):
  the same slack at every stage, the same detailed-routing markers pass
  by pass, the same swaps, 9_eco run whole, and the own checks and the
  whole sign-off run as eco-6's (runs/rebuild_6.rst).

Open:

- The reset-to-port paths are bounded at 100 ps (interface 4.1 and
  4.2). On route-8, core_rst_n to chan_ready takes 180.1 ps at SS, to
  sym_out_valid 161.0 ps and to sym_in_ready 123.9 ps; cfg_rst_n to
  reg_ack meets it (70.6 ps). The pins of chan_ready and sym_out_valid
  lie about 170 and 265 um from core_rst_n, and the AND gate that drives
  each port load takes 64 ps of it on its own. signoff/pending lists the
  miss under output_setup, which also covers the register-to-port
  paths; those pass. flow/eco_vt.tcl judges its swaps without these
  paths, which would otherwise hide every register path.
- Global routing puts clock nets on M2 and M3 although the clock layers
  are M4 to M7: on route-7's 6_3_fix the clock nets' guides held
  6,750 um of M2 and 10,078 um of M3 against 15,978 um of M4. The cause
  was not found. The SRAM clock buffers of route.tcl remove the worst
  case (runs/route_8.rst), and the routed ECO splits the write-data
  clock leaves that are still slow.
- The read buses of five of the eight banks exceed 1.3 times their
  Manhattan distance on route-8 (worst 4.419, factor bank 3's
  rd_out[111]; the project's own check, not a sign-off item). On
  eco-6 the worst was 3.724, with 61 bits over, 56 of them of the four
  factor banks; for 41 of the 61 the farthest load stood 0 to 10 um
  east of factor bank 3's back edge (x = 130 um),
  mostly AO21 cells of the read multiplexers, which the routes reach
  around the macro from pins on its west edge (factor banks 2 and 3
  alike). The soft blockages behind the banks leave that strip open. Route-6 blocked the factor row's last back: placement
  came out 40 ps worse and global routing worse than route-5's, with a
  hold miss at FF and slew misses on clock-balancing chains, so it was
  not routed (runs/route_6.rst). Eco-7 instead moved the read buses'
  repeaters and loads out of the banks' backs in the routed ECO
  (eco/bus_loads.tcl, which ran in `make eco BUS_LOADS=1` at commit
  11ac738 and is not part of the flow now; 251 cells, at most 8.7 um
  each): at its 9_eco 31 bits were over, worst 1.936 (factor bank
  2's rd_out[2]), with setup before the swaps as eco-6's (-24.4 ps at
  SS against -25.1). The factor banks' remaining bits end just below
  the factor row, reached by routes that leave the pin channel to find
  free M4 tracks; channel bank 2's are short bits whose ratio pin
  access sets. Eco-7's swaps and sign-off were not run: its build
  folder was lost with the build machine (runs/eco_7.rst).
- Register paths pass setup with 3.9 ps at SS on route-8. On eco-6
  the worst path was launched 117 ps after it was captured, behind six
  balancing buffers, and the second route of each routed ECO took back
  most of the repair's estimate; the flavour swaps made up the rest
  (runs/eco_6.rst, runs/route_8.rst).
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
  again (1 h 18 min at 10 threads on eco-6).
- Eco-3 saw the flavour-swap session read setup about 1 ns short after
  swaps; with the OpenROAD installed now, a probe on eco-5 read the
  same slack in the session and from the written database, and the
  stage times the design after each round. The round that leaves setup
  more than 1 ps worse is undone, which guards against a misreading,
  but the eco-3 fault itself was not explained. On route-8 the swap
  session's last reading was -1,273.5 ps at SS again, while a fresh
  session on the written database read the register paths at +3.9 ps,
  as sign-off did.
- The design is about twice the planned 50,000 cells, at the smallest
  Gram array (GRAM_ELEMENTS = 2). The multipliers of the lanes and the
  factor pipeline dominate.
- The output carries no slot number (design review S4), and a reciprocal
  can saturate beside an exponent step (S2).
- CI took 2,255 s (`.ci/run` on a fresh clone of commit f709cb3 with
  HOME unset, 2026-12-27; it passed), over its 20-minute aim. By the
  dates of its logs, `make test` took about 3.5 minutes, synthesis 4,
  floorplan, grid and scan swap 1.5, placement 26.7 and the checks and
  the early sign-off run 2. A profile of the placement stage alone (the
  same flow/place.tcl on eco-6's 4_scan at 8 threads, each command
  timed) spent 24.5 minutes in global placement. Most of it went to the
  resizer's buffering pass in the first timing-driven round, which
  walks 94,894 pins: it was at 75,200 pins 13.4 minutes into the stage
  and ended after about 22; the second round and the rest of global
  placement took 2.5 minutes, and port buffering, repair, legalization
  and the gates 1.5 (runs/place_profile.rst). The aim cannot be met
  while CI places the full design with the flow's timing-driven
  placement, and a placement that CI alone runs would no longer test
  the flow's own, so neither was changed. `.ci/run` passed again on a
  fresh clone of commit 11ac738 with HOME unset, in 2,047 s at low
  priority beside rebuild-6's first stages (not a measure of CI time).

Flat timing across levels does not apply: the block is one flat level.
The SDC sets no clock-path slew limit, so the project has no slew script
of its own; signoff's clocks check judges clock-pin slew.

## Using the repository

| Command | What it does |
|---|---|
| `make test` | Model self-test, vector regeneration check, `signoff run --only lock,design,bench,coverage,mutants`, the four-state simulation and the merged-register proof |
| `make ci-flow` | Synthesis, floorplan, grid, scan-flop swap and placement, with their checks |
| `make finish` | The flow through clock trees, the repairs found on routed layouts (6_3_fix: flow/eco.tcl with ECO_AT=cts), global routing and repair (7_1_groute), detailed routing (7_route), fill and GDS (build/flow/8_final.*) |
| `make eco` | Repair on the routed database (9_1_eco: flow/eco_routed.tcl, which runs flow/eco.tcl with ECO_AT=routed and then splits clock leaves still over the clock-pin slew limit), then routing of the whole design again, fill and GDS (build/flow/9_eco.*) |
| `make final` | Threshold-flavour swaps on the routed ECO's database (VT_FROM=9_eco, the default; VT_FROM=8_final swaps on the first route instead): setup in up to four timed rounds, a clock-skew step, then hold, slew, clock-pin slew and port skew, with no wire changed; DEF, netlist and GDS (build/flow/10_final.*) |
| `make views` | The hand-off views of 10_final: Liberty at SS and at FF, each in an OpenROAD session of its own, and the abstract LEF clipped to the L (flow/handoff.tcl), in build/flow/handoff, then scripts/check_views.py |
| `make signoff` | Everything above from a clean checkout, the hand-off views, the project's own checks on the final views, and the whole `signoff run`; SIGNOFF_FLAGS passes arguments to the run (such as `-j 12 --record`) |
| `make test-early` | `signoff run --early` on the placed database |
| `make feed-points` | Writes the supply feed points again and compares them with the committed file |
| `scripts/run_bench.sh` | The twelve bench runs in Verilator without signoff |
| `.ci/run` | What CI runs on every landing (`make test`, `make ci-flow`, `make feed-points`, `make test-early`) |

`make signoff` runs outside CI. From an empty build folder, rebuild-6
took three hours to 8_final and 1 h 51 min more to 10_final on
2026-12-27 and 28 (15 cores, 47 GB; detailed routing twice, 1 h 31 min
and 1 h 29 min), and the sign-off run took 44 minutes (rebuild-6, runs/rebuild_6.rst). CI itself took
2,255 s on commit f709cb3, most of it timing-driven global placement,
which is over its 20-minute aim (see Open).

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
| `scripts/congestion_picture.py` | Routed wire density map from a DEF (doc/img/congestion.png for eco-6's 10_final: 2,013 tiles of 5 um, worst 41.0% of tracks, none above 70%) |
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
