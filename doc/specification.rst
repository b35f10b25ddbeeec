..
   ------------------------------------------------------------------
   specification.rst : functional and physical specification
   ------------------------------------------------------------------

==============================================
Cholesky precoder hard macro: specification
==============================================

1 Design
========

``cholesky_precoder`` is the frequency-interpolated Cholesky precoder of a
massive-MIMO downlink baseband. One instance serves 819 subcarriers (a
quarter of a 100 MHz carrier at 30 kHz spacing) for 8 layers from 64
antennas. For every anchor tone it forms the regularized Gram matrix
G = H\ :sup:`H` H + rI of the 64-by-8 channel H, factors it as
G = L L\ :sup:`H` and stores the factor. For every tone-symbol it interpolates
the factor between the two enclosing anchors and returns x = G\ :sup:`-1` s by
a forward and a back substitution on the 8 layer symbols s. The beam mapping
that follows is outside the block.

The block is one flat hard macro in ASAP7, closed at 1.0 GHz at the slow
corner. It holds about 50,000 standard cells and eight single-port SRAM
macros. Ports, registers and stream framing are given in the interface
description (doc/interface.rst). The floorplan and clocking are derived in
sections 7 and 8, and the integration notes (doc/integration.rst) give
what the chip needs to know.

2 Data flow and rates
=====================

A slot is 0.5 ms. Its channel stream carries N anchors (anchor a at tone
24a), and its symbol stream carries SYMBOLS symbols of TONES tones each, in
symbol-major order. The carrier uses N = 35, TONES = 819 and SYMBOLS = 14,
which needs one tone-symbol every 43.6 ns. The block is built for one
every 32 cycles, 26% margin at 1.0 GHz.

The following table derives the rates with P = GRAM_ELEMENTS = 2.

===================================  ========================================  ==========
Quantity                             Derivation                                Cycles
===================================  ========================================  ==========
Channel fill of one anchor           128 beats at one beat per 2 cycles        256
Gram matrix of one anchor            36 entries x 64 antennas / P              1,152
Factorization of one anchor          8 column steps of at most 16 cycles,      160
                                     normalization, 9 writes
Anchors of one slot                  35 x (1,152 + 160) + 512 of first fill    46,432
One slot at the carrier's rate       0.5 ms at 1 GHz                           500,000
One tone-symbol, each lane           initiation interval                       32
Symbols of one slot                  819 x 14 x 32                             366,912
===================================  ========================================  ==========

The anchor path needs 46,432 of the slot's 500,000 cycles and the symbol
path 366,912, and at the register limits (N = 36, TONES = 864, SYMBOLS =
15) they need 47,744 and 414,720. The next slot's factors are therefore
complete long before the current slot's last symbol, so the symbol stream
stalls only at the first slot after reset.

3 Units
=======

The units below are listed in data-flow order.

====================  ==========================================================
Unit                  Function
====================  ==========================================================
Channel ingest        Takes the 96-bit channel stream and writes two 64-bit
                      words per beat into the filling channel bank
Channel banks         Four 256x64 SRAMs, one anchor each, used in two pairs
Gram array            P complex multiply-accumulate elements with exact
                      32-bit accumulators and a parallel-prefix adder each
Factor pipeline       Normalization, reciprocal square root, column scaling
                      and rank-1 update, at most 16 cycles a column
Factor banks          Four 256x128 SRAMs, two per slot (even and odd anchors)
Interpolation lanes   Lane F and lane B each blend the two enclosing anchors
Substitution lanes    Forward solve (lane F) and back solve (lane B), two
                      tone-symbols in flight each
Central network       Muxes between the banks, the array, the factor pipeline
                      and the lanes. Bank read data is registered at the
                      consumer
Slot control          Anchor and slot counters, both bank ping-pongs, slot
                      matching, release of factor pairs, framing errors
Configuration         Register port on cfg_clk and the four-phase crossing
                      of the configuration bundle into core_clk
====================  ==========================================================

3.1 Channel banks
-----------------

Word 4 ant + q of a channel bank holds layers 2q and 2q + 1 of antenna ant
as two 24-bit samples (layer 2q in bits 23:0, layer 2q + 1 in bits 47:24,
real part in the low 12 bits of each), with bits 63:48 zero. Ingest fills
one pair with two anchors while the Gram array reads the other pair. A
pair is handed over when it is full or when it holds the slot's last
anchor.

3.2 Factor banks
----------------

The factors of a slot occupy one factor pair, FB0 and FB1 or FB2 and FB3.
Anchor a is stored in bank 2p + (a mod 2) of pair p, at addresses
9 (a div 2) + w for w = 0 to 8. The table below gives the nine words.

====  ============================================================
w     Contents
====  ============================================================
0     Exponent e in bits 3:0, all other bits zero
1-7   Off-diagonal factor entries 4(w-1) to 4(w-1)+3, entry q of the
      word in bits 32q+31:32q, real part in the low 16 bits
8     Reciprocal diagonals r0 to r7, r_j in bits 16j+15:16j
====  ============================================================

Off-diagonal entry n is L(i, j) with i > j and n = i(i-1)/2 + j, so the
entries run row by row: L(1,0), L(2,0), L(2,1), L(3,0) up to L(7,6).

The factor pipeline writes the next slot's pair while both lanes read the
current slot's pair, lane F on even cycles and lane B on odd cycles. The
two enclosing anchors of a tone are one even and one odd anchor, so one
word of each is read in one cycle from the two banks of the pair.

Each tone-symbol carries its pair select from the symbol input through
both lanes, so lane B keeps reading the pair that lane F read after the
next slot has started. A pair is released to the factor pipeline only
after lane B retires the last tone-symbol that uses it.

4 Number formats and arithmetic
===============================

This section is the function of the block. The reference model
(model/cholesky_model.py) implements it and the RTL is bit-exact to it.
Every narrowing rounds half to even and saturates. The order in which the
RTL schedules the operations below is free, because each result depends
only on the operands named.

4.1 Rounding and saturation
---------------------------

For an integer x and a shift s of 0 or more, rne(x, s) is x / 2\ :sup:`s`
rounded to the nearest integer, with ties to the even integer. rne(x, 0)
is x. sat16(x) clamps x to -32,768 to 32,767, and satu16(x) to 0 to 65,535.

============  =========================================================
Quantity      Format
============  =========================================================
Channel       12-bit signed real and imaginary parts
Gram entry    32-bit signed real and imaginary parts, exact
REG           24-bit unsigned regularization
Normalized    16-bit signed, value A / 2\ :sup:`15`
Factor        16-bit signed, value L / 2\ :sup:`15`
Reciprocal    16-bit unsigned, value r / 2\ :sup:`12`
Exponent      4 bits, 0 to 8
Weight        15-bit unsigned, value w / 2\ :sup:`14`
Symbol        16-bit signed real and imaginary parts, in and out
============  =========================================================

4.2 Gram matrix
---------------

With h(ant, i) the sample of antenna ant and layer i, the 36 entries with
i >= j are

   G(i, j) = sum over ant of conj(h(ant, i)) h(ant, j),  plus REG where i = j.

The real part sums I\ :sub:`i` I\ :sub:`j` + Q\ :sub:`i` Q\ :sub:`j`, and the
imaginary part sums I\ :sub:`i` Q\ :sub:`j` - Q\ :sub:`i` I\ :sub:`j`. A real or
imaginary part is at most 64 x 2 x 2048\ :sup:`2` = 2\ :sup:`29` in magnitude,
plus REG below 2\ :sup:`24` on the diagonal, so 32-bit accumulators are exact.
The imaginary part of a diagonal entry is zero.

4.3 Normalization
-----------------

D is the largest real diagonal entry. The exponent e is the smallest value
from 0 to 8 with D < 2\ :sup:`15 + 2e`. An all-zero diagonal gives e = 0.
Every real and imaginary part is then narrowed to

   A(i, j) = sat16(rne(G(i, j), 2e)).

After the shift the largest diagonal lies between 2\ :sup:`13` and
2\ :sup:`15` whenever e > 0, and the factor of G is 2\ :sup:`e` times the
factor of A, apart from a constant scale common to every anchor.

4.4 Factorization
-----------------

The working matrix M starts as A (lower triangle and diagonal). Column j,
from 0 to 7, does the following.

1. Pivot clamp. d = Re M(j, j), and d = 1 if d < 1. Rounding can leave a
   pivot of zero or below even with regularization (two equal layers, for
   example), so the clamp is part of the function.
2. Reciprocal square root. r\ :sub:`j` = rsqrt(d), section 4.5.
3. Column scaling. For i > j, real and imaginary parts alike:
   L(i, j) = sat16(rne(M(i, j) r\ :sub:`j`, 12)).
4. Rank-1 update. For j < k <= i, with p = L(i, j) conj(L(k, j)) computed
   exactly (p\ :sub:`re` = L\ :sub:`re`\ (i,j) L\ :sub:`re`\ (k,j) +
   L\ :sub:`im`\ (i,j) L\ :sub:`im`\ (k,j) and p\ :sub:`im` =
   L\ :sub:`im`\ (i,j) L\ :sub:`re`\ (k,j) - L\ :sub:`re`\ (i,j) L\ :sub:`im`\ (k,j)):
   M(i, k) = sat16(M(i, k) - rne(p, 15)), for each part.

The diagonal L(j, j) is never formed. The anchor stores the 28 off-diagonal
entries, the eight reciprocals r\ :sub:`j` and the exponent e.

4.5 Reciprocal square root
--------------------------

rsqrt(d) approximates 2\ :sup:`12` / sqrt(d / 2\ :sup:`15`) for d from 1 to
32,767 by a table and one Newton step.

1. h is the number from 0 to 7 for which m = d 4\ :sup:`h` lies in
   2\ :sup:`13` to 2\ :sup:`15` - 1.
2. i = m div 256 (32 to 127). y0 = T0(i) and q = T1(i), where
   T0(i) = round(2\ :sup:`14` sqrt(256 / (2i + 1))) and
   T1(i) = rne(T0(i)\ :sup:`2`, 14). T0 has no ties. The tables are
   generated by model/gen_rsqrt_table.py.
3. t = rne(m q, 15).
4. c = 3 x 2\ :sup:`14` - t.
5. y1 = rne(y0 c, 15).
6. rsqrt(d) = satu16(rne(y1 2\ :sup:`h`, 2)).

The worst relative error is 1.75e-4 (about 12.5 bits). A pivot below 128
(1/256 of full scale) saturates the reciprocal at 65,535.

4.6 Interpolation
-----------------

Tone t of a symbol lies between anchors a = t div 24 and b = a + 1, with
weight index k = t mod 24. The weights are

   w1(k) = (2048 k + 1) div 3   and   w0(k) = 16,384 - w1(k),

which is k/24 rounded to 14 fractional bits (no ties occur).

If a >= N - 1, the tone uses anchor N - 1 alone. Its factor entries,
reciprocals and exponent are taken as stored, and no word of any other
anchor is read. Otherwise, with E = max(e\ :sub:`a`, e\ :sub:`b`),
D\ :sub:`a` = E - e\ :sub:`a` and D\ :sub:`b` = E - e\ :sub:`b` (one of them is
zero), each real and imaginary part of a factor entry is blended as

   L~ = sat16(rne((w0 L\ :sub:`a` << D\ :sub:`b`) + (w1 L\ :sub:`b` << D\ :sub:`a`), 14 + D\ :sub:`a` + D\ :sub:`b`))

and each reciprocal as

   r~ = satu16(rne((w0 r\ :sub:`a` << D\ :sub:`a`) + (w1 r\ :sub:`b` << D\ :sub:`b`), 14)).

The exponent difference is applied to the wide product, never to a
16-bit value. The blended reciprocal is the blend of the stored
reciprocals, not the reciprocal of the blended diagonal; at k = 12 with
L(0,0) of 2 and 1 it is 0.75 where 0.667 would be exact. This is the
defined function. The tone's exponent is E.

4.7 Substitution
----------------

The forward lane computes y~ = L~\ :sup:`-1` s for the 8 input symbols
s\ :sub:`0` to s\ :sub:`7`, for i from 0 to 7:

   acc = (s\ :sub:`i` << 15) - sum over j < i of L~(i, j) y~\ :sub:`j`,
   t = sat16(rne(acc, 15)),  y~\ :sub:`i` = sat16(rne(t r~\ :sub:`i`, 12)).

The back lane computes x~ = L~\ :sup:`-H` y~, for i from 7 down to 0:

   acc = (y~\ :sub:`i` << 15) - sum over k > i of conj(L~(k, i)) x~\ :sub:`k`,
   t = sat16(rne(acc, 15)),  x~\ :sub:`i` = sat16(rne(t r~\ :sub:`i`, 12)).

Complex products and sums in acc are exact, and each real and imaginary
part is rounded separately.

4.8 Output scaling
------------------

With SHIFT the OUTPUT_SHIFT register of the slot and E the tone's exponent,
each part of the output is x = sat16(x~ << (SHIFT - 2E)) when SHIFT >= 2E,
and x = rne(x~, 2E - SHIFT) otherwise. The 2E undoes the normalization of
both substitutions. The constant scale of section 4.3 is left to SHIFT and
to the scaling of s by the user.

5 Slots, configuration and errors
=================================

5.1 Slot parameters
-------------------

Each slot finishes with the settings it started with, because two slots
are normally live at once. The channel side samples REGULARIZATION and
ANCHORS when it accepts the first beat of a slot and carries them through
ingest, the Gram array and the factor pipeline. N is stored with the
slot's factor pair. The symbol side samples TONES, SYMBOLS and
OUTPUT_SHIFT when it accepts the first beat of a slot. The enables act
only between slots. A register write therefore never changes a slot in
progress.

5.2 Slot numbers and matching
-----------------------------

Each stream carries a 2-bit slot number with its first beat (chan_slot,
sym_in_slot). The factor set of a slot keeps its channel slot number c.
Both sources number their slots consecutively modulo 4, and both streams
carry every slot. When the symbol side starts slot s it waits for the
oldest factor set that is complete and not yet taken by a symbol slot, and
compares d = (c - s) mod 4.

=====  ===============================================================
d      Outcome
=====  ===============================================================
0      The slot is solved with this factor set
1, 2   The factors are newer than the symbols. The symbol slot is
       accepted and dropped up to the next sym_in_first, and the factor
       set waits for the next symbol slot. sym_in_ready stays low while
       SYM_ENABLE is 0
3      The factors are older. The factor set is released unused and the
       symbol slot waits for the next complete set
=====  ===============================================================

Both outcomes other than 0 set SLOT_DISCARD. After a core reset in
mid-traffic both streams resume in mid-slot. The block then drops whole
slots on either stream until the numbers match again, so symbols meet the
channel of their own slot as long as the two streams are less than three
slots apart.

The distance between the streams is the slot that the channel source
starts next less the slot that the symbol source starts next. The sources
must keep it from -1 to 2, except that after a core reset the channel
source may start one slot more before the symbol source starts its next
slot, because the block takes no symbol beat until it holds a factor set
formed since the reset. At small N the block's buffers would let the
channel run further ahead. Slots lost to framing errors count toward this
distance. Beyond it the pairing stays wrong until a core reset at a
distance from -1 to 2. A core reset at a distance outside that range, as
in the time after a reset allowed above, leaves the pairing wrong until a
core reset inside it.

Beats dropped after a core reset set the frame error flags of section 5.3,
because the streams resume in mid-slot. Software clears them with
CLEAR_ERRORS.

5.3 Framing errors
------------------

A channel beat without chan_first where a slot must start is dropped and
sets CHAN_FRAME_ERROR. A beat with chan_first in mid-slot sets
CHAN_FRAME_ERROR and abandons the partial slot. It starts a new slot if
CHAN_ENABLE is 1, and is dropped otherwise. A
symbol beat without sym_in_first where a slot must start is dropped and
sets SYM_FRAME_ERROR. A beat with sym_in_first in mid-slot sets
SYM_FRAME_ERROR and ends the current slot (an incomplete tone-symbol is
dropped without output). It starts a new slot if SYM_ENABLE is 1, and is
held until a complete factor set exists and SYM_ENABLE is 1. It then goes
on with the settings that it sampled when it was accepted. Otherwise it
is dropped. The factor pair of the ended slot is released once its
accepted tone-symbols have left lane B.

6 Clocks, resets and modes
==========================

The block has two clocks and two modes.

==========  =============  ===========  =========================
Clock       func period    shift period Uncertainty (setup, hold)
==========  =============  ===========  =========================
core_clk    1.000 ns       10.0 ns      30 ps, 8 ps
cfg_clk     4.000 ns       10.0 ns      120 ps, 8 ps
==========  =============  ===========  =========================

The modes are ``func`` (scan_en at 0) and ``shift`` (scan_en at 1). The
clocks are asynchronous in ``func``. In ``shift`` both ports carry the
tester's 100 MHz clock. Timing is signed off at SS (0.63 V, 100 C) with 5%
OCV and checked for hold at FF as well.

Each clock has its own active-low reset. A reset asserts at once and
releases through a two-stage synchronizer in its own domain. All other
registers take the synchronized reset synchronously, so every register
except the synchronizers can be a scan flop. The ready outputs,
sym_out_valid and reg_ack are gated by the reset pin itself, so no port
accepts or offers a transfer while its domain is in reset, from a short
delay after the pin falls. The constraints bound that delay at 100 ps,
and interface 4.1 and 4.2 give the signed-off figures. The reset is ORed into every clock
gate enable, so gated registers see the edges that reset them. What each
reset does, and its minimum length, are given in the interface
description.

The configuration bundle crosses into core_clk by a four-phase request and
acknowledge with two-stage synchronizers, and status returns the same way.
The core starts a status round whenever that handshake is idle, so its
flags are sent again in every round.
The crossing register on the cfg side loads only while its request and the
synchronized acknowledge are both low, so the bundle is stable whenever the
core can sample it. Each side acts on a change of the other side's flag at
its third edge after the change, or at its fourth when the first
synchronizer stage resolves late. A round, from one load of a crossing
register to the next load that it allows, therefore takes at most 8
periods of each clock (40 ns at the rated clocks).

The crossings and the minimum reset lengths of the interface description
are designed for cfg_clk at any frequency up to 250 MHz and core_clk at
any frequency from that of cfg_clk up to 1.0 GHz.

Scan has eight chains (scan_in[7:0], scan_out[7:0]) with scan_en. Chains
are stitched by placement, balanced within 10%, and never end on a
synchronizer's first stage. Clock gates are ICGx1 cells behind a wrapper,
with the test enable on scan_en.

7 Floorplan
===========

The outline is an L. Its bounding box is W x H with W = 1.6 H, and the
north-east quarter (x > W/2, y > H/2) is kept free of cells, wires and grid
for the channel estimator. The box is sized for 46% utilization of the L,

   0.75 W H = (cell area + macro area) / 0.46,

with 8,427 um\ :sup:`2` of macros (four 16.72 x 42 um and four 16.72 x 84 um).
The cell area and the resulting box are recorded in runs/ from the first
synthesis and frozen at RTL freeze.

The layout follows the data. The channel banks stand along the south edge
of the south arm's east half in two mirrored pairs whose pin edges face a
shared channel, with channel ingest between them and the notch, whose
inner edges carry the channel pins. The Gram array and the factor pipeline
lie just east of the corner quadrant (x < W/2, y < H/2). The factor banks
stand along the north edge of the west arm in two mirrored pairs whose pin
channels open south onto the interpolation lanes. The substitution lanes
fill the west and south of the corner quadrant, between the symbol input
pins on the west edge and the output pins on the south edge. Every bank
read bus then runs straight into the corner quadrant.

Signals route on M2 to M7. The grid has M1 rails, M5 and M6 straps, and M7
straps that are the block's supply pins. M8 and M9 belong to the chip grid.

8 Timing
========

Two loops are fixed by the architecture. Each Gram accumulator adds in one
cycle, so its 32-bit adder is a hand-written parallel-prefix adder, with
nothing between the accumulator ring's output and the adder but the
product register. A factorization column step takes at most 16 cycles,
with the reciprocal square root at no more than 6. Multipliers of 16 by 16
bits take two pipeline stages. Bank read data has a full cycle from the
macro to a register beside its consumer, and every bank input is launched
from a register beside the macro's pin edge.

The macros have a typical view only, derated by 10%, and every figure
that rests on them is an estimate. Their clock-to-output is 218 ps, and
setup and hold are 50 ps at every corner.
