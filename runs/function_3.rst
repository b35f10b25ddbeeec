..
   ------------------------------------------------------------------
   function_3.rst : Gram array drain fault that no bench run caught
   ------------------------------------------------------------------

=====================================================
Run function-3: the drain flag of the Gram array
=====================================================

A fault that inverts the condition which sets the drain flag of the Gram
array (rtl/gram_array.v, line 210, ``if (start_flush)`` made
``if (!(start_flush))``) passed every bench run of commit 7eda2c3. It
was applied to a scratch copy of the RTL outside the repository and run
in the bench.

With the fault the array starts a drain pass at every pass boundary at
which the channel banks give it no row, instead of once after a flush.
A drain pass restarts the accumulators, so it replaces the sums of an
anchor that still waits for the factor pipeline. That loses data only
when three things meet: the anchor's sums are complete, the factor
pipeline is not idle, and no row of the next anchor is loaded. The
factor pipeline is busy for about 150 cycles after an extraction, while
an anchor takes 1,152 cycles in the array, so it is idle again in time
unless it waits for a free factor pair. A loaded first row of the next
anchor also blocks a drain pass. That the fault passed every run shows
that no earlier run reached the state for an anchor whose outputs the
bench compares.

test=stalls now begins with the symbol source held and pauses the
channel source for 6,000 cycles once slot 2's first two anchors (256
beats) are in. Slots 0 and 1 then hold both factor pairs and no symbol
slot has started, so the factor pipeline waits for a pair with slot 2's
first anchor, and the array holds the sums of the second with no row to
load. Both sources then resume and the run goes on as before. No RTL
changed.

On the scratch copy with the fault, both seeds fail::

   test=stalls,seed=1  FAIL  BENCH FAIL output mismatch in slot 2 beat 4
   (tone-symbol 1): expected first=0 data=01a0048012c0f800, got first=0
   data=03c00cd027c0ecd0 (core cycle 23998)
   test=stalls,seed=2  FAIL  (the same beat, core cycle 25912)

A second scratch copy, without the fault, counted the cycles in which
the array was idle with the sums held, the factor pipeline not idle and
the row buffer not full. The bench cannot see that state at the ports,
so this probe is the evidence that the run reaches it:

.. list-table:: Probe on the unchanged RTL
   :header-rows: 1

   * - Run
     - Channel paused at cycle
     - State entered at cycle
     - State held (cycles)
   * - test=stalls,seed=1
     - 7,154
     - 10,044
     - 3,408
   * - test=stalls,seed=2
     - 8,408
     - 10,737
     - 4,193

``make test`` on commit ee1fbee (``signoff run --only
lock,design,bench,coverage,mutants``, 2026-12-30):

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - 7eda2c3 (route-8 sign-off run)
     - ee1fbee
   * - Bench runs passing
     - 12 of 12
     - 12 of 12
   * - Drain fault at line 210
     - not caught
     - caught by test=stalls, both seeds
   * - Mutants caught, all
     - 28 of 30
     - 28 of 30
   * - Mutants caught, control
     - 20 of 20
     - 20 of 20
   * - Coverage, lines and branches
     - 98.7% and 98.2%
     - 98.7% and 98.2%
   * - Bench simulation time (rtl_simulation_s)
     - not recorded
     - 24.1 s

The signoff draw of 30 and 20 mutants does not include the line 210
fault, so its figures do not move. Gate simulation of the new
test=stalls prologue did not run, because no synthesized or final
netlist was built at commit ee1fbee.
