..
   ------------------------------------------------------------------
   cts_1.rst : clock tree trials on the placed database
   ------------------------------------------------------------------

=======================================
Run cts-1: clock tree trials, SRAM hookup
=======================================

The first clock tree on the real design (cts.tcl of commit 82f4c73, on
the placement of that commit) took the SRAM clock pins off before the
tree and hung each one afterwards on the net above the leaf buffer of
the nearest ungated register. Slack after the tree, before any repair,
was far from the placed figures::

   SLACK after the tree  slow setup WNS  -183.5  TNS -18625.9  hold WNS -252.1
   SLACK after the tree  fast setup WNS   124.3  TNS      0.0  hold WNS -216.5

The worst setup path started at a register behind clkbuf_leaf_45, whose
delay was 198 ps against about 50 ps for the other leaves. That leaf's
input net also carried two SRAM clock pins (25 fF each) far from its
driver. The run was stopped before repair, and the tree alone was tried
again with the variants below, each on the placed database of place-4
with 4 threads. The tree builder's options were not swept beyond these.

.. list-table:: Slack after the tree, before repair (ps)
   :header-rows: 1

   * - Trial
     - SRAM clock pins
     - Tree options
     - Setup WNS SS
     - Hold WNS SS
     - Hold TNS SS (ns)
   * - A
     - hung on the register tree
     - sink clustering
     - -183.5
     - -252.1
     - -131.6
   * - B
     - hung on the register tree
     - sink clustering, balanced levels
     - -183.5
     - -252.1
     - -131.6
   * - C
     - hung on the register tree
     - clusters of 20 within 40 um
     - -327.1
     - -498.2
     - -228.8
   * - D
     - behind a BUFx8 beside each macro
     - sink clustering
     - -115.2
     - -174.1
     - -114.8
   * - E
     - left on the tree
     - sink clustering
     - -107.2
     - -127.0
     - -47.0

In D the macros were still clocked late (619 ps against a register median
of 496 ps), because the chosen nets lay far from the macros and their
buffers saw a slow input slope. E leaves the clock pins to the tree
builder, which puts the macros with the 176 clock gates on the branch
ahead of the registers. The macros then need no hold buffers of their own
and their read paths gain time, so cts.tcl now keeps them on the tree.

In trial D, where every clock pin's arrival was read, the registers'
arrivals at SS spread from 454 ps (5th percentile) to 542 ps (95th), with
a median of 496 ps. The gated branches are balanced against the ungated
one by the builder's delay buffers of about 27 ps each, and a branch that
ends far from its cluster gets a long-wire buffer.

The remaining worst setup endpoint of E and of the full run that followed
was the scan input of chain 0's first flop, a cfg_clk flop. Its 500 ps
functional budget from the mean core_clk arrival left no room in the
one-period bound of the crossing (-107 ps). The functional scan input
budget is now 100 ps (commit 181749b).
