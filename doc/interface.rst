..
   ------------------------------------------------------------------
   interface.rst : ports, streams, registers and resets
   ------------------------------------------------------------------

=============================================
Cholesky precoder hard macro: interface
=============================================

1 Ports
=======

Every port name starts with its interface's prefix. The table lists all
ports. Directions are seen from the block.

=================  =====  ======  ==========  ===========================================
Port               Dir    Width   Clock       Function
=================  =====  ======  ==========  ===========================================
core_clk           in     1                   Core clock, 1.0 GHz
core_rst_n         in     1       async       Core reset, active low
cfg_clk            in     1                   Register port clock, 250 MHz
cfg_rst_n          in     1       async       Register port reset, active low
chan_valid         in     1       core_clk    Channel beat valid
chan_first         in     1       core_clk    First beat of a slot
chan_slot          in     2       core_clk    Slot number, valid with chan_first
chan_data          in     96      core_clk    Four complex channel samples
chan_ready         out    1       core_clk    Channel beat accepted
sym_in_valid       in     1       core_clk    Symbol beat valid
sym_in_first       in     1       core_clk    First beat of a slot
sym_in_slot        in     2       core_clk    Slot number, valid with sym_in_first
sym_in_data        in     64      core_clk    Two complex layer symbols
sym_in_ready       out    1       core_clk    Symbol beat accepted
sym_out_valid      out    1       core_clk    Output beat valid
sym_out_first      out    1       core_clk    First output beat of a slot
sym_out_data       out    64      core_clk    Two complex output symbols
sym_out_ready      in     1       core_clk    Output beat accepted
reg_req            in     1       cfg_clk     Register request
reg_write          in     1       cfg_clk     1 for a write, 0 for a read
reg_addr           in     6       cfg_clk     Register address
reg_wdata          in     32      cfg_clk     Write data
reg_ack            out    1       cfg_clk     Request done, one cycle
reg_rdata          out    32      cfg_clk     Read data, valid with reg_ack
scan_en            in     1       both        Scan shift enable
scan_in            in     8       both        Scan chain inputs
scan_out           out    8       both        Scan chain outputs
=================  =====  ======  ==========  ===========================================

2 Streams
=========

All three streams use valid and ready. A beat transfers at a rising edge
of core_clk at which both are high. The source holds a beat stable until
it transfers. The block's ready outputs do not depend on the data inputs.
A core reset is the one exception: it withdraws sym_out_valid with the beat
untransferred.

2.1 Channel
-----------

A beat carries four complex samples of one antenna. Sample n (0 to 3) is
in chan_data[24n+23:24n], with the 12-bit signed real part in the low half.
Beat 2 ant holds layers 0 to 3 and beat 2 ant + 1 layers 4 to 7 of antenna
ant. An anchor is 128 beats (antennas 0 to 63), and a slot is N anchors in
order, N being the ANCHORS register sampled at the slot's first beat.
chan_first and chan_slot mark the slot's first beat.

The block accepts one beat every second cycle at most. chan_ready falls
when both channel-bank pairs are full, and stays low while a slot must
start and CHAN_ENABLE is 0.

2.2 Symbol input
----------------

A beat carries two complex 16-bit symbols. Beat q (0 to 3) of a
tone-symbol holds layer 2q in sym_in_data[31:0] and layer 2q + 1 in
sym_in_data[63:32], real part in the low 16 bits of each. A slot is
SYMBOLS symbols, and each symbol is TONES tones in ascending order from
tone 0: tones 0 to TONES - 1 of symbol 0 come first, then those of symbol
1. sym_in_first and sym_in_slot mark beat 0 of tone 0 of symbol 0.

The block sustains one tone-symbol (four beats) every 32 cycles. At a slot
start sym_in_ready stays low until a complete factor set exists (section
5.2 of the specification) and while SYM_ENABLE is 0.

2.3 Symbol output
-----------------

The output has the format of the input. The tone-symbols leave in the
order in which they were accepted, four beats each, and sym_out_first marks
the first beat of each solved slot. Dropped tone-symbols give no output.
While sym_out_ready is low the lanes fill and sym_in_ready then falls.

3 Register port
===============

3.1 Protocol
------------

The port performs a request at the first rising edge of cfg_clk at which
reg_req is high and reg_ack is low. reg_ack is high for the next cycle,
and reg_rdata holds the read data in that cycle (zero after a write). The
requester holds reg_write, reg_addr and reg_wdata from the rise of reg_req
until reg_ack is high. It may present the next request in the cycle after
reg_ack, so one access takes two cycles at most rate.

3.2 Register map
----------------

Reads return the value held on the cfg side. The core uses it from its
next slot start on (specification section 5.1), except CLEAR_ERRORS, which
acts as soon as the core holds the bundle. A write takes the register's
field bits and then clamps them, so 0x40 written to ANCHORS gives 2.
Unlisted addresses read zero and ignore writes. The table lists the
registers.

=======  ==============  ====  =====  ========  ==================================================
Addr     Name            Bits  Acc    Reset     Function
=======  ==============  ====  =====  ========  ==================================================
0x00     CONTROL         0     RW     0         CHAN_ENABLE: channel slots may start
                         1     RW     0         SYM_ENABLE: symbol slots may start
                         2     RW     0         CLEAR_ERRORS: while 1, STATUS bits are held at 0
0x01     REGULARIZATION  23:0  RW     0         Added to each Gram diagonal
0x02     ANCHORS         5:0   RW     35        N, anchors per slot; writes clamp to 2 to 36
0x03     TONES           9:0   RW     819       Tones per symbol; writes clamp to 1 to 864
0x04     SYMBOLS         3:0   RW     14        Symbols per slot; writes clamp to 1 to 15
0x05     OUTPUT_SHIFT    4:0   RW     0         SHIFT of specification section 4.8
0x08     STATUS          0     RO     0         CHAN_FRAME_ERROR, sticky
                         1     RO     0         SYM_FRAME_ERROR, sticky
                         2     RO     0         SLOT_DISCARD, sticky
0x0F     ID              31:0  RO     see note  Block identifier and version
=======  ==============  ====  =====  ========  ==================================================

ID reads 0x4350_0001.

STATUS shows the core's flags as last returned by the status crossing.
A flag shows at most 9 core_clk periods plus 12 cfg_clk periods after the
core_clk edge of its event (57 ns at the rated clocks), and a read
performed after that returns it. The flags are cleared by a core reset and
held at zero while the core's CLEAR_ERRORS is 1.

After a register port reset STATUS reads 0 until the crossing returns the
core's flags, within the same bound after the port leaves reset. During a
core reset STATUS keeps its last value, and it shows the cleared flags
within that bound after the core leaves reset.

4 Resets
========

4.1 Core reset
--------------

core_rst_n low drops chan_ready, sym_in_ready and sym_out_valid, and the
constraints bound each at 100 ps from the pin at the slow corner. A
transfer at an edge less than 100 ps after core_rst_n falls may or may
not be taken, and is lost either way. One at a later edge is not taken.
The layout does not meet the bound for three of them. Signed off at
SS, chan_ready falls 180.1 ps after the pin, sym_out_valid 161.0 ps and
sym_in_ready 123.9 ps (run route-8), so a transfer at an edge up to that
long after core_rst_n falls may or may not be taken. By the second rising edge of
core_clk in reset every core register is cleared: all factor sets, partial slots, tone-symbols in flight and the
core's copy of the configuration are lost, and both factor pairs are free.
The register port is not affected and keeps its values. After core_rst_n
rises, the core leaves reset at the second rising edge of core_clk. It
then asks the cfg side for the bundle again, and keeps chan_ready and
sym_in_ready low until it holds a bundle taken since its reset. With the
register port idle it holds one at most 9 core_clk periods plus 8 cfg_clk
periods after it leaves reset (41 ns at the rated clocks). Both
streams then restart at a slot start, and slot matching (specification
section 5.2) pairs the streams again.

4.2 Register port reset
-----------------------

cfg_rst_n low drops reg_ack, and the constraints bound it at 100 ps from
the pin at the slow corner, so that reg_ack is low at every cfg_clk edge
later than that. The layout meets it, with reg_ack low 70.6 ps after
the pin at SS (run route-8). The reset returns every
register to its reset value by the second rising edge of cfg_clk in
reset. A request in
progress is lost. The crossing register keeps its value through the reset,
and loads again only after the core has let go of the last bundle. The core keeps its last bundle and keeps working. After
cfg_rst_n rises the port leaves reset at the second rising edge of
cfg_clk and sends the reset values to the core as a new bundle. A request
held high through the reset is performed at the first edge after that,
with reg_ack high in the following cycle. The core
takes them at its next slot starts, so with both enables at 0 it stops
between slots.

4.3 Minimum length
------------------

Each reset must stay low for at least 4 rising edges of its own clock.
A reset that falls just before an edge reaches the synchronous registers
only at the next one, so two edges clear every register. The remaining two
flush the crossing's synchronizers, which have no reset. The two resets
may overlap in any way.

A core reset can leave a status request of any length in the cfg side's
synchronizer, and the cfg side then acknowledges it after the core has
left reset, possibly while the core's next round is in flight. The core
therefore starts a new status round whenever the handshake is idle, not
only when its flags change, and a round that a stale acknowledge
completes is followed by one that carries the flags. Shortly after a core
reset STATUS can show part of the flags from before the reset for up to
one round, because the cfg side can take the word while the core loads
the cleared one. A register port reset holds the bundle request low for at least 6 cfg_clk
periods, which the core sees at every clock ratio of specification
section 6.

5 Requests that meet
====================

The table gives the outcome wherever two requests can meet on one
register or resource.

======================================================  ==============================================
Case                                                    Outcome
======================================================  ==============================================
Register write while slots are in progress              The new value applies from the next slot start
                                                        on each stream. Counted from the cfg_clk edge
                                                        at which reg_ack rises, a slot start up to 1
                                                        cfg_clk period plus 2 core_clk periods later
                                                        takes the old bundle, one more than 8 cfg_clk
                                                        periods plus 12 core_clk periods later (44 ns
                                                        at the rated clocks) the new one. A slot start
                                                        between takes either, never a mix
Error in the window of the row above after a write of   The flag may or may not be set. An error after
CLEAR_ERRORS = 0                                        the window sets it
Two writes to one register before the core samples      The core takes the last value written, or the
                                                        earlier one for slots that start in between
Read of a register just written                         Returns the new value
cfg reset during a bundle transfer                      The crossing register does not change while
                                                        the core can sample it, and the reset values
                                                        follow as a new bundle
core reset during a bundle transfer                     The transfer completes, and the core takes a
                                                        fresh bundle after its reset
Symbol slot start with the next slot's factors not      sym_in_ready stays low until they are complete
ready
Factor set complete while both pairs hold live slots    Cannot happen: the factor pipeline waits for a
                                                        free pair, and the channel stream stalls
Framing error on chan_first or sym_in_first             Specification section 5.3
Slot numbers that differ                                Specification section 5.2
Back-pressure on sym_out                                Lanes stall, then sym_in_ready falls. No beat
                                                        is lost or reordered
Back-pressure on chan or sym_in (source not valid)      The block waits. Gaps of any length are allowed
======================================================  ==============================================
