..
   ------------------------------------------------------------------
   route_3.rst : the RTL without merged registers, laid out anew
   ------------------------------------------------------------------

=====================================================
Run route-3: a new layout for the rtl check
=====================================================

Route-3 builds the whole layout again from the RTL of branch rtl-regs,
in an empty build folder (build/rtlfix/flowA on the build machine), with
the flow of this record's commit::

   make BUILD=<flowA> THREADS=8  place
   make BUILD=<flowA> THREADS=12 cts
   make BUILD=<flowA> THREADS=13 <flowA>/7_1_groute.odb

1 Why
=====

Sign-off's rtl check compares the final netlist with the RTL register by
register, from matching random states. On eco-4 it found 384 of 13,487
registers that differ, all from synthesis: equal registers merged (the
substitution MAC's sign bits) and a table of constants mapped to a ROM
with a registered read (the interpolation lanes' weight). Commit 0bc4111
rewrote those parts so that synthesis has nothing to merge or move, and
the rtl check passed on that RTL's own synthesis and floorplan. Placement
of that synthesis read -159.5 ps at SS, against -56.0 ps for the frozen
RTL, so the RTL had to change once more before a layout was worth
building.

2 RTL change: one-hot operand selects in the interpolation lanes
=================================================================

The worst placed path ran from ``blend_chunk`` through a 4:1 word
multiplexer, the held-word and parity multiplexers, the alignment shift
and the 26-bit difference adder into ``high_part.difference_q`` of lane
F, behind a fanout of 128 multiplexer selects (three placement buffers,
171 ps before the first gate). Commit a47a775 registers two one-hot
selects of ten words each, ``select_a`` and ``select_b``, from the next
states of ``blend_chunk``, ``held_valid`` and the thread's parity and
alone flags, so that the stage starts with an AND-OR of ten terms.

- Bench: 10 of 10 runs pass, tone_symbol_cycles 32.0000.
- ``signoff run --only lock,design,bench,coverage,mutants``: all pass;
  mutants 28 of 30 with the two survivors of runs/function_2.rst.
- A select taken from the current held_valid instead of its next state
  fails test=stalls, seed 1 (output mismatch in slot 1).
- Synthesis: 102,530 cells, 21,788.8 um2 (frozen RTL: 103,231 cells,
  21,862.7 um2).
- Placement with ideal clocks at SS: -32.5 ps WNS, TNS -253.6 ps (frozen
  RTL -56.0; rtl-regs before this change -159.5). The worst endpoints
  are now the forward substitution accumulators.

A comment-only change of interp_lane.v followed the synthesis. The same
make target in a second empty folder gave a byte-identical 1_synth.v
from the committed text, and the synthesis stamp of flowA was set to
that text's hash, so that the later stages did not start again.

3 Flow change: one detailed route
=================================

Eco-4 needed two whole detailed routes: the route stage, then the ECO's
(2 h 20 min at 13 threads). The repairs that eco.tcl found on routed
layouts now run ahead of routing, and only flavour swaps, which change
no wire, follow the route:

.. list-table:: Stages after the clock tree
   :header-rows: 1

   * - Stage
     - Script
     - What it does
   * - 6_3_fix
     - eco.tcl, ECO_AT=cts
     - With placement wires: clock gate of sym_out_data moved up only if
       measured late; clock-pin slew drivers upsized or moved to their
       loads; one tie cell a load;
       repair_design and timing with the ECO margins; port hold buffers.
       Port skew is left to the routed database.
   * - 7_1_groute
     - route.tcl
     - Global routing and repair at global route
   * - 7_route
     - route_detail.tcl
     - Detailed routing, extraction
   * - 8_final
     - finish.tcl
     - Fill, DEF, netlist, GDS
   * - 10_final
     - eco_vt.tcl, VT_FROM=8_final
     - Flavour swaps for setup, hold, slew, clock-pin slew and port skew
       (45 ps, up to three rounds, the last after all other swaps)

eco.tcl with ECO_AT=routed and eco_route.tcl remain for a miss that
needs new wires (make eco, then make final VT_FROM=9_eco).

Port skew is not judged before routing: a global-route estimate of
route-2's tree put the mean of all registers at 480 ps and the port
registers 410 to 534 ps apart, where its extracted routes read 445 ps and
399 to 502 ps. Two crashes were mended on the way: repair_tie_fanout
without the placer's grid (signal 8 in Opendp::pointOffMacro; the fix
stage legalizes first) and EST-0104 (inconsistent parasitics state) in
repair_design after the tie cells (the wires are estimated again).

4 Results by stage
==================

Slack at SS and FF as the stages print it (the flow's own timing, 5% OCV,
30 ps of setup uncertainty; placement and global-route wires, not
extracted ones).

.. list-table:: Route-3 by stage
   :header-rows: 1

   * - Stage
     - Setup WNS SS (ps)
     - Setup TNS SS (ps)
     - Hold WNS SS / FF (ps)
     - Notes
   * - 5_place
     - -32.5
     - -253.6
     - +11.2 / -11.2
     - 107,265 cells; check_floorplan passes every item
   * - 6_cts, after the tree
     - -152.7
     - -29,095.4
     - -148.9 / -96.0
     -
   * - 6_cts, after repair
     - -15.4
     - -74.0
     - -65.3 / -47.4
     - 725 hold buffers; RSZ-0064 (hold not all repaired)
   * - 6_cts, shift mode
     - +25.6
     - 0
     - +10.4 / +9.9
     - 1,331 hold buffers on the scan paths
   * - 6_3_fix, before (func)
     - -89.7
     - -1,146.5
     - +10.4 / +9.9
     - the shift-mode hold buffers cost func setup
   * - 6_3_fix, after
     - +6.3
     - 0
     - +13.5 / +10.0
     - 3 clock drivers upsized and moved; 105 tie cells; 405 port
       hold buffers
   * - 7_1_groute, before repair
     - -148.4
     - -11,875.9
     - -69.8 / -103.7
     - no overflow report written
   * - 7_1_groute, setup repair
     - -125.8
     - -983.6
     -
     - 18 endpoints left, all in lane F's blend

The stage was stopped in hold repair, since setup at global route was
far from met.

5 The lane F clock skew
=======================

The 18 endpoints left at global route start at lane F's select
registers. Those registers, with lane F's raw word and the read-data
gating of factor banks 0 and 2, were placed behind factor bank 0, in
the strip between the bank and the west edge. Their clock leaf
(clkbuf_leaf_53_core_clk_regs, 13 loads) hangs on a 55 fF net of
clkbuf_4_5_0_core_clk_regs, and at global route the wire to it took
about 160 ps: the registers launch at 722 ps at SS, the difference
registers capture at about 480 ps. With placement wires the same leaf
read 601 ps, so the tree and the repairs before routing did not see the
difference.

A step that moved such leaves one level up the tree (commits a47732c
and 7f1e9b3) was tried and taken out again (commit 694fd8b): it moved
eight leaves of the forward MAC's gated branch onto the output of their
clock gate (ICGx1, then nine loads, 238 ps of slew, 119 ps of delay),
which made setup at global route worse (-167.7 ps before repair), and at
global route it stopped repair_timing with EST-0104.

The same strip holds the read-bus loads that make factor bank 0's bus
4.59 times its Manhattan distance (eco-4). Run route-4 keeps logic out
of the banks' backs (runs/route_4.rst).
