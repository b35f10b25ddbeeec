..
   ------------------------------------------------------------------
   integration.rst : notes for chip integration
   ------------------------------------------------------------------

===============================================
Cholesky precoder hard macro: integration notes
===============================================

1 Macro
=======

The macro is an L-shaped block whose north-east quarter is left to the
channel estimator. It is delivered as GDS, LEF abstract, Liberty timing
views at SS and FF, the final netlist, SPEF and the SDC of each mode, all
built by ``make views`` (build/flow/handoff/ for the Liberty views and
the LEF; build/flow/10_final.* for the rest). Its outline is fixed at RTL freeze and given in
the README with the run that produced it.

2 Pins
======

Pins lie on the edges that face their neighbours. The table lists the
edges.

=========================  ==============================================
Interface                  Edge
=========================  ==============================================
Channel (chan\_)           Inner edges of the notch, facing the estimator
Symbol input (sym_in\_)    West
Register port (reg\_)      West
Clocks and resets          West
Symbol output (sym_out\_)  South
Scan (scan\_)              South, west of the symbol output
=========================  ==============================================

3 Clocks and resets
===================

core_clk (1.0 GHz) and cfg_clk (250 MHz) are asynchronous. In scan shift
both carry the tester's 100 MHz clock. Each reset is asynchronous at the
pin, active low, and must stay low for at least 4 rising edges of its own
clock. The block synchronizes each reset itself. Port budgets count from
the mean clock arrival at the block's port registers, as the Liberty views
state.

4 Supply
========

The block's supply pins are its vertical M7 straps (VDD and VSS). M8 and
M9 belong to the chip grid, and the block has no wire on them. Static drop
was analysed with the chip's horizontal M8 straps alternating VDD and VSS
at a 12 um pitch, so each net is fed where its M8 straps cross the block's
M7 pins every 24 um. The first VDD strap was taken 6 um above the block's
south edge, and scripts/feed_points.tcl lists the crossings for the
sign-off run. A chip grid with a coarser M8 pitch must be checked
again, because the 3% limit of each rail is shared between the levels.

5 Timing views
==============

Each Liberty view was written in a session with one corner loaded, so the
fast view carries the fast clock-to-output. The SRAM macros have a typical
view only and are derated by 10%, so every figure that rests on them is an
estimate.
