..
   ------------------------------------------------------------------
   runs.rst : table of implementation runs
   ------------------------------------------------------------------

=================================
Cholesky precoder: implementation runs
=================================

Each row is one run of the flow on the RTL of the named commit. Slack is
at the slow corner (SS, 5% OCV, 30 ps uncertainty) with ideal clocks
before the clock tree. Cell counts include the eight SRAM macros. Runs
that decided something have a record of their own below the table.

.. list-table:: Runs
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - Cells
     - Std-cell area (um2)
     - WNS (ps)
     - TNS (ns)
     - Hold WNS FF (ps)
     - Overflow
     - DRC
   * - trial-synth
     - 3dc659d + working tree of 21:45
     - synthesis
     - 104,146
     - 13,477
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - place-1
     - working tree of 21:50
     - global and detailed placement
     - not recorded
     - 13,621
     - -262.0
     - -270.9
     - -10.8
     - not run
     - not run

   * - place-2
     - working tree of 23:00 (timing fixes in both paths)
     - global and detailed placement
     - 107,365 placed (102,833 synthesis)
     - 13,508 (synthesis)
     - -49.1
     - -1.1
     - -10.9
     - not run
     - not run

   * - place-3
     - 401c7c5
     - global and detailed placement
     - 107,653 placed (103,679 synthesis)
     - 13,580 (synthesis)
     - -51.0
     - -0.19
     - -11.0
     - not run
     - not run

   * - place-4
     - 754baff
     - global and detailed placement
     - 107,187 placed (103,231 synthesis)
     - 13,600 (synthesis)
     - -49.1
     - -0.46
     - -10.9
     - not run
     - not run

Every run used GRAM_ELEMENTS = 2, the smallest value that the
architecture allows. At 2 the design already has about twice the planned
50,000 cells, and 3 or 4 elements only add multiply-accumulate elements,
so 2 is the value nearest the plan and no other value was synthesized.

Records:

- :doc:`place_1`
- :doc:`place_2`
- :doc:`place_3`
- :doc:`function_1`
- :doc:`place_4`
