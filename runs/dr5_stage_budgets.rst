Stage budgets of the loop update and the CORDIC
================================================

Before the rest of the front end was written, the timing loop and the CORDIC
were synthesized alone on both kits at the final period, to confirm that the
position update and one CORDIC iteration each fit one stage. The budget is
about 720 ps of logic per stage on ASAP7 (LVT, SS) and 4.3 ns on SG13G2
(slow), as derived in the plan.

Set-up
------

Each unit sat in a wrapper that registers every input and output, so that
every timed path runs from flop to flop. The clock was 941 ps (ASAP7) and
5.71 ns (SG13G2). We raised the clock uncertainty to 149 ps and 0.83 ns, so
that the time left at each capturing flop is the launching flop's
clock-to-output plus the logic budget. That margin stands for the skew, the
5% OCV and the slower scan flop that synthesis does not see. The RTL is that
of commit 7ca4fb5.

Two builds were made of each unit on each kit. The budget build is made for
the constrained clock and trades every spare picosecond for area, so it only
tells whether the stage fits. The fast build finds the shortest period the
unit reaches with the same margin, and its worst path gives the logic delay
of the stage. Delays below are from the synthesis estimate of the layout,
with the launching flop's clock-to-output taken off.

Results
-------

=========  ======  ==========================  ===========  ===========  ========
unit       kit     worst path (fast build)     logic delay  budget       fits
=========  ======  ==========================  ===========  ===========  ========
loop       ASAP7   ``freq`` to ``pos[23]``     567 ps       720 ps       yes
loop       SG13G2  ``freq`` to ``pos[23]``     3.69 ns      4.3 ns       yes
CORDIC     ASAP7   iteration 7, ``y`` sign     526 ps       720 ps       yes
CORDIC     SG13G2  iteration 3, ``y`` sign     2.58 ns      4.3 ns       yes
=========  ======  ==========================  ===========  ===========  ========

The fast builds reach 807 ps and 5.18 ns for the loop, and 769 ps and 4.02 ns
for the CORDIC, margins included. The budget builds meet 941 ps and 5.71 ns on
both kits by the layout estimate (slack +7 ps, +0.02 ns, +0.5 ps, +0.06 ns).
The hand estimates of the accumulator update (556 ps, 3.5 ns) were about 2%
and 5% low.

The worst loop path on both kits is the position update: ``freq`` through the
two-step sum and the select into ``pos``. Its head on ASAP7 (fast build, ps)::

   arrival   cell
    70.135   DFFHQNx1   freq[7]
   102.860   INVx3      fan-out 10
   ...
   591.865   XNOR2x1
   622.061   XOR2x1
   637.081   OAI21x1    pos[23], needed at 638.359

On SG13G2 the slicer stage comes close behind. Timed on fan-out wires alone,
without the buffers that layout adds, the path from the threshold through the
slicer compare, the error sum, the gain shift and the saturation has about
4.04 ns of logic in the fast build, which leaves 0.26 ns of the budget.

Restructuring
-------------

The first loop summed the four Mueller-Muller products after the slicer
compare. We regrouped them as ``y0 (d_prev - d1) + d0 (y1 - y_prev)``, so the
sample difference forms beside the compare and two terms are left to add. The
saturation of each PI term now compares the error with the limit shifted down
by the gain, beside the barrel shift. The fast builds before and after:

=======  ===================  =========  =========
kit      figure               before     after
=======  ===================  =========  =========
ASAP7    period reached       828 ps     807 ps
ASAP7    area                 285.3 um2  267.7 um2
SG13G2   period reached       5.28 ns    5.18 ns
SG13G2   slicer stage logic   4.16 ns    4.04 ns
SG13G2   area                 35,812 um2 33,173 um2
=======  ===================  =========  =========

The CORDIC needed no change. Its first stage folds the left half-plane and
runs iteration 0 as one add per word with inverted operands and carry-ins,
and it is not the worst stage on either kit.

What is not covered
-------------------

These are synthesis estimates with ideal clocks. The cell counts include the
wrapper's registers. On ASAP7 the budget build drove the sign of ``y`` in a
CORDIC stage to 31 loads from one flop, which layout must buffer. The
interpolator's third stage, which the plan names among the SG13G2 critical
paths, was not part of this run. Placed timing of the whole block will
replace these figures.
