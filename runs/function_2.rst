..
   ------------------------------------------------------------------
   function_2.rst : better tests for the mutant survivors
   ------------------------------------------------------------------

==========================================
Run function-2: the three mutant survivors
==========================================

The mutant run of commit 754baff left three survivors. Each was applied
by hand to a scratch copy of the RTL outside the repository and run in
the bench, to see what it changes.

The output-order mutant (symbol_output.v:66) records no next file when a
tone-symbol finishes while the other thread's file still waits to leave,
so the last tone-symbol is lost after the waiting file drains. The lanes
stall a thread at cycle 80 of its next tone-symbol until its file has
drained, so the case arises only at the end of a stream. test=stalls now
turns the symbol gaps off for the last 32 beats and holds sym_out_ready
low for 200 cycles across the last two tone-symbols. On the mutant both
seeds fail::

   output mismatch in slot 2 beat 476 (tone-symbol 119): expected first=0
   data=161420b81658fb84, got first=0 data=f0040c0c1ad40154

The other two cannot change any output:

- gram_array.v:189 takes the reset off pass_active. After a core reset in
  mid-pass one more 18-cycle pass runs with every flag clear, so it
  extracts nothing and updates no exponent. The first data pass after a
  reset overwrites every accumulator position, and it cannot start
  before a channel bank is full, at least 255 cycles after the reset.
  test=core_reset reaches the extra pass on the mutant and passes
  bit-exact.
- solve_forward.v:133 holds bit 4 of an unrolled compare at 1. In that
  instance the compared value is 65 plus a 5-bit offset against a start
  of 64, so the compare is true for every offset with or without the
  bit.

``signoff run ... --only lock,design,bench,coverage,mutants`` on the
bench of commit 4ae046c:

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - 754baff
     - 4ae046c
   * - Mutants caught, all
     - not recorded
     - 28 of 30
   * - Mutants caught, control
     - not recorded
     - 20 of 20
   * - Survivors
     - 3
     - 2, neither able to change an output
   * - Coverage, lines and branches
     - passed
     - 98.6% and 98.2%
   * - Bench simulation time
     - 24.4 s
     - 23.4 s

The new check relies on the end of the stream, and the bench cannot see
inside the block to confirm that the last two tone-symbols entered back
to back; it relies on the gaps being off and the source having finished.
