..
   ------------------------------------------------------------------
   route_2.rst : second routing of the full design, first routed layout
   ------------------------------------------------------------------

=============================================================
Run route-2: routing to zero markers, fill, GDS and sign-off
=============================================================

Route-2 routed the clock-tree database of run route-1 (build/flow2/6_cts,
RTL of commit 754baff, flow of commit 49abf45) again with the route
stage of commit e5f80cb. Between 49abf45 and e5f80cb the inputs of the
earlier stages changed only in comments of the SDC files, so the stages
before routing were not run again: route.tcl and finish.tcl were run
directly on that database, with the environment that the Makefile sets::

   openroad -exit -no_init -threads 12 flow/route.tcl     # route stage
   openroad -exit -no_init -threads 8  flow/finish.tcl    # fill, DEF, GDS

A rebuild with ``make BUILD=... finish`` runs every stage again from
synthesis; it has not been run on commit e5f80cb.

1 What changed against route-1
==============================

Route-1's first detailed pass left 33,873 markers, two thirds of them on
M2, while global routing used 19.7% of all tracks. Route-2 derates M2 to
0.70 and M3 to 0.50 (route-1: 0.50 and 0.40) in global routing, so that
more wires go to M4-M7, caps detailed routing at 24 passes so that the
stage always ends, and writes the database after repair at global route
(7_1_groute.odb).

2 Global route and repair
=========================

From the stage's log (flow's own timing, SS and FF, 5% OCV, global-route
parasitics)::

   SLACK after global route           slow setup WNS -134.6  TNS -11377.8  hold WNS  -26.1
   SLACK after global route           fast setup WNS  188.5  TNS      0.0  hold WNS  -40.5
   RSZ-0051 Resized 528 instances; RSZ-0045 Inserted 70 buffers  (setup)
   RSZ-0032 Inserted 111 hold buffers; RSZ-0064 Unable to repair all hold checks within margin
   SLACK after repair at global route slow setup WNS   -6.0  TNS    -28.8  hold WNS   11.2
   SLACK after repair at global route fast setup WNS  169.8  TNS      0.0  hold WNS  -16.1

The heavier derating cost setup before repair (-134.6 ps against
route-1's -62.3 ps) and gave about the same slack after it.

3 Detailed route
================

.. list-table:: Detailed-routing passes, 12 threads
   :header-rows: 1

   * - Pass
     - Markers after
     - Elapsed
     - Route-1 (8 threads)
   * - 0
     - 28,936
     - 42 min 54 s
     - 33,873 in 51 min
   * - 1
     - 3,344
     - 57 min 40 s
     - 4,688 in 80 min
   * - 2
     - 2,290
     - 42 min 58 s
     - not finished
   * - 3
     - 78
     - 23 min 8 s
     -
   * - 4, 5 (guide tiles)
     - 9, 9
     - 3 min 37 s
     -
   * - 6 (stubborn tiles)
     - 0
     - 20 min 10 s
     -

Detailed routing took 3 h 10 min in all, with a peak of 33.9 GB, and
ended with no marker and 735,318 um of wire. Pass 0 left most markers on
M2 again (9,465 end-of-line keep-out, 6,141 recheck, 1,086 shorts), so
the derating moved only part of the crowding: it comes from pin access
among the densely placed cells, not from a shortage of tracks. Antenna
checking found no violation (the platform states no antenna rules).

The flow's timing after detailed routing, with parasitics extracted from
the routed wires (one extraction corner)::

   SLACK after detailed route         slow setup WNS  -15.5  TNS  -27.1  hold WNS   2.7
   SLACK after detailed route         fast setup WNS  204.7  TNS    0.0  hold WNS  -5.4  TNS -36.2

4 Finish and own checks
=======================

finish.tcl placed fill and decap cells and wrote 8_final.odb, .def, .v
and .gds. The own checks on 8_final (logs in the build folder):

* check_floorplan.tcl: all checks pass once a register's clock is traced
  through the whole tree (16 levels; the first run stopped at 12 and
  reported every chain as crossing domains without a lockup latch).
* check_slvt.tcl: 7,878 of 116,729 logic cells are SLVT, 6.75%.
* check_bus_length.tcl: 6 of 8 read buses over 1.3 times the Manhattan
  distance, worst 4.59 (factor bank 0, rd_out[106]); the factor banks'
  buses are worst, with mean ratios of 1.13 to 2.30. In the one net whose
  wires were read (rdata[12] of factor bank 0, ratio about 2.6), the data
  leaves the pin on M4, climbs over the macro to M5, drops 19.6 um south
  to an M6 track, runs west on it and climbs back to the load's row.
* scan_flush.sh on the routed netlist (8_final.v): PASS, 0 of 783
  shifted bits wrong in 8 chains of 13,281 flops. Its chain tracing took
  about 80 minutes on this netlist.
* congestion_picture.py: 2,013 tiles of 5 um, worst 40.2% of tracks,
  none above 70% (doc/img/congestion.png).

5 Sign-off
==========

The whole run, on commit fcb2d67's configuration and signoff 1.6d::

   signoff run signoff/cholesky_precoder.toml -D flow=build/flow2 \
     -D stage=8_final -j 10 --record --out build/signoff_route2

took 3,695 s (the ir check ended last). Its summary line::

   SIGNOFF FAIL cholesky_precoder (not signed off): 15 passed; failed: routing,
   antenna, power, lvs, corners, parasitics, sdc, constrained, exceptions,
   record; open: rtl, ir, drc, slack, clocks, electrical

Every check listed as failed failed only because its pending row, written
before any routed layout existed, had nothing left to fail; those rows are
removed. The open checks, with their figures:

* slack: setup -15.5 ps at func/SS on 3 endpoints (runs/excerpts/
  route2_setup_func_SS.txt); hold -15.9 ps at SS and -15.0 ps at FF on 2
  and 14 endpoints, mostly port paths (runs/excerpts/
  route2_hold_func_FF.txt). Every one of the 1,816 macro-input hold paths
  is met at FF, the worst by 1.1 ps.
* clocks: port registers up to 65 ps from their mean arrival at SS (at
  most 50), 65 of 853 over; clock-pin slew 73.7 ps at TT on 5 pins.
* electrical: one TIELOx1 drives 91 constant inputs across the die (4.6 ns
  of slew); 18 further pins at SS up to 0.39 ns (at most 0.32).
* ir: VDD 1.93%; VSS 6.56% (45.9 mV) along the cell row at y = 117.18 um
  below factor banks 1 and 2. Power in the workload 81.7 mW.
* drc: 162 V1.S.3 markers in 139 of 693 windows.
* rtl: 384 of 13,487 registers differ (signoff/pending gives the causes).

Figures written to runs/signoff.csv: bench_tone_symbol_cycles 32, cell
area 16,072 um2, die 66,929 um2, wire 735,320 um, power 81.742 mW, setup
slack -0.0155 ns, hold slack -0.0159 ns, 55,194 timed endpoints.

6 ECO
=====

flow/eco.tcl was then started on 8_final (6 threads): it gave each of the
91 constant loads its own tie cell (16 TIEHI, 95 TIELO inserted),
repaired 8 slew nets (9 buffers), fixed the 3 setup endpoints by Vt swaps
(flow's WNS +0.2 ps) and inserted 863 hold buffers to a 10 ps margin;
1,851 nets were routed again. Pin access took 18 minutes, and the first
detailed pass walked the whole die: at 30% of it, after 28 minutes, the
router counted 1,224,632 markers, where route-2's own first pass had
ended with 28,936. The stage was stopped there. The incremental routing
of eco.tcl (incremental global route around the repair, wires destroyed
on the touched nets, then detailed_route on the whole database) does not
work on this database as written: the router treats the design as a
whole new route and finds it broken almost everywhere. The cause was not
read; the ECO stage is open, and route-2's 8_final stays the judged
layout.
