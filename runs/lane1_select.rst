Lane 1 select on SG13G2
=======================

The first placement of the full RTL on SG13G2 missed setup by 0.79 ns in the
interpolator's lane 1 coefficient select (see the run record "First placement
of the full RTL"). Lane 1 sits at ``q = pos + 2^22 + freq``, so its phase
``q[21:18]`` comes out of an adder and then picks one of 16 rows of the
coefficient table, with a fan-out to every tap bit. We looked for an RTL
structure that gives this path real margin without moving any edge at the
ports. None was adopted, and the interpolator RTL is unchanged.

Candidates
----------

The coefficients cannot simply be read one stage later. The interface says
that a lane uses the table as it is at the edge that selects its coefficients,
and the ``config_during_gate`` case writes the table while the loop tracks. So
every candidate still captures the rows at stage 1.

* Carry-select in stage 1. Bits 23 to 18 of ``q`` are formed for both values
  of the carry out of bit 17, each drives its own row and sample select, and
  the carry picks one at the register. It was proved equal to the committed
  interpolator with every register matched.
* Window split. Stage 1 registers two lane 1 rows, for the 4-bit phase sum
  without and with the carry, and the carry itself. Lane 1's samples are
  picked at stage 2 from the window, which has moved on by one pair, and from
  a copy of the pair that left it. This adds 20 registers.
* Row split. As the window split for the rows, with the samples selected at
  stage 1 as before. This adds 65 registers.

Results
-------

Synthesis at the final clocks, timed on fan-out wires before repair (worst
endpoint of each group):

============  ======  ============  ============  ============  ========  ==========
RTL           kit     lane 1 rows   lane 1 taps   lane 1        design    registers
                      (stage 1)     (stage 1)     products      estimate
============  ======  ============  ============  ============  ========  ==========
committed     SG13G2  0.18 ns       0.58 ns       -0.77 ns      0.05 ns   3,770
carry-select  SG13G2  0.29 ns       0.28 ns       -0.64 ns      0.08 ns   3,770
window split  SG13G2  0.79 ns       0.78 ns       -0.77 ns      0.04 ns   3,790
row split     SG13G2  0.45 ns       0.11 ns       -0.76 ns      0.12 ns   3,835
committed     ASAP7   9 ps          36 ps         -5 ps         5 ps      3,770
carry-select  ASAP7   11 ps         70 ps         -17 ps        0 ps      3,770
window split  ASAP7   32 ps         89 ps         -47 ps        2 ps      3,790
row split     ASAP7   17 ps         76 ps         -43 ps        1 ps      3,835
============  ======  ============  ============  ============  ========  ==========

Synthesis at a given clock trades every spare picosecond for area, so these
figures say more about where it stopped than about the logic. Over five seeds
the committed lane 1 rows ended between 0.05 and 0.40 ns on SG13G2, and the
carry-select, which synthesis rebuilds into one select, between 0.15 and
0.46 ns. The window split stayed between 0.65 and 0.79 ns. No candidate
reached 1 ns on every lane 1 endpoint at any seed.

The fastest builds show the structure. We synthesized the interpolator in a
registered frame with only stage 1 or only stage 2 timed, each at the margin
of the stage-budget records (0.83 ns and 149 ps):

============  ======  ===============  ===============
RTL           kit     stage 1 reaches  stage 2 reaches
============  ======  ===============  ===============
committed     SG13G2  3.48 ns          3.68 ns
carry-select  SG13G2  3.53 ns          3.68 ns
window split  SG13G2  3.39 ns          4.15 ns
row split     SG13G2  3.31 ns          4.16 ns
committed     ASAP7   458 ps           442 ps
carry-select  ASAP7   431 ps           447 ps
window split  ASAP7   338 ps           542 ps
row split     ASAP7   376 ps           476 ps
============  ======  ===============  ===============

So the committed lane 1 select has about 2.2 ns to spare at 5.71 ns once it is
built for speed. The splits take at most 0.17 ns off stage 1 on SG13G2 and add
about 0.5 ns to stage 2, and 34 to 100 ps on ASAP7. One copy of the carry per
tap brought the row split's stage 2 back to 3.89 ns and 462 ps, still a loss.

We also placed the committed RTL and the window split with the layout flow as
it then stood (global placement not timing-driven, ideal clocks, no repair):

============  ==========  ============  ============  ============
RTL           WNS         lane 1 rows   lane 1 taps   lane 1
                                                      products
============  ==========  ============  ============  ============
committed     -1.14 ns    -1.14 ns      -0.78 ns      +0.26 ns
window split  -0.80 ns    +0.42 ns      -0.22 ns      -0.77 ns
============  ==========  ============  ============  ============

A setup repair at placement closed both (WNS 0). The lane 1 rows then had
+0.41 ns (committed) and +0.62 ns (window split), and the lane 1 products
+0.44 ns and +0.23 ns. The committed row select at placement, before repair::

  Fanout     Cap    Slew   Delay    Time   Description
       3    0.05    0.71    0.62    3.40 ^ _38703_/X (sg13g2_xor2_1)
       3    0.06    0.46    0.67    4.07 v _38704_/Y (sg13g2_inv_1)
       1    0.10    0.61    0.54    6.11 ^ _38969_/X (sg13g2_or2_1)
                                 -1.14   slack (VIOLATED)

Most of the miss is small cells that synthesis left on the phase sum and at
the end of the row select, each driving a long wire.

Conclusion
----------

The miss comes from the table's wires, which the synthesis estimate does not
see, and from timing taken before any repair, not from the depth of the logic.
A split in the RTL only moves lane 1's margin from stage 1 to the products.
The fix belongs to the layout: timing-driven global placement, the repair after
the tree, and the table above the interpolator as the specification's
floorplan places it.

What was not covered
--------------------

Synthesis prints no estimate for a single path, so the endpoint figures are on
fan-out wires before repair. The placements were single runs
without the tree. The splits were not simulated, since they were not adopted.
