..
   ------------------------------------------------------------------
   runs.rst : table of implementation runs
   ------------------------------------------------------------------

=================================
Cholesky precoder: implementation runs
=================================

Each row is one run of the flow on the RTL of the named commit. Slack is
at the slow corner (SS, 5% OCV, 30 ps uncertainty) with ideal clocks
before the clock tree. Cell counts include the eight SRAM macros. Runs
that decided something have a record of their own below the table.

.. list-table:: Runs
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - Cells
     - Std-cell area (um2)
     - WNS (ps)
     - TNS (ns)
     - Hold WNS FF (ps)
     - Overflow
     - DRC
   * - trial-synth
     - 3dc659d + working tree of 21:45
     - synthesis
     - 104,146
     - 13,477
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - place-1
     - working tree of 21:50
     - global and detailed placement
     - not recorded
     - 13,621
     - -262.0
     - -270.9
     - -10.8
     - not run
     - not run

   * - place-2
     - working tree of 23:00 (timing fixes in both paths)
     - global and detailed placement
     - 107,365 placed (102,833 synthesis)
     - 13,508 (synthesis)
     - -49.1
     - -1.1
     - -10.9
     - not run
     - not run

   * - place-3
     - 401c7c5
     - global and detailed placement
     - 107,653 placed (103,679 synthesis)
     - 13,580 (synthesis)
     - -51.0
     - -0.19
     - -11.0
     - not run
     - not run

   * - place-4
     - 754baff
     - global and detailed placement
     - 107,187 placed (103,231 synthesis)
     - 13,600 (synthesis)
     - -49.1
     - -0.46
     - -10.9
     - not run
     - not run

   * - place-5
     - 754baff, flow of 4ae046c
     - global and detailed placement
     - 100,578 placed
     - 13,607 (synthesis)
     - -56.0
     - -0.67
     - -11.0
     - not run
     - not run

   * - cts-1
     - 754baff, flow of 82f4c73 to e44e97a
     - clock tree trials, no repair
     - see record
     - see record
     - -107.2 to -327.1
     - see record
     - -127.0 to -498.2 (SS)
     - not run
     - not run

   * - route-1
     - 754baff, flow of 49abf45
     - detailed routing, second pass done
     - 100,578 placed, about 7,000 hold buffers added
     - 13,607 (synthesis)
     - -4.4 (flow, global route)
     - -0.015 (flow, global route)
     - -14.5 (flow, global route)
     - 0 at global route
     - 33,873 markers after the first pass, 4,688 after the second
   * - route-2
     - 754baff, route-1's tree, route stage of e5f80cb
     - routed, filled, GDS (8_final); whole sign-off run
     - 116,729 logic cells after routing
     - not read
     - -15.5 (sign-off, func, SS)
     - -0.027 (sign-off, func, SS)
     - -15.0 (sign-off, func, FF)
     - 0 at global route
     - 0 markers after 7 passes (3 h 10 min)
   * - eco-1
     - 754baff, route-2's 8_final, ECO of d411e20
     - ECO repair, whole route again, GDS (9_eco); whole sign-off run
     - 118,049 placed
     - 16,166 (sign-off)
     - -3.3 (sign-off, func, SS)
     - -0.005 (sign-off, func, SS)
     - -48.6 (sign-off, func, FF)
     - 0 at global route
     - 0 markers after 7 passes (2 h 19 min); deck clean
   * - eco-3
     - 754baff, route-2's 8_final, ECO of ee211e8
     - ECO repair, whole route again, GDS (9_eco); whole sign-off run
     - 118,142 placed
     - 16,182 (sign-off)
     - +6.4 (sign-off, func, SS)
     - 0 (sign-off, func, SS)
     - -1.9 (sign-off, func, FF)
     - 0 at global route
     - 0 markers after 8 passes (2 h 25 min); deck clean
   * - eco-3, 10_final
     - 754baff, eco-3's 9_eco, flavour swaps of eco_vt.tcl
     - 20 cell flavours swapped, no wire changed, GDS (10_final); whole sign-off run
     - 118,142 placed
     - not read
     - +6.4 (sign-off, func, SS)
     - 0 (sign-off, func, SS)
     - +2.9 (sign-off, func, FF)
     - as 9_eco
     - as 9_eco; deck clean
   * - eco-4
     - 754baff, route-2's 8_final, ECO of d35a9be
     - ECO repair, whole route again, GDS (9_eco); flow's own timing only
     - 118,102 placed
     - not read
     - +0.3 (flow, SS)
     - 0 (flow, SS)
     - -0.9 (flow, FF)
     - 0 at global route
     - 0 markers after 8 passes (2 h 20 min at 13 threads)
   * - eco-4, 10_final
     - 754baff, eco-4's 9_eco, flavour swaps of eco_vt.tcl (f4bcc77)
     - 66 cell flavours swapped, no wire changed, GDS (10_final); whole sign-off run
     - 118,102 placed
     - 16,170 (sign-off)
     - +8.4 (sign-off, func, SS)
     - 0 (sign-off, func, SS)
     - +6.8 (sign-off, func, FF)
     - as 9_eco
     - as 9_eco; deck clean
   * - route-3
     - a47a775 (rtl-regs), flow of 36546cb
     - synthesis to global route and repair (7_1_groute), from an empty build folder
     - 107,265 placed; 102,530 synthesis
     - 13,533 (netlist)
     - -125.8 (flow, SS, global route, after setup repair)
     - -0.98 (flow, SS, global route)
     - not read (stopped in hold repair)
     - none reported
     - not routed
   * - route-4
     - a47a775, floorplan of 4931938 (soft blockages behind the banks)
     - global route and repair; the last global route stopped with GRT-0116
     - 108,022 placed
     - 13,533 (netlist)
     - -57.4 (flow, SS, global route, after setup repair)
     - -0.57
     - +10.0 (flow, FF, hold repair at global route)
     - congestion after repair (GRT-0116)
     - not routed
   * - route-4, 10_final
     - a47a775; global route kept under congestion (c9d7c3b), detailed route, fill, flavour swaps (flow of 37c8b3e)
     - 7_route, 8_final, 10_final; whole sign-off run
     - 121,869 placed
     - 16,511 (sign-off)
     - -31.8 (sign-off, func, SS)
     - -0.28 (sign-off, func, SS)
     - +3.2 (sign-off, func, FF)
     - kept at global route
     - 0 markers (2 h 45 min at 12 threads, 32.5 GB)
   * - route-5
     - a47a775, route-4's placement, tree of flow/clock_balance.tcl (branch clock-balance, 03eb449)
     - clock tree, repair and global route (7_1_groute)
     - 108,022 placed before the tree
     - 13,533 (netlist)
     - -30.0 (flow, SS, global route, after setup repair)
     - -0.41
     - +7.8 (flow, FF, global route)
     - none (no congestion warning)
     - not routed
   * - route-5, rebuilt
     - a47a775, flow of 6c0620d, empty build folder (2026-12-27); every figure to global route equal to route-5's
     - 7_route, 8_final, 10_final; own checks and a partial sign-off run (stopped after 30 minutes)
     - 114,967 (SLVT count's total)
     - not read
     - -11.4 (sign-off, func, SS)
     - -0.068 (sign-off, func, SS)
     - -2.0 (sign-off, func, FF)
     - none (no congestion warning)
     - 0 markers (1 h 12 min at 12 threads, 31.5 GB)
   * - eco-5
     - a47a775, route-5's 8_final, routed ECO of dc322bb (9_1_eco, 9_eco, 10_final)
     - 10_final; own checks and the whole sign-off run (runs/eco_5.rst)
     - 116,458 (SLVT count's total)
     - 16,100 (sign-off)
     - -8.0 (sign-off, func, SS)
     - -0.017 (sign-off, func, SS)
     - +5.0 (sign-off, func, FF)
     - none (no congestion warning)
     - 0 markers (1 h 23 min at 10 threads, 30.6 GB)
   * - route-6
     - a47a775, flow of branch route6 (afccb5b): factor bank 3's back blocked, slew repair at global route
     - global route and repair (7_1_groute)
     - 108,307 placed
     - 13,533 (netlist)
     - -37.8 (flow, SS, global route, after setup repair)
     - -0.83
     - -6.8 (flow, FF, global route)
     - congestion after repair (GRT-0115)
     - not routed
   * - vt-5b
     - a47a775, eco-5's 9_eco, flavour swaps of 080e42b (setup in timed rounds) in a scratch folder
     - 10_final; sign-off run of slack and clocks only
     - as eco-5
     - not read
     - +0.6 (sign-off, func, SS)
     - 0 (sign-off, func, SS)
     - +5.0 (sign-off, func, FF)
     - as eco-5
     - as eco-5
   * - eco-6
     - a47a775, route-5's 8_final, routed ECO with split clock leaves and flavour swaps in rounds (3006d0b)
     - 10_final; own checks and the whole sign-off run: SIGNOFF PASS (runs/eco_6.rst)
     - 116,463 (SLVT count's total)
     - 16,101 (sign-off)
     - +3.5 (sign-off, func, SS)
     - 0 (sign-off, func, SS)
     - +6.4 (sign-off, func, FF)
     - none (no congestion warning)
     - 0 markers (1 h 18 min at 10 threads, 30.4 GB)
   * - eco-7
     - a47a775, eco-6's 8_final, routed ECO with the read buses' loads moved out of the banks' backs (BUS_LOADS=1)
     - 9_eco; 10_final lost with the build machine (runs/eco_7.rst)
     - not read
     - not read
     - -24.4 (flow, SS, 9_eco, before swaps)
     - -0.160
     - -0.8 (flow, FF, 9_eco, before swaps)
     - not read
     - 0 markers (10 threads)
   * - rebuild-6
     - a47a775, eco-6's flow (11ac738, BUS_LOADS=0) from an empty build folder on a new build machine
     - 10_final; own checks and the whole sign-off run (runs/rebuild_6.rst)
     - 116,463 (SLVT count's total)
     - 16,101 (sign-off)
     - +3.5 (sign-off, func, SS)
     - 0 (sign-off, func, SS)
     - +6.4 (sign-off, func, FF)
     - none (no congestion warning)
     - 0 markers (1 h 29 min at 10 threads, 30.9 GB)
   * - route-7
     - 89e4d2f, flow of ca79051, box of RTL freeze, from an empty build folder
     - global route; the hold repair there was stopped after 3 h 15 min (runs/route_7.rst)
     - n/a
     - n/a
     - -195.1 (sym_out_valid; register paths -95.7)
     - -4.1
     - -11.1
     - n/a
     - n/a
   * - route-8
     - 0b8a182, flow of 2f1e9ff (SRAM clock buffers at global routing) and 2ab2724 (swaps), box of RTL freeze, from an empty build folder; built again on a new machine with the same figures (section 8 of its record)
     - 10_final; own checks and the whole sign-off run (runs/route_8.rst)
     - 115,786 (SLVT count's total)
     - 16,007 (sign-off)
     - -80.1 (sign-off, func, SS, core_rst_n to chan_ready); register paths +3.9
     - -0.165 (reset-to-port paths)
     - +4.2 (sign-off, func, FF)
     - none
     - 0 markers (1 h 18 min at 12 threads, 1 h 20 min in the rebuild; the ECO's route 1 h 40 min at 9)
   * - route-9
     - 0b8a182, route-8's flow with the bus-load move in the routed ECO (flow/bus_loads.tcl), box of RTL freeze, from an empty build folder
     - 8_final (route-8's, figure for figure) and the routed ECO's repair; not finished within its session (runs/route_9.rst)
     - not read
     - not read
     - -77.8 (flow, SS, 8_final, core_rst_n to chan_ready)
     - -0.229
     - -13.6 (flow, FF, 8_final, before the routed ECO)
     - none
     - 0 markers (2 h 49 min at 14 threads with extraction)
   * - route-10
     - 0b8a182, flow of 3c561a6 (bus-load move at every stage that places cells), box of RTL freeze, from an empty build folder
     - 10_final; sign-off run stopped before a verdict, hold ECO not converged in routing (runs/route_10.rst)
     - 115,968 (SLVT count's total)
     - not read
     - -72.0 (flow, SS, 10_final, core_rst_n to chan_ready); register paths +0.75
     - -0.150
     - -14.6 (flow, FF, 10_final)
     - none
     - 0 markers (1 h 05 min of routing at 14 threads; the ECO's route 1 h 15 min)

From place-5 to rebuild-6 the outline was derived from the netlist at
each clean build, and route-7 takes the box of RTL freeze (327.024 x 204.66 um, runs/rtl_freeze.rst). Place-5 moved a first
synchronizer stage off the end of the cfg_clk segment of chain 0, and its
slack is the ideal-clock figure that the clock tree stage starts from.
The slack of route-1 is the flow's own estimate with global-route
parasitics and propagated clocks, after repair. The slack of route-2 is
that of `signoff run` on its routed layout (runs/route_2.rst), and so are
those of eco-1, eco-3 and eco-4 (runs/eco_1.rst, runs/eco_3.rst,
runs/eco_4.rst). Route-3 and route-4 are built from the RTL of a47a775
in empty build folders, with an outline of 326.160 x 204.120 um
derived from its netlist; their slack is the flow's own at the named
stage.

Every run used GRAM_ELEMENTS = 2, the smallest value that the
architecture allows. At 2 the design already has about twice the planned
50,000 cells, and 3 or 4 elements only add multiply-accumulate elements,
so 2 is the value nearest the plan and no other value was synthesized.

Records:

- :doc:`place_1`
- :doc:`place_2`
- :doc:`place_3`
- :doc:`function_1`
- :doc:`place_4`
- :doc:`cts_1`
- :doc:`function_2`
- :doc:`route_1`
- :doc:`route_2`
- :doc:`eco_1`
- :doc:`eco_3`
- :doc:`eco_4`
- :doc:`route_3`
- :doc:`route_4`
- :doc:`route_5`
- :doc:`eco_5`
- :doc:`route_6`
- :doc:`eco_6`
- :doc:`eco_7`
- :doc:`rebuild_6`
- :doc:`route_7`
- :doc:`route_8`
- :doc:`route_9`
- :doc:`route_10`
- :doc:`function_3`
- :doc:`place_profile`
- :doc:`own_checks`
- :doc:`rtl_freeze`
