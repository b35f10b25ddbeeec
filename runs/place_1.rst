..
   ------------------------------------------------------------------
   place_1.rst : first placement of the full design
   ------------------------------------------------------------------

============================
Run place-1: first placement
============================

The full RTL was synthesized (ORFS, CORNER WC, LVT RVT SLVT, no adder
map) and taken through the project's floorplan, grid, scan-flop swap and
timing-driven placement. The L outline came out at 326.592 x 204.12 um
from 13,621 um2 of cells, 925 um2 more for scan flops, and 8,427 um2 of
macros. This box, from the first synthesis of the full design, is the
one that later runs keep fixed (FLOORPLAN_BOX).

Global placement with timing-driven repair took about 40 minutes, most of
it in the resizer's virtual repair of each timing-driven iteration.

The placement report read::

   SLACK placement, ideal clocks  slow setup WNS  -262.0  TNS  -270929.1  hold WNS  11.3
   SLACK placement, ideal clocks  fast setup WNS   180.4  TNS        0.0  hold WNS -10.8

Of about 2,300 failing endpoints, 1,026 were in the symbol path and 1,260
in the anchor path. The worst symbol-path paths ran from the back lane's
offset register into its accumulators (-262 ps). The worst anchor-path
paths ran from the update lane's 3-bit entry index through the decode to
the 36 entries of the working matrix (-213 ps), then the column scaler's
product stage (-114 ps), the Gram element's product stage (-87 ps) and
the reciprocal square root's stage 2 (-51 ps).

The placement is 262 ps short, far outside the 50 ps (5% of the period)
allowed before the layout continues, so the layout stopped here. The
anchor path's adders were moved onto the prefix adder, and the working
matrix's write enables decoded a cycle early. The symbol path's back lane
was rebuilt around the same causes. The next run shows the effect.
