Claret-TRU interface
====================

This is what is seen at the ports and registers of ``tru``. The arithmetic and
the sequence behind them are in the specification.

Ports
-----

Every functional input and output has its own register at the boundary, with
nothing but a buffer between the pin and the flop. There are three exceptions:
``s_axi_bready`` and ``s_axi_rready`` pass one gate into the ``bvalid`` and
``rvalid`` flops (see the AXI section), and ``s_axi_bresp`` and ``s_axi_rresp``
are tied to OKAY. The scan pins are not registered.

=====================  =====  ======  =====  ============================================
port                   dir    width   clock  function
=====================  =====  ======  =====  ============================================
``clk``                in     1              sample clock (ADC clock halved)
``aclk``               in     1              bus clock, ``clk`` halved outside
``rst_n``              in     1       clk    synchronous reset of the ``clk`` domain
``aresetn``            in     1       aclk   synchronous reset of the bus and configuration
``adc_sample0``        in     8       clk    earlier sample of the pair
``adc_sample1``        in     8       clk    later sample of the pair
``det_sample0``        out    10      clk    timed sample, lane 0 (quarter-LSB units)
``det_sample1``        out    10      clk    timed sample, lane 1
``det_valid0``         out    1       clk    lane 0 holds a new timed sample
``det_valid1``         out    1       clk    lane 1 holds a new timed sample
``fmt_read_gate``      in     1       clk    read gate
``fmt_servo_gate``     in     1       clk    servo gate
``fmt_tracking``       out    1       clk    loop tracking with the estimate
``fmt_sync_found``     out    1       clk    one-cycle pulse: sync mark found
``fmt_sync_lane``      out    1       clk    lane of the bit that completed the sync mark
``fmt_sam_found``      out    1       clk    one-cycle pulse: servo address mark found
``fmt_track_id``       out    20      clk    binary track ID
``fmt_track_valid``    out    1       clk    one-cycle pulse: new track ID
``fmt_burst_mag``      out    16      clk    burst magnitude
``fmt_burst_phase``    out    16      clk    burst phase, 2^16 units to a turn
``fmt_burst_index``    out    2       clk    burst (0 = A to 3 = D)
``fmt_burst_valid``    out    1       clk    one-cycle pulse: new burst result
``s_axi_*``            both           aclk   AXI4-Lite slave, 12-bit address, 32-bit data
``scan_en``            in     1              scan shift enable
``scan_in``            in     8              scan chain inputs
``scan_out``           out    8              scan chain outputs
=====================  =====  ======  =====  ============================================

Outputs other than the valids and pulses hold their value between updates.
``det_sample0`` and ``det_sample1`` keep their last sample while their valid is
low, and ``fmt_sync_lane``, ``fmt_track_id`` and the burst fields keep the last
result. After ``rst_n`` every ``det_*`` and ``fmt_*`` output is zero.

``s_axi_bresp`` means nothing while ``s_axi_bvalid`` is low, and ``s_axi_rdata``
and ``s_axi_rresp`` mean nothing while ``s_axi_rvalid`` is low. ``s_axi_rdata``
has no reset. It is loaded by each accepted read, so it is unknown until the
first read after power-up.

Registers
---------

Addresses are byte addresses. The two low address bits are ignored, so every
access reaches a whole word. Unlisted addresses read as zero and ignore writes,
and read-only registers ignore writes. Bits outside the listed fields are not
stored and read as zero. Every response is OKAY.

The configuration registers and the coefficient table are on ``aclk`` and keep
their value through ``rst_n``. ``STATUS`` and ``STICKY`` are on the free ``clk``
branch. The estimate, ``LOOP_FREQ`` and ``TRACK_ID`` are read straight from
their registers in the front-end and servo branches, which hold their value
while a branch is stopped. All of these are reset by ``rst_n``.

=======  ================  ======  ============================================================
address  name              access  fields (reset value)
=======  ================  ======  ============================================================
0x000    ``ID``            RO      [31:0] 0x54525531
0x004    ``LOOP``          RW      [3:0] kp (8), [11:8] ki (2), [24:16] threshold (128)
0x008    ``ACQ``           RW      [7:0] skip, pairs skipped before window 1 (0)
0x00C    ``FREQ_MIN``      RW      [23:0] lower frequency bound, Q2.22 (20972, +0.5%)
0x010    ``FREQ_MAX``      RW      [23:0] upper frequency bound, Q2.22 (125829, +3.0%)
0x014    ``SYNC_PATTERN``  RW      [23:0] sync mark, bit 23 first in time (0x24A99C)
0x018    ``SAM_PATTERN``   RW      [23:0] servo address mark, bit 23 first in time (0x24D4E7)
0x01C    ``MARK_ERRORS``   RW      [1:0] sync mismatches allowed (3), [9:8] servo mark (3)
0x020    ``BURST_AB``      RW      [11:0] offset of burst A (32), [27:16] burst B (96), in bits
0x024    ``BURST_CD``      RW      [11:0] offset of burst C (160), [27:16] burst D (224)
0x028    ``BURST_LENGTH``  RW      [7:0] burst length in bits (64)
0x040    ``STATUS``        RO      [2:0] state code, [3] tracking, [4] servo gate served (0)
0x044    ``STICKY``        W1C     [0] sync_found, [1] sam_found, [2] track_valid,
                                   [3] burst_done, [4] freq_clamp, [5] gate_conflict (0)
0x048    ``EST_PHASE``     RO      [15:0] phi1, [31:16] phi2 of the last estimate (0)
0x04C    ``EST_FREQ``      RO      [23:0] frequency of the last estimate, clamped (0);
                                   from revision 1.1, [24] clamped (0), [25] reads 1
0x050    ``EST_POS``       RO      [23:0] start position of the last estimate (0)
0x054    ``LOOP_FREQ``     RO      [23:0] frequency register, live (0)
0x058    ``TRACK_ID``      RO      [19:0] last track ID (0)
0x400    ``COEF``          RW      phase p, word w at 0x400 + 8p + 4w, up to 0x47C. Byte t of
                                   word w is the coefficient of tap 4w + t (signed Q1.6, reset 0)
=======  ================  ======  ============================================================

Write strobes select bytes in every writable register. A field written with
some of its bytes takes only those bytes (``threshold[8]`` is in byte 3). A
write to ``STICKY`` counts only with ``s_axi_wstrb[0]`` set.

The estimate registers are written one edge before the load, with the clamped
frequency and the position that the loop is loaded with. They are written even
when the gate is sampled low just before the load, so that the load itself is
dropped. That holds for a gate sampled low at edge L-2 or L-1, with the load at
edge *L*. After an earlier fall the estimate registers, ``EST_FREQ[24]``
included, keep the previous estimate.

``STATUS[2:0]`` gives the sequencer's state. With the gate first sampled high
at edge 0 and the load at edge *L*, the code reads as follows after each edge:

====  ========  =================================================================
code  state     after edges
====  ========  =================================================================
0     idle      reset, and from the edge the drain ends until the next wake
1     wake      1 only
2     acquire   2 to *L* - 20, through the skip and both windows
3     estimate  *L* - 19 to *L* - 1, from window 2's last accumulation to the load
4     track     *L* onward, while ``fmt_tracking`` is high
5     drain     from the edge after the gate is sampled low until the drain ends
====  ========  =================================================================

*L* is 85 + ``ACQ.skip`` for a gate that stays high. A gate sampled low in wake,
acquire or estimate goes straight to drain. ``STATUS[3]`` is ``fmt_tracking``.
``STATUS[4]`` is set at the wake edge of a servo gate and cleared at the wake
edge of a read gate, so in idle it names the gate served last.

AXI4-Lite behaviour
-------------------

The slave takes one write and one read at a time, and the two proceed
independently. It sees the inputs one ``aclk`` edge late through their port
registers, so ``awready``, ``wready`` and ``arready`` are never high in two
consecutive ``aclk`` cycles. While the slave is idle each is high in every other
cycle. Edges below are ``aclk`` edges.

* Write. The address and the data are accepted separately, in either order or
  together. With the later of the two handshakes at edge A, the register is
  written and ``bvalid`` rises at A+2. ``bvalid`` falls at its handshake edge B,
  and ``awready`` and ``wready`` are next high from B+1. While only one of the
  two has been accepted, the other's ready keeps pulsing.
* Read. With the handshake at edge A, the read data is sampled and ``rvalid``
  rises at A+1. ``rvalid`` falls at its handshake edge C, and ``arready`` is
  next high from C+1. Registers on ``clk`` are read as they were after the
  ``clk`` edge before A+1.

Revision 1.1: the estimate's clamp flag
---------------------------------------

``STICKY.freq_clamp`` is set both by a clamped estimate and by a loop update
that runs into a bound, so firmware can't tell from it whether to retry
acquisition. Revision 1.1 adds two read-only bits to ``EST_FREQ``.

=====  ===========  ==============================================================
bit    name         value
=====  ===========  ==============================================================
24     ``clamped``  1 when the estimate last written to ``EST_FREQ[23:0]`` was
                    clamped to ``FREQ_MIN`` or ``FREQ_MAX``, else 0. Reset to 0
                    by ``rst_n``.
25     revision     1 on revision 1.1. It reads 0 on release 1.0.
=====  ===========  ==============================================================

An estimate counts as clamped under the same rule as the estimate's clamp in
``STICKY.freq_clamp``: the computed frequency lies above ``FREQ_MAX``, or below
``FREQ_MIN``. With crossed bounds (``FREQ_MIN`` above ``FREQ_MAX``) an estimate
below ``FREQ_MIN`` is set to ``FREQ_MAX``, and it is not counted as clamped if it
already equals ``FREQ_MAX``.

``clamped`` is written at the same ``clk`` edge as ``EST_FREQ[23:0]``, one edge
before the load, and keeps its value until the next estimate. It is written
also when the load is then dropped, which ``STICKY.freq_clamp`` is not. It is
reset with the other estimate registers, at edges S+5 to L+12 of a ``rst_n``
pulse (Reset behaviour). ``aresetn`` does not touch it.

A read of ``EST_FREQ`` returns both bits as ``clk`` held them before edge A+1,
like the rest of the register, so bit 24 always belongs to the estimate in
bits 23:0 of the same read. Both bits enter the read data only through the
accepted read at edge A. An address that the master drives after edge A,
while ``rvalid`` waits for ``rready``, never changes the data of the pending
read. Reads of other registers are unchanged.

Sticky bits
-----------

A hardware event launched on its ``fmt_*`` pulse at ``clk`` edge P sets its
sticky bit at edge P+1. ``freq_clamp`` is set at the edge after a clamped loop
update, or at the load edge for a clamped estimate whose load is not dropped.
``gate_conflict`` is set at the edge after any edge at which both gate port
registers hold one. ``burst_done`` is set by every burst result. A write of ones
to ``STICKY`` performed at ``aclk`` edge W clears those bits at ``clk`` edge
W+1, once. A set at edge W+1 wins over the clear.

Requests that meet
------------------

=========================================  ================================================
case                                       outcome
=========================================  ================================================
read and write of one address, write       the read returns the value before the write
performed at the edge the read data is
sampled
read and write of different addresses      independent, order free
clear of a sticky bit and a hardware set   the set wins and the bit stays one
in the same ``clk`` cycle
two clears of one bit in consecutive       each acts for exactly one ``clk`` cycle
writes
configuration write while a gate is high   see the table below
estimator and burst job in the CORDIC in   the estimator job enters, and the burst job waits
one cycle                                  in the holding register and enters next cycle
both gates high                            the gate that rose first is served, servo wins
                                           a tie, ``gate_conflict`` is set
served gate falls while the other gate is  the other gate is not served and no samples
high                                       of it count until it is sampled low and then
                                           high again
=========================================  ================================================

Configuration while a gate is high
----------------------------------

The ``clk`` logic reads most of the configuration directly, so a write takes
effect at the first ``clk`` edge after the ``aclk`` edge W that performs it,
which is edge W+1. ``ACQ`` and the three burst registers are different. A
sequence takes them once, at edge 2 of its gate (the edge at which
``STATUS[2:0]`` turns to 2, with the gate first sampled high at edge 0), and
keeps them until the gate falls. A write performed at ``aclk`` edge W therefore
applies to a gate whose edge 2 is W+1 or later, and a write performed later
applies from the next gate. For example, a write at edge 101 applies to a gate
first sampled high at edge 100 (edge 2 at 102), and a gate first sampled high
at edge 99 (edge 2 at 101) runs to its end with the old value.

==================  =======================  ==============================================
register            may change during gate   effect of a change
==================  =======================  ==============================================
``LOOP``            yes                      gains and threshold apply from the next cycle
``ACQ``             yes                      the skip is taken at edge 2 of each gate
``FREQ_MIN/MAX``    yes                      bounds apply from the next update or load
``SYNC_PATTERN``,   yes                      the search uses the new pattern from the next
``SAM_PATTERN``,                             cycle
``MARK_ERRORS``
``BURST_AB``,       yes                      the offsets and the length are taken at edge 2
``BURST_CD``,                                of each servo gate and set the burst windows
``BURST_LENGTH``                             and the hold for the whole gate
``COEF``            yes                      a lane uses the table as it is at the edge
                                             that selects its coefficients
==================  =======================  ==============================================

Reset behaviour
---------------

``rst_n`` is first sampled low at ``clk`` edge S and last sampled low at edge L.
``aresetn`` is first sampled low at ``aclk`` edge R and last at edge M.

=====================  ============================================================
event                  outcome
=====================  ============================================================
``rst_n`` low          ``awready``, ``wready`` and ``arready`` are low from the first
                       ``aclk`` edge after S. The ``clk`` registers take their reset
                       values at edges S+5 to L+12, so a one-edge pulse still resets
                       for eight edges, and the root gates are open for those edges.
                       The ready outputs are next high from the first ``aclk`` edge
                       at or after L+12. The configuration and the AXI slave are
                       kept, so a transfer accepted before the readies fell
                       completes normally and reads the state before the reset.
``aresetn`` low        the slave, the configuration and the coefficient table take
                       their reset values at edges R+2 to M+2, and the write-enable
                       gates are open for those edges. The ready outputs are low
                       from R+1 and high again from M+2. A request still pending
                       at R+2 is dropped with no response. The ``clk`` domain and
                       the sticky bits are not touched.
first cycle after a    the first ready pulse after the reset is accepted and the
reset ends             access completes normally
gate high at the end   a gate sampled high at edge L+12 is ignored until it is
of ``rst_n``           sampled low, so no sequence starts on a sector already under
                       way. A gate first sampled high at L+13 or later wakes as
                       from idle.
=====================  ============================================================

Each ``rst_n`` pulse acts as above. Pulses whose reset edges meet give one reset,
from S+5 of the first to L+12 of the last.
