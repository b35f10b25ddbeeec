..
   ------------------------------------------------------------------
   rtl_freeze.rst : RTL freeze and the outline it fixes
   ------------------------------------------------------------------

==========
RTL freeze
==========

The RTL is frozen at commit 754baff. The files under rtl/ have not
changed since, and every layout run from place-4 on used them. A later
change to rtl/ needs a reason from a report, a review finding or a
failing test, named in its commit message and in the run record that
follows it.

The outline is derived by flow/floorplan.tcl from the first synthesis of
that RTL at 46% utilization of the L, with the box at 1.6:1 rounded up
to the site and row grid. The flow writes it to build/flow/outline.tcl,
and check_floorplan.tcl holds every later stage to it.

.. list-table:: Outline at RTL freeze
   :header-rows: 1

   * - Figure
     - Value
   * - Box width
     - 327.024 um
   * - Box height
     - 204.660 um
   * - Box area
     - 66,928.7 um2
   * - Area of the L (the box less its north-east quarter)
     - 50,196.5 um2
   * - Width to height
     - 1.598
   * - Standard cells, scan twins and macros from the netlist
     - 13,607.1, 968.2 and 8,426.9 um2
   * - Utilization of the L from the netlist
     - 45.8%

flow/settings.tcl holds this box as floorplan_box, so every build lays
the design out in it whatever the netlist, and check_floorplan.tcl
compares the die with the same figures. The locked limits bound
die_width_um and die_height_um to it as well.

Reopened for the rtl check
==========================

Sign-off's rtl check failed on every layout of the frozen RTL: synthesis
merged equal registers and moved a register into a ROM's read port, so
384 of 13,487 registers of the netlist had no equal in the RTL (the
eco-4 report, runs/eco_4.rst). That report is the reason for the changes
of commits 0bc4111 (no register that synthesis merges or moves) and
a47a775 (one-hot operand selects in the interpolation lanes, for the
placed timing that the first change lost). Route-3 (runs/route_3.rst)
laid the changed RTL out from an empty build folder, with the box
derived afresh from its netlist, which the flow then did at every clean
build. Route-3 to eco-6 were therefore laid out in the box below, not in
the frozen one:

.. list-table:: Outline of the RTL of commit a47a775
   :header-rows: 1

   * - Figure
     - Value
   * - Box width
     - 326.160 um
   * - Box height
     - 204.120 um
   * - Box area
     - 66,575.8 um2
   * - Area of the L (the box less its north-east quarter)
     - 49,931.8 um2
   * - Width to height
     - 1.598
   * - Standard cells, scan twins and macros from the netlist
     - 13,533.1, 968.8 and 8,426.9 um2
   * - Utilization of the L from the netlist
     - 45.9%

The figures come from route-3's floorplan log (FLOORPLAN lines) and its
build/flow/outline.tcl. The RTL is frozen again at that commit, with the
same rule for later changes; the two commits after it change only
comments in rtl/interp_lane.v, and synthesis of the later text gave a
byte-identical netlist.

The rtl check ran on a routed layout of this RTL for the first time on
route-4's 10_final (runs/route_4.rst): every item passed, with 20 of
40,937 compare points resting on 20,000 random cycles as the check's
note says, and the pending row for rtl was removed.

Outline restored
================

The RTL changes after commit ec97c61 (framing at mid-slot first beats,
the status crossing after a core reset and the reset gating of the
ports) have a reason each in their commit messages. From the same
commits the flow takes the box of RTL freeze, 327.024 x 204.660 um,
from flow/settings.tcl instead of deriving it.
