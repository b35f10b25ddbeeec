..
   ------------------------------------------------------------------
   eco_5.rst : routed ECO on route-5
   ------------------------------------------------------------------

=============================================
Run eco-5: repair and a second route on route-5
=============================================

Eco-5 takes route-5's routed and filled database (8_final of the
rebuild of 2026-12-27, runs/route_5.rst, section 5) through the ECO
stages of the flow of commit dc322bb, in a copy of route-5's build
folder (every stage hash equal, so that no earlier stage ran again)::

   make THREADS=10 VT_FROM=9_eco final      # 9_1_eco, 9_eco, 10_final
   make THREADS=8 VT_FROM=9_eco signoff SIGNOFF_FLAGS="-j 12 --record"

The 10_final stage was built a second time by the second command at 8
threads, with the same 43 + 1 + 2 swaps. A first try of the second
command without VT_FROM=9_eco began to build 10_final again from
8_final (the setting is part of the stage's hash) and was stopped.

1 Why
=====

Route-5's 10_final missed setup by 11.4 ps and hold at FF by 2.0 ps,
and 45 pins broke the slew limit at SS (section 6 of
runs/route_5.rst). The flavour swaps of 10_final cannot add buffers;
the routed ECO (flow/eco.tcl with ECO_AT=routed) repairs slew, setup
and hold on the routed parasitics and routes the design again. On
route-2 the same stages had closed setup (eco-4, runs/eco_4.rst).

2 Repair (9_1_eco)
==================

From the stage's log (flow's own timing on route-5's extracted wires;
new nets unestimated)::

   SLACK 8_final, before the ECO      slow setup WNS -20.7  TNS -225.1  hold WNS  3.7
   SLACK 8_final, before the ECO      fast setup WNS 202.7  TNS    0.0  hold WNS -9.4  TNS -357.4
   ECO clock driver clkbuf_2_1__f__094463_ (BUFx12 -> BUFx16f), worst slew 155.6 ps at SS
   ECO clock driver clkbuf_1_1__f__094457_ (BUFx12 -> BUFx16f), worst slew 98.2 ps at SS, moved (4 loads, farthest 51.1 um)
   ECO clock driver clkbuf_4_7__f_factors.bank[0].wdata_clk (BUFx12 -> BUFx16f), worst slew 93.1 ps at SS
   ECO port registers: 0 delayed by a clock buffer, 4 clock cells swapped to SLVT
   RSZ: 66 slew violations, 51 buffers in 64 nets, 19 resized
   RSZ: 48 endpoints with setup violations; 280 resized (64 up, 216 VT)
   RSZ: 588 hold buffers; port hold rounds 294, 54 and 4 register inputs delayed
   SLACK after the ECO's repair       slow setup WNS   3.0  TNS    0.0  hold WNS 10.3
   SLACK after the ECO's repair       fast setup WNS 190.5  TNS    0.0  hold WNS 10.0
   ECO 3831 nets changed

3 Routing (9_eco)
=================

The whole design was routed again along the guides (ECO_ROUTE_MODE =
full), at 10 threads; the first pass overlapped the first 30 minutes of
route-5's partial sign-off run.

.. list-table:: Detailed-routing passes of eco-5 (10 threads)
   :header-rows: 1

   * - Pass
     - Markers after
     - Elapsed
   * - 0
     - 28,883
     - 19 min
   * - 1
     - 3,353
     - 25 min
   * - 2
     - 2,110
     - 16 min
   * - 3
     - 84
     - 9 min
   * - 4 to 5
     - 6, 6
     - 8 min
   * - 6
     - 0
     - 6 min

Detailed routing took 1 h 23 min with a peak of 30.6 GB. The flow's own
timing after extraction::

   SLACK after the ECO                slow setup WNS -26.7  TNS -148.7  hold WNS 9.7
   SLACK after the ECO                fast setup WNS 193.2  TNS    0.0  hold WNS 3.8

Setup came out 29.7 ps worse than the repair's estimate and 6.0 ps
worse than before the ECO: the repair timed the old wires, and the new
routes of the whole design differ from them.

4 Flavour swaps (10_final)
==========================

::

   VT setup: 38 endpoints under 10.0 ps, 43 cells swapped
   VT hold round 1: 1 endpoints under 5.0 ps, 1 cells swapped
   VT slew round 1: 0 drivers over 310.4 ps, 0 cells swapped
   VT swaps: 43 for setup, 1 for hold, 0 for slew, 2 for clock-pin slew, 0 for port skew

5 Own checks and sign-off
=========================

The second command above wrote the hand-off views (check_views passes),
ran the own checks and the whole sign-off run at 12 jobs (28 minutes).
The own checks: floorplan check, SLVT share (7,267 of 116,458 cells,
6.24%), scan flush (0 of 783 shifted bits wrong), four-state
simulation (0 of 2,628 samples unknown) and feed points pass; the
bus-length check fails, 5 of 8 buses over 1.3 times their Manhattan
distance, worst 3.758 at factor bank 3's rd_out[25].

The sign-off verdict was SIGNOFF FAIL, with 26 checks passing, slack and
clocks open under their pending rows, and electrical failing only on
its pending row, under which nothing failed any more; the row is
removed. runs/signoff.csv holds the run's figures.

.. list-table:: Sign-off of route-4 and eco-5 (10_final)
   :header-rows: 1

   * - Item
     - Route-4
     - Eco-5
   * - setup, func, SS
     - -31.8 ps, 19 endpoints, TNS -279.1 ps
     - -8.0 ps, 4 endpoints, TNS -17.1 ps
   * - setup, func, TT and FF
     - +131.3 and +174.6 ps
     - +115.4 and +158.1 ps
   * - hold, func, SS / TT / FF
     - +10.1 / +12.5 / +3.2 ps
     - +9.7 / +15.4 / +5.0 ps
   * - slew, SS
     - 51 pins over 320 ps, worst 378.6 ps
     - passes at every corner and in both modes
   * - clock-pin slew, TT
     - 82.9 ps, 6 of 13,294 pins over
     - 101.2 ps, 14 of 13,294 pins over (all factor bank 0's
       write-data registers)
   * - port skew, core_clk, SS
     - 49.0 ps
     - 34.7 ps
   * - IR drop, VDD / VSS
     - 2.21%
     - 2.54% / 2.57% (17.8 and 18.0 mV, at clkbuf_5_14_0_core_clk)
   * - power, workload at TT
     - 81.95 mW
     - 82.81 mW
   * - cell area, wire length
     - 16,511 um2, 744,755 um
     - 16,100 um2, 727,180 um

The worst setup path (runs/excerpts/eco5_setup_func_SS.txt) has the
shape of route-5's: symbols.lane_b.select_b[3], clocked at 588.6 ps at
SS behind the balancing chains, into lane B's low_part.difference_q[24]
behind the largest clock gate (_183663_), clocked at 500.2 ps with the
early derate; the data path takes 884 ps. The worst hold path
(runs/excerpts/eco5_hold_func_FF.txt) is a scan input between two write
data registers of factor banks 0 and 1 (+5.0 ps at FF).

The congestion picture of the routed wires (doc/img/congestion.png,
``python3 scripts/congestion_picture.py <build>/10_final.def``) reads
2,013 tiles of 5 um, worst 40.8% of the tracks, none above 70%; the
densest tiles lie just south-west of the inner corner of the L (read
off the picture; the nets there were not traced).

6 Next
======

- Clock-pin slew: the 14 pins hang on the leaves of factor bank 0's
  write-data registers, which stand along the bank's 84 um pin edge.
  The leaf split of branch route6's eco.tcl (runs/route_6.rst) targets
  them; it changes eco.tcl, an input of the fix stage, so it takes a
  run from 6_3_fix on.
- Setup: the routed ECO's repair times the old wires, and the second
  route took back 29.7 ps. A repair margin of about 30 ps in the routed
  ECO, or a second ECO round on eco-5's 10_final, would aim at the
  -8.0 ps that remain; both cost another full detailed route (1 h 23
  min here).
