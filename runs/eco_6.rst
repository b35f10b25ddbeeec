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
commit 080e42b, in a copy of eco-5's build folder (every stage hash up
to 8_final equal, so that no earlier stage ran again)::

   make THREADS=10 VT_FROM=9_eco eco       # 9_1_eco, 9_eco
   make THREADS=10 VT_FROM=9_eco final     # 10_final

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

TO BE FILLED

5 Flavour swaps (10_final)
==========================

TO BE FILLED

6 Own checks and sign-off
=========================

TO BE FILLED
