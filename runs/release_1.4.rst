Release 1.4
===========

Release 1.4 of ``tru`` is commit 710fc3c. It adds the compact derivative, a
new ASAP7 layout at 941 ps for the next controller's 95.0 by 50.0 um slot on
the level ``tru_asap7_compact`` (specification, Compact derivative), and holds
release 1.0, revision 1.1 and the 833 ps grade unchanged in layout. Every
level's configuration now holds the block's share of the drop limit as a goal.
Everything below comes from one command on one clean checkout of that commit,
with ``build/`` empty at the start and the locked files beside it, on this
machine (15 cores) with the tools that ``tools/README.rst`` lists and
signoff 1.6d.

Command and time
----------------

.. list-table::
   :header-rows: 1
   :widths: 70 15 15

   * - command
     - time
     - result
   * - ``make -j2 THREADS=6 signoff SIGNOFF_FLAGS=--release``, at 710fc3c
     - 5,006 s
     - exit 0

The one command built both source copies and every layout from the RTL (both
kits, the revision's ECO on each, the grade and the derivative), ran the
sign-off command with ``--release`` on the six levels in turn, the project's
own checks on the final netlists of both revisions, the grade and the
derivative, the bounds of the grade and the derivative, the cut resistances
of both VT recoveries against their sign-off extractions, and ``make views``
with its read-back and comparisons. Nothing was run by hand, and the build was
not brought forward. A CI run of the same commit went alongside at low
priority (below).

Sign-off
--------

All six levels passed with the release bars and nothing open, the lock,
record and goals checks included. The DEFs of the release, revision and grade
levels are byte for byte release 1.3's, and the derivative's is that of the
build of commit a18edeb, on which its run records and its ``--record`` run were
made. The excerpts are ``runs/signoff_*.txt``.

.. code-block:: text

   SIGNOFF PASS tru_asap7: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS tru_sg13g2: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS tru_asap7_eco1: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS tru_sg13g2_eco1: 30 passed; not applicable: macros, rebuilt, levels, faults
   SIGNOFF PASS tru_asap7_fast: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS tru_asap7_compact: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

==========================  ==========  ==========  ==========  ===========  ==========  ==========
figure                      tru_asap7   asap7_eco1  tru_sg13g2  sg13g2_eco1  asap7_fast  compact
==========================  ==========  ==========  ==========  ===========  ==========  ==========
period (ns)                 0.941       0.941       5.71        5.71         0.833       0.941
setup slack (ns)            0.0322      0.0322      0.3870      0.2614       0.0164      0.0188
hold slack (ns)             0.0110      0.0110      0.0500      0.0501       0.0099      0.0071
power, typical (mW)         7.4179      7.4180      32.912      32.913       5.859       5.116
drop, worst rail (%)        0.559       0.559       0.035       0.035        0.527       0.476
drop goal (%)               1.0         1.0         0.67        0.67         1.0         1.0
synthesized cells           20,012      20,014      27,150      27,297       20,757      20,130
wire length (um)            106,630     106,790     1,427,100   1,429,000    113,180     105,300
mutants, general draw       29 of 30    29 of 30    30 of 30    29 of 30     29 of 30    29 of 30
mutants, control draw       20 of 20    20 of 20    20 of 20    20 of 20     20 of 20    20 of 20
==========================  ==========  ==========  ==========  ===========  ==========  ==========

The derivative's goals passed: die 94.986 by 49.95 um (4,744.6 um2) in the
slot, read power 5.116 mW against at most 5.2, setup +18.8 ps at SS in the
functional mode and +4.708 ns in shift against at least +10 ps, and the drop
0.476% against 1.0%. Its bench ran all twelve runs at 941 ps on the grade's
RTL and in ``gatesim`` on both of its netlists: 1.9607 timed samples a cycle,
a handoff of 20 cycles and a wake of 2. On every level but ``tru_sg13g2`` one
mutant survived in the general draw, ``~burst_empty`` held at one in burst A's
first-bit term, which ``make check-burst-mutant`` proves to change no output
(verification document, Revision 1.1); this draw caught all 30 on
``tru_sg13g2``.

Each level's DRC draw is the default one. The derivative's seeds 2 to 7 and
11 ran on the same layout before the release, and with the default draw took
all 50 windows (``runs/drc_windows.rst``). They were not repeated here.

Own checks and bounds
---------------------

=================================  ==========================  ==========================  ==========================  ==========================
check                              release 1.0                 revision 1.1                speed grade 2               compact derivative
=================================  ==========================  ==========================  ==========================  ==========================
four-state reset                   pass                        pass, patched RTL           pass, the grade's RTL       pass, the grade's RTL
SLVT share, ASAP7                  3.64% routed (bound 32%)    3.64% routed (bound 32%)    3.69% routed (bound 6%)     0.81% routed (bound 6%)
scan trace and shift               pass on both kits           pass on both kits           pass, 24 spare flops in     pass, 24 spare flops in
                                                                                           the clk chains              the clk chains
CORDIC holding register            pass, 8 sequences           pass, 8 sequences           pass, 8 sequences           pass, 8 sequences
idle power                         6.17% ASAP7, 6.19% SG13G2   6.17% ASAP7, 6.19% SG13G2   8.99%                       8.46%
hold buffers (bound 700, none                                                              382, none                   416, none
under 50 ps of setup)
path classes (+10 ps setup at SS,                                                          setup +16.4 ps, hold        setup +18.8 ps, hold
hold met at FF)                                                                            +9.9 ps                     +7.1 ps
leakage at SS, 100 C (bound 400)                                                           367.4 uW                    294.2 uW
port-register skew (bound 30 ps)                                                                                       tree 5.3 / 3.6 ps, routed
                                                                                                                       7.3 / 3.8 ps (clk / aclk)
cut resistances against sign-off                                                           pass, 10 layers             pass, 10 layers
=================================  ==========================  ==========================  ==========================  ==========================

Views and read-back
-------------------

``make views``, the last step of the command, wrote the views of all six
levels and read each set back in a fresh session: ``READBACK PASS`` on all
six, with the hold check of the ports at the fast view up to the chip's 60 ps
clock transition. ``eco/compare_views.py`` passed four times: revision 1.1's
LEF equals release 1.0's on both kits, the grade's LEF equals release 1.0's
byte for byte (the footprint gate), and against release 1.1 the grade changes
every view but the LEF. The derivative has a footprint of its own, so its
views are read back and not compared (integration notes, Compact derivative).

Not repeated here: the faulty copies of the read-back, of the footprint and
of the spare flops, the moved power windows, the breakdown's and the estimate
table's bad inputs, the floorplan check on a wrong outline, the skew report at
a 1 ps bound and the bounds at tighter values, all of which failed as intended
before the release (verification document and run records).

CI (``.ci/run`` from a fresh clone with an empty HOME) passed on this commit,
5 passed and 0 failed, in 1,513 s at low priority beside the release run, now
with the derivative through global placement, equivalence, early sign-off and
its floorplan check.
It passed again alone on commit d2f839a, whose changes since the release
commit are records, documents and the picture scripts: 5 passed, 0 failed,
1,052 s.

Release 1.3 stays buildable from its commit. A clean checkout of 203ced0 built
its layouts (``make -j3 THREADS=6 gds-asap7 gds-sg13g2 gds-asap7_fast
eco-asap7 eco-sg13g2``, 120 s), and all five DEFs equal those of the release
1.3 run byte for byte. Its sign-off was not run again.

Changes since release 1.3
-------------------------

* The compact derivative: its locked limits, design description, flow
  settings (``flow/asap7_compact/``, with the repair after global route in a
  hook of its own), sign-off configuration with its own feed points and goals,
  and its bounds in ``make signoff``.
* The floorplan check holds each level to its own outline, starting
  utilization, aspect and placed-utilization ceiling, and reads the flow
  settings of the level itself.
* The port-register skew bound (``make port-skew-asap7_compact``), the global
  route's congestion map, and the estimate table for either level.
* The block's share of the drop limit as a goal on every level.
* The VT recovery's cut resistances in one file with their sources, checked
  against each sign-off run's extraction.
* The release model's drain waits for the estimator's job and load, with the
  cases unchanged byte for byte.
* ``make signoff`` builds both source copies itself and ends with the views,
  so the release is one command.
