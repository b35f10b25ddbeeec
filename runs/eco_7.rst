..
   ------------------------------------------------------------------
   eco_7.rst : routed ECO with the bank read buses' loads moved out
   from behind the banks (BUS_LOADS=1)
   ------------------------------------------------------------------

=====================================================================
Run eco-7: read-bus loads out of the banks' backs, an experiment
=====================================================================

Eco-7 took eco-6's build folder (a copy of it, every stage hash up to
8_final equal) through the routed ECO again with one addition,
flow/bus_loads.tcl, which the Makefile's BUS_LOADS=1 now switches on
(the default, 0, is eco-6's flow)::

   make THREADS=10 BUS_LOADS=1 eco       # 9_1_eco, 9_eco

It reached 9_eco. Its 10_final was running when the build machine was
replaced, and the build folder was lost with it, so eco-7 has neither
flavour swaps nor a sign-off run. Eco-6 stays the signed-off layout.
The figures below were read while it ran, from the
stage logs and with a probe script; nothing of eco-7 can be read again
until it is rebuilt (about five and a half hours from an empty folder).

1 Why
=====

The project's bus-length check fails on eco-6: 61 read-data bits of
five banks are longer than 1.3 times their Manhattan distance, worst
3.724 (factor bank 3's rd_out[25]). For 41 of the 61 the farthest load
stands 0 to 10 um east of factor bank 3's back edge (runs/eco_6.rst,
section 6). Blocking that strip at placement cost 40 ps and was not
routed (route-6). Moving only the read buses' cells after the first
route costs no placement quality elsewhere.

2 What the stage does
=====================

bus_loads.tcl follows every bank rd_out bit through its repeaters to
its final loads. A bank's back is the strip beside the edge opposite
its pins, over the bank's height, out to the next bank or the row's
end (factor row: x from 0 to half the width; channel row: from half
the width to the east edge); factor bank 3's back runs from x = 130.06
to 163.08 um, y = 118.8 to 202.8 um. Each repeater or load whose
centre lies in a back is moved across the back's inner edge (south for
the factor row, north for the channel row) at the same x, and the
moved cells are legalized alone, every other cell locked, with hard
blockages over the backs that are removed afterwards. The stage fails
if a moved cell is still in a back.

A first try put the blockages in place during the legalization of the
split clock leaves as well; it stopped with DPL-0036 on four leaf
clock buffers whose registers lie in those strips, so the bus loads
are now legalized in a step of their own.

3 Results
=========

9_1_eco moved 251 cells (114 AND2, 114 AO21, 10 NAND2, 10 OA211, 3
buffers): 228 out of factor bank 3's back to y = 118.5 um and 23 out
of channel bank 0's back to y = 43.2 um, none further than 8.7 um.
The repair's slack was eco-6's (+3.0 ps at SS before legalization).

9_eco routed the whole design again at 10 threads to 0 markers (after
the passes: 29,568, 3,480, 2,169, then down through 89, 24, 21 and 2 to
0). The flow's slack after extraction, against eco-6's at the same
stage:

.. list-table:: 9_eco, flow's own timing
   :header-rows: 1

   * - Item
     - Eco-6
     - Eco-7
   * - setup, SS
     - -25.1 ps, TNS -121.0 ps
     - -24.4 ps, TNS -160.1 ps
   * - hold, SS
     - +9.4 ps
     - +6.0 ps
   * - hold, FF
     - -1.5 ps
     - -0.8 ps

A copy of scripts/check_bus_length.tcl that prints every bit over the
limit (run by hand on eco-7's 9_eco, not committed) gave 5 of 8 buses
over, 31 bits (eco-6: 61), worst 1.936 at factor bank 2's rd_out[2]
(eco-6: 3.724). Worst ratio per bus: channel banks 0 to 3 1.084,
1.072, 1.540, 1.097; factor banks 0 to 3 1.408, 1.617, 1.936, 1.659.

The bits still over:

- Factor banks: loads at y = 110 to 118.7 um, just below the factor
  row, reached by routes that leave the pin channel downwards to find
  free M4 tracks. Factor bank 3's rd_out[25], for one, goes down on M3
  at x = 111.25 um to y = 103.3 um, east on M4 and back up: the channel
  under the factor row is crowded.
- Channel bank 2: bits 11, 13 and 14 run under banks 1 and 2 on M4 at
  y = 0.2 um (1.32 to 1.38); bits 12, 17 and 18 have loads 2.7 to 3.7
  um from the pin, where pin access alone sets the ratio (1.38 to
  1.54).

4 What this run leaves
======================

- The move halves the miss (31 bits, worst 1.936) at no cost in setup
  before the swaps, but does not close it. The factor-row failures need
  free M4 tracks in the channel below the factor row, and channel bank
  2's short bits are set by pin access; neither is a placement of the
  loads.
- Eco-7's flavour swaps and sign-off were not run; with BUS_LOADS=1 a
  build from an empty folder would run them.
