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
runs serve ASAP7 (0.941 ns), SG13G2 (5.71 ns) and the 833 ps grade (0.833 ns).
``aclk`` rises with ``clk`` on every other edge, and line 0 of a stimulus is
captured at an ``aclk`` edge, so the timed writes of a case land on the edges
the model assumed.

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
  both gates are sampled low, until ``fmt_tracking`` rises again. The result
  bound is three edges tighter than the specification's 25, and every committed
  case meets it. A case with burst jobs waiting behind one another at the end
  of a gate, which the specification allows, could exceed it with the block
  right.
* AXI4-Lite: valid held and payload stable until ready, responses held and stable
  until ready, OKAY responses, one response per request, ``rvalid`` one ``aclk``
  edge after the read address, ``bvalid`` two ``aclk`` edges after the later of
  the write address and data, and no ready high in two consecutive cycles

The runs that play one case from start to end (all but ``resets``, ``clears``
and ``idle``) also read ``STATUS`` at edges that the specification fixes for
each gate that loads the loop. With *L* the load edge and *s* the skip that the
gate took at its edge 2, the registers are read after these edges:

==========  =====  ==================  ==========================================
state       code   after edge          reason
==========  =====  ==================  ==========================================
wake        1      L - 84 - s          one edge after the gate is sampled high
acquire     2      L - 40 or L - 41    window 2 takes its pairs from L - 51 to L - 20
estimate    3      L - 10 or L - 11    window 2 is complete and the loop not loaded
drain       5      F or F + 1          ``fmt_tracking`` fell at F, samples are in flight
==========  =====  ==================  ==========================================

A case can also list ``STATUS`` lines, which the generator takes from the
model's sequencer where a gate is high but ignored and the block is idle (the
code is 0 and the served-gate bit names the gate served last). Every such line
must be read, or the run fails.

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
     - One gate rising first, and a tie, with ``gate_conflict``. Then a gate
       that rises while the other is served and stays high for 300 edges after
       the served gate falls, both ways round. It must start nothing, and the
       block must read idle, until it falls and rises again (below).
     - SR-4
   * - ``resets``
     - Register tests, ``rst_n`` and ``aresetn`` alone in mid-traffic, gates
       high at the end of ``rst_n``, and sticky bits across ``aresetn`` (below).
     - DR-8, DR-9, DR-10, SR-2, SR-3, SR-4
   * - ``clears``
     - Each sticky bit cleared against a hardware set and in idle, and every
       sticky bit kept through ``aresetn`` in idle (below).
     - DR-8, SR-2
   * - ``config_during_gate``
     - ``LOOP`` and ``COEF`` written at set edges while tracking, then the
       ``config_capture`` case: ``ACQ`` and the burst registers written around
       edge 2 of each gate (below).
     -
   * - ``idle``
     - Both gates low and no bus traffic for 4,000 edges while the ADC keeps
       toggling. No output may move and no response may appear.
     -

The ``resets`` run starts with the register tests: every configuration register
written and read back, each byte strobe alone, writes to read-only and unlisted
addresses ignored, a read whose data is sampled at the edge that performs a
write to the same address (it must return the old value), and ``aresetn`` in
idle. It then plays ``servo_p20`` and pulls ``rst_n`` low three times after the
track ID, while ``STATUS`` is read back to back and a write is held:

=================  ============================  =====================================
``rst_n`` low      first sampled low (S)         gates
=================  ============================  =====================================
six edges          where ``aclk`` does not rise  the servo gate held high through the
                                                 reset and 120 edges past L + 12
one edge           where ``aclk`` does not rise  the servo gate falls at S + 5, and the
                                                 read gate rises at S + 8 and is held
                                                 high 120 edges past L + 12
one edge           where ``aclk`` rises          the servo gate falls at S + 5, and the
                                                 case is played again with its gate
                                                 first sampled high at L + 13
=================  ============================  =====================================

In each, a check at every ``aclk`` edge requires ``awready``, ``wready`` and
``arready`` to be low from the first ``aclk`` edge after S until the first
``aclk`` edge at or after L + 12, so that no handshake completes in between. The
write is held from that first edge, and the write readies are first brought into
the phase at which they would rise there, so that a ready that falls one edge
late is seen. A read is placed so that its handshake is the last one allowed,
at the first ``aclk`` edge after S, and it must read tracking. Every ``clk``
output must be zero from S + 5, and the held read and write must be taken at the
first ready pulse. A gate high at L + 12 must start nothing: the outputs stay
zero and the back-to-back reads show idle until it falls, 120 edges later. The
gate first sampled high at L + 13 must wake as from idle, so the reads show wake
and then acquire, and the whole playback, which includes a second wedge after
the gate falls and rises again, must match the model. ``STICKY``, the estimate
and ``TRACK_ID`` must read zero after each reset, and the configuration must be
kept. After the first two resets the case is played again without being
programmed and must match the model.

Last, ``aresetn`` is pulled low during tracking, twice. The port must refuse and
give no response, ``fmt_tracking`` and ``det_valid0`` must carry on at every
edge, the first accesses must be taken at the first ready pulse, and every
configuration register must read its reset value. A clear reaches ``clk`` as a
toggle of its own bit, and ``aresetn`` resets the toggles, so a toggle left at
one by an odd number of clears must not act as a clear. The bench counts the
clears of each bit since the last ``aresetn``. Before the first reset every
count is brought to an odd number and before the second to an even one, by
writes in idle. A one-edge tie of the gates then sets ``gate_conflict``, a read
sector cut after its mark sets ``sync_found``, a load clamped by a low
``FREQ_MAX`` sets ``freq_clamp``, and the wedge sets ``sam_found`` and
``track_valid`` before ``aresetn``. ``STICKY`` is read just before the reset
and after it, and every bit set before must still be one.

The third wedge of ``servo_p30`` also tests a wedge without bursts. It takes
``BURST_OFFSET_A`` 0 and ``BURST_LENGTH`` 0 at its edge 2, and its mark is
found on lane 0 with bit 0 on lane 1 of the same cycle. ``BURST_LENGTH`` is
then written to 88 about 24 edges after the mark, while the wedge is tracked.
The length is taken once per gate, so the wedge must give no burst at all, and
the new length applies from the next wedge. A design that compared with the
register directly would report burst A about 40 edges after the write.

The ``config_during_gate`` run then plays ``config_capture``, which tests the
rule that a gate takes ``ACQ.skip`` and the burst settings once, at its edge 2.
A write performed at ``aclk`` edge W reaches the ``clk`` logic at W + 1, so it
applies to the gate when W + 1 is edge 1 or 2 of that gate and from the next
gate when it is edge 3 or later. Every register gets four writes, at W + 1 =
1, 2 and 3 and one well inside a gate, each in its own gate. The gates rise on
the edge parity that puts each write on an ``aclk`` edge. The inside write of
``ACQ`` lands at edge 21, while the gate is still skipping its 40 pairs, and
that of a burst register at edge 185, when the servo has counted 48 bits after
the mark, in burst A. The skip is 2 at the start and the burst settings are the
reset values, and the last wedge shows the length written in the wedge before
it. The values differ by a few pairs or bits, and the generator checks that
each gate's estimate or bursts would differ if its write applied the other way.

=====  ======  ===================  ======  ======================  =======================
gate   gate    register             W + 1   value written           value the gate uses
=====  ======  ===================  ======  ======================  =======================
1      read    ``ACQ``              1       9                       9
2      read    ``ACQ``              2       20                      20
3      read    ``ACQ``              3       40                      20
4      read    ``ACQ``              21      12                      40
5      servo   ``BURST_AB``         1       A 33, B 98              A 33, B 98
6      servo   ``BURST_AB``         2       A 34, B 97              A 34, B 97
7      servo   ``BURST_AB``         3       A 31, B 95              A 34, B 97
8      servo   ``BURST_AB``         185     A 32, B 99              A 31, B 95
9      servo   ``BURST_CD``         1       C 161, D 226            C 161, D 226
10     servo   ``BURST_CD``         2       C 162, D 225            C 162, D 225
11     servo   ``BURST_CD``         3       C 159, D 223            C 162, D 225
12     servo   ``BURST_CD``         185     C 160, D 227            C 159, D 223
13     servo   ``BURST_LENGTH``     1       48                      48
14     servo   ``BURST_LENGTH``     2       56                      56
15     servo   ``BURST_LENGTH``     3       40                      56
16     servo   ``BURST_LENGTH``     185     60                      40
17     servo   none                                                 skip 12, length 60
=====  ======  ===================  ======  ======================  =======================

Gates 5 to 17 take the skip of 12 written in gate 4, and gates 9 and 13 show
the values written inside gates 8 and 12. Every timed sample, event, estimate
and ``STATUS`` read of the case is compared with the model, as in the other
runs, so a gate that takes a value the other way round fails at its first
timed sample, load or burst that differs.

The ``clears`` run clears each sticky bit against a hardware set. A clear takes
effect at the ``clk`` edge after the write, and ``aclk`` edges are even, so a set
on an odd edge is met by a clear in the same cycle (the bit must stay one) and a
set on an even edge by a clear one edge later (the bit must clear). Each source
is played at both edge parities: ``servo_p20`` for ``sam_found``,
``track_valid`` and ``burst_done``, ``workload`` cut 30 edges after the sync
mark for ``sync_found``, a load clamped by a low ``FREQ_MAX`` for ``freq_clamp``,
and a one-edge tie of the two gates for ``gate_conflict``. Between playbacks
every set bit is cleared alone in idle and the others must stay. The run ends
with ``aresetn`` alone in idle, once after an odd and once after an even number
of clears of every bit. All six bits are set by hardware before it (as in the
``resets`` run, with the full ``servo_p20`` case for ``burst_done``) and must
all read one after it.

The last gate pairs of ``both_gates`` test the rule that a gate which is high
while the other is served is not served. A servo gate rises 10 edges before a
tracking read gate falls and stays high for 300 edges. It must start nothing, so
no wake, no ``fmt_tracking``, no timed sample after the read's drain and no
result, and ``STATUS`` must read idle with the read gate as the one served last.
The servo gate then falls and rises again, and the wedge that follows must match
the model. The mirror case follows, a read gate raised during a served wedge.

Each of these checks was seen to fail on a broken copy of the RTL, which was
not kept:

===============================  ==============  ============================================
broken copy                      run             first failure
===============================  ==============  ============================================
sequencer of commit 921c0b4,     ``resets``      ``STATUS`` 0x12 three edges after the ready
whose reset does not block                       outputs rose, with the servo gate held
the gates                                        through the reset (0x02 when the read gate
                                                 rises in it instead)
sticky clears not masked in the  ``resets``,     ``STICKY`` 0x00 after ``aresetn``, 0x37
cycle that ``aresetn`` resets    ``clears``      (0x3f in idle) before it, with an odd
their toggles                                    number of clears of every bit
bus block without the first      ``resets``      write readies high after aclk edge S + 2 of
edge after ``rst_n`` is sampled                  the pulse sampled at an ``aclk`` edge (the
low                                              pulse at the other phase passes)
a gate that rises while the      ``both_gates``  ``STATUS`` 0x12 at the first read where the
other is served not blocked                      servo gate is ignored
===============================  ==============  ============================================

The checks of ``config_capture`` and of the third wedge of ``servo_p30`` were
tried on the broken copies below, each made from the RTL that takes the
settings at edge 2, in the runs ``config_during_gate``, ``servo_p30``,
``servo_p20``, ``range_low_snr`` and ``drain``. Edges are those of the case.
Every copy failed ``config_during_gate`` and passed the last three runs, and
``servo_p30`` failed only where the table says. The RTL before the servo took
its own copies of the burst settings fails both runs, ``config_during_gate`` as
in the second row and ``servo_p30`` as in the first.

=================================  ========================================================
broken copy                        first failure
=================================  ========================================================
servo copy of ``BURST_LENGTH``     burst A of gate 15 (W + 1 = 3) at edge 5750, which must
reloaded at every edge             not come then. ``servo_p30``: burst A at edge 1023, 39
                                   edges after the length is written
servo copies of offsets A and B    timed sample -158 for -177 at edge 2522, 23 edges after
reloaded at every edge             the mark of gate 7 (W + 1 = 3)
servo copies of offsets C and D    burst C of gate 11 (W + 1 = 3) at edge 4230, which must
reloaded at every edge             not come then
servo copies loaded at edge 3      as for offsets A and B
servo copies loaded at edge 1      burst A of gate 5 (W + 1 = 1), magnitude 0x05a7 for
                                   0x05a0. ``servo_p30``: timed sample at edge 976 of the
                                   third wedge. A copy whose capture is tied low fails in
                                   exactly the same way, so the servo's clock does not run
                                   at edge 1 and the copies keep the previous values
skip count of the estimator        ``STATUS`` 0x02 after edge 873 of gate 3 (W + 1 = 3),
compared with the live skip        where the estimate state was due
=================================  ========================================================

Each of these copies fails first at W + 1 = 3, or at the first gate, so the
writes well inside a gate were tried on their own as well. A copy of the
generator, outside the repository, wrote a version of ``config_capture`` with
the points at W + 1 = 1, 2 and inside only (skips 9, 40 and 12). The RTL passed
it, and the four copies that read a register live failed at their inside write:
``BURST_LENGTH`` with burst A of its third gate missing at its due edge,
offsets A and B and offsets C and D with a burst that must not come then, and
the skip count with ``STATUS`` 0x02 where the estimate state was due.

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
     - none now
     - burst A of the third wedge, before the length was taken per gate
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

The ``~burst_empty`` mutant was caught while ``servo_p30`` changed the burst
length during its third wedge. Now that a gate keeps the length it took at edge
2, a gate with ``BURST_LENGTH`` 0 never reports burst A, and the accumulators
are cleared at the next load, so bit 0 entering burst A can no longer reach an
output. A broken copy with this change passed all twelve runs, and the revision
1.1 section below proves that it changes no output.

The sign-off run of the build of commit de71a0d, which carries the settings
taken at edge 2 and the cases above, caught 30 of 30 mutants in the general
draw and 20 of 20 in control logic on both kits, with three more proved
equivalent: ``load_clamp`` left out of the drain condition, a stuck bit of the
timing loop's decision step that no sample value reaches, and the inverted
``est_job_valid`` in the load condition of the CORDIC holding register's index.
Its coverage run reached 98.8% of the RTL's lines (649 of 657) and 99.0% of its
branches (312 of 315). The workload figures were unchanged (1.9607 timed
samples a cycle, a handoff of 20 cycles and a wake of 2).

Earlier runs did not always finish the proof for the holding register mutant.
The run of commit e9951b8 caught 19 of 20 in control logic and left it as a
survivor. It only changes what the holding register keeps while it is empty,
and the next section shows that the register is never loaded from the pins,
so no test can kill it when the proof does not finish.

CORDIC holding register
-----------------------

No sequence at the pins brings an estimator job and a burst job to the CORDIC
in the same cycle, so the holding register is never loaded. ``hold_valid`` is
cleared by ``clk_reset`` and can only become one in a cycle where
``est_job_valid`` and ``burst_job_valid`` are both high, so we follow those two
flags. Edges are counted as in the specification, from edge 0, where the gate's
port register first holds it high, and *s* is the skip taken at edge 2.

Estimator jobs. The estimator leaves idle at edge 2, the first front-end edge,
counts *s* skip edges and 32 edges per window, and registers
``est_job_valid`` at edges 34+s (window 1) and 66+s (window 2). The wait, final
and done states issue no job, and the estimator returns to idle once
``acquire`` falls. A gate that falls at edge F can still have a job registered
at F+1, but only if F+1 is at most 66+s. A later ``ACQ`` write does not move
these edges, because the skip count is loaded only at edge 2.

Burst jobs. A burst ends only on a numbered bit, and a bit is numbered only
with a slicer valid. The slicer valids follow ``tracking`` by four edges, and
``tracking`` is set only by a load that is not aborted. The load is registered
at 84+s, ``tracking`` rises at 85+s and the first slicer valid is at 89+s. The
same load clears the servo's mark, bit count, pending bursts and sums at 85+s.
The address mark counts only once 24 bits have entered since the load, at
most two per edge. A mark on lane 1 completes at 100+s at the earliest and bit
0 follows on lane 0 at 101+s. A mark on lane 0 with bit 0 beside it on lane 1
completes at 101+s at the earliest. With ``BURST_OFFSET_A`` 0 and
``BURST_LENGTH`` 1 either way the first burst job is registered at 102+s, 36
edges after window 2's job. The burst registers only decide which bit ends a
burst, never how early a bit can be numbered, so no setting of ``BURST_AB``,
``BURST_CD`` or ``BURST_LENGTH``, written at any time, gets below this. The same
holds if the servo takes these settings once per gate.

Between gates. ``burst_job_valid`` is one only with a pending burst, and the
drain waits for pending bursts, the CORDIC stages and ``fmt_burst_valid``. A
burst job registered at edge j leaves stage 16 at j+16 and sets
``fmt_burst_valid`` at j+17, so the drain ends at j+19 at the earliest and the
next gate counts as first sampled high there. Its first estimator job is then
at j+53+s or later. In a read gate the servo branch is stopped, so the servo
keeps the mark and count of the last wedge, but it sees no bit until the next
servo gate, whose load clears it first. Only the served gate starts jobs, and
a gate that meets it is ignored until it falls.

Resets. With ``rst_n`` first sampled low at S and last at L, a burst job can
still be registered at S+4, and ``clk_reset`` then clears the estimator's job,
the CORDIC stages and holding register, the pending bursts and the servo from
S+5 to L+12. Every gate is blocked in reset, so the earliest gate to wake is
first high at L+13, and its first estimator job is at L+47+s, at least 43
edges after that burst job.

The argument takes ``scan_en`` low, as in functional use.

``make check-cordic`` tries these limits on the RTL. It plays eight random
sequences of 100,000 edges (``scripts/cordic_hold/``): servo wedges whose mark
falls at the load, gates that fall around a burst's last bit or around the
estimator's edges, the next gate raised at once, in the drain or later, gates
that meet, ``rst_n`` pulses of 1 to 13 edges, and ``ACQ``, ``BURST_AB``,
``BURST_CD`` and ``BURST_LENGTH`` written at any point, with skips from 0 to 255,
offsets from 0 to 4,095 and lengths from 0 to 255. A watcher bound into the top
fails the run on two jobs in one cycle or a full holding register, and the
check fails when a burst job comes less than 36 edges after an estimator job
or an estimator job less than 43 edges after a burst job.

==================================================  ==========  ===========
closest approach, in edges                          from RTL    seen
==================================================  ==========  ===========
burst job after window 2's job, one servo gate      36          36
estimator job after a burst job, across a drain     53          53
estimator job after a burst job, across ``rst_n``   43          47
==================================================  ==========  ===========

The first two figures were seen in the check at commit a0590bf (39 s, 3,102
estimator and 519 burst jobs, none meeting), and again in a longer run of the
same scripts with 40 sequences of 200,000 edges (``TRU_SEQUENCES=40
TRU_LINES=200000``, 31,781 estimator and 6,277 burst jobs, none meeting).
Neither came closer than 53 edges across ``rst_n``. The 47 edges of the third
row were seen once, in a run of 40 such sequences from a draft of the same
generator and watcher (33,040 estimator and 6,911 burst jobs, none meeting). The twelve bench runs, played once with a watcher of the
same kind bound in, show no meeting either. The check failed on two broken RTL copies kept outside
the repository. With an estimator job added in the done state the jobs met and
the holding register filled, and with one added in the final state the jobs
did not meet but came 20 edges apart, which the bound caught.

Limits
------

The ``freq_clamp`` clear is tried only against a clamp at the load, because a
loop clamp repeats while the loop pushes against the bound. ``STATUS`` is
read at one edge of each state and gate, not at the edges where the code
changes, and its served-gate bit is checked in idle only where a gate is
ignored. Gates that fall before
their load get no ``STATUS`` read. ``LOOP_FREQ`` is checked only against the
bounds. The estimator and a burst job cannot meet in the CORDIC (see CORDIC
holding register), so the path through the holding register is never run.
Bits of a register outside its defined fields are not checked.

Model tests
-----------

``python3 -m pytest model`` runs the model's own tests. They passed, 17 of 17
in 10 s, on the model that takes the skip and the burst settings at edge 2.
Both new tests fail on a copy of the model that reads the registers at every
edge, and on one that takes them at edge 3.

==========================================  =============================================
test                                        what must hold
==========================================  =============================================
test_phase_step_decays                      a +0.1 sample step settles again (DR-1)
test_loaded_position_within_a_32nd          loaded position within 1/32 sample (DR-3)
test_estimator_does_not_alias_at_10db       2,700 noisy estimates within 1% (DR-7)
test_cordic_against_atan2                   angle and magnitude against atan2
test_cordic_pipeline_latency_and_priority   16-edge latency, estimator job first
test_rounding_half_away_from_zero           rounding and saturation of a timed sample
test_interpolator_unity_and_saturation      unity taps, saturation, base clamp
test_mark_found_at_the_error_limit          three mismatches found, four missed
test_servo_without_bursts                   ``BURST_LENGTH`` 0 gives no burst job
test_gray_decoding                          Gray to binary
test_servo_track_id_and_bursts              track IDs, burst gains and phase steps
test_skip_taken_at_edge_2                   an ``ACQ`` write reaching the ``clk`` logic
                                            at edge 1 or 2 of a gate applies to it, one at
                                            edge 3, 4 or in window 1 only to the next gate
test_burst_settings_taken_at_edge_2         the same for each burst register, with the
                                            inside write in burst A
test_gate_high_after_reset_waits            a gate high at the last reset edge starts
                                            nothing until it falls and rises again, and
                                            one first high after it wakes as from idle
test_defaults_follow_their_derivation       coefficient table and mark distances
test_cases_are_current                      committed cases equal a fresh run
test_constants_match_package                sizes and reset values match the package
==========================================  =============================================

Checks beside the sign-off command
----------------------------------

Five short checks of our own cover what the sign-off command does not: scan
shift, the four-state reset, idle power, the SLVT share and the CORDIC holding
register, which the section of that name describes. ``make checks``
runs them from ``scripts/checks.mk``, on the placed netlists, or on the routed
ones with ``CHECK_STAGE=final``, which is what ``make signoff`` does. The CORDIC
check always runs on the RTL. The limits
stand in ``scripts/checks.mk`` as the specification gives them. A sixth check,
``scripts/check_floorplan.tcl``, holds the placed design to the floorplan and
scan targets in CI (``make check-asap7``, ``make check-sg13g2`` and
``make check-asap7_fast``). Its table holds each layout level to its own
outline, starting utilization, core aspect and placed-utilization ceiling, and
it reads the flow settings of the level with the files that they include.
``make check-asap7_compact`` runs it on the compact derivative.
``make port-skew-asap7_compact`` holds the derivative's port-register skew
(latest clock arrival less earliest, over the port registers of each clock) to
30 ps after the clock tree, on the wire estimates of its flow, and on the routed
layout with its extraction. Every check
fails when its netlist, case file or tool run is missing, and when a run ends
without its pass line.

.. list-table::
   :header-rows: 1
   :widths: 16 46 38

   * - Check
     - What it does
     - Limit
   * - Scan shift, ``check-scan-KIT``
     - Traces each chain back from ``scan_out[i]`` through the netlist, with the
       cells' Liberty functions, to get its length and polarity, and fails if a
       scan flop is in no chain. It then shifts a pseudo-random stream through
       all eight chains in the simulator with the kit's cell models and compares
       every bit that leaves, 256 bits past the longest chain.
     - Shift only, with zero-delay models, so it proves order and connection,
       not shift timing (the sign-off command's hold check covers that) and not
       capture.
   * - Four-state reset, ``check-reset``
     - Starts every flop unknown, holds both resets low for edges 1 to 8, and
       from edge 20 requires every ``det_*``, ``fmt_*`` and AXI output to be
       known at each falling ``clk`` edge, the clk outputs zero and the bus ready
       within 16 edges. It then plays the first 180 lines of ``workload`` as a
       read gate and compares the timed samples and the ``fmt_tracking`` edge
       with the model. On the RTL it also requires the sequencer, the enables,
       the valid flags, the sticky bits and the configuration to be known. It
       runs on the RTL and the netlist of each kit.
     - One sequence with both resets together. ``s_axi_rdata`` is judged only
       while ``rvalid`` is high and ``scan_out`` not at all. A netlist is
       judged at its ports only.
   * - Idle power, ``check-power-KIT``
     - Runs the testbench's ``workload`` and ``idle`` runs on the netlist (both
       must pass), records the activity of every net over the sustained read
       (``fmt_tracking`` high) and over the idle window, and reports the
       standard-cell power of each from the layout. Every net must take its
       activity from its own window. Fails when idle exceeds 18% (ASAP7) or
       14% (SG13G2) of read power.
     - Typical corner. On the placed netlist the parasitics are estimated from
       placement and there is no clock tree yet, so the figure counts only
       from the routed netlist.
   * - SLVT share, ``check-slvt``
     - Counts the ASAP7 cells of the synthesized and placed netlists (and the
       routed one with ``CHECK_STAGE=final``) by threshold voltage, with taps,
       fillers and decaps left out, and fails above 32% SLVT.
     - Counts cells, not area. ASAP7 only, since SG13G2 has one threshold.
   * - Floorplan, ``check-KIT``
     - Routing layers, the utilization setting and the starting utilization
       worked out from the floorplan's netlist cells (tap cells left out),
       within 1.5 points of the plan, keep-outs, every supply pin
       connected, pin sides by interface, pin and supply layers, eight chains
       from ``scan_in[i]`` to ``scan_out[i]`` each within one clock, every
       scan flop in a chain, root clock gates at the centre and a buffer tree
       on ``scan_en``.
     - Judges the placed design, before the tree and routing.

Each check was seen to fail on a bad input:

* Scan shift. Copies of an earlier placed ASAP7 netlist with one chain's input
  cut or left open failed the trace (3,670 of 3,790 scan flops in chains), and a copy
  with ``scan_en`` held low at one chain's flops failed the shift (chain 5,
  267 of 267 bits wrong).
* Reset. The first run on the placed netlists failed because ``s_axi_rdata``
  is unknown after reset. The check now judges it only while ``rvalid`` is
  high, since it has no reset and means nothing before a read. An RTL copy
  with the sequencer state's reset taken out failed at edge 20 on
  ``u_sequencer.state``.
* Idle power. With the read window's activity given to the idle window as
  well, idle came to 100% of read power and the check failed.
* SLVT share. A copy of the placed ASAP7 netlist with about half its cells
  swapped to SLVT gave 53.21% and failed (rerun for this document).
* Floorplan. It failed on a placed DEF with the VDD connection removed, and on
  the first SG13G2 placement, whose starting utilization was 62.1% against the
  planned 58%. The floorplan was then drawn at 58%.

The figures below come from two runs. Run A is ``make check-reset check-slvt
check-scan-asap7 check-scan-sg13g2``, made for this document at commit 2362e3e
on the placed netlists then in the build folder (24 s). Run B is the idle
power run on the placed netlists that came with the checks (commit ec79dac),
which was not repeated because it takes minutes. The floorplan check was not
run for this document. Run C is ``make checks CHECK_STAGE=final`` on the final
routed netlists of the build of commit de71a0d, which counts for the hand-off.

.. list-table::
   :header-rows: 1
   :widths: 24 46 12 18

   * - Check
     - Result
     - Limit
     - Run
   * - Reset, RTL and placed netlist, both kits
     - 4 of 4 pass. Reset ends at edge 20, bus ready at edge 21,
       ``fmt_tracking`` at edge 109, 131 timed samples matched, 668 edges
       checked for unknowns in each.
     - pass
     - A
   * - Scan shift, ASAP7
     - 3,770 scan flops in 8 chains of 468 to 474, all of the same polarity,
       257 to 263 bits compared per chain, none wrong
     - pass
     - A
   * - Scan shift, SG13G2
     - 3,770 scan flops in 8 chains of 468 to 474, all of the same polarity,
       none wrong
     - pass
     - A
   * - SLVT share, ASAP7
     - 1.28% synthesized (253 of 19,780 cells), 4.52% placed (927 of 20,519)
     - 32%
     - A
   * - Idle power, ASAP7
     - 6.50%: 0.2523 mW idle against 3.8831 mW read
     - 18%
     - B
   * - Idle power, SG13G2
     - 7.68%: 1.1926 mW idle against 15.5234 mW read
     - 14%
     - B
   * - Final netlists, both kits
     - reset 4 of 4 pass, every chain shifts on both kits (3,826 scan flops
       in chains of 468 to 485), SLVT 3.64% of the routed ASAP7 cells, idle
       6.17% of read on ASAP7 (0.4646 against 7.5263 mW) and 6.19% on SG13G2
       (2.0658 against 33.4002 mW) with extracted parasitics, and the CORDIC
       holding register check passes
     - as above
     - C

Read-back of the hand-off views
-------------------------------

``make views`` ends with ``scripts/readback/readback.py``, which OpenROAD runs in
a fresh session (``make readback-KIT`` runs it alone). It reads the LEF with
the kit's technology LEF, every Liberty view, the netlist and the routed DEF,
and exits 1 on any mismatch or on a file that is missing or can't be read. It
checks that:

* every port has the same name, direction and bus width in the LEF, the
  netlist and each Liberty view, and every pin of the LEF is where the routed
  database has it,
* the LEF has one power and one ground pin, and their shapes are exactly the
  vertical straps of the grid's top layer (``top_supply_layer`` in the
  limits) in the routed database,
* the obstructions cover the whole block on every routing layer that the
  block's wires, grid and cells use, and on no other,
* each Liberty view meets the port budgets of the limits at the ports that
  have an arc (setup at the inputs, clock-to-output at the outputs, counted
  from the registers' clock as the integration notes explain), and a port with
  a budget but no arc fails unless the sign-off configuration lists it as
  constant or unread, or holds it at a constant in functional use
  (``scan_en``),
* every mode in which the limits or the sign-off configuration budget a port
  is among the modes read back, so that no budget goes unjudged,
* the fast view meets the minimum of each port budget for hold (the hold
  constraint at the inputs, the minimum clock-to-output at the outputs, each
  counted from the registers' clock), read at every clock transition up to
  the one that the chip must deliver at the clock pins (60 ps on ASAP7,
  0.15 ns on SG13G2),
* the supply voltage rises and the worst clock-to-output falls from each
  corner's view to the next faster one, so no view is a copy of another,
* the SDC of each mode has the clock periods of the limits for that mode and
  holds ``scan_en`` low in ``func`` and high in ``shift``, and the SPEF is of
  ``tru`` and holds its nets.

``make readback-test-KIT`` runs it on copies of the views with one fault each,
written on the fly by ``scripts/readback/bad_inputs.py``, and passes only when
every copy fails with the message of its fault. The faults are a LEF
pin renamed, one VDD strap taken from the LEF, the obstruction of the third
metal layer taken out, an output turned into an input in the slow view, a bus
one bit narrower in the netlist, the slow view's time unit multiplied by ten,
the fast view replaced by a copy of the slow one, the shift SDC clocked at the
functional period, the shift SDC with ``scan_en`` held low, a SPEF of another
design, the shift mode left out of the read-back, a view missing, a view cut in half, 0.2 ns added to the hold arcs of
one ADC input in the fast view, and the fast view's clock-to-output of one
detector output cut to a quarter. On the build of commit 3fef028 all fourteen
copies failed as intended on both kits, and the read-back of the views of both
revisions passed on both. The fifteenth fault, the shift mode left out, came
with the speed grade, whose limits budget the scan ports in the functional
mode and the functional ports in shift.

The speed grade must also keep release 1.0's footprint. ``make views`` runs
``eco/compare_views.py --lef footprint`` on the grade's LEF against release
1.0's, and fails unless the size, the other macro statements and every pin
(name, direction, use, layer and shapes, and the order of the pins along each
edge) are equal. The obstructions may differ. ``make footprint-test`` runs the
comparison on copies of release 1.0's LEF with one fault each, written by
``eco/bad_footprints.py``: a pin moved along its edge, the block one micron
wider, two neighbouring pins swapped, a pin renamed, a pin on another layer,
an input turned into an output, one VDD strap taken out and a pin added. Each
must fail with its own message, and a copy without the M9 obstruction must
pass. On the layouts of commit ba2499a all fifteen faulty copies of the
read-back failed as intended on all five levels, the eight faulty LEFs failed
and the ninth copy passed. The read-back of the release and revision levels
passed, and so did the footprint of the grade, whose read-back failed on the
hold of one AXI input (integration notes, Speed grade 2).

Revision 1.1
------------

Revision 1.1 adds the clamp flag and the revision bit to ``EST_FREQ`` (see the
interface document). Its tests are written from that document, as the patch
``eco/tests.patch``, which ``make eco-src`` applies after ``eco/rtl.patch`` to the
copy in ``build/eco1/src``. The release testbench, model and cases stay as
they are.

The reference model keeps the estimate registers as the revision reads them,
so every ``EST`` line of the cases now gives the whole ``EST_FREQ`` word, and a
``DROPPED`` line gives an estimate whose load was dropped. The bench reads the
estimate registers after each such line as it does after each load, and every
``EST_FREQ`` read compares bits 25:0. The new case ``clamp_flag`` has seven
read gates with bounds written around each gate's own estimate, which the
generator takes from a first run of the model: one above and equal for
``FREQ_MIN``, one below and equal for ``FREQ_MAX``, crossed bounds below and
equal to the estimate, and last a clamped estimate whose gate is sampled low
one edge before the load. With crossed bounds ``LOOP_FREQ`` must read
``FREQ_MAX``. Several tests can share a run (``+test=idle,revision,flag_resets``),
since the sign-off command allows twelve runs. The runs of the revision's
levels read its cases with ``+case_dir=build/eco1/src/tests/cases``. The
``workload`` run keeps its plain name, which the power settings use, and
reads the release copy of its case, whose one ``EST`` line gives the same
estimate, unclamped.

The checks below were each seen to fail on a copy of the patched RTL with one
fault. The copies were kept outside the repository and run in the simulator
with all twelve runs of the revision's bench. Every run passed on the patched
RTL itself, in the simulator and in the sign-off command's bench check.

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - Check (run)
     - What it covers
     - Fault it was seen to catch
   * - ``EST_FREQ`` after reset (every run) and after each ``rst_n`` of
       ``resets``
     - bit 25 reads one, bit 24 zero, from the first read
     - bit 25 zero (all twelve runs)
   * - Estimates of the cases (``servo_p05``, ``servo_p30``,
       ``range_low_snr,clamp_flag``)
     - the flag of every estimate: clamped at ``FREQ_MIN`` and at
       ``FREQ_MAX``, not clamped at a bound, crossed bounds both ways, and
       an estimate with no clamp after a clamped one
     - flag never set (also caught by ``revision``)
   * - Dropped loads (``clamp_flag``, ``drain``)
     - the estimate registers after a load dropped because the gate was
       sampled low one edge before it, with the flag set in ``clamp_flag``
       after an unclamped estimate
     - flag written only when the load is not dropped
   * - Held reads (``clamp_flag``)
     - with the flag set, reads of ``ID``, ``EST_PHASE`` and ``EST_POS`` held
       with ``rready`` low for eight ``aclk`` edges while the master drives
       0x04C, first with ``arvalid`` low and then high. The held data must
       not change, and the early read of ``EST_FREQ`` is taken at the next
       ready pulse with the flag (review finding ECO-1)
     - flag and revision bit merged from the address port register without
       the accepted read (``ID`` changed to 0x57525531 two slots on)
   * - ``flag_resets``
     - the flag read in idle, with the front-end branch stopped, ``aresetn``
       alone while a read of ``EST_FREQ`` waits for ``rready``, once while
       tracking and once in idle, and ``rst_n`` alone likewise in idle. The
       held read must keep its data through ``rst_n``, the pending read is
       dropped by ``aresetn``, and a read held from inside each reset must be
       taken at the first ready pulse, with the flag kept after ``aresetn``
       and cleared after ``rst_n``
     - flag reset by ``aresetn`` (seen only while tracking, since the flag's
       branch clock is stopped in idle), flag not reset by ``rst_n`` alone
   * - ``revision``
     - ``EST_FREQ`` after reset and after a clamped estimate, and bits 25:24
       of seven other registers and an unlisted address with the flag set.
       ``+revision=1.0`` expects release 1.0, where both bits read zero
     - run by ``make eco-release-revision`` on the release RTL, it passes,
       and with ``ECO_REVISION=1.1`` it fails at the first ``EST_FREQ`` read
       (review finding ECO-4)

``make function-asap7-eco1`` and ``make function-sg13g2-eco1`` (lock, design,
bench, coverage and mutants on the patched copy, ``THREADS=4``, one after the
other) both passed on the patch of this section:

==========================  ==========================  ==========================
check                       ``tru_asap7_eco1``          ``tru_sg13g2_eco1``
==========================  ==========================  ==========================
bench                       12 runs pass, 324 s         12 runs pass, 332 s
coverage, lines             98.8% (651 of 659)          98.8% (651 of 659)
coverage, branches          99.0% (312 of 315)          99.0% (312 of 315)
mutants, all                29 of 30 (bar 85%)          29 of 30 (bar 85%)
mutants, control            20 of 20 (bar 70%)          20 of 20 (bar 70%)
whole run                   394 s                       397 s
==========================  ==========================  ==========================

The one survivor on both kits holds ``~burst_empty`` at one in the
first-bit term of burst A (``tru_servo.sv``, ``g_burst[0].in1``). It only
matters for a wedge that took ``BURST_LENGTH`` 0 and ``BURST_OFFSET_A`` 0 and
has a bit on lane 1 in the cycle of its mark, which is the third wedge of
``servo_p30``. Burst A then takes that bit into its I sum, and from there on
the sums of the two designs differ. No test can show it with ``scan_en`` low.
The sum leaves the servo only as a burst job, a job needs the end of a burst,
and a length of 0 never ends one. A later servo gate takes a new length at edge
2, but its servo sees no bit before the load clears the sums, because the
slicer valids follow ``tracking`` and the load that sets ``tracking`` reaches
the servo at the same edge. A read gate stops the servo branch, ``rst_n``
clears the sums, and no register, sticky bit or status field reads them. On
the release levels the sign-off command set the same mutant aside in a CI run
(30 of 30 caught), but on the revision's copy its analysis did not reach that
verdict, and a level built from the same RTL at another clock can draw it
again.

So we prove it instead. ``make check-burst-mutant`` (``scripts/mutant_proof/``)
copies ``tru_servo.sv`` from ``build/eco1/src`` with that one line changed, as
module ``tru_servo_mutant``, and binds the copy beside the block's own servo on
the same inputs. The miter asserts that the twelve outputs of the two servos
agree at every edge. If they do, the rest of the block sees the same values in
both designs, so every pin agrees as well. The block powers up in any state,
with the two servos alike, both resets are held for the first four edges, and
every input is free after that, with ``scan_en`` low. The assertions count from
edge 10, when ``clk_reset`` has cleared the ``clk`` registers. The estimator,
the CORDIC, the register file and coefficient table, the slicer's samples and
decisions, the loop's clamp flag and its choice of lane 1 are replaced by free
values. A free value only adds behaviour, so what holds for this model holds
for the block. Seven invariants make the miter inductive: the two servos hold
the same registers but burst A's I sum, the sums differ only while no job of
burst A can follow, a servo without a mark holds no pending burst, and four
facts of the sequencer and the front end. The proof is a base case of 12 edges
(ABC's ``bmc3``) and an induction of 11 (Yices), both run by SymbiYosys. The
equivalence checker gave no verdict on this question (``tools/README.rst``).

The check runs the same proof on two mutants of the same term that change the
burst results. Each must fail it, and a search of the miter alone over 60 edges
must find the servo outputs apart, or the check fails. It also fails on a
task that runs out of its 900 s.

=======================================  ====================  ==========================
mutant in burst A's first-bit term       base case, induction  search of the miter
=======================================  ====================  ==========================
``~burst_empty`` held at one (survivor)  pass (27 s, 14 s)     not run
``gate_offset[0] == 0`` held at one      pass, fail            apart at edge 37 (40 s)
``~burst_empty`` held at zero            pass, fail            apart at edge 36 (28 s)
=======================================  ====================  ==========================

The run at commit 8eec1f1 printed ``BURST MUTANT PASS (survivor proved, offset
differs at edge 37, empty differs at edge 36)`` after 3 min 3 s on one core.
Both failing mutants reach the pins, as RTL copies with them show in the
simulator. The bench catches the offset one in ``servo_p05`` and ``servo_p20``
(burst A at edge 244 of ``servo_p05`` gives mag 0x0920 where 0x0926 is
expected). The one held at zero passed all twelve runs, because no case had a
wedge that takes burst A at offset 0 with a nonzero length and finds bit 0 on
lane 1 at its mark. The case ``burst_at_mark`` now has one. Its single servo
wedge at +1.0% takes ``BURST_OFFSET_A`` 0 and ``BURST_LENGTH`` 64, and the
generator places it so that the mark completes on lane 0 with bit 0 on lane 1.
It shares the run of ``servo_p30`` (``+test=servo_p30,burst_at_mark``), and
the bench clears the sticky bits between the two cases. On an RTL copy with
the mutant held at zero the run fails at burst A (mag 0x04ab at edge 229 of
``burst_at_mark`` where 0x0481 is expected), and on the revision RTL it
passes. The offset mutant passes the new case, whose offset is 0, and still
fails ``servo_p05``. With the new case ``make function-asap7-eco1`` passed its
twelve runs, and the sign-off command still counts the survivor (29 of 30,
above the 85% bar). The proof does not cover ``scan_en`` high, where the RTL
opens the servo branch's clock in a read gate while the netlist shifts its
chains instead.

In the release 1.2 run every level's general draw left this survivor, the
release levels' too, whose draws in release 1.1 had set it aside. On
``tru_sg13g2_eco1`` that run also left ``load_clamp`` out of the drain
condition as a survivor (28 of 30). It is the mutant of the section on
mutants above that no input can show, since ``load_clamp`` is never high
without ``load`` in the same OR, and the command's proof of it did not finish
in that draw.

No mutant was drawn in the new logic, which the faulty copies above cover
instead.

Speed grade 2
-------------

The ASAP7 grade at 833 ps (level ``tru_asap7_fast``) is a new layout in
``build/asap7_fast`` with revision 1.1's RTL and testbench, read since release
1.3 from the grade's own copy ``build/grade2/src``, which adds the unit clock
gates and their tests. ``make checks CHECK_STAGE=fast`` runs our own checks on its
routed netlist, ASAP7 only, with the clock period (0.833 ns) and the functional
constraints taken from ``designs/tru_asap7_fast.json``. The reset and CORDIC
checks run on the revision's RTL as well, and the SLVT share is counted on the
grade's synthesized and routed netlists. The limits are those of the release.
The place, final and eco1 stages run the same commands as before.

Its spare flops are scan flops in the chains, so that a later metal-only change
that takes one keeps full scan. At this stage the scan trace holds every spare
flop (``spare_*``) to five rules, and fails on any spare flop that breaks one:

* it is a scan flop in a complete chain, and every flop of that chain is
  clocked from ``clk``,
* its own clock comes from ``clk``, through clock gates and buffers,
* its scan enable reaches ``scan_en`` through buffers and inverters without
  inversion, and its scan input is not on a tie,
* every other input (the data pin) is on a tie cell,
* every clear or preset pin is on a tie at the level that holds it inactive.

The trace takes the clear and preset pins and their active level from the
register group of the flop's Liberty view, not from pin names. The SG13G2 scan
flop has ``clear : "RESET_B'"``, an active-low clear, so its ``RESET_B`` needs
a tie-high. ASAP7's ``SDFHx1`` has neither pin, so the fifth rule adds nothing
on the ASAP7 levels.

The trace lists each spare flop with its chain and its position counted from
``scan_in``, and the number of spare flops in each chain, which the chain's
length includes. ``make check-spares-test CHECK_STAGE=fast`` runs the scan check
on six copies of the grade's netlist, each with one spare flop broken, and
passes only when every copy fails with the message of its fault and a copy
left unaltered passes. The faults are
the scan input moved to the flop's tie, the scan enable moved to the tie, the
flop taken out of its chain with its scan input tied, a plain flop in its
place, its clock taken from ``aclk``, and its data pin on a chain net. Release
1.0's routed netlist fails the same rules on all 24 of its spare flops, which
are plain flops on no chain.

``make power-corners-asap7_fast`` gives read power at SS, TT and FF over the
grade's own power window in ``signoff/tru_asap7_fast.toml`` (1,330 to 11,070
ns of ``test=workload``). It fails unless the workload passes on the netlist at
0.833 ns and tracking covers the window. At 833 ps tracking runs from 1,220.8
to 11,152.6 ns, so the release's window of 1,500 to 12,500 ns would end well
past it. ``make power-window-test-asap7_fast`` runs the same target with the
window moved 200 ns earlier and 200 ns later, and passes only when both runs
fail on the window.

The figures below come from the build of the grade's final layout at commit
2c35d22, with every run listed here passing.

.. list-table::
   :header-rows: 1
   :widths: 26 56 18

   * - Check
     - Result
     - Limit
   * - Reset, revision RTL and routed netlist
     - 2 of 2 pass at 0.833 ns, ``fmt_tracking`` at edge 109, 131 timed
       samples matched
     - pass
   * - SLVT share
     - 2.35% synthesized (490 of 20,831 cells), 11.85% routed (2,812 of
       23,723)
     - 32%
   * - Scan shift
     - 3,851 scan flops in 8 chains of 468 to 490, every bit shifted out
       correct. The 24 spare flops sit in the five ``clk`` chains: 4 in
       chain 0, 4 in chain 1, 8 in chain 2, 2 in chain 3 and 6 in chain 4
     - pass
   * - Idle power, typical corner
     - 6.43%: 0.557 mW idle against 8.661 mW read
     - 18%
   * - CORDIC holding register
     - pass, closest 36 and 53 edges
     - 36, 43
   * - Spare-flop faults
     - 6 of 6 copies fail for their fault
     - all
   * - Power window moved by 200 ns
     - 2 of 2 runs fail on the window
     - all

======  ==========  ===========  ==========  ==========
corner  internal    switching    leakage     total
======  ==========  ===========  ==========  ==========
SS      4.883 mW    2.271 mW     493.3 uW    7.647 mW
TT      5.632 mW    2.962 mW     63.9 uW     8.658 mW
FF      7.294 mW    3.889 mW     38.0 uW     11.221 mW
======  ==========  ===========  ==========  ==========

The spare-flop rules check connections, and the level only of the ties on a
clear or preset. They do not check which branch of the ``clk`` tree a spare
flop hangs on, the polarity of its data pin's tie, or that the flop is marked
dont-touch, which the netlist does not carry. The idle check
still judges idle against the whole tracking window at the typical corner, not
against the sign-off window.

Unit clock gates
~~~~~~~~~~~~~~~~

Release 1.3 of the grade gives the CORDIC and the preamble estimator a clock
gate each below the front-end branch (``grade2/rtl.patch``). Assertions in
both units check each enable on the free clock, and since the bench does not
reach inside the block they are its only direct view of the enables. The
bench therefore drives the cases in which a gate has to close and open again
at short notice, and compares the pins with the model as every other run
does. The tests are in ``grade2/tests.patch``, which ``make grade-src``
applies after the RTL patch, and they share four of the twelve runs:

==================================  ==========================================================
run                                 what the new test does
==================================  ==========================================================
``servo_p05,burst_after_estimate``  Two wedges whose mark completes on the 24th bit after the
                                    load, on lane 1 and on lane 0 with bit 0 on lane 1. With
                                    ``BURST_OFFSET_A`` 0 and ``BURST_LENGTH`` 1, burst A's job
                                    comes 36 edges after window 2's job, and B to D follow
                                    while it is in the CORDIC. The bench checks from the case
                                    that each wedge's first result is 34 edges after its load.
``drain,gate_after_gate``           Read gates that fall while tracking, in window 1, with
                                    window 1's job registered at F + 1 and in the CORDIC, the
                                    same for window 2, with the load registered at F + 1, and
                                    one edge before the load. Each next gate is sampled high at
                                    F + 1, so it wakes at the edge the drain ends.
``both_gates,servo_after_read``     A servo wedge first sampled high at F + 1 after a tracking
                                    read gate, the closest that the sequencer serves (the model
                                    ignores a wedge sampled high at F), then a read gate at
                                    F + 1 after the wedge falls with burst D's job in the drain.
``servo_p20,gate_resets``           ``rst_n`` five times in ``servo_p20``: tracking after the
                                    track ID (both unit gates closed), window 1's job in the
                                    CORDIC while window 2 accumulates, window 2's job in the
                                    CORDIC (both open), burst C's job in the CORDIC while
                                    tracking and burst D's in the drain (CORDIC open, estimator
                                    done or idle). The points put reset edge S + 5 in the
                                    middle of the job. After each the case is played again
                                    with its gate first sampled high at L + 13, and ``STATUS``,
                                    ``STICKY``, the estimate, ``LOOP_FREQ`` and ``TRACK_ID``
                                    must read their reset values before that gate writes them.
==================================  ==========================================================

The first cycle after an estimate leaves the CORDIC cannot be reached from the
pins. Window 2's job is registered at 66 + s and is in stage 16 after edge
82 + s, so edge 83 + s, at which the estimator takes its angle, is the last
that the gate must pass for it. A burst job entering in the next cycle would be
in stage 1 at 84 + s, registered at 83 + s, 17 edges after window 2's job. The
earliest burst job is registered at 102 + s (CORDIC holding register, above),
36 edges after window 2's job, and is in stage 1 at 103 + s. The CORDIC's gate
is therefore closed for at least the 19 edges from 84 + s to 102 + s, and
``burst_after_estimate`` brings both wedges to that closest approach.

``gate_after_gate`` found a gap in the model. Its drain waited for the CORDIC
but not for the estimator's job or load, so a gate that falls at F with a job
or the load registered at F + 1 ended its drain at F + 2 in the model, while
the specification (Drain and gate rules) and the RTL end it at F + 19, once
the job has left the CORDIC, or at F + 3 after the load. The model now counts
both as busy, first in the grade's copy and since then in ``model/`` itself,
from which the revision's and the grade's copies take it. The model test
``test_drain_waits_for_estimator_job_and_load`` fails on the model without the
change. It stays in ``grade2/tests.patch`` and runs on the grade's copy alone,
because revision 1.1's test patch appends its own tests at the end of the same
file and would no longer apply if the test were added there.

No committed case reaches the gap. The one gate that rises inside a drain
follows a servo wedge, and every other gate rises well after the drain before
it has ended. We checked this by writing every case of the changed model into
an empty folder (``python3 model/gen_cases.py --root DIR``) and comparing it
with ``diff -r``. All 54 files of the ten cases equal those in ``tests/cases``
byte for byte, and the 65 files that the revision's copy of the model writes
equal its own cases. ``test_cases_are_current`` makes the same comparison in
``make test-model`` and fails on a case file altered by one character. The
grade's source copy is byte for byte what it was before the change.

Each enable term was then left out in turn, and each enable held at one, in
copies of ``build/grade2/src`` kept outside the repository, with two more
faults that a term could plausibly take. All twelve runs were played on every
copy, once as built and once with the assertions switched off
(``+verilator+noassert``), so that the table shows what the pins alone see.
The new tests were also played alone on every copy.

==========================================  ==================  ============================================
fault                                       runs failing        with the assertions off, and the new tests
==========================================  ==================  ============================================
CORDIC, ``est_job_valid`` left out          12 (assertion)      12, window 1's job never enters, so no load;
                                                                all four new tests
CORDIC, ``burst_job_valid`` left out        8 (assertion)       the same 8, burst A missing (edge 139 of
                                                                ``burst_after_estimate``); new tests but
                                                                ``gate_after_gate``
CORDIC, ``hold_valid`` left out             none                none, equivalent (miss, below)
CORDIC, stage valids left out               12 (assertion)      12, no load; all four new tests
CORDIC, ``clk_reset`` left out              none                none, equivalent (miss, below)
CORDIC, enable held at one                  12 (assertion)      none
CORDIC, stage 16's valid left out           12 (assertion)      12, a result pulse held or a drain that never
                                                                ends; all four new tests
estimator, ``clk_reset`` left out           3 (assertion)       ``gate_resets`` (``EST_PHASE`` 0x6947b9d0
                                                                after ``rst_n`` with burst D in the drain)
                                                                and ``flag_resets`` (``EST_FREQ`` kept)
estimator, ``est_job_valid`` left out       none                none, equivalent (miss, below)
estimator, ``load`` left out                12 (assertion)      11, ``load`` never clears and the first timed
                                                                samples differ; all four new tests
estimator, acquire high and not DONE        12 (assertion)      12; all four new tests
left out
estimator, acquire low and not IDLE left    12 (assertion)      9, each run that compares a second gate with
out (PR-1)                                                      the model; all four new tests, for example
                                                                ``STATUS`` 0x13 for 0x12 in the second wedge
                                                                of ``burst_after_estimate``
estimator, enable held at one               12 (assertion)      none
estimator, return to IDLE from DONE only    3 (assertion)       ``drain``, ``resets``, ``clears``; of the new
                                                                tests ``gate_after_gate`` alone (a load at
                                                                edge 365 that the model does not have, after
                                                                the aborts)
==========================================  ==================  ============================================

The estimator's ``clk_reset`` term is seen at the pins only when ``rst_n``
comes with the estimator idle. In tracking the sequencer drops ``acquire`` at
S + 5 and the unit opens one edge later through its acquire-low term, which
no read can tell apart, so the existing ``resets`` run shows it only through
the assertion. An enable held at one changes power alone and is seen only by
the assertions, which fail in every run.

Three faults were caught by nothing, and no test can catch them, because each
term is covered by another one:

* CORDIC ``hold_valid``: the holding register fills only in the cycle after an
  estimator job and a burst job meet, and then stage 1 holds the estimator's
  job, so the stage valids keep the gate open. No pin sequence fills it
  anyway (CORDIC holding register, above).
* CORDIC ``clk_reset``: the stage valids and ``hold_valid`` are the unit's
  only registers with a reset, and whenever one of them is set the gate is
  already open for it.
* Estimator ``est_job_valid``: the job is registered as the state moves to
  WINDOW2 or WAIT and cleared at the next edge, and in those states the state
  terms open the gate whether ``acquire`` is high or low. An abort or a reset
  clears the job and the state at the same edge.

The bench's check that a result pulse lasts one cycle cannot tell two burst
results on consecutive edges, which the specification allows for bursts that
end in one cycle, from one long pulse. ``burst_after_estimate`` therefore
keeps its bursts four bits apart (offsets 0, 4, 8 and 12).

Each check of the new tests was seen to fail on a bad input. The spacing check
failed on a copy of the case with burst A at bit 2, and the reset values on
the RTL copy without the estimator's ``clk_reset`` term (above). A copy of
the bench that expected the wake four edges late failed the ``STATUS`` read
after the reset. Copies that reset the block 3 edges after a load, kept the
bus busy with reads of ``ID``, or read twelve registers more after the reset
failed the guards that keep each reset clear of the estimate reads and the
bus, and the reset reads ahead of the next estimate.

``make function-asap7_fast THREADS=4`` passed with the new tests:

========================  ========================  ========================
check                     before                    with the new tests
========================  ========================  ========================
bench                     12 runs pass, 420 s       12 runs pass, 586 s
simulation, all runs      0.90 s                    1.25 s (limit 40 s)
coverage, lines           98.8% (654 of 662)        98.8% (654 of 662)
coverage, branches        99.1% (314 of 317)        99.1% (314 of 317)
mutants, all              29 of 30 (bar 26)         29 of 30 (bar 26)
mutants, control          20 of 20 (bar 14)         20 of 20 (bar 14)
whole run                 8 min 16 s                11 min 2 s
========================  ========================  ========================

The run before the tests used three threads and the one after four, on a
shared machine that was busier for the second, so their times compare only
roughly.

The bench alone (``make bench-asap7_fast``) took 141 s before and 159 s after,
and the workload figures stay at 1.9607 timed samples a cycle, a handoff of 20
cycles and a wake of 2. The one surviving mutant is the one of burst A's
first-bit term that ``make check-burst-mutant`` proves to reach no output
(Revision 1.1, above), so no test was added for it. One mutant of the draw falls
on the new enables, the CORDIC's entry and stage terms stuck at zero, and
``servo_p20`` catches it as before.

Gate assertions
^^^^^^^^^^^^^^^

The gates' enables are checked inside the RTL, because the bench may not
reach into the block. ``grade2/rtl.patch`` gives each unit two assertions,
sampled on the unit's free clock (``clk_fe``) with ``scan_en`` low, and the
simulator fails a run on either:

==========================  ================================================================
assertion                   holds that
==========================  ================================================================
``gate_passes_work``        the CORDIC's gate is open on every edge at which a job is at the
                            entry, in a stage or held, or a reset clears one
``gate_closes_idle``        the CORDIC's gate is closed on every edge with the unit empty and
                            no reset
``gate_passes_changes``     the estimator's gate is open on every edge at which a register
                            that is read later would change: its state, the skip count in
                            SKIP, the sums in a window, a window angle, the job and load
                            flags, or a status register under reset
``gate_closes_finished``    the estimator's gate is closed on every edge with the estimate
                            handed over (DONE while ``acquire`` is high) or the unit back in
                            IDLE between gates, and no job, load or reset in flight
==========================  ================================================================

The first of each pair is written from what the unit's registers do (the
estimator's from its next state), apart from the enable's own logic, so a
dropped term fails it on the first edge that needs the term. The second fails an enable held at one during tracking. Yosys
reads no assertion, so they draw no mutants and cost no cells. Every bench run
of ``tru_asap7_fast`` passes with them on, on the grade's RTL. The gate-level
runs have no assertions and rest on the ports, which behave exactly as in
revision 1.1.

Scan shift passes through both levels of gating, since the unit gates' test
enables are on ``scan_en``: ``make checks CHECK_STAGE=fast`` traced all 3,851
scan flops in their 8 chains, the 24 spare flops among them, and shifted
through every chain on the routed netlist of commit 232a8ef. The release 1.3
run of the sign-off command passed the bench with the new tests, gatesim,
coverage (98.8% of lines, 99.1% of branches) and mutants (29 of 30, 20 of 20
in control logic; the survivor is the revision's ``~burst_empty`` mutant) on
``tru_asap7_fast`` (``runs/release_1.3.rst``).

Compact derivative
------------------

The compact derivative (level ``tru_asap7_compact``) is a new ASAP7 layout at
941 ps whose design description lists the grade's files, ``build/grade2/src``,
unchanged: the same RTL, testbench, model and cases, byte for byte, with no
patch of its own. Only the clock differs, so the sign-off command runs the
twelve bench runs at 0.941 ns on the RTL (``bench``) and on the derivative's
synthesized and routed netlists (``gatesim``), with coverage and mutants on the
same RTL. The full sign-off run of the kept layout (commit a18edeb) passed all
three, with 1.9607 timed samples a cycle, a handoff of 20 cycles and a wake of
2, 98.8% of lines and 99.1% of branches, and 29 of 30 mutants (20 of 20 in
control logic, the survivor the revision's ``~burst_empty``).

CI relies on that sameness. It runs the grade's bench, coverage and mutants
(at 833 ps) and takes the derivative through global placement, equivalence
with the grade's RTL, early sign-off and its floorplan check, but not through
the bench at 941 ps, which ``make signoff`` runs.

``make checks CHECK_STAGE=compact`` runs our own checks on the derivative's
routed netlist as on the grade's, with its clock and constraints from
``designs/tru_asap7_compact.json``: scan trace and shift with the spare-flop
rules, four-state reset, idle power, SLVT share (at most 6%) and the CORDIC
holding register. On the kept layout all passed: 3,851 scan flops in 8 chains
with the 24 spare flops in the ``clk`` chains, idle at 8.46% of read power and
SLVT at 0.81% of the final cells. ``make check-spares-test
CHECK_STAGE=compact`` failed all six broken copies of its netlist, each for its
own fault.

The derivative's bounds are scripts of ours, each of which fails over its
bound: ``make hold-buffers-asap7_compact`` (at most 700, none on a path under
50 ps of setup), ``make path-classes PATH_CLASS_LEVEL=asap7_compact
PATH_CLASS_SDC=constraints/asap7/func.sdc`` (every class at +10 ps of setup at
SS and met hold at FF), ``make power-corners-asap7_compact`` (leakage at SS at
most 400 uW) and ``make port-skew-asap7_compact`` (port-register skew at most
30 ps after the tree and routed). ``make signoff`` runs them all. The hold
buffer report failed on attempt 1's layout (28 buffers on such paths), and the
skew report with a bound of 1 ps.

The congestion map of the derivative's global route (``make
congestion-map-asap7_compact``) reads capacity and usage per gcell edge from
the router's own grid and fails unless the gcells over capacity on it are
exactly those of the router's last congestion report of the stage, and unless
the guides fit in each edge's usage beside the layer adjustment of the flow.
On the kept layout both held (25 gcells). ``make
congestion-map-test-asap7_compact`` failed all twelve faulty copies of its
inputs, each for its own fault. ``make congestion-map-sg13g2_lp`` is the same
map for the SG13G2 tester build. On its kept layout (commit 843b291) it held
too: the router reported 43 gcells over capacity, and the map reads them at
1.06 to 1.13 and no other gcell over 1.0 (run record "Tester build, attempt
3").

``make check-asap7_compact`` holds the derivative to its own outline (94.986 by
49.95 um), starting utilization (68.9%, within 1.5 points), core aspect
(1.99:1) and a placed utilization of at most 81%, with the pin sides, chains
and layers of every level. Run with the derivative's figures on release 1.0's
placement it failed on the die, the utilization and the aspect, and on a copy
with a wider die on the die alone.

SG13G2 tester build
-------------------

The tester build (level ``tru_sg13g2_lp``) lays the grade's sources,
``build/grade2/src``, out on SG13G2 at 5.71 ns in release 1.0's SG13G2
footprint. Its design description lists the grade's files unchanged, with the
SG13G2 clock gate wrapper, so the sign-off command runs the twelve bench runs
at 5.71 ns on the grade's RTL (``bench``) and on the tester build's synthesized
and routed netlists (``gatesim``), with coverage and mutants on the same RTL.

CI relies on that sameness as for the compact derivative. It runs the grade's
bench, coverage and mutants (at 833 ps) and takes the tester build through
global placement, equivalence with the grade's RTL, early sign-off on the
placed layout and its floorplan check, but not through the bench at 5.71 ns,
which ``make signoff`` runs. Its job ends first of CI's six (174 s alone on
commit 6b4b95a), and CI took 1,299 s with it and 1,323 s without it (run
record "Release 1.5"), so the early run keeps the placed layout rather than
the synthesized netlist.

``make checks CHECK_STAGE=lp`` runs our own checks on its routed
netlist, SG13G2 only, with the clock and constraints of
``designs/tru_sg13g2_lp.json``: the scan trace and shift with the spare-flop
rules, the four-state reset on the grade's RTL and the routed netlist, idle
power against 14% of read power, and the CORDIC holding register on the grade's
RTL with the SG13G2 clock gate. The SLVT share is not run, because SG13G2 has a
single threshold voltage.

Its spare cells include two scan flops (``sg13g2_sdfrbpq_1``) in each of the 24
clusters, 48 in all, hung on the front-end clock gate's branch and stitched
into the ``clk`` chains with the rest. Every SG13G2 flop has an active-low
asynchronous clear, ``RESET_B``. A spare flop with its clear tied low would sit
in reset with Q at zero and break its chain, so the flow gives each spare
flop's ``RESET_B`` a tie-high cell of its own, while ``D`` stays on the flop's
tie-low. The fifth spare-flop rule (Speed grade 2) holds the netlist to that.
Before the rule, a copy of the routed netlist with one spare flop's ``RESET_B``
moved to its tie-low passed the trace, and only the shift caught it (chain 0,
125 of 257 bits wrong). On the grade's routed netlist, built at commit 29f21af,
the trace printed the same lines with and without the rule, and ``make
check-spares-test CHECK_STAGE=fast`` passed with its unaltered copy (24 of 24
spare flops in chains) and its six broken copies.

``make check-spares-test CHECK_STAGE=lp`` runs the faults test on the tester
build's netlist with the kit's scan pins (``SCD``, ``SCE``, ``Q``) and the
level's own tie cells. The flop it breaks is ``spare_0_0_sdfrbpq_1_0`` in
chain 0. Besides the six faults of the grade, a flop with a clear on a tie-high
gets two more: the clear moved to the flop's tie-low and the clear on a chain
net. Each copy failed the trace with its own message:

================================  ====================================================================
copy                              message of the scan trace for ``spare_0_0_sdfrbpq_1_0``
================================  ====================================================================
unaltered                         none, passes (48 of 48 spare flops in chains, every chain shifts)
scan input on the tie             ``SCD on a tie; in chain 0, which is broken``
scan enable on the tie            ``SCE on tie spare_0_0_sdfrbpq_1_0_tie, not scan_en``
taken out of its chain            ``SCD on a tie; in no chain``
plain flop in its place           ``(sg13g2_dfrbpq_1) is not a scan flop``
clock from ``aclk``               ``clocked from aclk, not clk; in chain 0, which is clocked from
                                  clk, aclk``
data pin on a chain net           ``D on spare_0_0_sdfrbpq_1_1 (sg13g2_sdfrbpq_1), not on a tie``
``RESET_B`` on the tie-low        ``RESET_B on tie spare_0_0_sdfrbpq_1_0_tie at 0, not at its
                                  inactive level 1 (clear RESET_B')``
``RESET_B`` on a chain net        ``RESET_B on spare_0_0_sdfrbpq_1_1 (sg13g2_sdfrbpq_1), not on a
                                  tie``
================================  ====================================================================

The figures below come from ``make checks CHECK_STAGE=lp`` in the release 1.5
run, on the routed netlist of the kept layout (commit 843b291, which the
release build reproduced byte for byte in DEF), and from ``make
check-spares-test CHECK_STAGE=lp`` on the same build (run record "Release
1.5"). Every run listed here passed. Before the layout was kept, the same
checks had passed on attempt 1's netlist (commit 29f21af), with the spare
flops 5, 10, 5, 24 and 4 to the ``clk`` chains and idle at 8.88%.

.. list-table::
   :header-rows: 1
   :widths: 26 56 18

   * - Check
     - Result
     - Limit
   * - Scan shift
     - 3,875 scan flops in 8 chains (four of 495, one of 491 and three of
       468), all of the same polarity, every bit shifted out correct. The 48
       spare flops sit in the five ``clk`` chains: 6 in chain 0, 11 in chain
       1, 6 in chain 2, 20 in chain 3 and 5 in chain 4, each with ``RESET_B``
       on its tie-high at 1
     - pass
   * - Reset, grade RTL and routed netlist
     - 2 of 2 pass at 5.71 ns, reset ends at edge 20, bus ready at edge 21,
       ``fmt_tracking`` at edge 109, 131 timed samples matched
     - pass
   * - Idle power, typical corner, extracted parasitics
     - 9.31%: 2.0913 mW idle against 22.4680 mW read
     - 14%
   * - CORDIC holding register
     - pass, 8 sequences, closest 36 and 53 edges
     - 36, 43
   * - Spare-flop faults
     - the unaltered copy passes, 8 of 8 broken copies fail for their fault
     - all

The spare-flop rules do not judge the spare gates, whose inputs are all on
tie-lows and which sit on no chain.

``make check-sg13g2_lp``, the floorplan check, holds the tester build to
release 1.0's SG13G2 outline (1,089.63 by 733.125 um), starting utilization
(58%, within 1.5 points) and placed-utilization ceiling, with the pin sides,
chains and layers of every level, and adds a rule of this level's own: each
unit clock gate must stand within 1% of the core's width and height of the
centroid of the registers it clocks. On attempt 1's placement (commit
29f21af) the rule failed twice, on the CORDIC's gate 18.6 um and the
estimator's 11.7 um from their centroids against 10.7 um (run record "Tester
build, attempt 1"), which is its bad input; from attempt 2 on it passed.

``make abstract-sg13g2_lp`` (in ``make views``) compares the tester build's
LEF with release 1.0's SG13G2 LEF: every statement must be equal byte for byte
but the pins' antenna statements, which the LEF writer takes from the routing
inside (design review, TB-3). The comparison is ours; the sign-off command's
footprint comparison is not used for it. ``make abstract-test-sg13g2_lp`` runs
it on three copies of the tester build's views: the unaltered copy passes, and
a copy with one pin moved and one with one obstruction dropped each fail for
their fault. The LEF is not byte-equal to release 1.0's, which stays open.
