..
   ------------------------------------------------------------------
   place_3.rst : placement of the committed RTL on the frozen box
   ------------------------------------------------------------------

=====================================
Run place-3: committed RTL, fixed box
=====================================

The RTL of commit 401c7c5 (all bench runs passing, the channel ingest fix for
the synthesis front end in) was synthesized and placed with the outline
fixed at the box of the first synthesis, 326.592 x 204.12 um
(FLOORPLAN_BOX). The command was::

   make BUILD=build/run2 THREADS=6 FLOORPLAN_BOX="326.592 204.12" place

The placement report read::

   SLACK placement, ideal clocks  slow setup WNS  -51.0  TNS  -187.3  hold WNS  11.0
   SLACK placement, ideal clocks  fast setup WNS  179.8  TNS     0.0  hold WNS -11.0

Seven endpoints fail at the slow corner. Five start at the sym_out_ready
port, whose 550 ps output budget leaves 420 ps inside the block:

.. code-block:: text

   -51.0  sym_out_ready -> symbols.output_stage.count[1]
   -47.7  sym_out_ready -> symbols.output_stage.order_next
   -44.2  sym_out_ready -> symbols.back.read_thread
   -20.5  sym_out_ready -> symbols.output_stage.count[0]
   -15.8  sym_out_ready -> sym_out_first
    -5.3  symbols.lane_f.blend_chunk[1] -> symbols.lane_f.low_part.difference_q[24]

The worst slack is 1 ps outside the 50 ps gate for continuing the layout.
The cause is the output stage's use of sym_out_ready in its next-state
logic. The fix is an output skid register, so that sym_out_ready loads
only one flop and a two-way mux. It was not made in this run.

The floorplan check passed every item (L outline 326.59 x 204.12 um,
45.9% utilization from the netlist and 46.3% placed, nothing in the
notch, 6.6% SLVT cells, eight chains of 1,651 or 1,652 flops).
