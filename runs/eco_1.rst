..
   ------------------------------------------------------------------
   eco_1.rst : ECO on the routed layout of route-2
   ------------------------------------------------------------------

==========================================
Run eco-1: repair of route-2 and new route
==========================================

Eco-1 took the routed and filled database of run route-2
(build/flow2/8_final) through the two ECO stages of commit d411e20,
with the environment that the Makefile sets::

   openroad -exit -no_init -threads 8  flow/eco.tcl         # 9_1_eco
   ECO_ROUTE_MODE=full \
   openroad -exit -no_init -threads 14 flow/eco_route.tcl   # 9_eco

The stages answer the sign-off items that route-2 left open
(runs/route_2.rst). Each fix was chosen from that run's reports, not by
trying settings.

1 Causes and fixes
==================

The causes below were read from route-2's layout and sign-off reports.

.. list-table:: Open items of route-2 and what eco-1 does about them
   :header-rows: 1

   * - Item
     - Cause read
     - Fix in eco-1
   * - ir: VSS 6.56% on the row at y = 117.18 um
     - pdngen ends each core M5 strap at the last rail that it crosses
       ahead of a macro's halo (VSS at 116.64 um). The next VSS rail, at
       117.18 um and still outside the halo, was joined to the grid only
       beyond both ends of the factor banks' span, about 50 um away from
       its middle.
     - join_end_rails (flow/rail_vias.tcl) extends the 16 straps under
       the factor banks by one rail pitch and copies their via stacks to
       that rail.
   * - drc: 162 V1.S.3 markers
     - Every marker in the 139 windows that ran pairs an outer cut of a
       supply via1 stack (via1_2_120_18_1_3_36_36) with a signal cut on
       the first M2 track beside the rail, 27 nm away in y and 3 nm in
       x. Both M2 landings end exactly 5 nm past their cuts, which the
       deck counts as no end-cap. The signal cut is a router via on a
       cell pin (128 of 188 pairs, mostly beside VDD) or the own V1 of
       SDFHx1 (51, beside VSS). The technology LEF has no such rule, so
       neither placer nor router can avoid it.
     - widen_rail_pads (flow/rail_vias.tcl) extends each supply via1's
       M2 landing to 54 nm on both sides (26,400 stacks), so that the
       supply cut is capped. On copies of nine sign-off windows this
       took V1.S.3 from 26 markers to 0 and left every other rule count
       unchanged.
   * - clocks: port registers up to 65 ps from the mean at SS
     - The 64 output registers of sym_out_data sit behind their own clock
       gate, whose branch has one buffer level more than the other gated
       branches. They were clocked 51 to 55 ps after the mean.
     - The gate's clock input moves one buffer up the tree, to the net
       of delaybuf_31_core_clk, about 31 ps earlier.
   * - clocks: clock-pin slew 73.7 ps at TT on 5 pins
     - Long leaf wires behind BUFx8 and BUFx12 drivers.
     - Drivers of clock pins over 62 ps at SS (seven) are upsized one
       step and placed at the centre of their loads.
   * - electrical: one TIELOx1 with 91 loads
     - The synthesized netlist shares one tie cell among all constant
       inputs, and the flow had no tie-fanout repair.
     - repair_tie_fanout gives each load its own tie cell (16 TIEHIx1,
       95 TIELOx1), then repair_design (9 buffers, 3 resized).
   * - slack: setup -15.5 ps, hold -15.9 ps (SS) and -15.0 ps (FF)
     - Setup: a state register to a clock gate's enable. Hold: port
       paths, which sign-off read about 10 ps worse than the flow did.
     - repair_timing with a setup margin of 5 ps, hold repair at the
       flow's 10 ps, then one BUFx2 ahead of each register input that an
       input port reaches with less than 20 ps of hold slack (163, 51
       and 18 in three rounds).

2 Repair (9_1_eco)
==================

From the stage's log (flow's own timing, 5% OCV, route-2's extracted
wires; new nets are not estimated)::

   SLACK routed, before the ECO       slow setup WNS -15.5  TNS -27.1  hold WNS  2.7
   SLACK routed, before the ECO       fast setup WNS 204.7  TNS   0.0  hold WNS -5.4
   RSZ-0032 Inserted 970 hold buffers.
   ECO port hold round 1: 163 register inputs delayed
   SLACK after the ECO's repair       slow setup WNS   5.1  TNS   0.0  hold WNS 16.4
   SLACK after the ECO's repair       fast setup WNS 205.6  TNS   0.0  hold WNS 10.0
   ECO 2406 nets changed

3 Routing (9_eco)
=================

Routing only the changed nets was tried first in a probe on route-2's
8_final, with the guides of all unchanged nets cleared. The router then
assigned tracks to the changed nets alone, but its first pass still
visited the whole die (about 6 minutes per tenth) and stopped 25 minutes
in with DRT-1231 (a scan input of an untouched flop without an access
point). An earlier attempt that kept every guide assigned tracks to every net
again while the old wires stayed, and counted 1,224,632 markers at 30%
of its first pass. Eco-1 therefore takes every signal wire off and routes the whole
design again along the guides (ECO_ROUTE_MODE=full).

.. list-table:: Detailed-routing passes of eco-1, 14 threads, against route-2 (12 threads)
   :header-rows: 1

   * - Pass
     - Markers after
     - Elapsed
     - Route-2 markers
   * - 0
     - 29,225
     - 31 min
     - 28,936
   * - 1
     - 3,402
     - 50 min
     - 3,344
   * - 2
     - 2,129
     - 34 min
     - 2,290
   * - 3
     - 56
     - 17 min
     - 78
   * - 4, 5
     - 8, 8
     - 1 min
     - 9, 9
   * - 6
     - 0
     - 4 min
     - 0

Detailed routing took 2 h 19 min in all (route-2: 3 h 10 min at 12
threads), with a peak of 34.4 GB, and left no marker. The flow's own
timing after extraction read::

   SLACK after the ECO                slow setup WNS  -3.3  TNS     -4.6  hold WNS  -3.3
   SLACK after the ECO                fast setup WNS 189.8  TNS      0.0  hold WNS -55.3  TNS -10007.3

The hold misses at FF were not expected. They lie on the SRAM data
inputs of the factor banks (377 of the 540 endpoints below zero in the
flow's timing) and of the channel banks (68). The ECO had moved seven clock drivers to the centre
of their loads' outlines, and two of them drive SRAM clock pins.
clkbuf_leaf_25_core_clk drives the clock pins of factor banks 0, 1 and
3 and the buffer of bank 2. The centre of those macros' outlines lies
31 um into the banks, far from their clock pins on the west edges, so
the pins' slew rose to 192-316 ps and bank 2's clock buffer
(delaybuf_42_core_clk) took 109 ps at FF. The clock-pin slew reading
that chose these two drivers (180 ps at SS) came from SRAM clock pins,
which sign-off's clock-pin slew limit does not cover.

4 Sign-off
==========

``signoff run signoff/cholesky_precoder.toml -D flow=build/flow2 -D
stage=9_eco -j 12 --record --out build/signoff_eco1`` took about 57 minutes. Its verdict was SIGNOFF FAIL: 23 checks
pass, ir and drc fail only because their pending rows have nothing
left to fail, and rtl, slack, clocks and electrical stay open.

.. list-table:: Sign-off of route-2 and eco-1
   :header-rows: 1

   * - Item
     - Route-2 (8_final)
     - Eco-1 (9_eco)
   * - setup, func, SS
     - -15.5 ps, 3 endpoints
     - -3.3 ps, 2 endpoints
   * - hold, func, FF
     - -15.0 ps, 14 endpoints (port paths)
     - -48.6 ps, 459 endpoints (SRAM data inputs)
   * - port skew, core_clk, SS
     - 65 ps, 65 of 853 over
     - 61.6 ps, 5 of 853 over (early Gram registers)
   * - clock-pin slew, TT
     - 73.7 ps, 5 pins over
     - 47.4 ps, passes
   * - slew, SS
     - 4.6 ns (tie cell), 44 pins over
     - 0.3303 ns, 4 pins over
   * - IR drop, VDD and VSS
     - 1.93%, 6.56%
     - 1.68%, 2.81%, passes
   * - DRC markers judged
     - 162 (V1.S.3)
     - 0, passes
   * - power, workload
     - 81.7 mW
     - 81.8 mW

The joined rail and the via1 end-caps closed ir and drc, the tie cells
closed the tie net, and the port-path hold misses of route-2 pass. The
worst VSS drop now sits at delaybuf_1_core_clk (299.1, 22.14 um), one
of the moved drivers, at 19.7 mV. The project's own checks on 9_eco:
check_floorplan passes, the SLVT share is 6.68% (7,883 of 118,049
cells), and check_bus_length fails for 7 of 8 buses (worst 4.584,
factor bank 0; route-2: 6 of 8). The scan flush of 9_eco.v passes::

   PASS scan_flush: 0 of 783 shifted bits wrong in 8 chains of 13281 flops

5 Next
======

flow/eco_2.tcl puts the seven drivers back where route-2 had them, with
their route-2 masters for the two SRAM clock drivers, and routes only
the nets that change. eco.tcl no longer moves any driver and leaves
SRAM clock pins out of the slew repair, so a clean build does not
repeat the fault. The setup miss on the wdata[36] registers and their
slew of 0.3303 ns were seen by neither stage's own timing.

Eco-2 was run on 9_eco with 14 threads. Legalization kept every other
cell in place, so 14 clock nets changed. With the guides of all other
nets cleared, the router's first pass still visited the whole die (34
min) and left 1,012 markers, the second left 769 (35 min), and 2.6
minutes into the third it stopped::

   [ERROR DRT-1231] Pin symbols.forward.symbols\[2\]\[16\]$_DFFE_PP_/SI does not have access point

That pin's net is not one of the 14, as in the probe above. Routing only
the changed nets is therefore not usable in this version of the router
on this design, and eco-2 has no result. The fault of eco-1 is best
undone by running the corrected eco.tcl and eco_route.tcl (mode full)
on route-2's 8_final again, about 2 h 40 min; the markers of eco-2's
passes were not read.
