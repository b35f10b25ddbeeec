..
   ------------------------------------------------------------------
   route_4.rst : soft blockages behind the banks
   ------------------------------------------------------------------

=====================================================
Run route-4: nothing behind the banks
=====================================================

Route-4 lays out the RTL of route-3 (commit a47a775) with the floorplan
of commit 4931938, in an empty build folder (build/busfix/flowE on the
build machine), reusing route-3's synthesis (same RTL, settings and
script, so the same stamp and netlist)::

   make BUILD=<flowE> THREADS=3  place
   make BUILD=<flowE> THREADS=10 <flowE>/7_1_groute.odb   # stopped, see 3

1 Why
=====

Two findings point at the same place. On eco-4, factor bank 0's read
bus routed 4.59 times its Manhattan distance (check_bus_length), and on
route-3 the clock leaf of lane F's select registers took 160 ps more at
global route than the registers it feeds (runs/route_3.rst). Both come
from logic that the placer put behind a bank, on the side away from its
pins, where half-perimeter wire length sees a short distance while the
route has to go round the macro (M1 to M4 are blocked over the
fakerams). On route-3's placement these read-bus loads lay behind a
bank, counted from the macro's back edge within its height:

.. list-table:: Read-bus loads behind their bank after placement
   :header-rows: 1

   * - Bank
     - Orientation
     - Loads
     - Behind, route-3
     - Behind, trial D
     - Behind, route-4
   * - channel bank 0
     - MY
     - 48
     - 39
     - 31
     - 10
   * - channel bank 1
     - R0
     - 48
     - 0
     - 0
     - 0
   * - channel bank 2
     - MY
     - 48
     - 28
     - 0
     - 0
   * - channel bank 3
     - R0
     - 48
     - 0
     - 0
     - 0
   * - factor bank 0
     - MY
     - 256
     - 221
     - 0
     - 0
   * - factor bank 1
     - R0
     - 256
     - 0
     - 0
     - 62
   * - factor bank 2
     - MY
     - 256
     - 224
     - 0
     - 0
   * - factor bank 3
     - R0
     - 256
     - 0
     - 0
     - 62

The counts come from a short OpenROAD query run by hand on each
5_place.odb (read-data nets of each macro followed through buffers;
a load is behind when it lies within the macro's height beyond its back
edge). The query is not part of the repository; check_bus_length.tcl
judges the routed result.

2 Floorplan change
==================

Trial D (commit 433e652, build/busfix/flowD) put a soft blockage behind
each factor bank, out to the next bank, the west edge or the notch: no
factor-bank load was left behind a bank, and placed setup read -63.3 ps
at SS (route-3: -32.5). The same with the channel banks added stopped
the placement: a factor bank 3 register was left in the notch
(DPL-0036), the blocked area behind bank 3 and the channel banks having
pushed it there. Commit 4931938 therefore blocks the back of each row's
first bank out to the row's start (the west edge for the factor banks,
the corner quadrant at x = W/2 for the channel banks) and each gap
between two pairs, and leaves the stretch behind each row's last bank
open. check_floorplan.tcl counts the eight banks' backs (the last bank
of a row counts as covered); on route-3's placement it fails that item
(runs/own_checks.rst).

3 Results so far
================

.. list-table:: Route-4 by stage (flow's own timing at SS and FF)
   :header-rows: 1

   * - Stage
     - Setup WNS SS (ps)
     - Setup TNS SS (ps)
     - Hold WNS SS / FF (ps)
     - Notes
   * - 5_place
     - -66.5
     - -2,232.2
     - +10.9 / -11.5
     - 108,022 cells, 46.5% of the L; check_floorplan passes every
       item; worst endpoints in the forward substitution accumulators
   * - 6_cts, after the tree
     - -144.4
     - -42,906.9
     - -130.8 / -84.7
     - core_clk register latency 262 to 641 ps at SS
   * - 6_cts, after repair
     - -27.9
     - -336.4
     - +20.8 / -50.7
     - 11,631 hold buffers; RSZ-0062 (setup not all repaired); FF hold
       TNS -6,005.4 ps (route-3 at this point: -15.4 setup, -65.3 / -47.4
       hold with 725 buffers)

   * - 6_cts, shift mode
     - +32.0
     - 0
     - +21.1 / +9.4
     - after its hold repair
   * - 6_3_fix, after
     - -21.3
     - -147.9
     - +21.1 / +9.9
     - setup not all repaired with placement wires
   * - 7_1_groute, before repair
     - -167.7
     - -30,451.6
     - +6.7 / -36.0
     -
   * - 7_1_groute, after repair
     - -57.4
     - -566.2
     - +10.0 (FF, hold repair's own figure)
     - 21 endpoints left, the worst in the Gram array's products
       (anchors.gram.element[0].unit.product_real[24]); lane F's blend
       is no longer among them (route-3: -125.8 ps there)

The global route that follows the repairs (global_route -end_incremental)
then stopped with GRT-0116 (global routing finished with congestion), so
the stage wrote no 7_1_groute database. The first global route of the
stage had finished without that error. Route-4 has 11,631 hold buffers
from the tree's repair (route-3: 725 there, 1,331 more in shift mode)
and less room, with about 6,000 um2 under soft blockages. A probe of the
same stage from a scratch copy of route.tcl outside the repository, with
-allow_congestion on that last global route, finished with a warning
(GRT-0115) and wrote its database (build/busfix/probeG; no congestion
report came out of the incremental call). Its slack with those routes:
setup -60.5 ps at SS (TNS -655.6 ps) and hold -2.3 ps at FF. The worst
endpoints are the Gram array's product registers (-60.5, -57.5, -48.5,
-45.8 ps) and the lanes' difference registers (-45.5 to -28.7 ps). The
worst path starts at anchors.gram.anchor_regularization[0], behind clock
gate _183650_, whose clock arrives at 664.6 ps at SS: again a late gated
branch launching into an earlier one. Route-3's tree had the same shape (about 480 to 650 ps at most
registers, gated branches earlier), so the tree itself is the next thing
to look at: a probe of route-3's placement built the tree again and
read the register latencies at SS as 481 / 551 / 607 ps (5th, 50th and
95th percentile; 649 ps at most) with placement wires and
521 / 594 / 661 ps (715 at most) with global-route wires. The same probe
with the clock nets on M5 to M7 instead of M4 to M7, so that they pass
over the macros, and clock_tree_synthesis -balance_levels built the
same tree (identical slack with placement wires) and read 517 / 598 /
682 ps (774 at most) at global route: the two changes together did not
help, and they were not tried apart. Two more probes changed one thing
each: sink clusters of at most 10 sinks and 30 um read 476 / 549 / 610
(653) ps with placement wires and 500 / 583 / 649 (679) ps at global
route, about the same; the platform's clock wire model (51 ohm/um) in
place of M5's read 567 / 621 / 700 (746) and 534 / 635 / 712 (761) ps,
later and wider. The probes ran from a scratch script outside the
repository on route-3's 5_place.odb.

The worst path after the tree's repair on route-4 shows the same shape:
lane F's param_db register launches at 638 ps, the difference register
that it feeds, behind the lane's clock gate, captures at 444 ps, and the
data path itself takes about 810 ps. The gated branches of the blend
pipelines come out about 150 to 200 ps earlier than the free registers
around them.

4 Balancing the gated branches (tried, not on main)
====================================================

A step of the repair stage that added delay buffers ahead of the clock
gates of early branches (more than 30 ps before the mean of all
registers) and moved the gates of late branches up the tree was tried on
route-4's tree (branch branch-balance, commits 8101deb and 9ef5ddd). It
moved 177 gate levels and added 24 buffers, but the branch means still
ranged from 500 to 650 ps at SS (mean of all registers 563.0 ps, from
551.7), because the moved gates load the nets above them, and the stage
ended at -15.4 ps (TNS -238.9 ps) against -21.3 ps (TNS -147.9 ps)
without it. The branch means came from a scratch query outside the
repository (arrival at each register clock pin, grouped by the nearest
clock gate above it).

5 Routed (7_route to 10_final)
==============================

Route-4's global-route stage was completed with route.tcl of commit
c9d7c3b, which keeps the routes of the last global route under
congestion (-allow_congestion); that stage's database is the probe's
above, written by the same commands. The detailed route then ran on
main's flow::

   make BUILD=<flowE> THREADS=12 finish   # 7_route and 8_final
   make BUILD=<flowE> THREADS=12 final    # 10_final from 8_final

The first detailed route was killed 48 minutes in by the kernel's
out-of-memory killer, when a scratch probe running beside it grew
without bound (a defect of that probe's first version: a sink without a
timed arrival gave a chain length of 4e7); it was started again and is
the run recorded here. The second ran 2 h 45 min at 12 threads with a
peak of 32.5 GB and ended with no marker and no open net. The flow's
own timing after extraction read setup -32.0 ps at SS (TNS -400.8 ps)
and hold -7.7 ps at FF (TNS -203.4 ps). The flavour swaps of
eco_vt.tcl from 8_final (103 for setup, 182 for hold, 20 for slew, 4 for
clock-pin slew, 24 for port skew; the port-skew step left 62 of 851
port registers out of range after three rounds) wrote 10_final.

Sign-off of 10_final (``signoff run signoff/cholesky_precoder.toml -D
flow=<flowE> -D stage=10_final -j 10 --record --out
build/signoff_route4``, 45 minutes) read SIGNOFF FAIL: 25 checks
passed, and rtl, slack, clocks and electrical failed. rtl failed only
because its pending row had nothing left under it: every item of the
check passed on this layout, the first routed one of the current RTL
(20 of 40,937 compare points rest on 20,000 random cycles, as the
check's note says). The row is removed.

.. list-table:: Route-4 10_final at sign-off
   :header-rows: 1

   * - Figure
     - Value
   * - setup, func, SS / TT / FF
     - -31.8 / +131.3 / +174.6 ps; 19 of 27,511 endpoints miss at SS,
       279.1 ps in all
   * - hold, func, SS / TT / FF
     - +10.1 / +12.5 / +3.2 ps
   * - setup, shift, SS
     - +102.2 ps
   * - slew (Liberty limit 320 ps)
     - 51 pins over at SS, 13 at TT and FF; worst 378.6 ps at
       _119398_/B1, whose net (place6399, BUFx6f_SL, 21 loads) carries
       lane B's operand select
   * - clock-pin slew (60 ps at TT)
     - 82.9 ps at factors.bank[0].macro.wdata[62], 6 of 13,294 pins over
   * - port skew
     - 49.0 ps (limit 50 ps), passes
   * - clock skew, core_clk latency at SS
     - 146.6 ps, 513.8 ps mean
   * - placed cells, utilization of the core
     - 121,869, 38.4%
   * - wire length, vias
     - 744,755 um, 1,224,830
   * - router markers, DRC (judged)
     - 0, 0 (66,300 markers in 17 rules that stock blocks break too)
   * - static IR drop
     - 2.21% (15.4 mV)
   * - power in the workload
     - 81.95 mW (54.80 mW of it the macros' stated power)

The worst setup path runs from lane B's select_a[0], a free register
whose clock arrives at 583.5 ps, into difference_q[25] behind the
largest clock gate (_183663_), captured at 430.5 ps (early derate): the
tree's branch spread again (section 4). The same gate's branch is the
capture side of route-5's worst path at global route, where the tree is
balanced (runs/route_5.rst).

The project's own checks on 10_final (``make own-checks``): the
floorplan check passes every item, SLVT is 8.04% of 121,869 cells, and
check_bus_length fails: 5 of 8 buses over 1.3 times their Manhattan
distance (eco-4: 6 of 8).

.. list-table:: Bank read buses on route-4 (check_bus_length)
   :header-rows: 1

   * - Bank
     - Routed um
     - Worst ratio
     - Mean ratio
   * - channel bank 0
     - 1,171.1
     - 1.192
     - 1.008
   * - channel bank 1
     - 1,086.2
     - 1.197
     - 1.021
   * - channel bank 2
     - 2,655.5
     - 1.508
     - 1.131
   * - channel bank 3
     - 2,790.9
     - 1.097
     - 1.007
   * - factor bank 0
     - 10,013.1
     - 1.823
     - 1.071
   * - factor bank 1
     - 9,175.4
     - 2.158
     - 1.079
   * - factor bank 2
     - 4,922.1
     - 2.955
     - 1.114
   * - factor bank 3
     - 4,786.8
     - 4.108
     - 1.145

Factor bank 0's worst fell from 4.59 (eco-4) to 1.82; the worst is now
factor bank 3, whose back, the last of its row, has no blockage and
held 62 loads after placement (section 1). The hand-off views (make
views) were written and passed scripts/check_views.py.

With the pending rows rewritten (rtl's removed; slack, electrical and
clocks listed with their figures), ``signoff run ... --only
rtl,slack,clocks,electrical -j 4 --out build/signoff_route4_pending`` on
the same 10_final read rtl PASS (7 of 7 items) and slack and electrical
OPEN (their misses are on the pending list), and clocks OPEN (14 of 16
items); the run's verdict was SIGNOFF PARTIAL, since it left the other
checks out.
