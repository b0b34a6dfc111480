Speed grade 2: the flow's timing against sign-off's
===================================================

The 833 ps grade is repaired with stacked margins: 15 ps of setup and 12 ps of
hold over the router's estimates, and 15 ps more hold at every data input. The
run record "Speed grade 2: closing 833 ps" also notes that the router reads the
CORDIC's adder chains up to 50 ps slower than sign-off, so repair over-fixes
them. Before the margins are set again we measured, endpoint by endpoint, how
far the flow's timing at global route is from sign-off's on the routed layout,
once with the flow's wire values (``flow/asap7/rc.tcl``, as release 1.2 has
them) and once with the kit's extraction rules read on top
(``tools/estimates.tcl``), which are the rules that sign-off extracts with.

How the table is made
---------------------

``make estimate-table-asap7_fast`` times one layout of the grade in eleven
sessions, each with one corner loaded, setup at SS and hold at FF:

============  =====================================================  ===========================
side          layout and parasitics                                  timer
============  =====================================================  ===========================
sign-off      routed DEF, sign-off's extraction                      OpenSTA (``openroad``)
timer         the router's final database, sign-off's extraction     the router's own
rc            the database after repair at global route, estimates   the router's own
              from the global routes with the flow's wire values
rules         as rc, with the kit's extraction rules read after      the router's own
              the wire values
recovery      routed DEF, the VT recovery's extraction               OpenSTA (``openroad``)
============  =====================================================  ===========================

Every session reads ``constraints/asap7_fast/func.sdc`` after the parasitics
with ``::clock_tree_built`` set and the clocks propagated, so the port budgets
count from the tree on the same wires. ``scan_en`` is left free, as in the
flow, so that the scan data pins are timed too.
``scripts/estimate_table/slacks.tcl`` writes the worst slack of every endpoint
of each path class, and ``scripts/estimate_table/table.py`` pairs the endpoints
and gives flow minus sign-off. A negative figure means the flow reads less
slack than sign-off. The classes are those of ``make path-classes``, with the
data inputs apart from the scan ports, the paths from ``clk`` into ``aclk``
(status crossings), the scan data pins and each CORDIC stage added. The "timer"
side is not part of the flow. It separates what the router's timer adds from
what its wires add. The "recovery" side was added later and is described in
its own section below.

We ran it on release 1.2's build of the grade (commit eac63c3), with
``ESTIMATE_RESULTS``, ``ESTIMATE_DEF`` and ``ESTIMATE_SPEF`` pointing at that
build's flow results, routed DEF and the sign-off command's extraction. It took
4 min 8 s, of which the four OpenSTA sessions took about a minute each. All
11,730 endpoints are present on both sides, because no step after global route
changed the netlist. The sign-off sessions reproduce the sign-off command's
figures: setup +33.08 ps at ``u_timing_loop.integ[2]`` and hold +11.57 ps at
``spare_1_0_sdfhx1_0/SI``, against +33.1 and +11.6 ps in
``runs/signoff_asap7_fast.txt``. The rc session reads +17.16 ps of setup on the
saved database, with this SDC or with the flow's written one and with one
corner or both, while the repair's own last row at global route said
+28.67 ps. The global routes were redone around congestion after that repair,
which is the likely cause. The table uses the saved database.

Flow minus sign-off
-------------------

Endpoint slack in ps, with the flow's wire values (rc):

=======================  =======  =====  =====  =====  ======  =====  =====  ====
class                    setup n  mean   p5     p95    hold n  mean   p5     p95
=======================  =======  =====  =====  =====  ======  =====  =====  ====
all paths                11730    -7.6   -21.5  -0.1   11730   +1.0   -3.9   +6.1
configuration crossings  531      -7.7   -24.8  +4.4   531     -6.8   -13.8  -2.1
status crossings         35       -10.1  -15.2  -3.5   35      +1.6   -4.0   +5.7
threshold to prop        44       -1.8   -5.5   +1.0   44      -3.6   -8.4   -0.2
accumulator update       49       -11.4  -15.8  -8.3   49      -0.9   -6.2   +1.6
CORDIC stage             902      -7.3   -14.0  -1.4   902     +0.2   -2.1   +2.0
input ports              81       -1.8   -3.0   -0.4   81      +0.1   -0.9   +1.0
output ports             127      -28.1  -33.1  -18.8  127     -13.0  -16.7  -4.4
scan data pins           3851     -1.5   -4.4   +0.5   3851    +0.4   -0.6   +1.6
=======================  =======  =====  =====  =====  ======  =====  =====  ====

With the kit's extraction rules (rules):

=======================  =======  =====  =====  =====  ======  =====  =====  ====
class                    setup n  mean   p5     p95    hold n  mean   p5     p95
=======================  =======  =====  =====  =====  ======  =====  =====  ====
all paths                11730    -2.9   -15.2  +2.0   11730   -0.2   -3.2   +2.1
configuration crossings  531      -8.2   -19.8  +0.8   531     -2.1   -9.4   +2.9
status crossings         35       +1.2   -5.2   +9.2   35      -3.0   -8.9   +1.0
threshold to prop        44       -4.9   -8.4   -2.7   44      +0.2   -4.1   +3.0
accumulator update       49       -10.3  -14.9  -6.6   49      -0.7   -6.6   +2.0
CORDIC stage             902      -3.7   -8.3   +0.4   902     -0.1   -2.1   +1.4
input ports              81       -0.3   -1.3   +0.8   81      +0.4   -0.2   +1.0
output ports             127      -25.1  -30.2  -13.7  127     -12.8  -15.5  -6.1
scan data pins           3851     -0.6   -2.7   +1.6   3851    +0.2   -0.8   +1.1
=======================  =======  =====  =====  =====  ======  =====  =====  ====

The rules take the setup pessimism of the whole block from a mean of 7.6 ps to
2.9 ps and narrow the hold spread from +6.1 to +2.1 ps at the 95th percentile.
Some classes keep most of their error. The output ports read 25 ps worse in
setup and 13 ps worse in hold with either wire model, and the timer side (-24.7
and -13.2 ps) shows that this comes from the router's timer. OpenSTA counts an
output's budget from the late clock arrival at its reference register (165.7 ps
at ``u_adc_in.pair_w4[10]`` for ``fmt_track_id[9]``), the router from an early
one (137.6 ps at ``u_preamble_est.step[10]``). The accumulator update and the
configuration crossings still read 8 to 10 ps pessimistic with the rules,
against 2 ps on the timer side, so their wires are still estimated long.

The CORDIC chains
-----------------

Flow minus sign-off at SS over each CORDIC stage's endpoints, the worst and
the mean (ps):

======  ======  ======  ======  ======  ======  ======
stages  timer           rc              rules
------  --------------  --------------  --------------
\       worst   mean    worst   mean    worst   mean
======  ======  ======  ======  ======  ======  ======
0-10    -9.7    -0.4    -16.9   -6.8    -12.1   -3.2
11      -33.4   -2.1    -44.3   -8.1    -37.7   -3.9
12      -62.6   -5.2    -74.0   -11.4   -69.5   -7.6
13      -43.1   -3.7    -52.0   -10.2   -47.8   -6.3
14      -12.4   -1.4    -20.3   -8.5    -16.6   -4.5
15      -32.4   -2.9    -41.9   -9.3    -38.0   -5.7
======  ======  ======  ======  ======  ======  ======

The worst endpoint of each stage but 14 is a top bit of ``stage_z``, whose
20-bit adder is the longest carry chain. The over-read of 50 ps and more is the
router's timer, not its wires. On sign-off's own extraction the router reads
``u_cordic.stage_z[12][19]`` 62.6 ps worse than OpenSTA, and the estimates add
11.4 ps (rc) or 6.9 ps (rules) to that. Along that path the two timers agree on
every cell but the full adders. Of the eight FAx1 carry arcs (CI to CON,
rising), the router gives six about 10 ps more at the same input transition and
load:

.. code-block:: text

   OpenSTA   0.64   57.26   27.55  553.05 ^ _33989_/CON (FAx1_ASAP7_75t_L)
   router    0.64   59.76   37.59  563.38 ^ _33989_/CON (FAx1_ASAP7_75t_L)
   OpenSTA   data arrival 807.28, slack 148.22
   router    data arrival 869.77, slack 85.66

The FAx1 Liberty carries three arcs from CI to CON, two of them conditional,
and we have not found which of them the router applies. None of the router's
settings that foretell sign-off was in force on these databases, and turning
off its term for gates whose inputs switch together changed nothing. The
extraction rules therefore leave the over-fix of the CORDIC chains as it is.
They take about 4 ps off every stage's mean, which is the wire part.

Margins for the rules
---------------------

A repair margin has to cover the paths that repair leaves near zero, so we
judge it on the endpoints that the flow itself reads as near critical: setup
slack under 100 ps at SS, hold slack under 30 ps at FF. A positive figure is
an endpoint where sign-off reads worse than the flow.

=======================  =======  =====  =====  ======  =====  =====
rules, near critical     setup n  p95    max    hold n  p95    max
=======================  =======  =====  =====  ======  =====  =====
all paths                573      -0.5   +2.3   4084    +1.0   +4.4
configuration crossings  237      -4.4   -2.7   104     +1.8   +2.3
status crossings         0                      14      +1.6   +1.6
threshold to prop        34       -2.8   -2.7   0
accumulator update       30       -9.0   -6.6   0
CORDIC stage             62       -1.5   -0.3   238     +1.3   +2.7
input ports              0                      1       +1.2   +1.2
output ports             12       -23.1  -22.2  34      -13.1  -12.9
scan data pins           0                      3585    +1.0   +4.4
=======================  =======  =====  =====  ======  =====  =====

For setup, the flow still reads 0.5 ps less slack than sign-off at the 95th
percentile of the near-critical endpoints, and on register data pins and
outputs sign-off never reads worse than the flow (the largest figure is -0.3
ps). The positive figures, up to +2.3 ps, are all ``scan_en`` paths into scan
enables, which are timed at mid-cycle and have 93 ps of slack. The table
supports a setup margin of 0 ps. We recommend 3 ps, which covers every
near-critical endpoint.

For hold, sign-off was worse than the flow by +1.0 ps at the 95th percentile
and by +4.4 ps at most, on a scan data pin. The most on a functional data pin
is +2.7 ps. The table supports 1 ps by the 95th percentile, and we recommend
5 ps, which covers every near-critical endpoint, since a hold miss of any size
fails sign-off.

With the flow's wire values the same reasoning gives 2 ps of setup (largest
+1.3 ps) and 6 ps of hold (+6.0 ps), so the stacked 15 and 12 ps were never
needed for the estimates. What was over-fixed beyond the margins, the CORDIC
chains and the output ports, comes from the router's timer and no margin
removes it.

Input hold and the clock pin transition
---------------------------------------

The views are read back with a 60 ps transition at the clock pins. We timed the
routed layout with sign-off's FF extraction in OpenSTA, first with the SDC's
driving cells to get each clock pin's own transition, then without driving
cells (as the views are written), with an ideal ramp of that transition and
with one of 60 ps (``scripts/estimate_table/clock_transition.tcl``). A driving
cell stays in force under ``set_input_transition``, so the second session reads
the SDC with its ``set_driving_cell`` lines left out. Late arrivals at FF with
the constraints' derates:

=====  =========================  =====  ===========  ===========  ==============
clock  registers                  count  own ramp     mean, own    later at 60 ps
=====  =========================  =====  ===========  ===========  ==============
clk    all                        2447   12.2 ps      94.4 ps      +2.3 (max 4.3)
clk    behind the data inputs     19     12.2 ps      95.5 ps      +2.2 (max 4.3)
aclk   all                        1404   21.4 ps      89.4 ps      +2.6 (max 3.4)
aclk   behind the data inputs     62     21.4 ps      89.6 ps      +3.4 (max 3.4)
=====  =========================  =====  ===========  ===========  ==============

The slow edge makes the input registers' clock 3.4 ps later on ``aclk`` and at
most 4.3 ps later on ``clk``. That is the part of the input hold margin that
the transition needs. It does not explain the read-back's shortfall on attempt
3 (sign-off +16 ps, read-back -4 ps at ``s_axi_bready``). The read-back counts
an input's hold from the tree's earliest arrival, which is 17 ps ahead of the
``aclk`` input registers' mean (72.4 against 89.6 ps, and 75.5 against 93.0 ps
at 60 ps) and which the slow edge moves by 3.1 ps as well. On the final layout
sign-off reads +31.9 ps at the AXI inputs and the read-back +22 ps. We
therefore keep the 15 ps input margin. With a 5 ps hold margin the data inputs
are then repaired to 20 ps, which just covers the 20 ps gap seen on attempt 3,
since the flow's estimates at the inputs are within 1.5 ps of sign-off.

=====================================  ============  ===========
repair margin                          release 1.2   recommended
=====================================  ============  ===========
setup, every endpoint                  15 ps         3 ps
hold, every endpoint                   12 ps         5 ps
hold, data inputs in addition          15 ps         15 ps
=====================================  ============  ===========

The VT recovery's extraction
----------------------------

The grade's VT recovery extracts the routed wires itself, after detailed
routing, and judges every swap on that extraction. It must use the cut
resistances that sign-off extracts with, because the kit gives none. The
technology LEF states no resistance on any cut layer, the extraction rules hold
wire tables only, and the database holds 0 ohm for every cut. In release 1.3
the values were typed into the recovery script. They now stand in
``flow/asap7/signoff_cuts.tcl``, which the recovery reads, and which any other
ASAP7 level that runs the recovery reads as well:

======  ========  ==========================================================
layer   ohm/cut   source
======  ========  ==========================================================
V0      0         the database's value, since the technology LEF states none
V1-V3   17.2      the platform's ``set_layer_rc -via`` (1.72E-02 kohm)
V4-V5   11.8      the platform's ``set_layer_rc -via`` (1.18E-02 kohm)
V6-V7   8.2       the platform's ``set_layer_rc -via`` (8.20E-03 kohm)
V8      6.3       the platform's ``set_layer_rc -via`` (6.30E-03 kohm)
V9      6.3       none in the platform, sign-off gives it the value of V8
======  ========  ==========================================================

All ten are the values that the sign-off command's extraction script (recorded
in ``build/signoff/LEVEL/parasitics/SS.tcl``) sets before it extracts.
``make signoff-cuts`` reads that script from the grade's last sign-off run and
the project's file, and fails on a layer that is missing on either side or has
another value. ``make signoff`` runs it after the sign-off command, and the
estimate table runs it first on the script that lies beside ``ESTIMATE_SPEF``.
On a fresh extraction of release 1.3's grade it printed::

    SS.tcl: layer, flow, sign-off (ohm)
      V0      0.0    0.0
      V1     17.2   17.2
      ...
      V9      6.3    6.3
    CUTS PASS: the 10 cut layers of flow/asap7/signoff_cuts.tcl as in SS.tcl

The check compares the values only. Whether the extraction that uses them
agrees with sign-off's is shown by the recovery side of the table, which times
the routed DEF in OpenSTA on the SPEF that the recovery wrote
(``vt_recovery.spef`` in the flow's results). Only the parasitics differ from
the sign-off side. We ran the table on the build of commit 9488f51, whose
routed DEF is byte for byte release 1.3's, with ``ESTIMATE_SPEF`` at a fresh
extraction by the sign-off command (``--only parasitics``). It took 5 min 47 s.
To see what a wrong set of cuts would look like, we also extracted the final
database with every cut at 0 ohm, in a session of the router of its own, and
ran the recovery side on that SPEF. With the project's cuts the same session
gives the recovery's SPEF again, to 0.1 fF on every net and to 0.01 ohm on all
but three. Flow minus sign-off in ps, on the near-critical endpoints as above:

========================  =======  =====  =====  =====  ======  =====  =====
recovery side             setup n  mean   p95    max    hold n  p95    max
========================  =======  =====  =====  =====  ======  =====  =====
cuts of the project file  949      -4.8   -0.2   +0.1   3781    +1.0   +2.4
every cut at 0 ohm        808      -2.2   +5.7   +8.1   3774    +1.3   +4.9
========================  =======  =====  =====  =====  ======  =====  =====

With the project's cuts, sign-off reads no near-critical endpoint more than
0.1 ps worse in setup than the recovery (a ``scan_en`` path into
``u_cordic.stage_z[0][5]``), and at most 2.4 ps worse in hold
(``u_interp.select_coef[0][12]``), which the recovery's 5 ps hold margin
covers. Without the cuts, sign-off reads up to 8.1 ps less setup slack than the
recovery would have, so a cut value lost from the file would show in this line.
The cuts carry about 60% of the resistance: the nets sum to 6.34 Mohm with
them and 2.54 Mohm without.

The recovery side is not zero, because the router extracts with its own
extractor. On the same wires its nets sum to 6.34 Mohm against sign-off's
6.47 Mohm, but to 20.49 pF against 18.38 pF, and it keeps 99,595 coupling
capacitors where sign-off keeps 294,642. The extra capacitance makes the
recovery pessimistic in setup (a mean of -2.4 ps over every endpoint, -7.7 ps
on the accumulator update) and slightly optimistic in hold (+0.3 ps).

The new file is an input of both ASAP7 layouts, so both were built again, and
neither changed. After ``make gds-asap7_fast`` and ``make gds-asap7`` the routed
DEFs, netlists and SPEFs of the grade and of release 1.0 are byte for byte
those of release 1.3's build, as is the recovery's own SPEF, and the GDS files
differ only in their time stamps. The same build of the parent commit gave the
same DEF.

Bad inputs
----------

Each of these was run once and failed as it must, with exit 2 from make or 1
from the script:

* ``ESTIMATE_SPEF`` pointing at a folder that does not exist: ``ESTIMATE TABLE
  FAIL: no SPEF .../SS.spef`` after 9 s.
* ``ESTIMATE_SPEF`` pointing at release 1.0's sign-off extraction, a SPEF of
  another layout of the same RTL: ``ESTIMATE TABLE FAIL: .../SS.spef leaves
  24964 loaded nets without parasitics, such as _22293_/Y _22300_/Y _22318_/Y``.
  On the right SPEF the 206 drivers without parasitics are all unloaded (spare
  gates, unused adder outputs, ``s_axi_araddr[1:0]`` and ``s_axi_awaddr[1:0]``).
* The synthesized database in place of the one at global route: the estimate
  stops with an error, since no net has a route.
* The grade's SDC with a false path from ``aclk`` to ``clk`` added:
  ``ESTIMATE TABLE FAIL: class 'configuration crossings' has no timed
  endpoint``.
* ``table.py`` with the rules files' endpoint names changed: ``ESTIMATE TABLE
  FAIL: rules setup: no endpoint in common with sign-off``. With stage 12 taken
  out of the flow's setup file: ``class 'CORDIC stage 12' has 56 endpoints in
  sign-off and none in common``. With the threshold class taken out of
  sign-off's hold file: ``sign-off hold: class 'threshold to prop' has no
  endpoint``. With an empty file: ``holds no endpoint``.
* The clock insertion step with a transition file that names ``clk`` alone:
  ``ESTIMATE TABLE FAIL: ... gives no transition for every clock``.
* ``make signoff-cuts`` with ``CUTS_RECORD`` at copies of the recorded
  extraction script with V6 at 8.3 ohm, with V9 left out, and with the line of
  cut resistances removed, and at an empty folder. It failed with ``differ on
  V6``, ``differ on V9``, ``sets the cut resistances in no line that this check
  reads`` and ``no extraction script``, and without a sign-off run of the
  grade in the build folder it failed the same way. The estimate table stops
  at the same check on the copy without V9.
* The check on copies of the project's file without V0, with V4 at 11.9 ohm,
  with a missing brace, and on a file that does not exist: ``differ on V0``,
  ``differ on V4``, ``missing close-brace`` and ``no file``.
* ``ESTIMATE_RESULTS`` at a folder with the databases and no
  ``vt_recovery.spef``: ``ESTIMATE TABLE FAIL: no SPEF
  .../vt_recovery.spef`` in the first recovery session.

What was not checked
--------------------

* The table comes from one layout, repaired with the old margins. With smaller
  margins repair leaves more endpoints near zero, so the recommended margins
  must be confirmed by a full build and sign-off, and the input margin by the
  read-back.
* The SPEF check finds nets that a wrong SPEF leaves out. A SPEF of another
  layout whose net names all match would pass it.
* Which FAx1 arc the router takes, and whether an option of the router changes
  it, is open.
* Hold is judged at FF and setup at SS only, in the functional mode with
  ``scan_en`` free. The shift mode's own constraints were not timed.
* On release 1.3's build the VT recovery moves 2,418 cells to LVT after global
  route, so the rc and rules sides time another netlist than sign-off. There
  they read near-critical setup up to 77.5 ps better than sign-off, which
  measures the swaps more than the estimates. Their figures above come from
  release 1.2's build, which had no recovery, and we have not repeated them.
* The recovery side times in OpenSTA, while the recovery itself times with the
  router's timer, whose own part the timer side shows. The recovery's
  extraction was not timed with the router's timer in the table.
* The cut check reads the one line in which the sign-off command's script sets
  the cut resistances. A version of the command that sets them in another way
  fails the check, which must then be changed.
