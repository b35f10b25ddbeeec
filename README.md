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
pixels; the rebuild of 2026-12-29 gave the same picture, byte for
byte. The four factor banks stand in the north-west arm of the L, the
four channel banks on the south edge of its east half; the north-east
quarter is the notch.

**Status: not signed off.** Run route-8 lays out the current RTL
(commit 0b8a182) in the box frozen at RTL freeze (327.024 x 204.660 um),
routed to zero markers. It was built from an empty build folder by the
committed flow of commit ef11921 on a new build machine on 2026-12-29,
with the same figures at every stage as its first build
(runs/route_8.rst). `make signoff` on its 10_final ends:

    SIGNOFF OPEN cholesky_precoder (not signed off): 28 passed; open: slack; not applicable: frozen, antenna, levels, faults, record

Every check passes but slack, which misses only the reset-to-port
bounds of 100 ps (core_rst_n to chan_ready 180.1 ps, to sym_out_valid
161.0 ps, to sym_in_ready 123.9 ps at SS). signoff/pending lists that
miss, and the bank read-bus length that the project's own check fails.
The figures below come from that run, made with the files of commit
ef11921.

The committed flow differs from route-8's in one step: every stage that
places cells (placement, the repair before routing, the repair at
global routing and the routed ECO) moves the bank read buses' repeaters
and loads out of the banks' backs (flow/bus_loads.tcl). Its layout, run
route-10, was built from an empty build folder by the flow of commit
3c561a6 on 2026-12-30 to 10_final (runs/route_10.rst). Its bank read
buses pass the project's check at the 3.724 that their miss was first
listed with (worst 1.674), but its 10_final misses hold at FF at one
register input (-14.6 ps in the flow's timing), a hold ECO on it did
not converge in detailed routing, and its sign-off run was stopped
before a verdict. So route-8 stays the layout of record, and the table
gives route-8's figures except where it names route-10.

## Targets and results

The table compares the specification's targets with route-8's figures.
All come from `make THREADS=12 signoff SIGNOFF_FLAGS="-j 14 --record"`
on route-8's rebuilt 10_final (2026-12-29, runs/route_8.rst, section
8), unless the source column says otherwise. The project's own checks
ran in the same command on the same database.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Clock, core_clk | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV | register paths: setup WNS +3.9 ps at SS, +136.3 ps at TT, +192.6 ps at FF; reset-to-port paths miss their 100 ps bound by up to 80.1 ps (pending) | signoff slack, route-8 10_final |
| Hold | met at SS and FF | WNS +21.6 ps at SS, +10.6 ps at TT, +4.2 ps at FF | signoff slack, route-8 10_final |
| Shift mode | setup and hold met at 100 MHz | setup +225.2 ps at SS on register paths; hold +4.2 ps at FF | signoff slack, route-8 10_final |
| Reset to port | 100 ps from the pin at SS | reg_ack 70.6 ps; chan_ready 180.1, sym_out_valid 161.0, sym_in_ready 123.9 ps (pending) | signoff slack, route-8 10_final |
| Slew | 320 ps (Liberty limit) | passes at every corner in both modes (worst 317.0 ps at FF, 308.5 ps at SS) | signoff electrical, route-8 10_final |
| Throughput | one tone-symbol every 32 cycles | 32.0000 cycles (bench_tone_symbol_cycles, mean per accepted tone-symbol after the first 16) | bench, test=workload |
| STATUS lag | 9 core_clk + 12 cfg_clk periods (57 ns) | 43.87 ns worst over the status_resets sweeps | bench, test=status_resets |
| Function | bit-exact to the model | 12 of 12 bench runs (16 items); gate simulation of this bench on route-10's synthesized and 10_final netlists passes (24 of 24 items, `signoff run --only gatesim` on 2026-12-30) | bench, `make test` at ee1fbee; gatesim, route-10 10_final |
| Coverage | 90% of lines and branches | 98.7% of lines, 98.2% of branches | coverage, `make test` at ee1fbee |
| Mutants | 85% of all, 70% of control | 28 of 30 (93.3%), 20 of 20 in control; two survivors (gram_array.v:189 reset stuck at 1, solve_forward.v:133 pc bit 4 stuck at 1); the inverted drain condition at gram_array.v:210, outside the draw, fails test=stalls (runs/function_3.rst) | mutants, `make test` at ee1fbee |
| Equivalence | final netlist against synthesis and RTL | equiv and rtl pass | equiv, rtl, route-8 10_final |
| Crossings | every crossing by a listed scheme | passes | crossings |
| Clock tree | port registers within 50 ps of the mean; clock-pin slew 60 ps at TT | port skew 38.5 ps; clock-pin slew 45.0 ps at TT | signoff clocks, route-8 10_final |
| Routing | no marker; signals on M1 to M7 | 0 markers after detailed routing (1 h 20 min at 12 threads; the ECO's route 1 h 40 min at 9), signals on M2 to M7; LVS by connectivity passes | routing, lvs |
| DRC | no judged marker | passes (65,489 markers in 18 rules that stock blocks break too, not judged) | signoff drc |
| Outline | L, box 1.6:1, north-east quarter notched | 327.024 x 204.660 um, the box of RTL freeze (66,929 um2 box, 50,197 um2 L) | signoff size; check_floorplan |
| Utilization of the L | 46% at start | 45.6% from the netlist | floorplan log, route-8 |
| Cells | about 50,000 | 115,786 placed at the end, 102,297 from synthesis (94,094 logic cells, buffers and ties aside) | signoff figures; check_slvt |
| SLVT share | at most 35% of instances | 5.42% | check_slvt, route-8 |
| Scan | eight chains, balanced within 10% | 8 chains of 1,658 to 1,661 flops; the scan flush passes (0 of 779 shifted bits wrong) on 10_final's netlist | check_floorplan; scan_flush, route-8 |
| Static IR drop | 3% per rail | 1.18% on VDD, 1.29% on VSS (9.05 mV); 82.65 mW in the workload | signoff ir and power |
| Bank bus length | 1.3 x Manhattan | route-8: 5 of 8 buses over, worst 4.419 (factor bank 3's rd_out[111]) (pending); route-10, not signed off: 5 of 8 over, 32 bits, worst 1.674 (factor bank 1's rd_out[55]) | check_bus_length, route-8 10_final; route-10 10_final |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | all written; one Liberty view per corner, each in its own session; the abstract LEF leaves the notch free; check_views passes | make views, scripts/check_views.py |

## What is closed and what is open

Closed:

- Specification, interface, integration notes and the design review
  table (doc/), with every finding tied to a test or a run.
- Bit-exact reference model and vectors, regenerated and compared by
  `make test`. The current RTL passes the twelve bench runs, coverage
  and the mutant bar in `make test` at commit ee1fbee
  (runs/function_3.rst).
- RTL freeze at commit a47a775 with the outline it gave
  (runs/rtl_freeze.rst); the box stays frozen through the RTL mends
  made since.
- The flow from committed scripts through synthesis, the L floorplan
  with soft blockages behind the banks' back edges, power grid, scan-flop
  swap with eight stitched chains, placement, clock trees balanced from
  timed arrivals, timing repair at both corners and in both modes, the
  repairs found on earlier routed layouts (6_3_fix), a clock buffer
  beside each SRAM clock pin ahead of global routing, global and
  detailed routing on M2 to M7 to zero markers, fill, DEF and GDS, the
  routed ECO with its split clock leaves (make eco), the bank read-bus
  loads kept out of the banks' backs at every stage that places cells
  (flow/bus_loads.tcl), flavour swaps in
  timed rounds (10_final), and the hand-off views (Liberty at each
  corner, each in a session of its own, and the abstract LEF).
- Every sign-off item but the reset-to-port bounds passes on route-8's
  10_final, in both modes and at every corner (the table above; the kit
  has no antenna rules, and frozen, levels, faults and record have
  nothing to judge).
- Route-8's layout rebuilds from the files of commit ef11921: it was
  built from an empty build folder twice, on two build machines, with
  the same figures at every stage (runs/route_8.rst), and its stages up
  to 8_final a third time by the flow of commit 5dd4817, again with the
  same figures (run route-9, runs/route_9.rst, section 1). The current
  flow's layout, route-10, was built once, from an empty build folder
  (runs/route_10.rst).
- CI (`.ci/run`) passes with HOME unset: on a fresh clone of commit
  7141173 on 2026-12-30, with nothing else running (2,197 s).

Open:

- The reset-to-port paths of core_rst_n miss their bound of 100 ps
  (interface 4.1): to chan_ready 180.1 ps at SS, to sym_out_valid
  161.0 ps, to sym_in_ready 123.9 ps; cfg_rst_n to reg_ack meets it
  (70.6 ps, interface 4.2). signoff/pending lists the miss under
  output_setup, which also covers the register-to-port paths; those
  pass. core_rst_n enters in the middle of the west edge, and chan_ready
  and sym_out_valid leave 164 and 243 um from it (to their AND gates),
  on the notch's west edge and the south edge. A probe that feeds those
  gates through straight repeater chains of their own, timed with
  placement wires at M7's values, read 119.2 and 147.4 ps at best. Fewer
  stages were faster than shorter wires, so the gates set a floor above
  the bound, and meeting it needs the reset pin nearer the
  ports that it gates, or a bound that follows the distance, both
  interface changes (runs/route_8.rst, section 9). flow/eco_vt.tcl
  judges its swaps without these paths.
- The read buses of five of the eight banks exceed 1.3 times their
  Manhattan distance. On route-8's 10_final, the layout of record, the
  worst is 4.419 (factor bank 3's rd_out[111]; the project's own check,
  listed in signoff/pending), worse than the 3.724 of eco-6 that the
  miss was listed with before: its long bits end at read-multiplexer
  gates behind factor bank 3 and go round the bank
  (runs/route_9.rst, section 2). The flow now keeps those cells out of
  the banks' backs from placement on; on route-10's 10_final the check
  at 3.724 passes (worst 1.674, 32 bits over 1.3 where route-8's
  8_final had 66), and the long bits left run 45 to 110 um from the
  factor banks' pins to the multiplexer below factor bank 3 at 1.5 to
  1.7 times that distance (runs/route_10.rst, section 7). Route-10 is
  not signed off, so the pending figure stays route-8's.
- Route-10's 10_final misses hold at FF at one register input, factor
  bank 0's write-data wdata[82] scan input (-14.6 ps in the flow's
  timing; register setup +0.75 ps at SS), which the flavour swaps
  cannot mend. eco/eco_hold.tcl, which puts a buffer in front of such
  an input and routes only the changed nets, ran twice on route-10's
  10_final as a make stage of its own (11_hold, not committed); as
  committed at 2aebbc1 it runs by hand, outside the flow and CI, as its
  header says. Both times the
  detailed router counted hundreds of markers (765 after its first
  pass) on a layout whose route had ended with none, and was stopped.
  The cause was not read (runs/route_10.rst, section 6). Route-10's
  sign-off run was stopped before a verdict, to free memory for that
  route.
- Register paths pass setup with 3.9 ps at SS and hold with 4.2 ps at
  FF: the routed ECO's second route takes back much of its repair's
  estimate, and the flavour swaps make up the rest (runs/route_8.rst,
  sections 5 and 6).
- Global routing puts clock nets on M2 and M3 although the clock
  layers are M4 to M7; the cause was not found. The clock buffers beside
  the SRAM clock pins remove the worst case, and the routed ECO splits
  the clock leaves that are still slow (runs/route_8.rst, section 2).
- The balanced tree sets every register near the latest branch and
  adds about 800 buffers (route-5: 814, about 590 ps of insertion at SS
  with placement wires). Most hold buffers sit on scan inputs, where
  chains join flops on different clock leaves (route-5: 4,315 of
  8,002); stitching each chain leaf by leaf was not tried.
- Routing only the nets that an ECO changes stops with DRT-1231 (a pin
  without an access point, on a net that was not changed), so the
  routed ECO routes the whole design again (1 h 40 min at 9 threads).
  eco/eco_2.tcl, which tried it, is not part of the flow.
- The flavour-swap session's own last slack reading after the swaps is
  about 1.3 ns short at SS, while a fresh session on the written
  database and sign-off read the register paths as passing. The stage
  undoes a round that leaves setup more than 1 ps worse, which guards
  against the misreading; its cause was not found.
- The design is about twice the planned 50,000 cells, at the smallest
  Gram array (GRAM_ELEMENTS = 2). The multipliers of the lanes and the
  factor pipeline dominate.
- The output carries no slot number (design review S4), and a reciprocal
  can saturate beside an exponent step (S2).
- CI takes about half an hour, over its 20-minute aim: 2,197 s on a
  fresh clone of commit 7141173, most of it the flow's timing-driven
  global placement, whose resizer pass walks every pin in its first
  round (runs/place_profile.rst). A placement that CI alone runs would
  not test the flow's own, so neither was changed.

Flat timing across levels does not apply: the block is one flat level.
The SDC sets no clock-path slew limit, so the project has no slew script
of its own; signoff's clocks check judges clock-pin slew.

## Using the repository

| Command | What it does |
|---|---|
| `make test` | Model self-test, vector regeneration check, `signoff run --only lock,design,bench,coverage,mutants`, the four-state simulation and the merged-register proof |
| `make ci-flow` | Synthesis, floorplan, grid, scan-flop swap and placement, with their checks |
| `make finish` | The flow through clock trees, the repairs found on routed layouts (6_3_fix: flow/eco.tcl with ECO_AT=cts), global routing and repair (7_1_groute), detailed routing (7_route), fill and GDS (build/flow/8_final.*) |
| `make eco` | Repair on the routed database (9_1_eco: flow/eco_routed.tcl, which runs flow/eco.tcl with ECO_AT=routed and then splits clock leaves still over the clock-pin slew limit and moves the bank read buses' repeaters and loads out of the banks' backs with flow/bus_loads.tcl), then routing of the whole design again, fill and GDS (build/flow/9_eco.*) |
| `make final` | Threshold-flavour swaps on the routed ECO's database (VT_FROM=9_eco, the default; VT_FROM=8_final swaps on the first route instead): setup in up to four timed rounds, a clock-skew step, then hold, slew, clock-pin slew and port skew, with no wire changed; DEF, netlist and GDS (build/flow/10_final.*) |
| `make views` | The hand-off views of 10_final: Liberty at SS and at FF, each in an OpenROAD session of its own, and the abstract LEF clipped to the L (flow/handoff.tcl), in build/flow/handoff, then scripts/check_views.py |
| `make signoff` | Everything above from a clean checkout, the hand-off views, the project's own checks on the final views, and the whole `signoff run`; SIGNOFF_FLAGS passes arguments to the run (such as `-j 12 --record`) |
| `make test-early` | `signoff run --early` on the placed database |
| `make feed-points` | Writes the supply feed points again and compares them with the committed file |
| `scripts/run_bench.sh` | The twelve bench runs in Verilator without signoff |
| `.ci/run` | What CI runs on every landing (`make test`, `make ci-flow`, `make feed-points`, `make test-early`) |

`make signoff` runs outside CI. From an empty build folder, route-10
took 2 h 15 min to 8_final and 1 h 33 min more to 10_final on
2026-12-30 at 14 threads (15 cores, 47 GB; detailed routing twice,
1 h 10 min and 1 h 20 min with extraction, runs/route_10.rst); on
route-8's rebuild the sign-off run with the views and own checks took
40 minutes (runs/route_8.rst, section 8). CI itself took 2,197 s on
commit 7141173, most of it timing-driven global placement, which is over
its 20-minute aim (see Open).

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
| `scripts/check_bus_length.tcl` | Each bank read bus's routed length against 1.3 times its Manhattan distance (BUS_LIMIT sets another ratio; BUS_BITS=1, which `make own-checks` sets, lists every bit with its farthest load) |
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
| `eco/` | ECO scripts that are not part of the flow, each naming the commit and run at which it ran |
| `runs/` | Run table and records |
