Verification
============

Testbench
---------

The top-level testbench ``tb/tru_tb.sv`` was written from the specification and
the interface document, without the RTL's bodies. It plays the cases that the
reference model's generator writes into ``tests/cases/`` and compares what
leaves the pins with the model, edge by edge. ``tb/tru_axi_checker.sv`` sits on
the AXI port and judges the protocol at every ``aclk`` edge. Each run is chosen
with ``+test=NAME`` and takes the ``clk`` period from ``+period_ns``, so the same
runs serve ASAP7 (0.941 ns) and SG13G2 (5.71 ns). ``aclk`` rises with ``clk`` on
every other edge, and line 0 of a stimulus is captured at an ``aclk`` edge, so the
timed writes of a case land on the edges the model assumed.

A playback drives stimulus line *k* so that the port registers capture it at
edge *k*. At every edge the bench compares each ``det_valid`` sample with the
next line of ``expected_det.txt`` (value, lane and edge) and every tracking edge
and result pulse with ``expected_events.txt``. Anything extra, late or missing
fails the run. After each load it reads ``EST_PHASE``, ``EST_FREQ`` and
``EST_POS`` over the bus and compares them with the case, and checks that
``LOOP_FREQ`` lies inside the bounds and ``STATUS`` shows tracking. At the end it
reads ``STICKY``, ``TRACK_ID`` and ``STATUS`` and expects exactly the bits, the
last track ID and the idle state that the case implies.

Every run also checks the following from reset on:

* the register reset values, and read-back of every register a case programs
* no unknown value on an output (in the four-state simulator)
* ``det_valid1`` only with ``det_valid0``, and a sample, the sync lane, the track
  ID and the burst fields held while their valid is low
* result pulses one cycle long
* no timed sample more than 5 edges, and no result more than 22 edges, after
  both gates are sampled low, until ``fmt_tracking`` rises again
* AXI4-Lite: valid held and payload stable until ready, responses held and stable
  until ready, OKAY responses, one response per request, ``rvalid`` one ``aclk``
  edge after the read address, ``bvalid`` two ``aclk`` edges after the later of
  the write address and data, and no ready high in two consecutive cycles

The runs that play one case from start to end (all but ``resets``, ``clears``
and ``idle``) also read ``STATUS`` at edges that the specification fixes for
each gate that loads the loop. With *L* the load edge and *s* the skip, the
registers are read after these edges:

==========  =====  ==================  ==========================================
state       code   after edge          reason
==========  =====  ==================  ==========================================
wake        1      L - 84 - s          one edge after the gate is sampled high
acquire     2      L - 40 or L - 41    window 2 takes its pairs from L - 51 to L - 20
estimate    3      L - 10 or L - 11    window 2 is complete and the loop not loaded
drain       5      F or F + 1          ``fmt_tracking`` fell at F, samples are in flight
==========  =====  ==================  ==========================================

A read samples ``clk`` registers at an ``aclk`` edge, so only one of each pair
can be read, and the wake only when its edge has the right parity. Reads closer
than 24 edges to the one before are left out. Each case must still give at
least one read in each of the four states, or the run fails. The served-gate
bit is expected in these reads and in the read while tracking. The bench works
it out from the stimulus by the arbitration rule: the gate that is high at the
load, or if both are, the one that rose first, and the servo gate on a tie.

A run ends in ``BENCH PASS`` only when all its checks ran. The first mismatch
prints ``BENCH FAIL`` with the edge and what was expected, and a missing case
file fails the run. A watchdog ends a run that hangs.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 22 60 18

   * - Run
     - Checks
     - Review finding
   * - ``workload``
     - Sustained read at +2.0% with the sync mark, and the figures below. Its
       activity gives sustained-read power.
     - DR-3, DR-4
   * - ``servo_p05``, ``servo_p20``, ``servo_p30``
     - Servo wedges at +0.5, +2.0 and +3.0%: mark, track ID, and the magnitude
       and phase of bursts A to D. ``servo_p30`` adds a mark with three
       mismatches, found on lane 0 with bit 0 on lane 1 in the same cycle, and a
       mark with four, which must be missed (below).
     - DR-6
   * - ``range_low_snr``
     - Read preambles at +0.5 and +3.0% with a 10 dB preamble, estimates and the
       clamp bit over several gates. The first three gates skip 8 pairs and the
       last three 37.
     - DR-7, DR-3
   * - ``phase_step``
     - A +0.1 sample phase step while tracking.
     - DR-1
   * - ``drain``
     - Gates falling in wake, in each window, between load and first sample and
       while tracking, each followed by a new gate, and a servo gate falling two
       edges after burst D. A servo gate then falls so that its mark completes
       on the last timed sample, and a read gate rises two edges later, in that
       drain. The read gate must wake at the edge the drain ends, which waits
       for the ``fmt_sam_found`` pulse.
     - DR-2
   * - ``both_gates``
     - One gate rising first, and a tie, with ``gate_conflict``.
     -
   * - ``resets``
     - Register tests, ``rst_n`` and ``aresetn`` alone in mid-traffic (below).
     - DR-8, DR-9, DR-10
   * - ``clears``
     - Each sticky bit cleared against a hardware set and in idle (below).
     - DR-8
   * - ``config_during_gate``
     - ``LOOP`` and ``COEF`` written at set edges while tracking.
     -
   * - ``idle``
     - Both gates low and no bus traffic for 4,000 edges while the ADC keeps
       toggling. No output may move and no response may appear.
     -

The ``resets`` run starts with the register tests: every configuration register
written and read back, each byte strobe alone, writes to read-only and unlisted
addresses ignored, a read whose data is sampled at the edge that performs a
write to the same address (it must return the old value), and ``aresetn`` in
idle. It then plays ``servo_p20`` and pulls ``rst_n`` low for six edges after
the track ID, while ``STATUS`` is read back to back and a write is held. The
ready outputs must be low from the first ``aclk`` edge after ``rst_n`` is sampled
low until the edge the interface gives, no handshake may complete in between,
reads sampled before the reset must still show tracking, every clk output must
be zero from the fifth edge, and the held read and write must be taken at the
first ready pulse. ``STICKY``, the estimate and ``TRACK_ID`` must read zero and
the configuration must be kept. The case is then played again without being
programmed and must match the model. The same follows for a one-edge ``rst_n``
pulse. Last, ``aresetn`` is pulled low during tracking: the port must refuse and
give no response, ``fmt_tracking`` and ``det_valid0`` must carry on at every
edge, the first accesses must be taken at the first ready pulse, and every
configuration register must read its reset value.

The third wedge of ``servo_p30`` also tests a wedge without bursts. It starts
with ``BURST_OFFSET_A`` at 0 and ``BURST_LENGTH`` at 0, so that bit 0, which
leaves on lane 1 of the cycle that completes the mark, must not enter burst A.
Burst A is only seen at the ports if it completes, so ``BURST_LENGTH`` is
written to 88 about 24 edges after the mark. The interface leaves a wedge
undefined when a burst register changes during it, because each compare takes
the value present then. The write therefore lands in a stretch of zero ADC
samples, and every timed sample from eight edges before the write to eight
after it is zero. Whichever compare takes the new length, burst A sums the same
samples, and the model and the RTL agree on it.

The ``clears`` run clears each sticky bit against a hardware set. A clear takes
effect at the ``clk`` edge after the write, and ``aclk`` edges are even, so a set
on an odd edge is met by a clear in the same cycle (the bit must stay one) and a
set on an even edge by a clear one edge later (the bit must clear). Each source
is played at both edge parities: ``servo_p20`` for ``sam_found``,
``track_valid`` and ``burst_done``, ``workload`` cut 30 edges after the sync
mark for ``sync_found``, a load clamped by a low ``FREQ_MAX`` for ``freq_clamp``,
and a one-edge tie of the two gates for ``gate_conflict``. Between playbacks
every set bit is cleared alone in idle and the others must stay.

Figures
-------

The workload run prints three figures:

====================  ===================================================================
figure                measurement
====================  ===================================================================
``timed_per_cycle``   timed samples over cycles, from four edges after ``fmt_tracking``
                      rises until four edges after it falls (1.961 expected at +2.0%)
``handoff_cycles``    edge of the ``fmt_tracking`` rise less the edge of window 2's last
                      pair, which is the gate's first high edge + wake + ``ACQ.skip`` + 63
``wake_cycles``       the wake whose ``WAKE_ALT`` line matches ``EST_PHASE`` after the load
====================  ===================================================================

The idle run prints ``idle_start_ns`` and ``idle_end_ns``, the window over which
idle power is taken.

Running it
----------

The sign-off command builds the bench with Verilator and runs it once for each
run. For a simulation before layout, a behavioural clock gate (a latch open
while ``clk`` is low, then an AND) stands in for the kit's cell. The bench reads
the cases from ``tests/cases/`` unless ``+case_dir=DIR`` names another folder.
That is how a broken copy of a case is tried: a changed sample, event, estimate
or timed write, a line taken out or added, or a missing file each make the run
fail with the first mismatch.

Mutants
-------

The sign-off command's mutant check left five survivors in the general draw
before the cases above were added. Four are now caught, and the fifth is
equivalent:

.. list-table::
   :header-rows: 1
   :widths: 46 18 36

   * - Mutant
     - Run that fails
     - Failure
   * - Servo mark correlator: the lane 0 mismatch of window bit 21 always counted
     - ``servo_p30``
     - the mark with three mismatches is missed
   * - Estimator: ``skip_left[5]`` inverted
     - ``range_low_snr``
     - the first gate with skip 37 leaves acquisition early
   * - Servo: ``~burst_empty`` stuck at 1 for bit 0 of burst A
     - ``servo_p30``
     - burst A of the third wedge
   * - Top: ``fmt_sam_found`` left out of the drain condition
     - ``drain``
     - the read gate that rose in the drain wakes one edge early
   * - Top: ``load_clamp`` left out of the drain condition
     - none
     - equivalent

The estimator registers ``load_clamp`` and ``load`` in one block with the same
reset and abort, and ``load_clamp`` is the load condition with the clamp test
added. It is never high without ``load``, which is in the same OR, so no input
can show the mutant. The sign-off command's own proof over the whole block once
ran out of time on it and has since proved it equivalent.

With these cases the check caught 30 of 30 mutants in the general draw and 20
of 20 in control logic, and the runs reach 98.8% of the RTL's lines and 99.0%
of its branches.

Limits
------

The ``freq_clamp`` clear is tried only against a clamp at the load, because a
loop clamp repeats while the loop pushes against the bound. ``STATUS`` is
read at one edge of each state and gate, not at the edges where the code
changes, and its served-gate bit is not checked in idle. Gates that fall before
their load get no ``STATUS`` read. ``LOOP_FREQ`` is checked only against the
bounds. The estimator and a burst job meeting in the CORDIC cannot be reached
from the pins with a well-formed wedge, so the holding register is untested
here. Bits of a register outside its defined fields are not checked.
