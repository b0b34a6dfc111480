Stage check of the front-end units
==================================

After the loop and the CORDIC (see the run record "Stage budgets of the loop
update and the CORDIC"), the interpolator and the preamble estimator were
synthesized alone in the same way. Each unit sat in a wrapper that registers
its inputs, the clock carried a margin of 149 ps (ASAP7) or 0.83 ns (SG13G2)
for skew, OCV and the scan flop, and the fast build found the shortest period.
Logic delays are from the synthesis estimate of the layout, less the
launching flop's clock-to-output. The budget is 720 ps and 4.3 ns.

Results
-------

=============  ======  ===============  =====================================  ===========
unit           kit     period reached   worst stage                            logic delay
=============  ======  ===============  =====================================  ===========
interpolator   ASAP7   783 ps           stage 2, product                       530 ps
interpolator   SG13G2  4.62 ns          stage 2, product                       3.16 ns
estimator      ASAP7   840 ps           edge 19, loaded frequency              586 ps
estimator      SG13G2  5.38 ns          edge 19, loaded position               3.96 ns
timing loop    ASAP7   795 ps           slicer stage, PI term                  551 ps
timing loop    SG13G2  4.98 ns          slicer stage, PI term                  3.45 ns
=============  ======  ===============  =====================================  ===========

The loop row is the final RTL, after the changes that align its corner cases
with the reference model. Every stage fits, and the estimator's edge 19 on
SG13G2 has the least room (0.34 ns).

Two changes came out of these runs. In the estimator the frequency bounds were
first compared with the finished estimate. They are now compared as sums of the
square and the scaled bounds, which form beside the estimate. In the
interpolator the saturation was first a compare of the rounded value. It is now
taken from the signs of the sum less 8184 and the sum plus 8199, which also form
beside the rounding. The fast builds before and after:

============  ======  ==============  =========  =========
unit          kit     figure          before     after
============  ======  ==============  =========  =========
estimator     ASAP7   period reached  862 ps     840 ps
estimator     SG13G2  period reached  5.43 ns    5.38 ns
interpolator  ASAP7   area            908 um2    845 um2
interpolator  SG13G2  period reached  5.33 ns    4.62 ns
============  ======  ==============  =========  =========

Only part of the interpolator's gain on SG13G2 is the change. Its worst stage
was the product stage both times, whose RTL did not change, and that stage came
out 0.7 ns faster in the second build. These estimates move that much between
builds of the same logic on SG13G2.

Cell counts
-----------

Each unit alone on ASAP7 at 941 ps, with the flow's 28 ps uncertainty and
100 ps at its ports:

================  ======  =========  ===========
unit              cells   registers  area (um2)
================  ======  =========  ===========
tru_adc_in           176         80         28.0
tru_interp         3,638        432        508.9
tru_timing_loop    1,372        129        166.8
tru_preamble_est   1,876        208        243.2
tru_cordic         3,505        884        562.1
total             10,567      1,733      1,509.0
================  ======  =========  ===========

What is not covered
-------------------

These are synthesis estimates with ideal clocks. Timed on fan-out wires alone,
without the buffers that layout adds, the SG13G2 paths come out 0.3 to 0.5 ns
later. On that measure the estimator's edge 18 (the distance to the next bit)
and edge 19 reach about 4.3 ns of logic, the interpolator's product stage
about 3.6 ns and the loop's slicer stage about 3.9 ns. Placed timing of the
whole block will replace these figures.
