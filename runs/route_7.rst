..
   ------------------------------------------------------------------
   route_7.rst : the mended RTL in the frozen outline, to global route
   ------------------------------------------------------------------

=======
Route-7
=======

Route-7 lays out the RTL of commit 89e4d2f (a mid-slot first beat with
its enable at 0 is dropped, the status crossing after a core reset, the
reset pins gating the ports) with the constraints and flow of commit
3b2b188 (reset-to-port bounds of 100 ps, the box of RTL freeze). Each RTL
change has its reason in its commit message. The run started from an
empty build folder on 2026-12-28 with ``make THREADS=12 finish``. It did
not reach detailed routing, so nothing of it is signed off.

Outline
=======

The floorplan took the committed box. Its log reads::

   FLOORPLAN derived box 326.52 x 204.08 um, used 327.024 x 204.660 um
   FLOORPLAN L area 50196.5 um2, utilization 45.8%

check_floorplan.tcl passed every item on 5_place, the outline against
327.024 x 204.660 um among them. The feed points written from 3_pdn
equal the committed ones.

Timing by stage
===============

Slack at SS from the stages' SLACK lines (ps). The worst figure of each
line before global routing is a reset-to-port path; the register paths
are given apart where a query read them.

.. list-table:: Setup and hold by stage
   :header-rows: 1

   * - Stage
     - Setup WNS, SS
     - Setup TNS, SS
     - Hold WNS, FF
   * - placement, ideal clocks
     - -195.1 (sym_out_valid); worst register path -95.7
     - -4,088.0
     - -11.1
   * - after the tree and its repair
     - -100.6
     - -219.6
     - +8.2
   * - 6_3_fix (repairs found on routed layouts)
     - -98.1
     - -188.0
     - +9.9
   * - after global route
     - -74.1
     - -6,586.7
     - -148.4
   * - global-route setup repair, end
     - -61.5 (sym_out_valid), 8 endpoints under 0
     - -136.8
     - not reached

Reset-to-port paths
===================

The constraints bound each reset-to-port path at 100 ps from pin to pin.
On 5_place with placement wires (a query with the func constraints at
SS) the paths read:

.. list-table:: Reset to port, 5_place, SS
   :header-rows: 1

   * - Path
     - Delay (ps)
     - Slack (ps)
   * - core_rst_n to sym_out_valid
     - 295.1
     - -195.1
   * - core_rst_n to chan_ready
     - 281.5
     - -181.5
   * - core_rst_n to sym_in_ready
     - 148.7
     - -48.7
   * - cfg_rst_n to reg_ack
     - 116.3
     - -16.3

With no wire at all (4_scan) each read 67 to 70 ps, an AND2x2 driving
the 10 fF port load taking 64 ps of it. core_rst_n enters at the middle
of the west edge, and the pins of chan_ready and sym_out_valid lie about
170 and 265 um from it (the notch's west edge and the east end of the
sym_out stretch on the south edge), so those two paths need several
buffers besides the gate. At the end of the setup repair at global
route, sym_out_valid was the worst endpoint at 161.5 ps. No routed
figure exists.

What failed
===========

The first try of stage 7_1_groute stopped in the setup repair's first
moves with GRT-0229 (vertical edge usage 65534 on an edge of the die's
south row, a usage count below zero in the incremental router), so the
stage wrote nothing. The repair now runs with -skip_buffer_removal
(commit ca79051). With it the setup repair ended as in the table above,
and the hold repair that follows (727 endpoints, worst -148.4 ps at a
scan input of factor bank 1's write-data registers) had run 3 h 15 min
through 23 rounds of legalization when the run was stopped, at
14:15, without writing 7_1_groute. On route-5 the same stage took
minutes. The cause of the slow hold repair was not found.

Not run: detailed routing, the routed ECO, the flavour swaps, the
hand-off views, the project's own checks on a final layout, and
sign-off.
