..
   ------------------------------------------------------------------
   route_6.rst : the factor row's last bank back blocked, slew repair
   at global route
   ------------------------------------------------------------------

=========================================================
Run route-6: factor bank 3's back blocked (global route)
=========================================================

Route-6 builds the RTL of commit a47a775 from an empty build folder with
the flow of branch route6 (commits ae2497b and afccb5b, on top of
main's 6c0620d), at seven threads, up to global routing::

   make THREADS=7 build/flow/7_1_groute.odb

It ran beside route-5's rebuild (runs/route_5.rst, section 5), from the
same synthesized netlist (copied, identical inputs), on 2026-12-27.

1 Changes against route-5
=========================

.. list-table:: What route-6 changes, and why
   :header-rows: 1

   * - Stage
     - Change
     - Reason
   * - floorplan (floorplan.tcl)
     - The soft blockage behind the factor row's last bank (bank 3) runs
       out to the notch (x 130.06 to 163.08 um, y 118.8 to 202.8 um);
       the channel row's last back stays open.
     - On route-4's 10_final the farthest loads of all four factor
       banks' read buses were the select gates gathered behind bank 3
       (x about 133 um); bank 3's rd_out[117] routed 95.3 um for a
       Manhattan distance of 23.2 um (4.11 times).
   * - placement (place.tcl)
     - Legalization reach of 1,000 sites and 400 rows.
     - The first try stopped with DPL-0036: global placement left
       factors.bank[3].macro.wdata[127] at (187.6, 182.4) um, inside
       the notch, about 80 um above the nearest free row.
   * - global route (route.tcl)
     - repair_design with a slew margin of 20% and a capacitance margin
       of 10% on the global routes, ahead of the setup repair.
     - Route-4's 10_final had 51 pins over 320 ps at SS, worst 378.6 ps,
       which no slew repair after placement had seen.
   * - fix and ECO (eco.tcl)
     - A spread leaf clock driver with four loads or more is split over
       a copy of itself (same cell, same input net).
     - Route-4's 10_final read 82.9 ps of clock-pin slew at TT behind
       one leaf of factor bank 0's write-data registers, 90.2 um across.
   * - own checks (check_floorplan.tcl)
     - The bank_backs check requires all eight backs.
     - Seen failing on route-5's placement (7 of 8; runs/own_checks.rst).

2 Results
=========

.. list-table:: Route-6 by stage against route-5 (flow's own timing; ps)
   :header-rows: 1

   * - Stage
     - Route-6 setup WNS / TNS at SS
     - Route-6 hold WNS SS / FF
     - Route-5 setup WNS / TNS at SS
     - Route-5 hold WNS SS / FF
   * - placement, ideal clocks
     - -106.8 / -5,640.9
     - +11.0 / -10.6
     - -66.5 / -2,232.2
     - +10.9 / -11.5
   * - after the tree
     - -147.6 / -67,824.4
     - -59.6 / -42.9
     - -105.9 / -19,693.8
     - -67.8 / -68.3
   * - after the tree's repair
     - -0.9 / -5.6
     - +13.7 / +9.5
     - -9.9 / -88.4
     - +13.6 / +0.5
   * - 6_3_fix
     - +8.5 / 0
     - +18.9 / +10.0
     - -7.9 / -42.3
     - +13.6 / +10.0
   * - 7_1_groute, before repair
     - -184.4 / -45,183.3
     - -17.5 / -38.1
     - -190.6 / -20,326.6
     - -100.5 / -94.8
   * - 7_1_groute, after repair
     - -37.8 / -832.0
     - +18.0 / -6.8
     - -30.0 / -405.7
     - +10.0 / +7.8

The tree's hold repair inserted 1,455 buffers on route-6 against 8,002
on route-5, and 59 in shift mode against 22. The floorplan check passes
on route-6's 5_place (46.7% of the L, 8 of 8 backs blocked, 0 cells in
the notch). Route-6's global routing ended with GRT-0115 (congestion)
after the repair's last incremental route; route-5's had none.

A probe after the stage (global routes, SS and FF, scratch script
outside the repository) read:

- worst setup -37.8 ps from the core reset synchronizer's output
  (core_reset_sync.rst_n_out, clocked at 675.7 ps at SS) through ten
  buffers of the reset's distribution (32 loads on the last), an OR3
  and an AO21 into the enable of the clock gate of
  anchors.factor.entry[33].below_diagonal (clocked at 502.3 ps);
- worst hold -6.8 ps at FF at factors.bank[1].addr[4]'s scan input;
- four slew misses at SS, all on clock nets: the inputs of the delay
  chains clkbal_808 (431.1 ps), clkbal_377 (401.5 ps), clkbal_486
  (343.4 ps) and clkbal_488 (331.8 ps). Each hangs on a leaf net that
  also clocks two factor banks (clknet_5_14 for banks 2 and 3,
  clknet_5_10 for banks 0 and 1), placed about 70 um above the leaf
  driver at the top of the factor row. The resizer leaves clock nets
  alone, so the slew repair at global route cannot mend them.

The same probe on route-5's 7_1_groute read 138 slew misses at SS, all
on data nets (worst 415.7 ps at _123333_/A) and none on clock nets:
route-5 has no slew repair after placement wires.

3 Verdict
=========

Route-6 is not routed in detail. Its setup, its hold at FF and its
global routing are worse than route-5's at the same stage, and the
chains of the clock balancing on the SRAM leaves break the slew limit.
The slew repair at global route and the clock-leaf split remain
candidates for a later run on route-5's floorplan; the blocked back of
factor bank 3 made placement 40 ps worse and is not taken further as it
stands.
