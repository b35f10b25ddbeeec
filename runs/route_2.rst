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
* congestion_picture.py: 2,013 tiles of 5 um, worst 40.2% of tracks,
  none above 70% (doc/img/congestion.png).

5 Sign-off
==========

See the sign-off section of runs/runs.rst and signoff/pending for the
whole `signoff run` on this layout.
