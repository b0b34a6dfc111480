Clock arrival allowance and the frozen outline
==============================================

The second review of the plan found that nothing limited the arrival difference
of ``clk`` and ``aclk`` at the pins. ``aclk`` is divided outside the block and
reaches it through its own chip tree, yet the paths between the two clocks were
closed with the clock uncertainty alone. We now allow 30 ps on ASAP7 and
0.15 ns on SG13G2 either way (integration notes, Clocks) and add that to the
uncertainty of every path between the clocks, for setup and hold, in both
modes.

OpenSTA replaces a clock's own uncertainty with an inter-clock value rather
than adding to it. We checked this on the signed-off ASAP7 layout of commit
cd75948: with ``set_clock_uncertainty -from``/``-to`` of 58 ps setup and 38 ps
hold, the worst crossing slacks fell by exactly 30 ps. The SDC therefore gives
the sums (58 and 38 ps, 0.32 and 0.20 ns).

The same layout, timed with the new values, missed hold on the crossings by
12.3 ps at FF (``aclk`` to ``clk``, ``u_timing_loop.integ[9]``), so the flow had
to repair them. The rebuild also carried the sequencer change for a gate still
high after ``rst_n``. That moved the die by up to 0.6 um, because the flow sized
it from the synthesized area. ``DIE_AREA`` and ``CORE_AREA`` now fix the outline
recorded at RTL freeze, the floorplan check compares the die with it, and the
sign-off goals hold the die's width and height.

Worst slack on paths between the clocks, from a short timing script on the
sign-off command's databases and parasitics (ASAP7 at SS and FF, SG13G2 at
slow and fast):

==========================  ============  ==============  ==============  ==============
figure                      ASAP7 before  ASAP7 after     SG13G2 before   SG13G2 after
==========================  ============  ==============  ==============  ==============
setup, ``aclk`` to ``clk``  +55.5 ps      +40.3 ps        +0.286 ns       +0.225 ns
hold, ``aclk`` to ``clk``   +17.7 ps      +19.9 ps        +0.121 ns       +0.074 ns
hold, ``clk`` to ``aclk``   +19.4 ps      +11.3 ps        +0.155 ns       +0.119 ns
hold buffers                1,642         2,366           65              73
placed cells                22,422        23,291          30,853          30,660
==========================  ============  ==============  ==============  ==============

"Before" is the release layout of commit cd75948 with the old constraints,
"after" the layout of commit 0b99693 with the new ones. The slacks after
already include the 30 ps or 0.15 ns.

On ASAP7 the worst setup path of the whole block is now a crossing
(``aclk`` to ``u_servo.window0[3]``, +40.3 ps, against +47.9 ps for the worst
path before). On SG13G2 the worst setup path is still the lane 1 coefficient
select (``u_timing_loop.pos[0]`` to ``u_interp.select_coef[1][1]``), which came
out at +0.014 ns in this placement against +0.159 ns before. The crossings are
not involved. Its slack moves with each placement, as the run record "Lane 1
select on SG13G2" explains.

Both kits signed off with the new constraints (commit 0b99693).

Setup margin on SG13G2
----------------------

The flow's estimate after global routing had put the lane 1 select at
+0.186 ns, and sign-off read +0.014 ns on the extracted layout at the slow
corner. Setup repair had run with no margin, so it stopped as soon as the
estimate was positive. We set ``SETUP_SLACK_MARGIN`` to 0.2 ns (commit 5c4f5b2)
and rebuilt from synthesis:

=============================  ===============  ===============
figure                         margin 0         margin 0.2 ns
=============================  ===============  ===============
estimate after the tree        +0.252 ns        +0.384 ns
estimate after global route    +0.186 ns        +0.353 ns
sign-off setup, slow           +0.014 ns        +0.208 ns
sign-off hold, fast            +0.048 ns        +0.050 ns
crossing setup, slow           +0.225 ns        +0.341 ns
crossing hold, fast            +0.074 ns        +0.081 ns
placed cells                   30,660           31,174
cell area                      501,023 um2      506,702 um2
=============================  ===============  ===============

The layout signed off with +0.208 ns of setup slack, for 1.1% more cell area.
The full figures are in ``runs/signoff_asap7.txt`` (commit 0b99693) and
``runs/signoff_sg13g2.txt`` (commit 5c4f5b2).
