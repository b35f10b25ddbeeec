..
   ------------------------------------------------------------------
   design_review.rst : review findings and the tests that cover them
   ------------------------------------------------------------------

==========================================
Cholesky precoder hard macro: design review
==========================================

1 Findings
==========

The plan was reviewed against the requirements before design work, and
the specification again after it revised the plan (slot numbers, tone and
symbol counts, the arithmetic formats). Each finding below was shown by a
worked case. The table gives the case, its severity, the fix that the
specification now carries, and the test or run that covers it. Bench runs
are named by their plusargs (test=NAME).

.. list-table:: Findings, fixes and covering tests
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Tone 818 of symbol 13 is read by lane F from the current pair, the
       next slot's factors are ready at once, and lane B reads the same
       words from the new pair 30 cycles later
     - serious
     - Each tone-symbol carries its pair select through both lanes, and a
       pair is released only after lane B retires its last tone-symbol
     - test=slots (back-to-back slots with differing factors, next channel
       waiting) and test=workload
   * - R2
     - With 819 tones the anchors sit at tones 0 to 816, so a fixed count
       of 36 waits for an anchor that never comes, and a 36th read blends
       stale words into tones 817 and 818
     - serious
     - N comes from ANCHORS (2 to 36). A tone with a >= N - 1 uses anchor
       N - 1 alone and reads no other word. A channel pair is handed over
       when it holds the slot's last anchor
     - test=slots (N = 5, 4, 3, 5 with tones past anchor N - 1),
       test=workload (N = 35, 819 tones)
   * - R3
     - A core reset alone clears the core's configuration while the
       register port still shows it. A reset in mid-handshake loses the
       bundle or lets the core capture a mix of old and reset bits
     - serious
     - The crossing register loads only while request and acknowledge are
       low and has no reset. A core reset makes the cfg side resend, and
       the ready outputs stay low until a fresh bundle is held
     - test=core_reset, test=cfg_reset, test=reset_phases
   * - R4
     - Two equal layers at full scale with REG 4,096 give a column-1 pivot
       of zero or below after normalization, and an all-zero channel with
       REG 0 has no exponent that fills 16 bits
     - serious
     - A pivot below one LSB is clamped to one LSB, and an all-zero
       diagonal gives e = 0
     - test=extremes
   * - R5
     - The blend of reciprocals is not the reciprocal of the blended
       diagonal, and aligning a 16-bit reciprocal to a larger exponent
       saturates it
     - moderate
     - The blend of stored reciprocals is the defined function, and the
       exponent difference shifts the wide product
     - test=extremes (exponent steps of 0, 1 and the largest)
   * - R6
     - A reset 200 ps before an edge leaves chan_ready high at that edge,
       and a register behind a closed clock gate never sees its reset
     - moderate
     - Ready outputs, sym_out_valid and reg_ack are gated by the reset
       pin, bounded at 100 ps from it, and the reset is ORed into every
       gate enable
     - test=core_reset, test=cfg_reset, four-state simulation; route-8
       meets the 100 ps bound for reg_ack and misses it for the three
       core ports (up to 180.1 ps, runs/route_8.rst)
   * - R7
     - A flop beside a macro input meets the macro's 50 ps hold (55 ps
       derated) with about 20 ps to spare at FF on each of 848 inputs
     - moderate
     - The macro clock pins stay on the clock tree, whose builder puts
       them with the clock gates ahead of the registers, and hold repair
       runs at both corners after the tree and at global route
     - runs cts-1, route-1 and route-2; signoff's hold at FF on the
       routed layout of route-2 meets every one of the 1,816 macro-input
       paths, the worst by 1.1 ps (channel bank 1, wd_in[2])
   * - C1
     - A register write of ANCHORS = 20 while slot 5 is solved and slot 6
       has 25 anchors in makes tone 492 use anchor 19 alone and leaves
       slot 6 waiting for a last anchor that has passed
     - serious
     - Slot parameters are sampled at each stream's first beat and travel
       with the slot; N is stored with its factor pair
     - test=slots (registers written during traffic)
   * - C2
     - After a core reset in mid-traffic the channel resumes one slot
       ahead of the symbols, so every later slot pairs symbols with the
       wrong channel and no framing error shows
     - serious
     - Both streams carry a 2-bit slot number with the first beat, and the
       block drops whole slots on either stream until the numbers match
     - test=core_reset
   * - C3
     - Only the slot's first beat is marked, so tone-major and
       symbol-major order both fit, and with N = 20 the tone count per
       symbol is open
     - moderate
     - The order is symbol-major from tone 0, and TONES and SYMBOLS are
       registers
     - every run (the vectors follow that order)
   * - S1
     - A symbol stream that skips two slots (numbers 0, 3, 4, 5) against a
       channel of every slot reads d = 2 as "factors newer", drops slots 3
       and 4 and then pairs slot 5 with slot 1's channel for good
     - serious
     - The sources number slots consecutively and both streams carry every
       slot. Matching then holds while the streams are less than three
       slots apart, which covers a core reset in mid-traffic
     - test=core_reset
   * - S2
     - A column-7 pivot of 256 at e = 3 next to an anchor with e = 4 aligns
       the reciprocal to 92,680, which saturates at 65,535, and layer 7
       comes out at half its value even at the anchor's own tone
     - moderate
     - None in this revision. It needs a pivot below 1/64 of full scale
       beside an exponent step, which regularization keeps away. The RTL
       and model agree on the saturated value
     - test=extremes (reciprocals in the upper half, exponent steps)
   * - S3
     - chan_first arrives in mid-slot after CHAN_ENABLE was cleared, and
       the rule "starts a new slot" contradicts the enable
     - moderate
     - The beat starts a new slot only when the stream's enable is 1, and
       is dropped otherwise
     - test=framing_disabled
   * - S4
     - After a core reset the block drops symbol slot k+1 and solves k+2,
       and the output carries no slot number, so the downstream cannot
       tell which slot it receives
     - moderate
     - Open. The output has no slot number in this revision
     - none yet
   * - S5
     - A reset that falls 20 ps before an edge reaches the synchronous
       registers only at the next edge, and a beat can still transfer
     - minor
     - The interface states that registers clear by the second edge and
       that a transfer at the asserting edge is lost
     - test=core_reset, test=reset_phases
   * - S6
     - A core reset withdraws sym_out_valid with the beat untransferred,
       against the stream rule
     - minor
     - The interface names reset as the exception
     - test=core_reset
   * - S7
     - Macro area, the slack ratio and the accuracy of the reciprocal
       square root were misstated
     - minor
     - Corrected to 8,427 um2, the cycle figures, and 12.5 bits
     - model/test_model.py (reciprocal accuracy)
   * - S8
     - Every mid-traffic core reset sets the frame error flags
     - minor
     - None. Beats are dropped, so the flags are true. Software clears
       them with CLEAR_ERRORS
     - test=core_reset
