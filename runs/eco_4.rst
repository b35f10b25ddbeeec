..
   ------------------------------------------------------------------
   eco_4.rst : ECO on route-2 with port skew and clock slew fixes
   ------------------------------------------------------------------

=================================================
Run eco-4: port skew and clock-pin slew closed
=================================================

Eco-4 took route-2's routed and filled database (build/flow2/8_final,
RTL of commit 754baff) through the ECO stages again, as eco-3 did, with
eco.tcl of commit d35a9be and eco_vt.tcl of this record's commit::

   openroad -exit -no_init -threads 8  flow/eco.tcl         # 9_1_eco
   ECO_ROUTE_MODE=full \
   openroad -exit -no_init -threads 13 flow/eco_route.tcl   # 9_eco
   openroad -exit -no_init -threads 3  flow/eco_vt.tcl      # 10_final

The stages ran in build/flow4 (9_1_eco, 9_eco) and build/flow5
(10_final), each folder holding links to the inputs of the one before,
so that eco-3's results in build/flow2 stayed in place.

1 Changes against eco-3
=======================

The table lists the two clock items that eco-3's sign-off left open and
what this run changed for them.

.. list-table:: Open items of eco-3 and the changes of eco-4
   :header-rows: 1

   * - Item
     - Cause
     - Change
   * - clocks: port register 54.4 ps late at SS
     - Sign-off measures port registers against the mean arrival of all
       registers of the clock. eco.tcl took the mean of the port
       registers alone, 13 ps later, so it delayed 57 registers that
       were in range and never looked at the late end. The late
       register ends scan chain 4 behind a gated branch.
     - eco.tcl takes the mean of all core_clk registers. A port
       register more than 38 ps early gets a delay buffer, one more
       than 38 ps late gets the nearest clock buffer or gate above it
       swapped to SLVT, in up to four rounds.
   * - clocks: clock-pin slew 76.0 ps at TT on 2 pins
     - The two far registers of clkbuf_2_3_0__095187_ sit 88 um from
       it, so the leaf wire sets the slew.
     - A leaf clock driver (one that drives registers only) whose loads
       lie more than 50 um away moves to the centre of their bounding
       box. Drivers of gates, buffers and SRAMs stay in place.

2 Repair (9_1_eco)
==================

From the stage's log (flow's own timing, 5% OCV, route-2's extracted
wires; new and moved nets are not estimated)::

   ECO clock driver clkbuf_1_1__f__095193_ moved to the centre of its 4 loads, farthest 74.7 um
   ECO clock driver clkbuf_2_3_0__095187_ moved to the centre of its 5 loads, farthest 88.1 um
   ECO port skew round 1: 851 core_clk port registers, mean of all registers 0.4452 ns, port registers 0.3994 to 0.5021 ns, 4 early, 45 late
   ECO port skew round 4: 851 core_clk port registers, mean of all registers 0.4451 ns, port registers 0.4093 to 0.4874 ns, 0 early, 1 late
   ECO port registers: 4 delayed by a clock buffer, 14 clock cells swapped to SLVT
   ECO port hold round 1: 163 register inputs delayed
   SLACK after the ECO's repair       slow setup WNS  10.1  TNS  0.0  hold WNS 16.4
   SLACK after the ECO's repair       fast setup WNS 208.8  TNS  0.0  hold WNS 10.0
   ECO 2589 nets changed

Each SLVT swap moved a late register about 5 ps earlier at SS. The
stage took 9 minutes at 8 threads. A first attempt compared the
arrivals in seconds with thresholds given in nanoseconds, found no
register early or late, and was stopped. A second one also moved the
drivers of gates and buffers (delaybuf_18_core_clk, clkbuf_leaf_26_core_clk),
which would have shifted whole subtrees as in eco-1, and was stopped
before routing.

3 Routing (9_eco)
=================

The whole design was routed again along the guides (ECO_ROUTE_MODE =
full). The passes ran as in eco-3.

.. list-table:: Detailed-routing passes of eco-4 (13 threads) and eco-3 (14 threads)
   :header-rows: 1

   * - Pass
     - Markers after
     - Elapsed
     - Eco-3 markers
   * - 0
     - 29,412
     - 33 min
     - 29,207
   * - 1
     - 3,476
     - 47 min
     - 3,347
   * - 2
     - 2,089
     - 30 min
     - 2,427
   * - 3
     - 49
     - 17 min
     - 58
   * - 4 to 6
     - 13, 9, 9
     - 3 min
     - 11, 10, 10
   * - 7
     - 0
     - 9 min
     - 0

The stage took 2 h 33 min with a peak of 33.3 GB. The flow's own timing
after extraction read::

   SLACK after the ECO                slow setup WNS   0.3  TNS  0.0  hold WNS  3.8
   SLACK after the ECO                fast setup WNS 189.0  TNS  0.0  hold WNS -0.9  TNS -0.9

4 Flavour swaps (10_final)
==========================

Setup had 0.3 ps left, on the blend of interpolation lane F
(blend_chunk[0] to high_part.difference_q[24]), a path with six R
cells. eco_vt.tcl got a setup step ahead of its hold step: on each path
under 10 ps at SS, up to three of the slowest gates and buffers take
the next faster flavour, if each keeps 10 ps of hold at FF. The cells
are chosen from the timing before any swap. From the stage's log::

   VT setup: 7 endpoints under 10.0 ps, 11 cells swapped
   VT hold round 1: 83 endpoints under 5.0 ps, 50 cells swapped
   VT hold round 2: 21 endpoints under 5.0 ps, 0 cells swapped
   VT slew round 1: 1 drivers over 310.4 ps, 1 cells swapped

The first version of the step read the paths' points after a slack
query had made them stale, and OpenSTA stopped on an assertion; the
delays are now read out first. Loaded afresh, the written database read
setup +8.4 ps at SS and hold +1.3 ps at FF in the flow's timing. The
hold endpoints left under 5 ps are sym_in_data inputs whose paths hold
only R cells.

Sign-off of this database (build/signoff_eco4, 49 min) read SIGNOFF
OPEN with 27 checks passing. Port skew passed at every corner (39.2 ps
at SS), and one clock pin stayed over the limit: 61.2 ps at TT on
factors.bank[2].macro.write, behind clkbuf_4_13_0_core_clk_regs, a
BUFx12 that eco.tcl had upsized in place. In a probe at TT with
sign-off's parasitics, the SL flavour of that driver gave 59.0 ps. A
clock-pin step was added at the end of eco_vt.tcl: the driver of a
clock pin over 60 ps at SS takes the SL flavour. Run again on the same
9_eco, the stage made the same 62 swaps and four more::

   VT clock-pin slew 61.1 ps at _185018_/CLK
   VT clock-pin slew 61.0 ps at _185027_/CLK
   VT clock-pin slew 83.6 ps at _185084_/CLK
   VT clock-pin slew 81.5 ps at anchors.gram.element[0].unit.gate.gate/CLK
   VT clock-pin slew 70.4 ps at factors.bank[2].macro.write$_SDFF_PN0_/CLK
   VT swaps: 11 for setup, 50 for hold, 1 for slew, 4 for clock-pin slew

The four drivers are clkbuf_4_13_0_core_clk_regs and three that feed
clock gates (clkbuf_leaf_23_core_clk, clkbuf_leaf_26_core_clk and
delaybuf_18_core_clk), so their subtrees are clocked a few ps earlier.
Sign-off's clock-pin limit covers register pins only; the gate pins
were caught because the step reads every CLK pin.

5 Sign-off
==========

``signoff run signoff/cholesky_precoder.toml -D flow=build/flow5 -D
stage=10_final -j 13 --record --out build/signoff_eco4b`` took 49
minutes. Its verdict was SIGNOFF FAIL with 27 checks passing: clocks
failed only on its pending row, which had nothing left to fail and is
removed, and rtl stays open. Every clock item passes, at every corner
and in both modes.

.. list-table:: Sign-off of eco-3 and eco-4 (10_final)
   :header-rows: 1

   * - Item
     - Eco-3
     - Eco-4
   * - setup, func, SS
     - +6.4 ps
     - +8.4 ps
   * - hold, func, FF, TT, SS
     - +2.9, +11.9, +13.2 ps
     - +6.8, +13.5, +11.0 ps
   * - port skew, core_clk, SS
     - 54.4 ps, 1 of 853 over (late)
     - 48.6 ps, passes (anchors.ingest.upper_half[20], early)
   * - port skew, core_clk, TT and FF
     - pass
     - 34.8 ps and 35.9 ps, pass
   * - clock-pin slew, TT
     - 76.0 ps, 2 pins over
     - 59.0 ps, passes (factors.bank[2].macro.write)
   * - slew, SS
     - 302.9 ps
     - 310.3 ps, passes
   * - IR drop, VDD and VSS
     - 1.67%, 1.63%
     - 1.73%, 1.84% (at clkbuf_leaf_26_core_clk)
   * - DRC, routing
     - pass, 258 rules
     - pass, 258 rules, 0 router markers
   * - power, workload
     - 81.8 mW
     - 81.8 mW

The earliest port register now stands 48.6 ps ahead of the mean at SS,
where the first sign-off of eco-4 (before the clock-pin step) read the
late side as the worst, at 39.2 ps. The SL flavour of
delaybuf_18_core_clk, which the clock-pin step chose for a clock gate's
pin, clocks the ingest registers under it earlier, so the early side has
1.4 ps left. The worst paths are in runs/excerpts/eco4_setup_func_SS.txt
and runs/excerpts/eco4_hold_func_FF.txt.

The project's own checks on 10_final: check_floorplan passes (eight
chains of 1,654 to 1,661 flops), the SLVT share is 6.70% (7,917 of
118,102 cells), and check_bus_length fails for 6 of 8 buses as before
(worst 4.587, factor bank 0). The scan flush passed on the netlist of
the first 10_final (build/flow4, 0 of 783 shifted bits wrong), which
differs from the judged one only in the four clock cells' flavours.

6 Unchecked and open
====================

- rtl stays open (384 registers, signoff/pending). A change of the RTL
  without the registers that synthesis merges or folds into a ROM
  passes the rtl check on its own synthesis and floorplan (branch
  rtl-regs); it needs the whole flow again.
- The clock-pin step swaps drivers of clock-gate pins too, which the
  sign-off limit does not cover. Limiting it to register pins would
  have left delaybuf_18_core_clk in L and the early side of port skew
  about 5 ps further from the limit; that was not run.
- check_bus_length fails as in eco-3.
