..
   ------------------------------------------------------------------
   eco_3.rst : ECO on route-2 again, with the corrected repair
   ------------------------------------------------------------------

=========================================
Run eco-3: corrected repair of route-2
=========================================

Eco-3 took route-2's routed and filled database (build/flow2/8_final)
through the ECO stages of commit ee211e8, as eco-1 did::

   openroad -exit -no_init -threads 8  flow/eco.tcl         # 9_1_eco
   ECO_ROUTE_MODE=full \
   openroad -exit -no_init -threads 14 flow/eco_route.tcl   # 9_eco

Eco-2 (runs/eco_1.rst, section 5) had no result, so this run starts
from route-2 again and replaces eco-1's layout. A third stage,
flow/eco_vt.tcl, then swaps cell flavours on the routed 9_eco and
writes 10_final (section 5).

1 Changes against eco-1
=======================

Each change answers an item that eco-1's sign-off left open.

.. list-table:: Open items of eco-1 and what eco-3 does about them
   :header-rows: 1

   * - Item
     - Cause read in eco-1
     - Change in eco.tcl
   * - slack: hold -48.6 ps at FF on 459 SRAM data inputs
     - Seven clock drivers were moved to the centre of their loads, two
       of them into the factor banks' outline.
     - Clock drivers over the slew limit are upsized in place and never
       moved, and drivers of SRAM clock pins are left alone (commit
       efdff83).
   * - clocks: port skew 61.6 ps at SS, 5 of 853 over
     - The corner of the tree that clocks the Gram array runs about
       70 ps ahead of the mean. The scan-chain ends and input registers
       there are port registers.
     - Each core_clk port register more than 32 ps ahead of the mean at
       SS gets a BUFx12 of its own ahead of its clock pin (about 25 ps),
       in two rounds.
   * - slack: setup -3.3 ps at SS (wdata[36] of the factor banks)
     - The new routes cost 8.4 ps against the flow's own estimate (+5.1
       in the flow, -3.3 at sign-off).
     - Setup margin 15 ps over the flow's (was 5).
   * - electrical: 0.3303 ns of slew on 4 pins (at most 0.32)
     - One AND2x2 drives the wdata[36] register of all four factor banks
       (40 fF); the flow read it under the limit.
     - repair_design with a 10% slew margin.

2 Repair (9_1_eco)
==================

From the stage's log (flow's own timing, 5% OCV, route-2's extracted
wires; new nets are not estimated)::

   ECO port skew round 1: 851 core_clk port registers, mean 0.4584 ns, earliest 0.3994 ns, 53 over 32 ps early
   ECO port skew round 2: 851 core_clk port registers, mean 0.4601 ns, earliest 0.4218 ns, 4 over 32 ps early
   ECO port registers delayed: 57 clock buffers
   [INFO RSZ-0034] Found 28 slew violations.
   [INFO RSZ-0038] Inserted 31 buffers in 28 nets.
   [INFO RSZ-0032] Inserted 976 hold buffers.
   ECO port hold round 1: 167 register inputs delayed
   SLACK after the ECO's repair       slow setup WNS  10.1  TNS  0.0  hold WNS 16.4
   SLACK after the ECO's repair       fast setup WNS 205.6  TNS  0.0  hold WNS 10.0
   ECO 2595 nets changed

Five clock drivers were upsized in place, and the clock gate of the
sym_out_data registers moved one buffer up the tree as in eco-1. The
stage took 14 minutes at 8 threads. The flow's own measure found 851
core_clk port registers, where sign-off counts 853.

3 Routing (9_eco)
=================

The whole design was routed again along the guides (ECO_ROUTE_MODE =
full), as in eco-1. The passes ran much as eco-1's did.

.. list-table:: Detailed-routing passes of eco-3 and eco-1, 14 threads
   :header-rows: 1

   * - Pass
     - Markers after
     - Elapsed
     - Eco-1 markers
   * - 0
     - 29,207
     - 33 min
     - 29,225
   * - 1
     - 3,347
     - 48 min
     - 3,402
   * - 2
     - 2,427
     - 34 min
     - 2,129
   * - 3
     - 58
     - 19 min
     - 56
   * - 4 to 6
     - 11, 10, 10
     - 2 min
     - 8, 8
   * - 7
     - 0
     - 7 min
     - 0

Detailed routing took 2 h 25 min with a peak of 33.9 GB. The flow's own
timing after extraction read::

   SLACK after the ECO                slow setup WNS   6.4  TNS  0.0  hold WNS 16.3
   SLACK after the ECO                fast setup WNS 202.6  TNS  0.0  hold WNS -0.8  TNS -1.4

4 Sign-off
==========

``signoff run signoff/cholesky_precoder.toml -D flow=build/flow2 -D
stage=9_eco -j 12 --record --out build/signoff_eco3`` took 56 minutes.
Its verdict was SIGNOFF OPEN: 25 checks pass, and rtl, slack, clocks
and electrical stay open, each with a far smaller miss than in eco-1.

.. list-table:: Sign-off of eco-1 and eco-3
   :header-rows: 1

   * - Item
     - Eco-1 (9_eco)
     - Eco-3 (9_eco)
   * - setup, func, SS
     - -3.3 ps, 2 endpoints
     - +6.4 ps, passes
   * - hold, func, FF
     - -48.6 ps, 459 endpoints
     - -1.9 ps, 3 endpoints (scan inputs in the Gram array)
   * - hold, func, TT and SS
     - -32.7 ps and -3.3 ps
     - +11.9 ps and +13.2 ps, pass
   * - port skew, core_clk, SS
     - 61.6 ps, 5 of 853 over (early)
     - 54.4 ps, 1 of 853 over (late)
   * - clock-pin slew, TT
     - 47.4 ps, passes
     - 76.0 ps, 2 pins over
   * - slew, SS
     - 0.3303 ns, 4 pins over
     - 0.3204 ns, 1 pin over
   * - IR drop, VDD and VSS
     - 1.68%, 2.81%
     - 1.67%, 1.63%
   * - DRC
     - 0 markers in 139 of 693 windows
     - passes, 258 rules run
   * - power, workload
     - 81.8 mW
     - 81.8 mW

The hold misses at FF run from element 1 of the Gram array into scan
inputs of element 0, whose registers are clocked 67 ps after element
1's at FF (behind clkbuf_leaf_26_core_clk, which eco.tcl upsized in
place); three hold buffers of R flavour on the path leave 1.9 ps short. The late
port register (anchors.factor.entry[27].below_diagonal.value[21], 54.4
ps after the mean) was not late in eco-1. The two clock pins over 60 ps
at TT sit behind clkbuf_2_3_0__095187_, which eco.tcl upsized from
BUFx8 to BUFx12 in place. In eco-1 the same driver, also moved to the
centre of its loads, gave 47.4 ps, so the slew there comes from the
wire, not from the drive. The slew miss at SS is one input
(_110887_/A2) behind an INVx1 that drives the read data of channel bank
2 across the die.

The project's own checks on eco-3's 9_eco: check_floorplan passes
(outline, keep-outs, pin edges, macro orientation, layers, eight chains
of 1,654 to 1,661 flops), the SLVT share is 6.69% (7,899 of 118,142
cells), and check_bus_length fails for 6 of 8 buses (worst 4.593,
factor bank 0).

.. list-table:: Bank read buses of eco-3 (check_bus_length, limit 1.3)
   :header-rows: 1

   * - Bank
     - Worst ratio
     - Mean ratio
   * - channel bank 0
     - 2.280
     - 1.198
   * - channel bank 1
     - 1.382
     - 1.053
   * - channel bank 2
     - 1.251
     - 1.110
   * - channel bank 3
     - 1.206
     - 1.018
   * - factor bank 0
     - 4.593
     - 2.299
   * - factor bank 1
     - 3.636
     - 1.415
   * - factor bank 2
     - 2.358
     - 1.425
   * - factor bank 3
     - 1.804
     - 1.134

5 Flavour swaps (10_final)
=========================

The R, L and SL flavours of an ASAP7 cell share one footprint and the
same pin shapes, and differ only in their implant layers, so a swap
between them changes no wire. flow/eco_vt.tcl uses that for the last
hold and slew misses of 9_eco, and writes 10_final::

   openroad -exit -no_init -threads 4 flow/eco_vt.tcl      # 10_final

It times the routed database with 9_eco's parasitics. For each hold
endpoint under 5 ps at FF it gives the launching register (or a buffer
on the path) the R flavour, provided the cell keeps 60 ps of setup
slack at SS. For each input over 97% of the 320 ps slew limit at SS it
gives the driver the next faster flavour, provided the driver keeps 10
ps of hold slack. From the stage's log::

   VT hold round 1: 18 endpoints under 5.0 ps, 18 cells swapped
   VT hold round 2: 0 endpoints under 5.0 ps, 0 cells swapped
   VT slew round 1: 2 drivers over 310.4 ps, 2 cells swapped
   VT swaps: 18 for hold, 2 for slew

Seventeen Gram-array registers and anchors.factor.wr_addr[5] went from
L to R, and the inverters _110885_ (the slew miss of eco-3) and _121062_
from R to L. Loaded afresh, the written database reads setup +6.4 ps at
SS and hold +5.2 ps at FF in the flow's timing (hold was -0.8 ps). In
the session that made the swaps, the timer's incremental update read
setup about 1 ns short at both corners; that figure was not trusted and
the stage no longer prints it.

Two faults were met on the way and fixed before the judged run. The
first runs gave get_property and find_timing_paths margins in seconds,
where they take the libraries' unit (ps), and swapped 109,362 cells in
a slew round before they were stopped; nothing was written. A later
run extracted parasitics before writing the database, which rewrote
every wire in order form and dropped the router's patch rectangles (the
DEF's NETS section fell from 2.47 to 0.59 million lines); that database
was deleted. The judged 10_final was made by applying the 20 swaps of
the stage's log to 9_eco in a scratch script. The committed stage, run
afterwards on its own, wrote a netlist and a DEF identical to it.

``signoff run signoff/cholesky_precoder.toml -D flow=build/flow2 -D
stage=10_final -j 12 --record --out build/signoff_final`` judged the
result in 51 minutes. Setup, hold and slew now pass at every corner and
in both modes. The verdict was SIGNOFF FAIL with 25 checks passing,
because slack and electrical failed only on their pending rows, which
had nothing left to fail; those rows are removed. rtl and clocks stay
open with the figures of 9_eco.

.. list-table:: Sign-off of 9_eco and 10_final
   :header-rows: 1

   * - Item
     - 9_eco
     - 10_final
   * - setup, func, SS
     - +6.4 ps
     - +6.4 ps
   * - hold, func, FF
     - -1.9 ps, 3 endpoints
     - +2.9 ps (chan_data[85] to anchors.ingest.upper_half[37])
   * - hold, func, TT and SS
     - +11.9 ps, +13.2 ps
     - +11.9 ps, +13.2 ps
   * - slew, SS
     - 0.3204 ns, 1 pin over
     - 0.3029 ns worst, passes
   * - port skew, core_clk, SS
     - 54.4 ps, 1 of 853 over
     - 54.4 ps, 1 of 853 over
   * - clock-pin slew, TT
     - 76.0 ps, 2 pins over
     - 76.0 ps, 2 pins over
   * - IR drop, VDD and VSS
     - 1.67%, 1.63%
     - 1.67%, 1.63%

check_floorplan and check_slvt pass on 10_final (6.69% SLVT, unchanged,
since no cell went to or from SL), and check_bus_length fails as on
9_eco (6 of 8, worst 4.593). The worst hold path at FF is in
runs/excerpts/final_hold_func_FF.txt.

6 Unchecked and open
====================

rtl and clocks stay open and are listed in signoff/pending:

- Clock-pin slew at TT (76.0 ps on two pins): the driver
  clkbuf_2_3_0__095187_ needs to stand near its loads, as in eco-1,
  which moved it and read 47.4 ps there. Eco-1's fault came only from
  the drivers of SRAM clock pins, so eco.tcl can move the others again.
  This needs a new route.
- Port skew at SS (one register 54.4 ps late): it was not late in
  eco-1; its leaf was not read in this run.
- rtl: unchanged from eco-1 (384 registers).

check_bus_length still fails. The scan flush ran on 9_eco's netlist,
which differs from 10_final's only in the 20 cell flavours.
