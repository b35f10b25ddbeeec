..
   ------------------------------------------------------------------
   place_4.rst : placement with the output skid register
   ------------------------------------------------------------------

============================================
Run place-4: output skid register, fixed box
============================================

Commit 754baff puts a skid register behind sym_out_ready, the start of
every failing path of place-3. The design was synthesized and placed on
the same box with::

   make BUILD=build/run3 THREADS=8 FLOORPLAN_BOX="326.592 204.12" place

The placement report read::

   SLACK placement, ideal clocks  slow setup WNS  -49.1  TNS  -457.9  hold WNS  11.0
   SLACK placement, ideal clocks  fast setup WNS  193.0  TNS     0.0  hold WNS -10.9

No path from sym_out_ready fails any more. The worst paths now run inside
lane F's blend, from the chunk select to the high half's difference
register (-49.1 ps), and four anchor-path endpoints fail by up to 5.7 ps.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - place-3
     - place-4
   * - Setup WNS, SS (ps)
     - -51.0
     - -49.1
   * - Setup TNS, SS (ns)
     - -0.19
     - -0.46
   * - Failing endpoints, SS
     - 7
     - 20
   * - Hold WNS, FF (ps)
     - -11.0
     - -10.9
   * - Placed cells
     - 107,653
     - 107,187

The worst slack is within 50 ps (5% of the period), the gate for going on
to the clock tree. TNS grew because the blend paths, which sat just
behind the output paths, now lead. The floorplan check passed every item
(46.0% utilization from the netlist, 46.3% placed, 6.5% SLVT cells,
eight chains of 1,654 to 1,661 flops). The clock tree and routing were
not run.
