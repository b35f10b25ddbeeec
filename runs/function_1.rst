..
   ------------------------------------------------------------------
   function_1.rst : mutant run that found a front-end mismatch
   ------------------------------------------------------------------

=====================================================
Run function-1: the design as the synthesis front end reads it
=====================================================

The first ``signoff run --only design,mutants`` failed before any mutant
was drawn, because the unmutated design, read by Yosys, failed every
bench run::

   error run: with no mutant on, run test=workload of cholesky_precoder_tb
   does not pass on the RTL as Yosys reads it: BENCH FAIL no transfer on
   any port for 100000 cycles (core cycle 178155)

The same runs passed in Verilator on the RTL itself, also from random
initial state, so the difference lay in how the front end read the
source. Each unit was read alone through the same front end and put back
into the RTL bench. Only the anchor path failed, and within it only
channel ingest. A side-by-side simulation of the two readings of channel
ingest showed the first difference on the per-pair slot fields (N,
regularization, slot number, base anchor), which the Yosys reading held
at zero. Those fields were written through a part-select whose base was
computed from the one-bit pair index.

The fields became explicit per-pair registers. The two readings then
agreed over 200,000 random cycles, and the full run passed:

.. list-table:: Before and after
   :header-rows: 1

   * - Check
     - Before
     - After
   * - Bench on the Yosys-read design
     - 10 of 10 runs fail or hang
     - 10 of 10 pass
   * - mutants
     - error, no draw
     - passed, 3 survivors
   * - coverage
     - passed
     - passed

The three survivors are listed in the README as open. The synthesized
netlist has not yet been simulated (gatesim needs the final netlist).
