..
   ------------------------------------------------------------------
   place_2.rst : placement after the RTL timing fixes
   ------------------------------------------------------------------

====================================
Run place-2: placement after fixes
====================================

After place-1 the anchor path's rounding and subtraction were moved onto
the parallel-prefix adder, the working matrix's write enables were
decoded a cycle early, and the symbol path's back lane was rebuilt. The
design was synthesized again, and the outline was derived again from
its area (326.16 x 204.12 um, from 13,508 um2 of cells and 963 um2 for
scan). Later runs fix the box of place-1 instead.

The placement report read::

   SLACK placement, ideal clocks  slow setup WNS  -49.1  TNS  -1127.8  hold WNS  11.1
   SLACK placement, ideal clocks  fast setup WNS  195.6  TNS      0.0  hold WNS -10.9

The floorplan check passed every item: the L of 326.16 x 204.12 um at
45.9% utilization from the netlist, 46.3% after placement, no cell, wire
or pin in the notch, pins on their edges, 5.4% SLVT cells, and eight
chains of 1,651 or 1,652 flops.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - place-1
     - place-2
   * - Setup WNS, SS (ps)
     - -262.0
     - -49.1
   * - Setup TNS, SS (ns)
     - -270.9
     - -1.1
   * - Hold WNS, FF (ps)
     - -10.8
     - -10.9
   * - Placed cells
     - not recorded
     - 107,365

The slow-corner slack now lies within 50 ps (5% of the period), the gate
for continuing the layout. The fast-corner hold misses are left to hold
repair after the clock tree. This run used RTL between two commits, so
its figures are repeated by place-3 on committed RTL.
