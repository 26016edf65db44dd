Interface
=========

This document gives what is seen at the ports and registers of ``bre``, fully enough to verify the
block from. The units behind them are specified in :doc:`plan`.

Two revisions are delivered. The ECO revision differs from the base revision in three places only:
record bit 60, STATUS bit 2, and the results of refined bursts (delay, Doppler, phase, metric,
iteration count and CONVERGED), which follow the rounding delay split of :doc:`plan` (Delay split).
Rows marked with a revision hold for that revision alone.

Ports
-----

=====  ==================  ====  =====  ==========  ==============================================
edge   port                dir   width  clock       description
=====  ==================  ====  =====  ==========  ==============================================
west   s_axis_tvalid       in    1      clk         sample valid; no tready
west   s_axis_tdata        in    24     clk         I in [11:0], Q in [23:12], two's complement
west   s_axis_tuser        in    1      clk         window start, set on a burst's first sample
west   stamp               in    48     clk         timebase stamp, sampled with the window start
east   m_axis_tvalid       out   1      clk         result beat valid
east   m_axis_tready       in    1      clk         result beat accepted
east   m_axis_tlast        out   1      clk         set on the fourth beat of a record
east   m_axis_tdata        out   64     clk         result beat
north  ring_clk            in    1                  ring clock, 25 MHz, asynchronous to clk
north  ring_rst_n          in    1      async       ring reset, active low
north  ring_in_valid       in    1      ring_clk    byte valid from the previous node
north  ring_in_data        in    8      ring_clk    byte from the previous node
north  ring_out_valid      out   1      ring_clk    byte valid to the next node
north  ring_out_data       out   8      ring_clk    byte to the next node
south  clk                 in    1                  core clock, 75 MHz
south  rst_n               in    1      async       core reset, active low
south  scan_en             in    1      static      scan shift enable (0 in functional mode)
south  test_mode           in    1      static      test mode (0 in functional mode)
south  scan_in             in    8      clk, ring   scan chain inputs (chain 7 on ring_clk)
south  scan_out            out   8      clk, ring   scan chain outputs (chain 7 on ring_clk)
=====  ==================  ====  =====  ==========  ==============================================

The top has two parameters: ``NODE_ID`` (4 bits, default 4'h2), the node's ring address, and
``LANES`` (default 2), the correlator's lane count. Only two lanes are built, and elaboration fails
with an error for any other value of ``LANES``.

Sample stream
-------------

A sample is taken at a rising edge of ``clk`` where ``s_axis_tvalid`` is 1. ``s_axis_tuser`` on a
taken sample marks a window start, and ``stamp`` is taken with it. A burst is the window-start sample
and the samples after it, up to 1,024. Bursts are normally at least 5,000 cycles apart and the front
end sends at most one sample every four cycles, but every sample is taken whatever the spacing.

===============================================  ================================================
case                                             outcome
===============================================  ================================================
window start, CTRL.ENABLE = 0                    ignored, with the samples after it
window start, a bank free                        burst accepted; BURSTS + 1
window start, no bank free                       burst dropped; DROPS + 1; the next accepted
                                                 burst's record has DROPPED set
window start before sample 1,023 of the          the earlier burst ends with SHORT set in its
burst being captured                             record
CTRL.ENABLE cleared during capture               the burst ends with SHORT set
samples after the 1,024th                        ignored until the next window start
burst ends before 128 samples                    record with SHORT and NO_DETECT, no search
===============================================  ================================================

Result stream
-------------

Each burst that is accepted gives one record of four beats, in window-start order, on an AXI4-Stream
with ``m_axis_tvalid`` and ``m_axis_tready``. A beat moves at a rising edge where both are 1. While
``m_axis_tvalid`` is 1 and ``m_axis_tready`` is 0, the beat and ``m_axis_tlast`` stay unchanged.
``m_axis_tlast`` is 1 on beat 3 only. The result buffer holds two records. When both slots are full,
refinement waits, its bank stays busy, and later bursts are dropped once both banks are busy. No
record is lost to backpressure.

Record
~~~~~~

====  =======  ==================================================================================
beat  bits     field
====  =======  ==================================================================================
0     [47:0]   stamp of the window-start sample
0     [55:48]  sequence number, counting accepted bursts from 0 after reset, modulo 256
0     [56]     CONVERGED: a full-span iteration met both thresholds
0     [57]     NO_DETECT: the coarse peak was not above DETECT_THR, or the burst was shorter than 128
0     [58]     DROPPED: at least one burst was dropped since the previous accepted burst
0     [59]     SHORT: the burst had fewer than 1,024 samples
0     [60]     OVERFLOW, base revision: kept for a later revision, reads 0
0     [60]     OVERFLOW, ECO revision: at least one correlator pass of this burst wrapped a T
               accumulator (:doc:`plan`, Overflow flag); 0 for a burst without a pass
0     [63:61]  0
1     [31:0]   delay D, signed, in samples x 256, sign-extended from 16 bits
1     [63:32]  frequency F, signed, in cycles per sample x 2^32
2     [31:0]   phase PHI, in cycles x 2^32, at the burst's first sample
2     [63:32]  metric: exponent in [60:56], mantissa in [55:32], 0 in [63:61]
3     [6:0]    coarse lag L
3     [7]      0
3     [9:8]    coarse hypothesis index
3     [15:10]  0
3     [19:16]  iterations run (0 to 8)
3     [31:20]  0
3     [63:32]  coarse peak power
====  =======  ==================================================================================

Without detection the record carries the search's start values (D = L_signed x 256, F = h x 2^25,
PHI = 0), metric 0 and 0 iterations.

Ring
----

The ring carries frames of seven bytes, most significant first, with at least one idle cycle
(``ring_in_valid`` = 0) between frames:

====  ======================================================================
byte  content
====  ======================================================================
0     header: node id in [7:4], read in [3], 0 in [2:0]
1     address [15:8]
2     address [7:0]
3     data [31:24]
4     data [23:16]
5     data [15:8]
6     data [7:0]
====  ======================================================================

Cycle t below is the ring-clock rising edge at which the node samples a byte. The node forwards every
byte: what it samples at t, the next node samples at t + 10. A frame whose header carries our node id
is ours. For our read frames, the node replaces the four data bytes with the read data. Everything
else is forwarded unchanged, frames for other nodes included.

With the header sampled at t0:

* a read request is issued at t0 + 2, when the second address byte is sampled;
* a write request is issued at t0 + 6, when the last data byte is sampled;
* a request waits while the previous one is outstanding;
* the read data leaves at t0 + 13 to t0 + 16 (sampled downstream).

A request is answered five ring cycles after it is issued, six where a synchronizer settles late,
and the next request can be issued one cycle after the answer. The node takes the read data straight
from the core's held response once the synchronized ACK shows the answer. The tightest case is a
write followed by a read after one idle cycle: the write is issued at t0 + 6 and answered at t0 + 11,
the read is issued at t0 + 12 and answered at t0 + 17, and its first data byte leaves the node's last
stage in the cycle after t0 + 20. That leaves three ring cycles of margin, and one where every
synchronizer settles late. A read whose answer is not back in time returns 0 and sets
RING_STATUS.LOST.

A frame whose ``ring_in_valid`` falls before the seventh byte is not performed. A read request has
then already left; reads have no side effects, so only a write is affected.

The node holds one read in flight. A read holds the node's data slot from its issue until t0 + 11
of its own frame, when its first data byte is taken for output, or until the end of its frame if
the frame ends before that byte. A read that finds the slot taken waits for it until the first idle
cycle after its frame (a read cut after its address only until t0 + 2). A read that never gets the
slot returns 0, and sets RING_STATUS.LOST if its frame was whole.

After a ring reset the node drives ``ring_out_valid`` low and forwards nothing until it has sampled
one idle cycle. After ``ring_rst_n`` rises the node needs an idle cycle sampled at the third
``ring_clk`` edge or later (one edge later where the synchronizer settles late). A frame that begins
earlier is ignored whole: it is neither forwarded nor performed. The first valid byte after that
idle cycle is a header.

Requests that meet a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

While the node sees the core in reset (RING_STATUS.CORE_RST), it issues no request. A request that
finds the node seeing the core in reset waits, as behind an outstanding request, until the first
idle cycle after its frame. It is performed if the node sees the core out of reset by then.
Otherwise it is not performed: a read returns 0, a write is dropped, and either sets
RING_STATUS.LOST (a read only if its frame was whole or it held the data slot when its first data
byte was taken for output). A request that was outstanding when the core reset began is reported the
same way; a write among them may already have been performed, and a memory word then keeps it. A
frame that addresses RING_STATUS is performed by the node at any time, during a core reset too. It
takes no data slot and never sets LOST.

Registers
---------

Addresses are 16-bit word addresses. Reset values apply after a core reset, except RING_STATUS,
which follows the ring reset. A read of an unmapped address returns 0 and a write to one is ignored.
RW fields read back what was written. Bits outside the listed fields read 0 and ignore writes. W1C
bits are cleared by writing 1.

=========  ============  ====  ===========  ==============================================================
address    name          type  reset        fields
=========  ============  ====  ===========  ==============================================================
0x0000     ID            RO    0x42524501   block identifier
0x0001     CTRL          RW    0x00000000   [0] ENABLE: accept window starts
0x0002     STATUS, base  mix   0x00000001   [0] IDLE (RO), [1] MEM_ERR (W1C), [2] OVERFLOW (RO, reads 0)
0x0002     STATUS, ECO   mix   0x00000001   [0] IDLE (RO), [1] MEM_ERR (W1C), [2] OVERFLOW (W1C)
0x0003     ITER_LIMIT    RW    0x00000008   [3:0] iteration limit; 0 and 1 give one iteration, above 8 give 8
0x0004     SPAN_SCHED    RW    0x00000024   [1:0], [3:2], [5:4] span codes of iterations 0, 1, 2
0x0005     THR_DELAY     RW    0x00000004   [15:0] delay threshold, unsigned, samples x 256
0x0006     THR_FREQ      RW    0x00001000   [31:0] frequency threshold, cycles per sample x 2^32
0x0007     CLAMP_DELAY   RW    0x00000080   [15:0] largest delay step, unsigned, samples x 256
0x0008     CLAMP_FREQ    RW    0x01000000   [30:0] largest frequency step, cycles per sample x 2^32
0x0009     DETECT_THR    RW    0x000000A0   [31:0] detection threshold on the coarse peak power
0x000A     HYP           RW    0x0100FFFE   [7:0], [15:8], [23:16], [31:24]: signed bin offsets h0 to h3
0x000B     DROPS         RO    0x00000000   [15:0] dropped bursts, saturating; a write clears it
0x000C     BURSTS        RO    0x00000000   [15:0] accepted bursts, wrapping; a write clears it
0x000D     RECORDS       RO    0x00000000   [15:0] records sent (counted when the last beat is
                                            accepted), wrapping; a write clears it
0x1000     REP[0:511]    mem   kept         replica words, ``u_rep`` word (address - 0x1000)
0x1200     DER1[0:511]   mem   kept         first-derivative words, ``u_der1``
0x1400     DER2[0:511]   mem   kept         second-derivative words, ``u_der2``
0x1800     REF[0:255]    mem   kept         reference spectrum and twiddles, ``u_ref``
0xFFFF     RING_STATUS   mix   0x00000000   [0] CORE_RST (RO), [1] LOST (W1C); in the ring node
=========  ============  ====  ===========  ==============================================================

Span codes 0 to 3 give spans of 128, 256, 512 and 1,024 samples. The settings (0x0003 to 0x000A)
are copied into a burst's context at its window start, so a write takes effect on the next accepted
burst. In the base revision STATUS.OVERFLOW and record bit 60 read 0.

In the ECO revision STATUS.OVERFLOW is set at the clock edge that writes a record with OVERFLOW set
into a record slot, so it reads 1 from before that record's first beat is valid on the result
stream until software clears it by writing STATUS with bit 2 set. Writing 0 to bit 2, and writing
CTRL or any other register, leaves it unchanged. ``rst_n`` clears it and ``ring_rst_n`` does not.

Where requests meet
~~~~~~~~~~~~~~~~~~~

======================================================  ========================================================
case                                                    outcome
======================================================  ========================================================
setting written while a burst is in flight              the burst keeps its copy; the next window start takes
                                                        the new value
memory window access while STATUS.IDLE = 0              refused: a write is dropped, a read returns 0,
                                                        MEM_ERR is set
memory window access while STATUS.IDLE = 1              performed; no search or pass can start, since the
                                                        enable is clear and no bank is busy
counter write in the cycle it would count               the write wins; the count is lost
setting written in the cycle of a window start          that burst keeps the old value; the new one applies
                                                        from the next window start
MEM_ERR write of 1 in the cycle a refusal sets it       the bit stays set
ECO revision: OVERFLOW write of 1 in the cycle a        the bit stays set
record with OVERFLOW is written into a slot
ECO revision: OVERFLOW written 1 while the record that  the bit is cleared; the record keeps bit 60, and
set it waits in a slot                                  the bit is not set again by that record
frame to a core register or memory during a core        not performed, unless the reset view ends before the
reset                                                   frame does; LOST as in Requests that meet a core reset
core reset during a transfer on the result stream       the record is lost; ``m_axis_tvalid`` falls
window start while the result buffer is full            accepted if a bank is free, otherwise dropped
======================================================  ========================================================

Resets
------

==============  ========  ==================================  =============================================
reset           minimum   clears                              keeps
==============  ========  ==================================  =============================================
``rst_n``       16 clk    core registers, banks, contexts,    SRAM contents, ring forwarding, RING_STATUS
                          the pending DROPPED flag, search,
                          refinement, record slots;
                          ECO revision: STATUS.OVERFLOW and
                          the overflow flags in flight
``ring_rst_n``  8 ring    ring node, REQ, RING_STATUS         core state and settings, bursts in flight;
                                                              ECO revision: STATUS.OVERFLOW, the overflow
                                                              flags
==============  ========  ==================================  =============================================

Both are asserted together at power-up. They may be released in either order. ``scan_en`` and ``test_mode`` are 0 in functional mode.
