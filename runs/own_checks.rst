..
   ------------------------------------------------------------------
   own_checks.rst : the project's own checks on bad inputs
   ------------------------------------------------------------------

===================================
The project's own checks, bad inputs
===================================

Each of the project's own scripts was run once on an input that it must
reject, on commit dad8bb8 and the databases of run route-1. Each exited
with status 1 and printed the line below.

.. list-table:: Own checks on bad inputs
   :header-rows: 1
   :widths: 22 33 45

   * - Script
     - Bad input
     - Printed
   * - check_slvt.tcl
     - placed database, SLVT_LIMIT=1
     - FAIL slvt: SLVT 6988 of 100578 cells, 6.95% (limit 1.00%) in 5_place.odb
   * - check_bus_length.tcl
     - placed database, no routes
     - FAIL bus_length: ... rd_out[0]: net anchors.channel_bank[0].bank.rdata[0] has no routed wire
   * - check_bus_length.tcl (path measure)
     - routed database of run route-2 (8_final), a real finding
     - FAIL bus_length: 6 of 8 buses over the limit, worst ratio 4.589 at factors.bank\[0\].macro.macro rd_out[106] (limit 1.30)
   * - check_floorplan.tcl
     - power-grid database, before scan stitching
     - CHECK FAIL chains: 8 chains of 0 0 0 0 0 0 0 0 flops
   * - scan_flush.sh
     - chain report cut after its first lines
     - FAIL scan_flush: bad_chains.txt lists 1 chains, not 8
   * - four_state_sim.sh
     - RTL copy with sym_out_valid tied to x
     - FAIL four_state: 207 of 2628 samples unknown or wrong on the RTL
   * - feed_points.tcl
     - floorplan database, before the grid
     - Error: the database has no VDD net
   * - check_floorplan.tcl (bank backs)
     - placed database of run route-3 (build/rtlfix/flowA), laid out
       before the floorplan had soft blockages behind the banks (the
       check of commit 4931938)
     - CHECK FAIL  bank_backs: 2 of 8 banks with a soft blockage behind
       their back edge ... ; CHECK floorplan: 1 checks failed
   * - check_floorplan.tcl (committed box)
     - route-7's 5_place written as DEF with the die of the box that
       the flow derived before the outline was restored, 326.160 x
       204.120 um (commit after 3b2b188)
     - CHECK FAIL  outline: die corners ... {326160 0}, expected the L
       of 327.024 x 204.660 um less its north-east quarter; CHECK
       floorplan: 1 checks failed
   * - congestion_picture.py
     - DEF with a die and no nets
     - FAIL congestion_picture: ... holds no routed signal wire on M2-M3-M4-M5-M6-M7
   * - merged_sign_bits.sh
     - its --bad option: sum bit 35 against bit 32 (commit after c248518)
     - SAT proof finished - model found: FAIL! ... FAIL merged_sign_bits
   * - check_views.py
     - eco-4's slow Liberty view given as the fast one (commit 8842cef)
     - VIEWS FAIL: sym_out_valid from core_clk (rising_edge, cell_rise): fast 995.05 not below 95% of slow 995.05 ... VIEWS FAIL: 22 findings
   * - check_views.py (notch)
     - the abstract LEF as write_abstract_lef writes it, before clipping
       to the L (eco-4, commit 8842cef)
     - VIEWS FAIL: obstruction in the notch: ... 273 more obstructions in the notch ... VIEWS FAIL: 11 findings

check_bus_length.tcl first summed every branch of a bit's nets; it
now follows the routed path from the macro pin to the farthest load,
splitting each segment where a branch starts on it, which is what the
requirement measures. check_floorplan.tcl traced a register's clock
through at most 12 cells and so lost the domain behind the built tree
(16 levels on the ungated branches of route-2); it now follows 64.

The RTL copy and the cut chain report were made in scratch folders
outside the repository.
