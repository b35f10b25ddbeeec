..
   ------------------------------------------------------------------
   route_5.rst : clock branches balanced from timed arrivals
   ------------------------------------------------------------------

=====================================================
Run route-5: the tree balanced by flow/clock_balance.tcl
=====================================================

Route-5 takes route-4's placement (same RTL, commit a47a775, and
floorplan, commit 4931938; build/clkbal/flowF on the build machine,
stages 1 to 5 copied from route-4's folder, whose inputs are identical)
and builds the clock tree again with the balancing step of branch
clock-balance::

   make BUILD=<flowF> THREADS=3 <flowF>/7_1_groute.odb

It ran at three threads beside route-4's detailed route.

1 Why
=====

Route-4's worst paths after the tree, after its repair and at global
route all ran from a late gated branch into an earlier one
(runs/route_4.rst, section 3). Probes of the tree on route-4's placement
(scratch script outside the repository; placement wires, SS) gave the
registers' clock arrivals, grouped by the clock gate above them:

.. list-table:: Branch means on route-4's placement (ps, SS)
   :header-rows: 1

   * - Tree
     - Delay buffers
     - Gate branches p10 / p50 / p90 / max
     - Free registers (mean)
     - Setup WNS / TNS after the tree
     - Hold WNS / TNS at SS after the tree
   * - builder's latency balancing (route-4)
     - 73
     - 533 / 588 / 622 / 641
     - 564
     - -144.4 / -42,906.9
     - -130.8 / -111,707.1
   * - -no_insertion_delay
     - 0
     - 445 / 463 / 482 / 595
     - 376
     - -205.5 / -120,451.3
     - -205.0 / -114,177.7
   * - -no_insertion_delay and clock_balance.tcl
     - 814
     - 576 / 587 / 595 / 644
     - in the register spread below
     - -105.9 / -19,803.7
     - -67.8 / -26,416.0

Without the builder's delay buffers the branches line up by their size
(16 registers at 441 ps, 64 at about 481, 256 at 525, the Gram
elements' 1,343 at 543 and 552, the largest gate's 1,888 at 595), and
the free registers come 100 ps before the gated ones. The builder's own
balancing (CTS-0033, 72 delay buffers on core_clk) overshoots: the
worst path at route-4's global route starts behind four of its delay
buffers. clock_tree_synthesis -delay_buffer_derate 0 left those 72
buffers in place (it governs another step).

2 The step
==========

flow/clock_balance.tcl runs after clock_tree_synthesis
-no_insertion_delay in cts.tcl. Each sink of core_clk's tree has a
wanted arrival (a register its own, a clock gate the mean of its
registers, an SRAM its own plus 100 ps so that the macros stay ahead of
the registers, finding R7). The target is the latest mean of a gate of
8 registers or more (595.0 ps here). Walking down from the root, each
buffer or gate input whose sinks all lie a step (25 ps) or more before
the target, less the delay already added above it, gets a chain of
BUFx4 buffers; registers that share a net with an earlier sink (an SRAM,
mostly) get a chain of their own that ends in a BUFx12. Chains are
rounded down and the walk runs again on the legalized result, three
rounds at most.

On route-5: 795 buffers in the first round, 18 in the second, 1 in the
third. The core_clk register arrivals at SS (placement wires) then read
566.6 / 575.7 / 588.9 / 600.7 / 647.3 ps (min, p5, p50, p95, max),
against 352.0 / 373.3 / 479.5 / 597.6 / 606.8 before the step. On
route-4's tree the probe read 504 / 545 / 621 / 641 ps (p5, p50, p95,
max, cfg_clk's registers included).

3 Results so far
================

.. list-table:: Route-5 by stage (flow's own timing at SS and FF)
   :header-rows: 1

   * - Stage
     - Setup WNS SS (ps)
     - Setup TNS SS (ps)
     - Hold WNS SS / FF (ps)
     - Notes
   * - 6_cts, after the tree
     - -105.9
     - -19,693.8
     - -67.8 / -68.3
     - route-4: -144.4, -42,906.9, -130.8 / -84.7
   * - 6_cts, after repair
     - -9.9
     - -88.4
     - +13.6 / +0.5
     - 8,002 hold buffers (route-4: 11,631), worst hold before repair at
       factor bank 0's write data (wd_in)
   * - 6_cts, shift mode
     - +17.3
     - 0
     - +13.6 / +10.0
     - 22 hold buffers (route-4: 1,331)
   * - 6_3_fix, after
     - -7.9
     - -42.3
     - +13.6 / +10.0
     - route-4: -21.3, -147.9
   * - 7_1_groute, before repair
     - -190.6
     - -20,326.6
     - -100.5 / -94.8
     - route-4: -167.7, -30,451.6, +6.7 / -36.0; the same worst endpoint
       (anchors.factor.lane.real_subtract.a[16])
   * - 7_1_groute, after repair
     - -30.0
     - -405.7
     - +10.0 / +7.8
     - no congestion left (route-4 stopped with GRT-0116 here, and its
       probe with -allow_congestion read -60.5 ps); 27 endpoints under
       zero after the setup repair, 3 hold buffers

At global route the worst endpoints are the back substitution's
accumulators (-30.0 to -25.9 ps), factor entries' below-diagonal values
(-26.6 to -15.4 ps) and the Gram products (-17.5 ps). The worst path
launches behind gate _183663_, the largest branch (1,888 registers), at
662.1 ps at SS, and captures behind gate _183633_ at 573.8 ps (early
derate, 36.3 ps given back for the common path); its data path takes
920 ps through 26 cells. The largest branch, which sets the target, came
out 67 ps later at global route than with placement wires, more than
the others: the balance holds only as well as the placement estimate of
the branches' wires.

Where the hold buffers of the tree's repair went (6_1_cts.odb, counted
by a scratch query outside the repository: each buffer named hold* by
its load):

.. list-table:: Hold buffers after the tree's repair, by what they drive
   :header-rows: 1

   * - Load
     - Route-4
     - Route-5
   * - another hold buffer (chains)
     - 6,902
     - 2,265
   * - a scan flop's scan input (SI)
     - 4,140
     - 4,315
   * - a flop's data or a gate input
     - 2,825
     - 1,218
   * - an SRAM input
     - 565
     - 204
   * - in all
     - 14,432
     - 8,002

On route-5 the count equals the repair's own (RSZ-0032, 8,002). On
route-4 the repair reported 11,631 inserted while its 6_1_cts.odb holds
14,432 instances named hold* and its 5_place.odb none; the difference
was not traced. The balanced tree took out most chains and most data-input buffers. The
scan inputs stay: the stitched chains join neighbouring flops, which
often hang on different leaves, and a scan input's hold is checked in
the functional mode too (the flops' Liberty holds SI's check whatever
the scan enable). Stitching each chain leaf by leaf would leave most of
those paths on one leaf.

4 Next
======

- Route route-5 in detail (flow/route_detail.tcl, about 3 hours at 12
  threads), then finish, flavour swaps and sign-off. The detailed route
  was started on main's flow after the merge of the branch (make
  BUILD=<flowF> THREADS=11 finish); it had not ended when this record
  was written.
- A balancing round with global-route wires was probed once (scratch
  script outside the repository, from route-5's 6_3_fix.odb: global
  route, one round of the walk, legalization, global route again). With
  global-route wires the register arrivals read 635.0 / 645.9 / 660.0 /
  685.3 / 773.2 ps (min, p5, p50, p95, max) and the latest gate branch
  of 8 registers or more 717.3 ps; 91 buffers towards that target gave
  661.7 / 667.7 / 688.2 / 701.1 / 745.4 ps, but the slack before repair
  read -236.5 ps (TNS -61,419.7 ps) against -190.6 (-20,326.6), with
  the constraints not read again for the later mean arrival and the
  whole design routed globally a second time. Not pursued in this run;
  a target below the latest branch (a percentile) and reading the
  constraints again would be the next probe.
- The largest branch sets the target and with it the insertion delay
  (about 600 ps at SS): hanging its gate higher in the tree, or splitting
  its registers over more leaf levels, would lower both.

5 Rebuilt from empty folders and routed
=======================================

The build folders of the sections above were lost with the build
machine before route-5's detailed route ended. Route-5 was built again
from an empty folder on 2026-12-27, with the flow of commit 6c0620d
(the same flow files as above; only the pending list and the README
differ), synthesis at 12 threads and the later stages at 7::

   make THREADS=12 build/flow/1_synth.v
   make THREADS=7 build/flow/7_1_groute.odb
   make THREADS=12 final

Every figure of sections 3 to 4 came out the same: placement -66.5 ps
(TNS -2,232.2 ps) with ideal clocks, as route-4's; after the tree
-105.9 ps; 8,002 hold buffers; -30.0 ps (TNS -405.7 ps) and +10.0 /
+7.8 ps of hold after the repair at global route. The placement of this
rebuild is therefore route-4's placement, and the thread count did not
change any result.

.. list-table:: Detailed-routing passes of route-5 (12 threads)
   :header-rows: 1

   * - Pass
     - Markers after
     - Elapsed
   * - 0
     - 28,312
     - 15 min
   * - 1
     - 3,261
     - 22 min
   * - 2
     - 2,122
     - 14 min
   * - 3
     - 82
     - 8 min
   * - 4 to 6
     - 4, 3, 3
     - 7 min
   * - 7
     - 0
     - 3 min

The stage took 1 h 12 min in all (route-4: 2 h 45 min on the earlier
build machine) with a peak of 31.5 GB. The flow's own timing after
extraction, and before the flavour swaps of 10_final::

   SLACK 8_final, before the swaps    slow setup WNS  -20.7  TNS -225.1  hold WNS  3.7  TNS    0.0
   SLACK 8_final, before the swaps    fast setup WNS 202.7  TNS    0.0  hold WNS -9.4  TNS -357.4

The swaps of eco_vt.tcl (10_final): 68 for setup, 300 for hold, 28 for
slew, 5 for clock-pin slew, none for port skew. Seven slew drivers were
left with no faster flavour (worst 350.4 ps behind _121946_/Y), and the
stage listed 28 register clock pins over 60 ps at SS, worst 107.0 ps at
factors.bank[0].macro.wdata[37] and wdata[62].

6 Own checks and a partial sign-off run
=======================================

``make THREADS=5 signoff SIGNOFF_FLAGS="-j 5 --record"`` ran on the
rebuilt 10_final: every stage was found up to date by its content hash,
then the views, the own checks and the sign-off run followed. The views
check passed; of the own checks, the floorplan check, the SLVT share
(7,045 of 114,967 cells, 6.13%), the scan flush (0 of 783 shifted bits
wrong), the four-state simulation (0 of 2,628 samples unknown) and the
feed-point comparison passed, and the bus-length check failed: 5 of 8
buses over 1.3 times their Manhattan distance, worst 3.713 at factor
bank 3's rd_out[25].

The sign-off run was stopped 30 minutes in, after its bench check, by
a memory guard (a scratch script outside the repository) that protected
the routed ECO's detailed route running beside it (eco-5,
runs/eco_5.rst): the two needed more than the machine's 47 GB. It
wrote no verdict and recorded nothing. The checks that had ended:

.. list-table:: Route-5's 10_final in the partial sign-off run
   :header-rows: 1

   * - Check
     - Result
   * - lock, rebuilt, grid, size, placement, structure, design,
       crossings, equiv, macros, lvs, coverage, parasitics, corners,
       bench
     - pass
   * - slack
     - open: setup -11.4 ps at SS in func (13 of 27,511 endpoints, TNS
       -67.6 ps), worst symbols.lane_f.select_a[9] to
       symbols.lane_f.low_part.difference_q[25]; hold -2.0 ps at FF in
       both modes (4 endpoints), worst symbols.lane_b.blend_recip to
       anchors.ingest.slot_regularization[8]'s scan input
   * - electrical
     - open: slew 45 pins over 320 ps at SS, worst 397.1 ps at
       _122941_/Y; 12 pins at TT and FF, worst 350.6 ps at
       _119451_/B1

The worst setup path (runs/excerpts/route5_setup_func_SS.txt) launches
at 623.8 ps at SS, behind six delay buffers of the balancing step, and
captures behind gate _183663_ at 504.5 ps (early derate); its data path
takes 861 ps. The two clock arrivals are 119.3 ps apart on this
pair, against 153.0 ps (583.5 and 430.5 ps) on route-4's worst pair
(README of commit ed85177). The hold miss
(runs/excerpts/route5_hold_func_FF.txt) is a scan input.
