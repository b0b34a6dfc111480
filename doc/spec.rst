Claret-TRU specification
========================

Claret-TRU is the timing acquisition and recovery block of a hard-disk read
channel. It takes two 8-bit ADC samples every ``clk`` cycle, estimates the phase
and frequency of the 2T preamble, and then runs a decision-directed timing loop
that steers a two-lane polyphase interpolator. The interpolator hands one or two
10-bit timed samples a cycle to the detector. In read sectors the block finds
the sync mark. In servo wedges it finds the servo address mark, decodes the Gray
track ID and measures the A, B, C and D bursts. One SystemVerilog RTL is hardened
twice, on ASAP7 at 941 ps and on IHP SG13G2 at 5.71 ns, each as one flat level.

The Python model in ``model/`` is the bit-accurate reference for everything in
this document. Where the two disagree, this document is corrected first and the
model and RTL follow.

Conventions
-----------

Cycle counts are ``clk`` edges. A sample is at the pins at edge *n* when its
port register captures it at edge *n*. An output is at the pins at edge *n*
when its port register launches it at edge *n*. "The value at edge *n*" of a
register is the value it holds just after edge *n*.

Numbers are two's complement. ``>>>`` is an arithmetic right shift, which rounds
towards minus infinity. ``Qm.f`` is a signed fixed-point number with *f*
fraction bits.

Sample pairs carry ``adc_sample0`` (earlier in time) and ``adc_sample1``. Inside
the block the samples are numbered in time order, so pair *j* holds samples
2j and 2j+1.

Operation
---------

A gate from the formatter starts a sequence:

1. Idle. The front-end, read and servo clock branches are stopped.
2. Wake. The gate's port register samples the gate high at edge 0. The
   sequencer registers the branch enable at edge 1 and the gated port registers
   capture the sample pairs of edge 2 onward. The wake count is 2.
3. Acquire. ``ACQ.skip`` pairs are skipped (counted from the first captured
   pair), then window 1 takes the next 32 pairs (64 samples) and window 2 the
   32 pairs after it.
4. Estimate. The CORDIC turns each window's DFT into a phase. The frequency
   comes from the phase difference and the start position from window 2's
   phase. The loop is loaded at edge 20 after window 2's last pair is at the
   pins.
5. Track. The timing loop runs and timed samples leave on ``det_*``. In a read
   gate the sync correlator searches for the sync mark. In a servo gate the mark
   correlator searches for the servo address mark, then the track ID and the
   four bursts follow.
6. Drain. When the gate falls, tracking ends, the work in flight leaves on the
   ports, and the clock branches close.

A sequence takes ``ACQ.skip`` and the burst settings (``BURST_AB``,
``BURST_CD``, ``BURST_LENGTH``) once, at edge 2, which is the first edge in
acquire. A write performed at ``aclk`` edge W reaches the ``clk`` logic at edge
W+1, so it applies to a gate whose edge 2 is W+1 or later and otherwise from
the next gate. The estimator loads its skip counter at that edge, and the servo
copies the four offsets and the length into registers of its own that every
burst and hold compare reads. Without the copies, a write during a wedge would
meet the window compares half-way through their pipeline and mix old and new
windows for a few cycles.

Sample window
-------------

The ADC port register ``A`` captures a pair at every front-end edge. Four more
pair registers ``W1`` to ``W4`` form a shift register behind it (``W1`` holds the
pair that ``A`` held one edge earlier). The interpolator reads ten samples,
indexed relative to the *current pair*, which is ``W2``:

============  ==========  ==========  ==========  ==========  ==========
index         -4, -3      -2, -1      0, 1        2, 3        4, 5
register      W4          W3          W2          W1          A
============  ==========  ==========  ==========  ==========  ==========

Positions are given in samples relative to index 0.

Timing loop state
-----------------

=============  ======================  ==========================================
register       format                  meaning
=============  ======================  ==========================================
``pos``        Q2.22, 24 bits          position of lane 0's timed sample,
                                       range [-2, 2), wraps
``freq``       Q2.22, 24 bits          step between timed samples beyond one
                                       sample (about 0.02 at +2%)
=============  ======================  ==========================================

The fraction ``pos[21:0]`` is the 22-bit phase accumulator. Its top four bits
pick the coefficient phase and the integer part ``pos[23:22]`` names the sample.

Interpolator
------------

In every front-end cycle, from the registered ``pos`` and ``freq`` alone:

* lane 0 takes position ``p = pos``
* lane 1 takes position ``q = pos + 2^22 + freq`` (one sample and one step later)
* the cycle yields two timed samples when ``q < 2^23`` (lane 1's position lies
  inside the current pair) and one otherwise. Equivalently
  ``two = (pos + freq < 2^22)``, compared on 25-bit sums.

For each lane with position *r*, the base sample is ``b = r[23:22]`` (signed),
clamped to the range -1 to 1, and the phase is ``ph = r[21:18]``. With
``TAPS`` = T (even), the lane reads samples ``x[b - T/2 + 1 + k]`` for
``k = 0 .. T-1`` and coefficients ``c[ph][k]`` of the coefficient table. The
window covers T up to 8.

The timed sample is

.. code-block:: text

   s = sum over k of c[ph][k] * x[b - T/2 + 1 + k]        (exact, signed)
   y = (s >= 0) ? (s + 8) >> 4 : -((-s + 8) >> 4)           (half away from zero)
   y = min(max(y, -512), 511)                               (10-bit saturation)

Coefficients are signed Q1.6 (64 is unity), so a unity tap returns the input in
quarter-LSB units. Phase ``ph`` is designed for the fractional delay
``(2 ph + 1) / 32`` sample.

The interpolator has three stages. From the state at edge *n* it registers the
selected samples and coefficients at edge n+1, the ``T`` products of each lane
at edge n+2, and the timed samples ``y0``, ``y1`` with their valids at edge
n+3. Lane 0 is valid when the loop was tracking at edge *n*. Lane 1 is valid
when lane 0 is and ``two`` was true.

The detector port registers take ``y0``, ``y1`` and the valids at edge n+4.
Outputs are packed low: a cycle with one timed sample has it on lane 0. While
``det_validN`` is low, ``det_sampleN`` holds its last value.

Slicer and detector
-------------------

At edge n+4 the error stage registers, from the timed samples at edge n+3:

* the decisions ``d = +1`` if ``y > thr``, ``-1`` if ``y < -thr``, else 0, with
  ``thr = LOOP.threshold`` (unsigned, quarter-LSB units)
* the Mueller-Muller error summed over the one or two valid samples:
  ``e = y0 d_prev - y_prev d0`` plus, when lane 1 is valid,
  ``y1 d0 - y0 d1``. ``y_prev`` and ``d_prev`` are the last valid sample and
  decision before ``y0`` (lane 1 of the previous valid cycle if it was valid,
  else lane 0). They are zero at the first sample after the load.
* the proportional term ``prop = sat(e << LOOP.kp, 2^20)`` and the integral term
  ``integ = sat(e << LOOP.ki, 2^20)``, where ``sat(v, m)`` limits *v* to
  [-m, m]. Both are zero when the hold is on, when no lane was valid and at
  the load edge.

``e`` has 13 bits. It is negative when the samples are late, and the terms are
added, so a late sample moves the next position earlier. For example, a 2T
preamble sampled 0.1 bit late gives y = 2.288, 1.662, -2.288, -1.662 (in units
of the on-time amplitude over 2) against decisions +1, +1, -1, -1, and an error
of -0.626 at every sample.

Loop update
-----------

At edge n+5, from ``pos``, ``freq``, ``prop`` and ``integ`` at edge n+4:

.. code-block:: text

   two     = (pos + freq < 2^22)
   sum_two = pos + 2 freq + prop             (two steps, less the pair)
   sum_one = pos + freq - 2^22 + prop        (one step, less the pair)
   pos'    = two ? sum_two : sum_one         (24 bits, wraps)
   freq'   = min(max(freq + integ, FREQ_MIN), FREQ_MAX)

Both sums are formed in parallel and one is selected, so phase and frequency
update in the cycle after the error is registered. A clamp of ``freq'`` sets the
sticky bit ``freq_clamp``. An update counts as clamped when ``freq'`` differs
from ``freq + integ``, the same rule as for the estimate. With crossed bounds
every update gives ``FREQ_MAX``, and a sum equal to it is not a clamp. The loop
latency is five edges: a position used at edge *n* affects the position at
edge n+5. No timing exception is allowed on any path of the loop.

The hold zeroes both terms, so the loop coasts at the held frequency. Before
the load, ``pos`` and ``freq`` hold their last values (zero after reset), the
loop is not tracking and nothing is valid.

The loop updates only while tracking, the last time at edge F+1, with F the
edge at which the gate is sampled low (Drain and gate rules). From then on
``pos`` and ``freq``, and so ``LOOP_FREQ``, hold their values, and the terms of
samples still in flight are dropped.

Preamble estimator
------------------

The estimator correlates raw samples against the fs/4 bin over window 1 and
window 2. With *k* the sample index inside the window (0 to 63):

.. code-block:: text

   I = sum x[k] * (1, 0, -1, 0)[k mod 4]
   Q = sum x[k] * (0, -1, 0, 1)[k mod 4]

so that ``I + jQ`` is the DFT at the bin. Per pair *m* of the window (0 to 31),
``I += s0, Q -= s1`` for even *m* and ``I -= s0, Q += s1`` for odd *m*. Both
accumulators have 13 bits. The pair in ``A`` at edge *n* is accumulated at edge
n+1, so the window ends one edge after its last pair is at the pins.

The CORDIC job of a window is ``x = I << 3``, ``y = Q << 3``. Its angle, ``phi1``
for window 1 and ``phi2`` for window 2, is the tone's phase at the window's centre
(sample 31.5) less ``(pi/2) 31.5``.

Angles are 16-bit, with 2^16 units to a full turn.

Edge by edge, counted from window 2's last pair at the pins (edge 0):

=====  =====================================================================
edge   step
=====  =====================================================================
0      window 2's last pair captured by ``A``
1      last pair accumulated, ``I2`` and ``Q2`` complete
2      CORDIC stage 1 (quadrant fold and iteration 0) registered
17     CORDIC stage 16 registered, ``phi2`` ready
18     phase difference and bit-phase registered
19     frequency and start position registered, clamp applied
20     ``pos``, ``freq`` and ``fmt_tracking`` loaded
=====  =====================================================================

The handoff is therefore 20 edges against the limit of 22.

Edge 18 registers these values, or values derived from them that give the same
loaded results (the RTL registers ``(-beta) mod 2^22``, ``-4 d`` and ``d >>> 4``):

.. code-block:: text

   d     = wrap16(phi2 - phi1 - C) + C        C = -18034, d has 17 bits
   beta  = (phi2[13:0] << 8) + 2^21 + 266 d   modulo 2^22

``wrap16`` maps to [-2^15, 2^15). The difference is unwrapped into a full turn
centred on C (-99 degrees, the middle of the supported offsets +0.5% to +3.0%),
not around zero, so noise cannot alias the top of the range. At +2% the windows
differ by about -113 degrees.

Edge 19 registers:

.. code-block:: text

   u       = -4 d                                    Q2.22, s / (1 + s)
   f_est   = u + (((d >>> 4) * (d >>> 4)) >>> 10)    Q2.22, s to second order
   freq_ld = min(max(f_est, FREQ_MIN), FREQ_MAX)     sets freq_clamp if clamped
   r       = (-beta) mod 2^22                        distance to the next bit, in bits
   pos_ld  = r + ((((r >> 10) * u)) >>> 12)          in samples: r (1 + s)

Edge 20 loads ``pos = pos_ld`` and ``freq = freq_ld``.

The derivation: bit instants of the PR4 2T tone lie where its phase is pi/4
modulo pi/2. Window 2's centre is 66.5 samples before index 0 of the current
pair at edge 20 (the current pair is ``W2``, two pairs behind ``A``), and
66.5 / (1 + s) = 66.5 - 66.5 u bits. With ``u = -d / 2^20`` per sample the bit
phase at index 0 is ``beta / 2^22`` bits, and the next bit instant lies
``r (1 + s)`` samples after index 0.

Window 1's CORDIC result is ready long before window 2 ends.

The CORDIC inputs are not normalized. Each stage can lose one unit, which bounds
the angle error of a vector of length L by about 16/L radian. A sweep of the
model over every angle gives far less: 0.66 degree at L = 300, which is a burst
at a tenth of full amplitude, 5.6 angle units at L = 8,000 and 2.9 at
L = 16,000. A full-level preamble gives estimator vectors of about 19,500.

CORDIC
------

A vectoring CORDIC with an 18-bit ``x``/``y`` datapath and a 20-bit angle ``z``
(2^20 units to a turn). Inputs fit 16 bits signed.

.. code-block:: text

   stage 1:   if x < 0: x, y, z = -x, -y, 2^19 else z = 0     (quadrant fold)
              then iteration 0
   iteration i (i = 0 .. 15, one per stage):
              if y >= 0: x, y, z = x + (y >>> i), y - (x >>> i), z + A[i]
              else:      x, y, z = x - (y >>> i), y + (x >>> i), z - A[i]
   angle      = z[19:4]
   magnitude  = x[16:1]       (x is positive, gain about 1.6468)

``A[i] = round(atan(2^-i) 2^20 / (2 pi))``:
131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304, 652, 326, 163, 81, 41,
20, 10, 5.

Sixteen stages of one iteration each, since two iterations do not fit a cycle
on either kit. A job whose request is registered at edge *n* is in stage 1 at
edge n+1 and leaves stage 16 with its tag at edge n+16.
Jobs come from the estimator (window 1 and window 2) and the servo (bursts A to
D). The estimator has fixed priority. A burst job that meets an estimator job
waits in a one-entry holding register, which is bypassed when empty. Burst jobs
come after the servo address mark, so in normal operation they never meet an
estimator job.

Sync and servo address marks
----------------------------

The correlators read the slicer decisions as bits: a nonzero decision is a one.
Both correlators keep the most recent bits in order and, in every cycle, test
the 24-bit window ending on each valid lane's bit against the pattern
(``SYNC_PATTERN`` or ``SAM_PATTERN``, the most significant bit first in time).
A window matches when at most ``MARK_ERRORS`` bits differ. A match counts only
once 24 bits have entered since the load. If both lanes match in one cycle the
mark is taken on lane 0.

The sync mark is searched in read gates, once per load and so once per gate. ``fmt_sync_found``
pulses for one cycle with ``fmt_sync_lane`` naming the lane whose bit completed
the mark. The servo address mark is searched in servo gates, once per gate, and
``fmt_sam_found`` pulses.

Track ID and bursts
-------------------

Bits after the servo address mark are numbered from 0: bit 0 is the first timed
sample after the one that completed the mark. Bits 0 to 19 are the Gray track
ID, most significant first. The binary ID is ``b[19] = g[19]`` and
``b[i] = b[i+1] xor g[i]``. It leaves on ``fmt_track_id`` with a one-cycle
``fmt_track_valid``.

Burst *k* (A to D) covers the timed samples with bit numbers
``BURST_OFFSET_k`` to ``BURST_OFFSET_k + BURST_LENGTH - 1``. Its accumulators
(18 bits each, cleared at the load) add the timed sample *y* of bit number *n* against the bit counter
modulo 4, the same bin as the estimator:

.. code-block:: text

   n mod 4 = 0:  I += y        n mod 4 = 1:  Q -= y
   n mod 4 = 2:  I -= y        n mod 4 = 3:  Q += y

The job ``x = I >>> 2``, ``y = Q >>> 2`` enters the CORDIC in the cycle after the
burst's last sample is accumulated. Its magnitude and angle leave on
``fmt_burst_mag``, ``fmt_burst_phase`` and ``fmt_burst_index`` with a one-cycle
``fmt_burst_valid``, one burst at a time. Bursts that end in the same cycle
leave in index order. The CORDIC takes one burst job a cycle, the lowest index
first among those waiting, so a result leaves 18 edges after its last bit is at
the slice stage, plus one edge for each burst job taken before it.

The loop holds from bit ``BURST_OFFSET_A`` to the end of the gate, so it coasts
through the burst field. A ``BURST_LENGTH`` of 0 gives no burst at all, and the
hold still starts at ``BURST_OFFSET_A``. The bit counter stops at 6,144, beyond
the last bit that any window can reach.

Drain and gate rules
--------------------

When the gate's port register samples the gate low at edge F, tracking ends at
edge F+1 and ``fmt_tracking`` falls with it. The samples selected at F+1 are the
last to enter the interpolator. Work already in flight finishes. The last timed
samples leave on ``det_*`` at F+4, a mark or track ID completed by them leaves
at F+5, and a burst job in the CORDIC leaves on ``fmt_burst_*`` at most 25 edges
after F. A burst whose window is not complete by then is dropped.

The clock branches close only when all of these are clear:

* the interpolator's stage valids and ``det_valid0``, ``det_valid1``
* the slicer stage's valids
* the estimator's CORDIC job, ``load`` and its clamp flag, and the loop's clamp
  flag
* the CORDIC stages and holding register, and pending burst jobs
* the pulses ``fmt_sync_found``, ``fmt_sam_found``, ``fmt_track_valid`` and
  ``fmt_burst_valid``

When they are all clear after edge k, the drain ends at edge k+1, and k+1 is
the last front-end edge. A gate that is high then wakes as from idle, as if it
were first sampled high at k+1. That includes the gate just served if it rose
again, and the other gate if it rose during the drain.

Results leave on their port registers one edge after the slice stage: with *m*
the edge at which the slice registers hold the bit that completes a mark,
``fmt_sync_found`` or ``fmt_sam_found`` is at the pins at m+1. The servo numbers
bits at m+1 from the slice registers. ``fmt_track_id`` leaves one edge after
bit 19 is at the slice stage, and a burst result 18 edges after its last bit
is, plus one edge for each job ahead of it. The hold is set one edge after bit
``BURST_OFFSET_A`` is at the slice stage and is cleared at the next load.

If both gates are high, the gate that rose first is served, the servo gate wins
a tie, and the sticky bit ``gate_conflict`` is set. A gate that is not served
is ignored until it falls. That holds for a gate that rises while the other is
served, even if it is still high when the served gate falls and when the drain
ends. A gate first sampled high at edge F, the edge at which the served gate is
sampled low, counts as rising while the other is served. It is ignored until it
falls, and it does not set ``gate_conflict``, because the two port registers
never hold one together. For example, a servo gate raised at edge 0 during a read whose gate falls
at edge 10 starts nothing, and that wedge is lost. The formatter must drop the
servo gate and raise it again, and ``gate_conflict`` tells it what happened. We
chose this over starting the waiting gate after the drain, because by then its
preamble is partly gone and the estimate would be taken on whatever follows.

The same holds after ``rst_n``. Every gate is blocked while the ``clk`` domain is
in reset, and a gate that is still high at the last reset edge stays ignored
until it falls. A sector that was under way when the reset came is never
acquired from its middle. A gate that first rises after the reset wakes as from
idle.

Clocks and branches
-------------------

``clk`` feeds a free branch (gate and reset port registers, sequencer, status
and sticky bits) and three gated branches: front end (ADC registers, window,
estimator, CORDIC, interpolator, loop, detector registers) enabled under either
gate, read (sync correlator) and servo (mark correlator, track ID, bursts).
``aclk`` is ``clk`` halved outside the block and rises on every other rising
edge of ``clk``. It feeds the AXI handshake registers directly, and the
configuration registers and coefficient table through write-enable gates. All
paths between the two clocks are timed as single-cycle paths, and there are no
synchronizers. The two clocks come from separate chip trees, so their arrival
at the pins may differ by up to 30 ps on ASAP7 and 0.15 ns on SG13G2 (the
integration notes, Clocks). Paths between them carry that difference on top of
the uncertainty, both ways, for setup and hold.

Resets
------

Both resets are active low and synchronous.

``rst_n`` alone resets the datapath, sequencer, status and results, and keeps
the configuration. Its port register samples it on the free branch. The AXI
ready outputs fall at the first ``aclk`` edge at which the registered ``rst_n``
is low. The internal ``clk_reset`` is raised four edges after ``rst_n`` is first
sampled low and held until eleven edges after it is last sampled low, so the
``clk`` registers are reset for at least eight edges. The ready outputs rise at
the last reset edge at the earliest, so no handshake completes before that reset
has ended. The interface document gives the edges. While
the ``clk`` domain is in reset its root gates are open so the reset reaches
every register. The ADC port register and the window have no reset and keep
capturing samples then, which nothing uses, because the estimator and the
interpolator are held idle.

``aresetn`` alone resets the AXI slave and the configuration (and the
coefficient table) to their reset values. While it is low the write-enable gates
are open. The port accepts nothing (``awready``, ``wready`` and ``arready`` low)
while either domain is in reset.

Software-writable status and sticky bits sit on the free ``clk`` branch. A clear
is passed from ``aclk`` as a toggle and acts for exactly one ``clk`` cycle. A
hardware set in that cycle wins. ``aresetn`` resets the toggles and masks them
for that cycle, so a bus reset clears no sticky bit.

Stage budgets
-------------

A register-to-register stage gets the period less the setup uncertainty, the
clock skew, the scan flop's clock-to-output and setup, and 5% OCV on the rest.

=====================  ==============  ==============
item                   ASAP7 (SS)      SG13G2 (slow)
=====================  ==============  ==============
period                 941 ps          5.71 ns
setup uncertainty      28 ps           0.17 ns
skew allowance         30 ps           0.10 ns
scan flop clk-to-q     75 ps           0.42 ns
scan flop setup        24 ps           0.38 ns
5% OCV on the rest     about 40 ps     about 0.23 ns
logic left             about 720 ps    about 4.3 ns
=====================  ==============  ==============

One 18-bit CORDIC iteration is about 400 ps on ASAP7 LVT and 2.4 ns on SG13G2,
so one iteration a stage fits and two do not. The loop update (select of two
sums, a three-term 24-bit add, the clamp and the wrap) is the longest stage that
cannot be pipelined, and it sets the ASAP7 clock. On SG13G2 the interpolator's
multiplies are registered apart from the TAPS-term sum for the same reason.

The port registers leave this much of the period inside the block:

==================  =======  =======  ==========
interface           ASAP7    SG13G2   clock
==================  =======  =======  ==========
ADC in              565 ps   3.42 ns  clk
detector out        518 ps   3.14 ns  clk
formatter in, out   423 ps   2.57 ns  clk
AXI in, out         941 ps   5.71 ns  aclk
==================  =======  =======  ==========

Idle power
----------

With both gates low and a quiet bus, the front-end, read and servo branches are
stopped at their root gates, and the configuration's write-enable gates are
closed. What remains is the clock trunk to the root gates, the free branch (gate
and reset port registers, sequencer, status and sticky bits) and the AXI
handshake and port registers, about 250 flops on the two clocks, and leakage.
The specification's limit is 18% of sustained-read standard-cell power on ASAP7
and 14% on SG13G2.

Planned size
------------

The requirements estimated about 46,000 cells on ASAP7 and 30,000 on SG13G2.
Synthesis of the RTL with ``TAPS`` at 8, the largest accepted value, gives
20,012 cells on ASAP7 and 27,150 on SG13G2, both with 3,826 flop bits. The
planned size is therefore about 20,000 synthesized and 22,000 placed cells on
ASAP7, and about 27,000 synthesized and 31,000 placed cells on SG13G2. The
spare cells are not part of it.

The two kits hold the same registers, so the whole difference is in the
combinational logic. ASAP7 maps the arithmetic onto full adders and majority
cells, and the selects and compares onto wide AND-OR cells such as AO222 and
AO332, so its mean logic gate has 4.0 inputs. SG13G2 has no adder cell, and its
widest complex gates take four inputs, so the same functions come out of gates
with 2.8 inputs on average. The interpolator's multipliers take 2,384 cells on
ASAP7 and 3,884 on SG13G2, and the tap sums with rounding and saturation 583 and
1,249. ASAP7 therefore needs 0.74 times the cells of SG13G2 for this design,
where the estimate had assumed 1.5 times. The cells by kind, from the build
of commit de71a0d (``runs/cell_kinds.txt``):

=================  ===============  ===============  ===============  ===============
kind               ASAP7 synth.     ASAP7 placed     SG13G2 synth.    SG13G2 placed
=================  ===============  ===============  ===============  ===============
adder, majority    1,757            1,757            0                0
complex gate       6,729            6,729            9,487            9,493
simple gate        3,008            2,997            10,169           10,157
inverter           4,632            4,973            2,553            4,757
buffer             0                1,609            1,053            1,984
flop               3,826            3,826            3,826            3,826
clock gate         46               46               46               46
tie, mux           14               22               16               556
total              20,012           21,959           27,150           30,819
=================  ===============  ===============  ===============  ===============

Placed counts are from the final netlist without fill, tap and decap cells and
without the spare cells. On SG13G2 each scan flop without a reset takes a tie
cell on its reset pin, which gives the 540 extra tie cells.

Floorplan
---------

The outline is a 1.5:1 rectangle, wide along the data flow, sized at 60%
starting utilization on ASAP7 and 58% on SG13G2 from the frozen netlist as the
floorplan holds it. The count takes every cell of the synthesized netlist, tie
cells included and scan flops at the size of the flops that synthesis gave, and
leaves out the tap cells, which are not part of the netlist. Samples enter in the west
and timed samples leave in the east. The window and the DFT accumulators sit
along the west edge, the two interpolator lanes in the middle, and the timing
loop between the coefficient select and the slicer, so the phase feedback stays
short. The detector registers and correlators are in the east. The AXI slave,
configuration registers and coefficient table form a strip under the north pins,
with the table above the interpolator. The CORDIC sits north-west between the
DFTs and the result registers. The clock root and the three root gates are at
the core's centre, fed from the ``clk`` pin in the middle of the west edge.

Every register that takes an input port or drives an output port is placed on
the free row sites nearest its pin before global placement, found from the
port's net through buffers and inverters, and held there while the placer
spreads the rest. This covers the ADC, detector, formatter and AXI port
registers and the two reset port registers, 198 in all on each kit. The placer
then draws each interface's logic towards its edge, and legalization moves the
port registers by a few sites at most. The placer is otherwise free. It puts the
CORDIC along the west edge rather than in the north-west, and the sample window
registers beside the interpolator lanes, which read them, rather than at the
ADC pins. No unit is fenced, because every interface has slack to spare at its
ports and a fence would split the repair and clock buffers from their loads.

============  ===========================================================
edge          pins
============  ===========================================================
west          ``clk``, ``adc_sample0``, ``adc_sample1``
east          ``det_*``
north         ``fmt_*``, ``s_axi_*``, ``aclk``, ``rst_n``, ``aresetn``
south         ``scan_en``, ``scan_in``, ``scan_out``
============  ===========================================================

Power grid
----------

On ASAP7, M1 rails and M2 follow-pins carry the cells' supplies, and vertical
M9 straps drop via stacks to every M2 follow-pin they cross. M8 runs parallel to
the rails, so stacks from M8 alone would reach only the rails beneath it. The
horizontal M8 straps that join the M9 straps are 0.36 um wide and centred on a
rail of their own net, because every stack leaves an M8 pad on each rail it
crosses and a wider strap would short to the other net's pads. They tie the M9
straps together and carry little current. Signals
stay on M1 to M7. On SG13G2, Metal1 rails carry the supplies and TopMetal1
straps drop stacks to every rail. Signals stay on Metal1 to Metal5, and
TopMetal2 is left to the chip. The static drop is judged from the feed points
that the integration notes give.

The specification's limit on the static drop is 3% of the supply per rail on
ASAP7 and 2% on SG13G2, counted from the chip's supply to the cells, so the
drop in the chip's grid and the drop in the block's grid add. The block keeps
a third of the limit and leaves the rest to the chip, because the chip's grid
carries the current over far longer distances, from the bumps or pads to the
block's feed points:

======  =========  ==============  ==============  =======================================
kit     limit      block's share   chip's share    feed points assumed
======  =========  ==============  ==============  =======================================
ASAP7   3%         1.0%            2.0%            both ends of every M9 strap
SG13G2  2%         0.67%           1.33%           chip TopMetal2 straps every 100 um a net
======  =========  ==============  ==============  =======================================

Sign-off's own limit is the whole 3% or 2%, and every level's configuration
holds the block's share as a goal on the worst rail's figure, so the command
fails a layout that takes more than its share. The measured drops are in the
README and the integration notes.

Spare cells
-----------

A block in production keeps spare gates so that a change after tape-out can
be made in the metal layers alone. After global placement, clusters of spare
cells are placed at the centres of an even grid over the core, and
legalization spreads each cluster over the nearest free sites. Every input of
a spare gate is tied low by a tie cell of its own, so no tie net has more than
four loads, and spare gates and ties are marked dont-touch so that repair
neither sizes nor removes them. Spare flops hang on the
front-end branch, so the clock tree reaches them and a change needs no clock
wiring, while in idle their branch is stopped like the rest of the datapath.
Their data and reset inputs are tied low.

======  ========  =============================================================  ========================
kit     grid      each cluster                                                   in all
======  ========  =============================================================  ========================
ASAP7   4 x 3,    2 INVx1, 2 NAND2x1, 2 NOR2x1, AND2x2, OR2x2, XOR2x1, AOI22x1,   144 gates, 24 flops,
        21 x 19   OAI21x1, BUFx2, 2 DFFHQNx1 (LVT)                               168 tie cells
        um apart
SG13G2  6 x 4,    2 inv_1, 2 nand2_1, 2 nor2_1, and2_1, or2_1, xor2_1, a22oi_1,   312 gates, 48 flops,
        178 um    o21ai_1, mux2_1, buf_1, 2 dfrbpq_1                             360 tie cells
        apart
======  ========  =============================================================  ========================

Any point of the core is then within half a grid step of a cluster, about
10 um on ASAP7 and 90 um on SG13G2, and a change of a few dozen gates finds
enough of each common kind within two clusters. The spare cells are counted
apart from the planned size and from the cell counts in the README.

RTL freeze and outline
----------------------

The RTL was frozen at commit e8c5762. From then on an RTL change needs a reason
from a report, a review or a failing test. Two changes have been made since. At
commit 1e016cd the sequencer blocks both gates in reset, so that a gate still
high after ``rst_n`` is not served (design review, second round). At commit
1a615b8 the servo copies the burst settings at edge 2 of each gate (Operation),
so that a configuration write during a gate has a stated outcome. It adds 56
flops and 1.0% of synthesized area, and the outline was not changed for it, so
the ASAP7 starting utilization rose from 60.5% to 61.1% and the SG13G2 one from
58.1% to 58.7%. The outline that the frozen RTL
needs at the specified starting utilization and a 1.5:1 aspect ratio comes from
the layout runs of both kits (run records "ASAP7 clock tree, routing and
sign-off" and "SG13G2 to GDS and sign-off"). The flows set it directly, so it no
longer follows the synthesized area, and the sign-off configurations hold the
die to it:

==========  ==================  =====================  ============  ===============
kit         core (um)           die (um)               die (um2)     starting use
==========  ==================  =====================  ============  ===============
ASAP7       83.8 x 55.6         87.844 x 59.899        5,261.8       61.0%
SG13G2      1069.4 x 710.6      1089.630 x 733.125     798,835       58.2%
==========  ==================  =====================  ============  ===============

Revision 1.1
------------

Revision 1.1 adds the estimate's clamp flag ``EST_FREQ[24]`` and the revision
bit ``EST_FREQ[25]`` (interface, "Revision 1.1: the estimate's clamp flag").
Release 1.0 ships too, so the change is made in the metal layers of each kit's
routed release database. The RTL, bench, model and cases of release 1.0 stay as
they are, so that ``make`` still rebuilds release 1.0 byte for byte in DEF. The
change to the sources is a set of patches in ``eco/`` that ``make eco-src``
applies to a copy in ``build/eco1/src``. In RTL terms the estimator gains one
register, ``load_clamped``, written with ``load_freq`` from the same clamp
condition that feeds ``load_clamp``, and the read mux returns
``{6'd0, 1'b1, load_clamped, load_freq}`` for ``EST_FREQ``.

The layout change is a script for each kit (``eco/asap7.tcl``,
``eco/sg13g2.tcl``) that runs on a copy of the routed release database. The
nets it joins are found in the release netlist by ``eco/patch_points.py``: the
inputs of the ``load`` and ``load_clamp`` registers and of read-data bits 24
and 25 by register name, and the decode of 0x04C and the accepted read
(``arvalid_port & arready_seen``) by simulating every net over all values of
the twelve read-side port registers. Both already exist as nets on both kits,
so the read term needs no decoder of its own. The flag's next state is

.. code-block:: text

   flag' = load_clamp_next | (flag & ~load_next & ~clk_reset)

where ``load_next`` and ``load_clamp_next`` are the data inputs of the
``load`` and ``load_clamp`` registers. ``load_clamp_next`` is one exactly when
``EST_FREQ`` is written with a clamped estimate, and ``load_next`` when it is
written at all, so the flag follows the register and is cleared by ``rst_n``
with it. The read-data inputs become ``d24 | (flag & read_term)`` and
``d25 | read_term``, where ``read_term`` is the decode ANDed with the accepted
read. Each gate is the nearest free spare of its kind to the register it
serves: the write side comes from the cluster beside the estimate registers
and the read side from the cluster beside the read-data registers.

The plan named four hazards, settled as follows.

* The ASAP7 spare flop (DFFHQNx1) has only an inverted output. The flag is
  kept true at D and read from QN through a NOR2 on the write side and the
  OAI21 that merges it into bit 24.
* The SG13G2 spare flop's reset is tied low and the spare ties are all
  tie-low. A spare inverter on its own tie releases the reset, and the flag
  has the synchronous clear above, as the RTL register does.
* On ASAP7 the flag is launched on the front-end branch and captured on the
  ``aclk`` branch, whose leaf there is about 30 ps later, and the crossing's
  hold uncertainty is 38 ps. A spare BUFx2 and a spare OR2 with its other
  input on its tie delay the flag at the read-data end.
* On SG13G2 the flag's input follows the clamp compare, which had 0.40 ns of
  slack in the release. Its OR2 adds one gate and about 60 um of wire.

After the change these spares are left:

======  ====================================  =======================================
kit     cluster used (column, row)            spares left there
======  ====================================  =======================================
ASAP7   (1, 2), beside the estimator          10 of 14: 2 INVx1, 2 NAND2x1, NOR2x1,
                                              XOR2x1, AOI22x1, OAI21x1, BUFx2, DFFHQNx1
ASAP7   (3, 2), beside the read-data          7 of 14: 2 NOR2x1, AND2x2, XOR2x1,
        registers                             AOI22x1, 2 DFFHQNx1
SG13G2  (2, 3), beside the estimator          10 of 15: inv_1, 2 nand2_1, nor2_1,
                                              xor2_1, a22oi_1, o21ai_1, mux2_1, buf_1,
                                              dfrbpq_1
SG13G2  (5, 3), beside the read-data          10 of 15: inv_1, 2 nor2_1, xor2_1,
        registers                             a22oi_1, o21ai_1, mux2_1, buf_1,
                                              2 dfrbpq_1
======  ====================================  =======================================

Every other cluster is untouched (10 on ASAP7, 22 on SG13G2).

The spare flop is no scan flop, so revision 1.1 departs from full scan by one
register (integration notes, Scan). Spare flops of any new layout must be scan
flops. The levels ``tru_asap7_eco1`` and ``tru_sg13g2_eco1`` sign off the
change with the release limits, the patched sources, the resynthesized patched
RTL as the reference netlist, and a frozen table that keeps ports, pins,
outline, base layers and clock tree and holds the grid layers. Their goals
allow no added, removed, moved or resized cell and no rerouted net beyond those
that the change rewires.

Speed grade 2
-------------

The next drive generation samples at 2.4 GS/s, so ``clk`` runs at 833 ps and
``aclk``, still ``clk`` halved outside the block, at 1.666 ns. The chip keeps
one footprint and one pin map for both grades, so the grade is a new ASAP7
layout in release 1.0's outline: the same die and core, the same pins on the
same edges in the same order, and the same grid on M8 and M9. Its function is
revision 1.1's, and since this is a new layout the clamp flag is an ordinary
register that synthesis maps and the scan flow chains. Release 1.2 built it
from revision 1.1's patched copy (``build/eco1/src``). Release 1.3 adds two unit
clock gates (below), so the grade has a copy of its own, ``build/grade2/src``:
the release sources, then ``eco/*.patch``, then ``grade2/*.patch``. The
revision's levels keep reading ``build/eco1/src``. Its sign-off level is ``tru_asap7_fast``. The bench
figures are cycle counts and stay as they are.

Budgets
~~~~~~~

Setup uncertainty is 3% of the period, 25 ps, and hold uncertainty stays 8 ps.
The chip still delivers ``clk`` and ``aclk`` within 30 ps of each other, so
paths between the two clocks carry 55 ps for setup and 38 ps for hold. The
neighbours' delays do not scale with the clock, so the port budgets keep the
941 ps grade's external delays in picoseconds, and what is left inside the
block shrinks by the 108 ps of the shorter period:

==================  ==============  ===========  =====================  ======================
ports               clock           external     inside the block       less the uncertainty
==================  ==============  ===========  =====================  ======================
``adc_*`` in        ``clk``         376 ps       457 ps                 432 ps
``det_*`` out       ``clk``         423 ps       410 ps                 385 ps
``fmt_*``, rst_n    ``clk``         518 ps       315 ps                 290 ps
``s_axi_*``         ``aclk``        941 ps       725 ps                 700 ps
``scan_*``, func    ``clk``         416 ps       417 ps                 392 ps
every port, shift   10 ns           5 ns         5 ns                   4.97 ns
==================  ==============  ===========  =====================  ======================

The scan ports carry nothing in functional use, so the tester holds them at
half the period. A register-to-register path keeps about 630 ps of logic at SS
in LVT, against about 720 ps at 941 ps, once the uncertainty, the flop's setup
time and clock-to-output and the tree's skew are taken off.

The power window covers the same clock edges of the workload as the release's
window of 1,500 to 12,500 ns: 1,500 x 833 / 941 = 1,328 ns and
12,500 x 833 / 941 = 11,065 ns, taken as 1,330 to 11,070 ns. Tracking on the
grade's netlist runs from about 1,221 to 11,153 ns, so read power and the
static drop are judged over tracking alone. Idle must stay at most 18% of
read power, the static drop within the block's 1.0% share of the 3% limit, the
port-register skew within 5% of the period (42 ps), and SLVT at most 32% of the
cells.

Synthesis at 833 ps gives 20,831 cells (2,915.5 um2), 817 more than revision
1.1 at 941 ps. In the release's core of 83.8 by 55.6 um they fill 62.7% of the
rows, against 61.1% for the release, so the grade's floorplan check holds the
starting utilization to 62.5% within 1.5 points.

Closing the clock
~~~~~~~~~~~~~~~~~

Timed at 833 ps, release 1.0's layout misses by 102 ps. The worst classes are
one CORDIC stage (-102 ps), the ``aclk`` configuration registers into ``clk``
logic (pattern registers into the servo window, and ``LOOP.threshold`` into
``prop``, -78 ps) and the loop's accumulator update (-67 ps). The
configuration paths stay single-cycle, because the interface lets the patterns,
``MARK_ERRORS`` and ``LOOP`` be written during a gate to act at the next
``clk`` edge. The loop's registers take no useful skew and the loop has no
timing exception. The grade closes with these measures, each in the grade's own
flow settings (``flow/asap7_fast``), with the release's flow otherwise:

* Synthesis at 833 ps, which maps the adders and compares for the shorter
  period, and repair that moves cells to SLVT where a path needs it: 2.35% of
  the synthesized cells and 11.85% of the final ones are SLVT.
* No delay buffer at the ``aclk`` root. The release put one there to launch
  every ``aclk`` path about 37 ps later at SS, which spared hold buffers on the
  paths into ``clk``. Without it ``aclk``'s insertion comes towards ``clk``'s,
  which is skew on the launch side alone, and hold repair adds LVT buffers on
  those paths instead.
* The ``aclk`` registers whose worst setup slack is under 150 ps at global
  placement (70 of them: the patterns, ``LOOP.threshold``, ``FREQ_MIN`` and
  ``FREQ_MAX``) are moved to the mean place of the ``clk`` registers they
  feed, ahead of legalization. Moving all 1,212 configuration registers,
  coefficient table included, crowded the interpolator and gained less.
* Repair keeps 15 ps more hold at every data input, because the views are read
  back with the 60 ps clock transition that the chip may deliver at the pins.
  Release 1.3 replaces this margin (see Power recovery below).

The run record "Speed grade 2: closing 833 ps" gives the slack of each class
before and after each step.

Spare cells
~~~~~~~~~~~

The grade keeps release 1.0's grid of spare clusters, with its two flops per
cluster as scan flops (SDFHx1, LVT). They are placed before the chains are
stitched after global placement, so the stitch takes them into the ``clk``
chains of the front-end branch with their scan enable on ``scan_en``, and they
count in the chains' lengths. Only their data input is tied. The restitch after
the clock tree keeps them in the chains, and they are marked dont-touch after
it. A later metal-only change that takes one therefore keeps full scan. Each
cluster stays within 3.7 by 1.6 um after legalization.

Power recovery (release 1.3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 of the grade spends 8.54 mW of read power at TT. Broken down on its
final layout with the sign-off extraction (run record "Read power of the 833 ps
grade"), 2.06 mW of that goes to the CORDIC, 1.44 mW of it at the clock pins of
its 959 registers and 0.62 mW in the tree below them, although no job enters
the CORDIC during tracking. The estimator's 213 registers take another
0.33 mW with nothing left to do once the estimate is handed to the loop. That
table is the reason for an RTL change after the freeze: the two units get
clock gates of their own below ``clk_fe``. Nothing else in the RTL changes,
and the ports behave exactly as in revision 1.1, cycle for cycle.

Each gate is the kit's clock gate wrapper, ``tru_clock_gate``, inside its unit,
with its test enable on ``scan_en``, so that shift passes through both levels
of gating. Resets are synchronous, so a gate may close only on an edge at which
no register of its unit that is read later would change, reset included:

==========================  ==========  ==========================================================
gate                        registers   open on the next edge when
==========================  ==========  ==========================================================
``u_cordic.u_gate``         959         a job is at the entry (estimator job, holding register or
                                        burst job), any stage is valid, or ``clk_reset`` is high
``u_preamble_est.u_gate``   213         ``acquire`` is high and the state is not DONE, ``acquire``
                                        is low and the state is not IDLE, the CORDIC job or the
                                        load is in flight (``est_job_valid``, ``load``), or
                                        ``clk_reset`` is high
==========================  ==========  ==========================================================

The CORDIC's enable is the logic that already sets the first stage's valid
bit, so a job that reaches the entry before edge k is captured at edge k, and
no cycle count changes. The stage words of an empty stage are never read, so
they may stand still while the gate is closed. The estimator returns from DONE
to IDLE in the drain, while ``acquire`` is low. That return needs an edge, or
the next gate finds the state still in DONE and never estimates, so the gate
stays open until the state is IDLE. Its skip counter counts down in DONE, which
is harmless because IDLE loads it again. During tracking both gates are closed,
and during a servo gate the CORDIC's opens for the burst jobs alone.

Both enables are launched by registers below the root gates and by the
sequencer, and must meet the clock gate's setup at SS ahead of the insertion
delay from the gate to its registers. They have 300 ps to spare there (path
class "unit gate enables", ``make path-classes``). Assertions in both units
check each enable on the free clock in every bench run (verification
document).

The gates took read power from 8.54 to 6.15 mW on their own. The rest of the
work is area and leakage, with the level, its limits, the footprint, the
clocks and the port budgets unchanged:

* The flow's wire estimates take the kit's extraction rules, the rules of the
  sign-off extraction, and the repair margins come from a table of the flow's
  timing against sign-off's on the same endpoints (run record "The flow's
  timing against sign-off's"): 5 ps of setup and 5 ps of hold, against 15 and
  12 ps before. The table leaves 3 ps for setup, and 2 ps more keep the loop's
  accumulator above the setup goal of 10 ps.
* Hold is met where it arises. One BUFx12f at the ``aclk`` pin starts the
  tree, so the slow clock edge that the chip may deliver there moves the tree by
  about 4 ps at FF instead of reaching the tree's first level across the core,
  and repair keeps only 5 ps more hold at the AXI inputs, where release 1.2
  kept 15 ps at every data input. Hold repair leaves alone the data pins of
  paths with less than 50 ps of setup slack, and the scan chains are stitched
  in the tree's leaf order as before.
* Clock gating of enable registers by synthesis is left out. On the final
  layout, synthesis maps 171 registers outside the two units as enable flops,
  and their clock pins take 0.191 mW, 0.150 mW of it on edges that load
  nothing (2.6% of read power, ``make power-breakdown-asap7_fast``). That is
  spread over groups of 4 to 32 registers, the largest the loop's ``freq``
  (0.031 mW), so a gate for each group would save little more than it spends,
  and would add gated branches for the tree to balance.
* After detailed routing, every SLVT cell goes back to its LVT twin wherever
  its paths keep 15 ps of setup at SS on an extraction with the sign-off rules.
  The twins share footprint and pins, so no wire moves. A swap that takes a
  hold buffer's path under 50 ps of setup is undone.

============================  ============  ============  =============
figure                        release 1.2   release 1.3   target
============================  ============  ============  =============
read power, TT (sign-off)     8.54 mW       5.86 mW       at most 6.8
setup slack, SS, both modes   +33.1 ps      +16.4 ps      at least +10
hold slack, FF, both modes    +11.6 ps      +9.9 ps       at least 0
hold buffers                  1,117         382           at most 700
SLVT share of final cells     11.85%        3.69%         at most 6%
leakage, SS, 100 C            493 uW        367 uW        at most 400
idle against read power       6.43%         8.99%         at most 18%
static drop, worst rail       0.61%         0.53%         at most 1.0%
port-register skew            5.5 ps        6.2 ps        at most 42 ps
============================  ============  ============  =============

The run records "Speed grade 2, release 1.3" give each attempt with its
breakdown, path classes and hold buffers.

Compact derivative
------------------

The next nearline controller gives the block a slot of at most 95.0 by 50.0 um,
with the ADC abutting on the west edge, the detector on the east edge and the
formatter and AXI4-Lite bus across the die on the north edge. The derivative
is a new ASAP7 layout at 941 ps for that slot, on its own sign-off level,
``tru_asap7_compact``. Its function is the grade's source copy
(``build/grade2/src``: the release sources, revision 1.1's patches and release
1.3's unit clock gates) without a patch of its own. Clocks, uncertainty, the
clk/aclk arrival allowance, port budgets, modes and the single exception (the
``scan_en`` case analysis) are those of the 941 ps release, and its constraints
are the release's own files. Spare cells and stitching are the grade's: the
spare flops are scan flops on the ``clk`` chains, kept from repair after the
last stitch, so a later metal-only change keeps full scan.

The release outline, 1.5:1 at 60% starting utilization, stays the requirement
of the release levels, the revision and the grade, which keep it. The
derivative is another product for another slot, so its outline is the slot's,
and its starting utilization follows from it. Each level's sign-off
configuration and the project's floorplan check hold it to its own outline.

Outline
~~~~~~~

The first synthesis of the grade's source at 941 ps gives 20,130 cells, 3,827
of them registers, and 2,855.3 um2 of cell area. With the release's core
margins (2.052 um at the sides, 2.16 um at top and bottom) the slot leaves a
core of at most 90.896 by 45.68 um. On the site and row grid (0.054 by
0.27 um) that is 1,683 sites by 169 rows:

==========================  ======================  ==================
item                        derivative              release 1.0
==========================  ======================  ==================
die (um)                    94.986 x 49.95          87.844 x 59.899
die area (um2)              4,744.6                 5,261.8
core (um)                   90.882 x 45.63          83.754 x 55.62
core area (um2)             4,146.95                4,658.4
aspect, die and core        1.90:1, 1.99:1          1.47:1, 1.51:1
synthesized cell area       2,855.3 um2             2,846 um2
starting utilization        68.9%                   61.1%
expected final fill         about 81%               72.2%
==========================  ======================  ==================

The die's edges lie on whole sites and rows from its origin, and the core keeps
the release's margins. The expected final fill adds the
release's 516 um2 of clock tree, hold buffers, spares, taps and port buffers to
the synthesized area (3,371 / 4,147 um2).

Floorplan
~~~~~~~~~

The core is 18% shorter and 8% wider than the release's. The arrangement
follows the data flow from the release's unit picture. The ADC port registers
sit at the west pins, the CORDIC takes a full-height column along the west
edge, and the preamble estimator and servo lie east of it. The timing loop sits
between the estimator and the interpolator's phase select. The coefficient
table (north-east) and the interpolator (south-east) lie side by side at the
east pins, the table above the interpolator lanes it feeds. The AXI slave and
the configuration registers form the strip under the north pins. As in the
release, the port registers are placed at their pins before global placement
and the placer is otherwise free, at a target density of 0.80 against 68.9% of
cells. The coefficient table into the interpolator's select muxes is the
routing risk at about 81% fill, so each floorplan is judged at global route
(run records "Compact derivative").

The pin script places pins by interface from the die's edges by query, so it
serves the new outline unchanged: 17 pins on the west edge (``clk`` in the
middle), 22 on the east edge, 171 on the north edge over 85.5 um (a 0.5 um
pitch on M5) and 17 scan pins on the south edge.

Power grid
~~~~~~~~~~

The straps keep the release's pitch and widths. The M9 straps (1.6 um, 5.4 um
pitch, 1.0 um from the core's left edge) number 17 a net across the 90.9 um
core. The M8 joining straps (0.36 um, centred on rails of their own net, 10.8 um
pitch) number 4 a net, VSS at 4.86, 15.66, 26.46 and 37.26 um and VDD at 9.99,
20.79, 31.59 and 42.39 um from the die's bottom edge. Feed points are at both
ends of every M9 strap, 0.8 um in from the end, as for the chip's bumps on the
release. The sign-off configuration holds the drop to the block's 1.0% share.

Clock tree and targets
~~~~~~~~~~~~~~~~~~~~~~

The tree is built as in the grade from the same pins, with one BUFx12f at the
``aclk`` pin. The port-register skew, the latest arrival less the earliest over
all port registers of a clock, must be at most 30 ps after the tree and again
on the routed layout.

=================================  ===========================================
figure                             target
=================================  ===========================================
slot                               die at most 95.0 x 50.0 um, 4,750.0 um2
setup slack, SS, both modes        at least +10 ps
hold slack, FF, both modes         at least 0, every path class
read power, TT (sign-off)          at most 5.2 mW (4.88 pJ a cycle)
static drop, each rail             at most 1.0%
hold buffers                       at most 700
SLVT share of final cells          at most 6%
leakage, SS, 100 C                 at most 400 uW
idle against read power            at most 18%
port-register skew, each clock     at most 30 ps
timed samples a cycle              at least 1.95
handoff, wake                      at most 22 and 4 cycles
=================================  ===========================================

Tester build
------------

The spin-stand tester ASIC carries revision 1.1 on SG13G2, so the newest
function, the grade's source copy (``build/grade2/src``: the release sources,
revision 1.1's patches and release 1.3's unit clock gates), had been signed off
on ASAP7 alone. Release 1.5 lays that function out on SG13G2 at 5.71 ns as a
new layout on its own sign-off level, ``tru_sg13g2_lp``. The one RTL is then
signed off on both kits again, the tester build becomes full scan (revision
1.1's flag register is a non-scan spare flop), and the CORDIC and the
estimator stop clocking while tracking. The function is the grade's copy,
unchanged and without a patch of its own, with the SG13G2 clock gate wrapper.
Clocks, uncertainty, the clk/aclk relation, the port budgets, the modes and
the single exception (the ``scan_en`` case analysis) are the SG13G2
release's, and its constraints are the release's own files.

The build is a drop-in for the tester's floorplan. It keeps release 1.0's
SG13G2 die and core, the pins by query on the same edges in the same order,
the TopMetal1 grid with its feed points, and TopMetal2 free for the chip. The
obstructions cover the whole block and neither the spares nor the chains reach
the LEF, so its size, pins, shapes, order and obstructions equal release 1.0's
SG13G2 LEF byte for byte. Its pins' antenna statements cannot: the kit's
technology LEF has antenna rules, so the LEF writer gives each pin the metal
area, gate area and ratios of the net behind it inside the block, and a new
layout routes those nets anew. The first views of the tester build differ from
release 1.0's in the antenna statements of 203 of the 229 pins and in nothing
else. The views' comparison (``make abstract-sg13g2_lp``) therefore holds every
other statement of the LEF byte for byte and lists those pins, and the chip's
antenna check must take the new figures. The requirement of a LEF equal byte
for byte stays open.

Size
~~~~

The first synthesis of the grade's copy at 5.71 ns gives 27,305 cells, 3,827 of
them registers, and 419,281 um2 of cell area (``make synth-sg13g2_lp``,
commit 29f21af), against revision 1.1's 27,297. With tie cells and the first
sizing, the floorplan holds 447,319 um2, 58.9% of the 1069.4 by 710.6 um core,
against the frozen plan's 58% and the floorplan check's band of 1.5 points.
The locked ceiling of 60,000 cells stays.

Read power goal
~~~~~~~~~~~~~~~

The goal was set from a breakdown of revision 1.1's SG13G2 layout before the
tester build was laid out (run record "Revision 1.1 on SG13G2: read power by
unit and class", ``make power-breakdown-sg13g2_eco1``). With sign-off's
extraction and window it reads 32.888 mW against sign-off's 32.913 mW, and
puts the following in what the two new gates can stop:

===================  =========  ====================  =====================  =========
unit                 registers  register clock pins   tree below the gate    sum
===================  =========  ====================  =====================  =========
``u_cordic``         959        7.231 mW              1.142 mW (106 cells)   8.373 mW
``u_preamble_est``   212        1.592 mW              0.183 mW (18 cells)    1.775 mW
both                            8.823 mW              1.326 mW               10.149 mW
===================  =========  ====================  =====================  =========

The tree below a gate is every clock cell whose loads all belong to that unit.
On the grade the gates removed 96% of the same gross figure, since the gates
themselves, the tree above them and a residue stay, so the goal takes 90% of
it off revision 1.1's sign-off figure:

    32.913 - 0.9 x 10.149 = 23.779 mW, rounded down to 23.7 mW.

The plan had expected 6.1 to 7.1 mW from the typical Liberty, and so a goal of
26.5 to 27.4 mW. The breakdown is higher because the register clock pin of
``sg13g2_sdfrbpq_1`` has one internal-power group without a condition beside
its conditioned ones, and the timer adds both. The sign-off command reads
power with the same timer, so its figure falls by the measured amount when
those clocks stop, and the goal keeps the measured basis. Counted once per
edge, the sum would be about 5.7 mW.

Spare cells and scan
~~~~~~~~~~~~~~~~~~~~

The grid of spare clusters is release 1.0's, with its two flops per cluster as
scan flops (``sg13g2_sdfrbpq_1``) on the ``clk`` chains, placed before the
stitch and kept from repair after the last one, as on the grade. Every SG13G2
flop has an asynchronous clear, ``RESET_B``, active low. A spare scan flop
with its clear tied low would hold zero and break its chain, so each spare
flop's ``RESET_B`` has a tie-high of its own, while its data input stays on
the cluster's tie-low. These are the level's own spare settings, so the SG13G2
release and revision are laid out as before. In all there are 312 spare gates
and 48 spare flops, with 360 tie-low and 48 tie-high cells. The scan check
holds every clear or preset pin of a spare flop at its inactive level, read
from the Liberty.

Clock tree and repair
~~~~~~~~~~~~~~~~~~~~~

The two unit gates are fixed on the row and site nearest the centroid of the
registers they clock, below ``u_gate_fe``, after global placement. The tree is
then built through them, so the gated branches are balanced against the
ungated ones they talk to (CORDIC to estimator and servo, estimator to the
timing loop). The port-register skew, the latest arrival less the earliest
over the port registers of a clock, must stay within the SG13G2 allowance of
0.10 ns after the tree and on the routed layout.

Repair follows the grade's lessons. The flow's wire estimates take the kit's
extraction rules, which the sign-off extraction also uses, and the margins
come from a table of the router's timing against sign-off's on this level.
Setup is repaired before hold, after the tree and again after global route,
and hold repair leaves alone the data pins of paths with less than 50 ps of
setup slack and, after global route, mends only the endpoints that miss its
margin. SG13G2 has one threshold voltage, so there is no recovery after
routing.

Targets
~~~~~~~

=================================  ===========================================
figure                             target
=================================  ===========================================
die                                1,089.630 x 733.125 um (within 1 nm),
                                   at most 798,840 um2
abstract                           release 1.0's SG13G2 LEF, byte for byte
                                   (open: the pins' antenna statements differ)
setup slack, slow, both modes      at least +0.10 ns
hold slack, fast, both modes       at least 0, every path class
read power, typical (sign-off)     at most 23.7 mW
static drop, each rail             at most 0.67%
idle against read power            at most 14%
hold buffers                       at most 250, none on a path under 50 ps
                                   of setup slack
port-register skew, each clock     at most 0.10 ns
timed samples a cycle              at least 1.95
handoff, wake                      at most 22 and 4 cycles
=================================  ===========================================
