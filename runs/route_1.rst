..
   ------------------------------------------------------------------
   route_1.rst : first clock tree and routing of the full design
   ------------------------------------------------------------------

=============================================
Run route-1: clock trees and routing, 8 threads
=============================================

Route-1 is the first run of the whole flow on the full design. It was
built from commit 49abf45 (frozen RTL of 754baff) with::

   make BUILD=build/flow2 THREADS=8 finish

The constraints of that commit differ from later ones only in comments.
Synthesis, floorplan, grid, scan and placement gave the same figures as
place-5, since the flow is deterministic at a pinned thread count.

1 Clock trees and repair
========================

The trees were built with the SRAM clock pins left on them (runs/cts_1.rst).
The slack summaries of the flow, at both corners with placement
parasitics up to the tree and global-route parasitics after it, read::

   SLACK after the tree               slow setup WNS  -90.3  hold WNS -105.9  TNS -60666.3
   SLACK after repair                 slow setup WNS   -1.5  hold WNS  -16.8  TNS   -335.4
   SLACK shift mode after repair      slow setup WNS   17.2  hold WNS   10.8
   SLACK shift mode after repair      fast setup WNS  198.2  hold WNS    6.6
   SLACK after global route           slow setup WNS  -62.3  hold WNS  -31.5
   SLACK after repair at global route slow setup WNS   -4.4  TNS  -15.4  hold WNS  11.5
   SLACK after repair at global route fast setup WNS  169.8  hold WNS  -14.5  TNS  -73.3

Hold repair inserted 6,186 buffers after the tree, 806 more in shift mode
and 58 at global route. Most of them sit on scan connections between
registers whose clocks differ by up to about 100 ps, since the tree
balances the 176 gated branches against the ungated one only in steps of
one delay buffer.

2 Routing
=========

Global routing on M2 to M7 had no overflow (19.7% usage overall, 39.6% on
M2, in the same settings on place-5). Detailed routing ended its first
pass after 51 minutes with 33,873 markers, most of them on M2::

   Viol/Layer      M1     M2     M3     M4     M5     M6
   EOL              0   1538    277    123     19      4
   Metal Spacing  327    825   1639    487    120     48
   Short            0   2344    468    341    136     68
   eolKeepOut       0  11256    936    552     84     15

The second pass took 80 minutes and left 4,688 markers, again mostly on
M2 (1,791 end-of-line keep-out, 385 recheck, 335 end-of-line, 216 shorts)
and 583 spacing markers on M3. Later passes were still running when this
record was written, so fill, GDS and the whole sign-off run had not run.

Global routing shows no shortage of tracks, so the markers come from pin
access and local density on M2 rather than from congestion. About 7,000
hold buffers sit among cells placed at a target density of 60%. The
next run should lower the local density (placement density or cell
padding) and reduce the hold buffers through a better balanced tree,
and be judged on the first-pass marker count.
