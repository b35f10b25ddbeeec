..
   ------------------------------------------------------------------
   eco_6.rst : routed ECO on route-5, with split clock leaves and
   flavour swaps in rounds
   ------------------------------------------------------------------

=============================================================
Run eco-6: split clock leaves and flavour swaps in rounds
=============================================================

Eco-6 takes route-5's routed and filled database (8_final, the same
file as eco-5's, runs/eco_5.rst) through the ECO stages of the flow of
commits 080e42b (9_1_eco, 9_eco) and 316b526 (10_final), in a copy of eco-5's build folder (every stage hash up
to 8_final equal, so that no earlier stage ran again)::

   make THREADS=10 VT_FROM=9_eco eco       # 9_1_eco, 9_eco
   make THREADS=10 VT_FROM=9_eco final     # 10_final

10_final and the sign-off run were repeated with the flow of 3006d0b
(section 7), with the same result.

1 Why
=====

Eco-5 left two sign-off misses (runs/eco_5.rst, section 5):

- setup at SS, -8.0 ps on 4 endpoints, after the flavour-swap stage had
  chosen its swaps in one round (43 cells);
- clock-pin slew at TT, 101.2 ps at 14 write-data registers of factor
  bank 0 (limit 60 ps). Read on eco-5's 10_final with the flow's own
  timing (SS), the two leaves were::

     clkbuf_4_7__f_factors.bank[0].wdata_clk  BUFx16f SL at (109.8, 161.7)
       10 registers at x 134.2 to 143.7, y 160.7 to 175.0; 80.3 to 85.3 ps
     clkbuf_4_6__f_factors.bank[0].wdata_clk  BUFx16f SL at (132.4, 174.4)
       4 registers at x 102.7 to 109.7 (102.4 to 104.0 ps), 4 near it,
       and the dummy load clkload247 at (59.7, 160.9)

  The first driver stands 25 to 34 um west of all its registers, which
  is under the 50 um at which eco.tcl moves a driver; the second drives
  two groups 30 um apart. Upsizing and the SL flavour (eco-5) left the
  slew set by the leaf wire.

2 Flavour swaps in rounds, tried on eco-5 (vt-5b)
=================================================

Before this run, the new flavour-swap stage (flow/eco_vt.tcl of
080e42b) was run on eco-5's 9_eco in a scratch folder, at 4 threads::

   VT_FROM=9_eco FLOW_BUILD=<scratch> openroad flow/eco_vt.tcl

Its setup step now times the design after each round of swaps, up to
four rounds. A probe on eco-5's 10_final had first swapped the 34
non-SL data cells of the nine worst paths and read -1.3 ps at SS both
in the same session and in a fresh session from the written database;
the fault that eco-3 saw (a session reading setup about 1 ns short
after swaps) did not appear. The stage's log::

   VT setup round 1: 38 endpoints under 10.0 ps, 43 cells swapped, worst setup -26.7 -> -8.0 ps
   VT setup round 2: 15 endpoints under 10.0 ps, 12 cells swapped, worst setup -8.0 -> -1.3 ps
   VT setup round 3: 12 endpoints under 10.0 ps, 15 cells swapped, worst setup -1.3 -> 0.6 ps
   VT setup round 4: 8 endpoints under 10.0 ps, 9 cells swapped, worst setup 0.6 -> 0.6 ps
   VT hold round 1: 1 endpoints under 5.0 ps, 1 cells swapped
   SLACK after the swaps              slow setup WNS      0.6  TNS        0.0  hold WNS      9.7  TNS        0.0
   SLACK after the swaps              fast setup WNS    195.1  TNS        0.0  hold WNS      4.9  TNS        0.0

Round 1 is the old stage's choice (43 cells, -8.0 ps, as sign-off read
eco-5). `signoff run --only slack,clocks -j 2` on the written 10_final
read setup +0.6 ps at SS (core_clk), hold +5.0 ps at FF and +9.7 ps at
SS: slack passes, and only its pending row then fails (nothing left
under it). Clocks stayed open with the same 14 pins (101.2 ps), since
no wire changed. The clock-skew step did not run, as setup had passed.

3 Repair and split leaves (9_1_eco)
===================================

eco.tcl's repair repeated eco-5's exactly (same input, same script)::

   SLACK 8_final, before the ECO      slow setup WNS -20.7  TNS -225.1  hold WNS  3.7
   SLACK repaired, before legalization slow setup WNS  3.0  TNS    0.0  hold WNS 10.3
   ECO 3831 nets changed

Then flow/eco_routed.tcl read route-5's extracted wires again and split
every leaf whose register clock pins read over 55 ps at SS::

   ECO leaf clkbuf_2_1__f__094463_: 150.6 ps at SS, split over its 12 registers
   ECO leaf clkbuf_1_1__f__094457_: 93.7 ps at SS, split over its 4 registers
   ECO leaf clkbuf_4_7__f_factors.bank\[0\].wdata_clk: 89.2 ps at SS, split over its 10 registers
   ECO leaf clkbuf_4_6__f_factors.bank\[0\].wdata_clk: 107.1 ps at SS, split over its 8 registers
   ECO leaf clkbuf_4_6__f_factors.bank\[1\].wdata_clk: 60.6 ps at SS, split over its 8 registers
   ECO leaf: 10 drivers split or moved, 14 nets, 3839 nets changed in all

The first two had been upsized by eco.tcl, and eco-5's second route
left them under the limit; the slews above are read with the old wires.
Factor bank 0's drivers now stand at (140.7, 164.4) and (139.9, 171.7)
for the ten registers of the first leaf, and at (106.9, 175.5) and
(139.3, 170.4) for the two groups of the second.

4 Routing (9_eco)
=================

The whole design was routed again along the guides (ECO_ROUTE_MODE =
full), at 10 threads, while the scratch runs of section 2 ran beside
it at 4 threads (and a sign-off run of slack and clocks at 2 jobs).

.. list-table:: Detailed-routing passes of eco-6 (10 threads)
   :header-rows: 1

   * - Pass
     - Markers after
     - Elapsed
   * - 0
     - 28,942
     - 19 min
   * - 1
     - 3,270
     - 26 min
   * - 2
     - 2,118
     - 17 min
   * - 3
     - 69
     - 9 min
   * - 4 to 5
     - 8, 8
     - 4 min
   * - 6
     - 0
     - 5 min

Detailed routing took 1 h 18 min with a peak of 30.4 GB, and the
antenna check found no violation. The stage then wrote its database and
stopped in its GDS step: KLayout's DEF reader loads every LEF in the
DEF's folder, and the abstract LEF that eco-5's `make views` had left in
the build folder named the block a second time. Make kept the database
as if the stage had ended. The steps of flow/eco_route.tcl after its
write_db (views, extraction, slack) were then run once by hand on that
database, with the stale GDS and SPEF of eco-5 removed first; the flow
of commit b688c24 writes the hand-off views to a folder of their own
and has make delete a failed stage's database. The flow's timing after
extraction::

   SLACK after the ECO                slow setup WNS -25.1  TNS -121.0  hold WNS  9.4
   SLACK after the ECO                fast setup WNS 196.3  TNS    0.0  hold WNS -1.5  TNS -1.5

As on eco-5, the second route took back most of the repair's estimate
(+3.0 ps on the old wires).

5 Flavour swaps (10_final)
==========================

::

   VT setup round 1: 37 endpoints under 10.0 ps, 42 cells swapped, worst setup -25.1 -> -8.9 ps
   VT setup round 2: 13 endpoints under 10.0 ps, 9 cells swapped, worst setup -8.9 -> -1.3 ps
   VT setup round 3: 12 endpoints under 10.0 ps, 10 cells swapped, worst setup -1.3 -> 1.2 ps
   VT setup round 4: 8 endpoints under 10.0 ps, 9 cells swapped, worst setup 1.2 -> 2.3 ps
   VT skew clkbal_397 kept: worst setup 2.3 -> 3.5 ps, worst hold -1.5 ps
   VT hold round 1: 10 endpoints under 5.0 ps, 10 cells swapped
   VT hold round 2: 0 endpoints under 5.0 ps, 0 cells swapped
   SLACK after the swaps              slow setup WNS   3.5  TNS    0.0  hold WNS  9.4
   SLACK after the swaps              fast setup WNS 198.2  TNS    0.0  hold WNS  5.0
   VT swaps: 70 for setup, 1 for clock skew, 10 for hold, 0 for slew, 0 for clock-pin slew, 0 for port skew

No register clock pin read over 60 ps at SS, so the stage swapped no
clock driver for slew. Read afterwards on 10_final with the flow's
timing, the worst register clock pin was factors.bank[0].macro.wdata[34]
at 55.0 ps at SS (eco-5: 106.0 ps), and only two pins read over 45 ps.

6 Own checks and sign-off
=========================

Both rows of signoff/pending were removed before the run, since the
flow's own timing and clock-pin slews read both items as met. Then::

   make THREADS=10 VT_FROM=9_eco signoff SIGNOFF_FLAGS="-j 12 --record"

with the flow of commit b688c24 (the hand-off views in
build/flow/handoff). The views were written and check_views passes.
The own checks: floorplan check, SLVT share (7,274 of 116,463 cells,
6.25%), scan flush (0 of 783 shifted bits wrong in 8 chains of 13,289
flops), four-state simulation (0 of 2,628 samples unknown) and feed
points pass; the bus-length check fails as on eco-5, 5 of 8 buses over
1.3 times their Manhattan distance, worst 3.724 at factor bank 3's
rd_out[25]. A copy of scripts/check_bus_length.tcl that prints every bit
over the limit (run once by hand, not committed) listed 61 bits: 12,
19, 10 and 15 of factor banks 0 to 3 and 5 of channel bank 2. The
farthest load of 41 of them stands at x = 130 to 140 um, just east of
factor bank 3's back edge (the macro spans x = 113.3 to 130.1 um with
its pins on the west edge), mostly AO21 cells of the read multiplexers;
the worst bit's path runs 79.0 um for 21.2 um of Manhattan distance.

The whole sign-off run took 25 minutes and ended::

   SIGNOFF PASS cholesky_precoder: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table:: Sign-off of eco-5 and eco-6 (10_final)
   :header-rows: 1

   * - Item
     - Eco-5
     - Eco-6
   * - setup, func, SS
     - -8.0 ps, 4 endpoints, TNS -17.1 ps
     - +3.5 ps (lane F's select_a[2] to low_part.difference_q[25])
   * - setup, func, TT and FF
     - +115.4 and +158.1 ps
     - +112.5 and +154.7 ps
   * - hold, func, SS / TT / FF
     - +9.7 / +15.4 / +5.0 ps
     - +9.4 / +15.3 / +6.4 ps
   * - shift mode, SS (setup) and FF (hold)
     - +79.6 ps (a port path) and +5.0 ps
     - +80.7 ps (a port path) and +6.4 ps
   * - slew and capacitance
     - pass at every corner, both modes
     - pass (worst slew 304.6 ps at SS, limit 320)
   * - clock-pin slew, TT
     - 101.2 ps, 14 of 13,294 pins over
     - 50.4 ps at factors.bank[0].macro.wdata[34], none over 60
   * - port skew, core_clk, SS
     - 34.7 ps
     - 35.6 ps
   * - IR drop, VDD / VSS
     - 2.54% / 2.57%
     - 2.54% / 2.56% (17.8 and 17.9 mV, at clkbuf_5_14_0_core_clk)
   * - power, workload at TT
     - 82.81 mW
     - 82.81 mW
   * - cell area, wire length
     - 16,100 um2, 727,180 um
     - 16,101 um2, 726,825 um

runs/signoff.csv holds the run's figures. The worst setup path
(runs/excerpts/eco6_setup_func_SS.txt) is launched at 621.5 ps at SS,
behind six balancing buffers, and captured at 504.3 ps behind the
largest clock gate: the balanced tree still clocks many free registers
about 100 ps after the gated ones on these paths, and the flavour swaps
and one skew swap cover the difference with 3.5 ps to spare. The worst
hold path (runs/excerpts/eco6_hold_func_FF.txt) runs between two
registers of the Gram array's anchor index (+6.4 ps at FF).

The layout picture (doc/img/routed.png) and the congestion picture
(doc/img/congestion.png: 2,013 tiles of 5 um, worst 41.0% of the
tracks, none above 70%) are of eco-6's 10_final.

7 Repeat with the flow of 3006d0b
=================================

Commit 3006d0b made 9_eco the Makefile's default for VT_FROM and
changed a comment of flow/eco_vt.tcl, whose hash then called for the
10_final stage again. In the same build folder::

   make THREADS=10 final
   make THREADS=10 signoff SIGNOFF_FLAGS="-j 12 --record"

10_final made the same swaps (70 for setup, 1 for clock skew, 10 for
hold) with the same slack, and the sign-off run ended SIGNOFF PASS
again, every item's text equal to the first run's (compared item by
item in the two report.json files). The own checks gave the same
results; `make signoff` exits with an error because the bus-length
check fails.

8 What this run leaves
======================

- Setup has 3.5 ps of margin at SS, and the worst path is still one
  that the balancing chains clock late at launch.
- The bus-length check still fails (section 6).
- The 9_eco stage of this build folder was finished by hand after the
  GDS step failed (section 4); a build from an empty folder runs the
  stage whole and does not meet the stale LEF.
