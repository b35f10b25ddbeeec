..
   ------------------------------------------------------------------
   rebuild_6.rst : the signed-off flow rebuilt from an empty build
   folder on a new build machine
   ------------------------------------------------------------------

==========================================================
Rebuild-6: eco-6's flow from an empty folder, new machine
==========================================================

Eco-6's build folder, and every other, was lost when the build machine
was replaced. On 2026-12-27 the committed flow of commit 11ac738 (eco-6's
flow files; flow/bus_loads.tcl is there but off, BUS_LOADS = 0) was run
from an empty build folder, with the thread counts of route-5's rebuild
and of eco-6::

   make THREADS=12 finish      # synthesis to 8_final
   make THREADS=10 eco         # 9_1_eco, 9_eco

Its purpose was to show that the signed-off layout rebuilds from the
committed files alone, and to run eco-6's 9_eco stage whole, which
eco-6 had finished by hand (runs/eco_6.rst, section 4).

1 Synthesis to 8_final
======================

Every figure that the stages print came out as route-5's
(runs/route_5.rst, sections 3 to 5):

.. list-table:: Flow's own timing by stage (SS setup, SS and FF hold, ps)
   :header-rows: 1

   * - Stage
     - Route-5
     - Rebuild-6
   * - placement, ideal clocks
     - -66.5 (TNS -2,232.2)
     - -66.5 (TNS -2,232.2); hold +10.9 SS, -11.5 FF
   * - after the tree, before repair
     - -105.9
     - -105.9 (TNS -19,693.8)
   * - hold buffers of the tree stage
     - 8,002
     - 8,002
   * - repair at global route
     - -30.0 (TNS -405.7); hold +10.0, +7.8
     - -30.0 (TNS -405.7); hold +10.0, +7.8
   * - after detailed routing (8_final)
     - -20.7 (TNS -225.1); hold +3.7, -9.4
     - -20.7 (TNS -225.1); hold +3.7, -9.4 (TNS -357.4)

.. list-table:: Detailed-routing passes (7_route, 12 threads)
   :header-rows: 1

   * - Pass
     - Route-5 markers
     - Rebuild-6 markers
     - Rebuild-6 elapsed
   * - 0
     - 28,312
     - 28,312
     - 20 min
   * - 1
     - 3,261
     - 3,261
     - 28 min
   * - 2
     - 2,122
     - 2,122
     - 18 min
   * - 3
     - 82
     - 82
     - 11 min
   * - 4 to 6
     - 4, 3, 3
     - 4, 3, 3
     - 10 min
   * - 7
     - 0
     - 0
     - 3 min

Detailed routing took 1 h 31 min here (route-5: 1 h 12 min at the same
thread count), with a peak of 31.4 GB. The stages' wall times on this
machine, by the dates of their databases: synthesis 4 min, floorplan,
grid and scan swap 2, placement 23, clock trees 17, 6_3_fix 8, global
route and repair 23, detailed route with extraction 1 h 36 min, fill
and GDS 10: 8_final three hours after the start.

2 Routed ECO
============

9_1_eco repeated eco-6's figures (runs/eco_6.rst, section 3): -20.7 ps
at SS before the ECO, +3.0 ps after the repair with the old wires,
3,831 nets changed, and the same five clock leaves split (150.6, 93.7,
89.2, 107.1 and 60.6 ps at SS), their drivers at the same places.

9_eco ran whole this time, from the incremental global route through
detailed routing, the antenna check (no violation), fill, GDS, the
hand-off views in build/flow/handoff, extraction and the flow's
timing, without the stop in the GDS step that eco-6 met. Its
detailed-routing passes left the markers of eco-6's (28,942, 3,270,
2,118, 69, 8, 8, 0), in 1 h 29 min at 10 threads (eco-6: 1 h 18 min)
with a peak of 30.9 GB. The flow's timing after extraction was eco-6's::

   SLACK after the ECO                slow setup WNS    -25.1  TNS     -121.0  hold WNS      9.4  TNS        0.0
   SLACK after the ECO                fast setup WNS    196.3  TNS        0.0  hold WNS     -1.5  TNS       -1.5

3 Flavour swaps (10_final)
==========================

``make THREADS=10 final`` made eco-6's swaps round for round (42, 9,
10 and 9 cells for setup, clkbal_397 for clock skew, 10 for hold; 70,
1 and 10 in all) and ended::

   SLACK after the swaps              slow setup WNS      3.5  TNS        0.0  hold WNS      9.4  TNS        0.0
   SLACK after the swaps              fast setup WNS    198.2  TNS        0.0  hold WNS      5.0  TNS        0.0

The stage took 4 minutes. The ECO stages took 1 h 51 min from 8_final
to 10_final.

4 Own checks and sign-off
=========================

On 10_final the hand-off views were written (`make views`; check_views
passes), then the own checks (`make own-checks`) and the whole sign-off
run::

   make THREADS=2 views
   make THREADS=2 own-checks
   signoff run signoff/cholesky_precoder.toml -D flow=build/flow -D stage=10_final -j 10 --out build/signoff

This is what `make signoff` runs, in that order, with the sign-off run
started beside the other two. A first start of the sign-off run, before
the own checks had written build/feed_points.toml, stopped with an
error in its rebuilt check (no such file); it was stopped, `make
feed-points` was run, and the run was started again. The run was given
no --record, so its record check compared its figures with eco-6's in
runs/signoff.csv. It took 44 minutes and ended::

   SIGNOFF PASS cholesky_precoder: 30 passed; not applicable: frozen, antenna, levels, faults

The record check passed 16 of 16 figures within 2% of eco-6's, and the
figures of its report equal eco-6's: setup +3.516 ps at SS, +112.5 ps
at TT, +154.7 ps at FF; hold +9.4, +15.3 and +6.4 ps; shift setup
+80.7 ps; IR drop 2.562% (17.9 mV); 82.81 mW; 116,463 cells; 16,101.3
um2 of cell area; 726,825 um of wire; 0 router and DRC violations.

The own checks gave eco-6's results: floorplan check, SLVT share
(7,274 of 116,463 cells, 6.25%), scan flush (0 of 783 shifted bits
wrong in 8 chains of 13,289 flops), four-state simulation (0 of 2,628
samples unknown) and feed points pass; the bus-length check fails, 5
of 8 buses over 1.3 times their Manhattan distance, worst 3.724 at
factor bank 3's rd_out[25].

5 What this run shows
=====================

The signed-off layout rebuilds from the committed files on a new
machine, stage for stage, with detailed routing at 12 threads (7_route)
and 10 (9_eco), as eco-6's was. The figures of the README and of
runs/signoff.csv stand for it as well as for eco-6. Whether another
thread count gives the same detailed routes was not tried.
