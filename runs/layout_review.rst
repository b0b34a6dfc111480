Port registers, hold buffers and spare cells
============================================

A review of the signed-off layouts of commit 1b6243f found the SG13G2 ADC port
registers 500 to 1,000 um from their pins, 2,366 hold buffers on ASAP7 (about a
tenth of its cells), and no spare cells for a change after tape-out. We fixed
all three in the flow and rebuilt both kits. "Before" below is the build of
commit e9951b8, whose layout equals that of 1b6243f. "After" is the build of
commit de71a0d, signed off with every check passing but the record check, whose
figures this change moved (``--record`` then wrote them). Later commits change
comments only, and the release build reproduced the same DEF.

Port registers
--------------

The placer had no reason to keep a port register near its pin, because every
interface had slack to spare. On SG13G2 it left the ADC registers in the middle
of the die, where the sample window and the interpolator read them. The new
step ``flow/common/port_registers.tcl`` runs before global placement. It finds
each register on a port's net (through buffers and inverters, since the ASAP7
flops have only an inverted output), puts it on the free row site nearest the
point inside the core that faces its pin, and holds it there while the placer
spreads the rest. The hook after global placement releases the registers, and
legalization moves them by a few sites. This places 198 registers on each kit.

From ``scripts/port_registers.tcl`` on the routed databases at the slow corner
(``runs/port_registers_before.txt``, ``runs/port_registers_after.txt``):

=========  ======  ================  ================  ===============  ===============
kit        group   distance before   distance after    worst slack      worst slack
                   (max / mean um)   (max / mean um)   before (ps)      after (ps)
=========  ======  ================  ================  ===============  ===============
SG13G2     ADC     1,013 / 709       26 / 23           2,299            2,578
SG13G2     det     1,004 / 669       33 / 24           1,543            1,765
SG13G2     fmt     517 / 70          35 / 22           981              1,114
SG13G2     AXI     611 / 122         36 / 21           4,583            4,605
ASAP7      ADC     42 / 23           3.4 / 3.1         389              388
ASAP7      det     68 / 53           3.9 / 3.3         286              262
ASAP7      fmt     56 / 7.3          4.0 / 2.8         121              171
ASAP7      AXI     39 / 7.5          3.9 / 2.8         722              751
=========  ======  ================  ================  ===============  ===============

On SG13G2 the distance cannot fall much below 20 um, because the core starts
10 um inside the die. The sign-off command's port-register skew, the largest
distance of a port register's clock arrival from the mean over all corners,
went from 7.0 to 6.0 ps on ASAP7 (limits 47 ps on ``clk`` and 94 ps on
``aclk``) and stayed at 59 ps on SG13G2 (limit 0.3 ns). At placement, before the tree, SG13G2
setup went from -0.35 ns to +0.19 ns, because the ADC and detector paths no
longer cross the die.

The pictures ``runs/KIT_units_before.png`` and ``runs/KIT_units_after.png``
colour every cell by its unit. The arrangement of the units hardly changed, and
it still differs from the plan in two ways: the CORDIC fills the west side
rather than the north-west, and the sample window sits beside the interpolator,
which reads it, rather than at the ADC pins. We did not fence any unit, because
no path between units is short of slack and fences would separate repair and
clock buffers from their loads.

Hold buffers on ASAP7
---------------------

``scripts/hold_buffers`` classes every hold buffer by the worst hold path
through it at FF (``runs/asap7_hold_buffers_before.txt``):

* 1,298 (55%) were on shift links. Every one joined two flops on different
  leaf buffers of the clock tree, while 1,922 links within one leaf needed
  none. Placement had stitched the chains by location before the tree existed,
  so half of the links crossed leaves and saw 5 to 20 ps of clock difference on
  top of the 8 ps hold uncertainty and the 12 ps repair margin.
* 844 (36%) were on paths from ``aclk`` to ``clk``. They carry 38 ps of hold
  uncertainty (the arrival allowance), and the ``clk`` registers they reach were
  clocked up to 24 ps after the ``aclk`` registers at FF.
* 222 (9%) were on input ports, whose minimum input delay of 0 ps is met by the
  clock's insertion at the port registers. The constraints call for them.

Two changes follow from these paths. ``flow/common/scan_restitch.tcl`` stitches
the chains again after the tree, before repair: each domain's flops are grouped
by the net on their clock pin, the groups are visited in bands across the core,
and the chains are cut again at equal lengths between their own scan ports.
Each ``clk`` chain now crosses 14 to 18 leaves, and each ``aclk`` chain 55 to
59. ``flow/common/clock_balance.tcl`` puts one BUFx4 at the ``aclk`` root,
which delays every ``aclk`` launch by about 20 ps at FF and 37 ps at SS. We
also built the new layout without that buffer to see what it buys
(``make gds-asap7 hold-buffers-asap7`` with ``TRU_ACLK_DELAY`` removed, and the
sign-off command's ``slack`` and ``power`` checks alone):

==============================  ===========  ===========  ====================
figure                          before       after        after, no buffer at
                                                          the ``aclk`` root
==============================  ===========  ===========  ====================
hold buffers                    2,366        689          1,050
on shift links                  1,298        155          143
on ``aclk`` to ``clk`` paths    842          247          685
on other crossings              2            35           2
on input ports and other paths  222          252          220
``aclk`` insertion, FF mean     75.1 ps      95.7 ps      76.0 ps
``clk`` insertion, FF mean      83.5 ps      79.8 ps      79.6 ps
logic cells                     23,291       21,959       not counted
cell area (sign-off)            3,418 um2    3,362 um2    not counted
power, TT, workload             7.365 mW     7.418 mW     7.429 mW
setup, SS                       +40.3 ps     +32.2 ps     +38.5 ps
hold, FF                        +9.4 ps      +11.0 ps     +11.0 ps
==============================  ===========  ===========  ====================

The cell area includes the spare cells (27.8 um2). The buffer at the ``aclk``
root costs 6 ps on the worst setup path (``sam_pattern`` to the servo window,
``aclk`` to ``clk``) and saves 361 hold buffers, so we kept it. Power rose by
0.7% in all, from longer wires to the port registers (wire length 96,796 um
before, 106,630 um after) and from the spare flops' clock.

SG13G2 went from 73 hold buffers to 117, most of them on input ports whose
registers now sit at the pins (``runs/sg13g2_hold_buffers.txt``).

Spare cells
-----------

``flow/common/spare_cells.tcl`` places a grid of spare clusters after global
placement: 12 on ASAP7 and 24 on SG13G2, each with 12 or 13 common gates and
two flops, every gate input on a tie cell of its own (specification, Spare
cells). With the spare flops first hung on the ``clk`` root, the idle power
check read 9.43% of read power on SG13G2, against 6.30% before, because the
root tree then had to reach 48 flops spread over the whole die and clocked them
in idle. On the front-end branch, which is stopped in idle, the figure is
6.17% on both kits.

Faults that sign-off found
--------------------------

The first version of the restitch took the cell that fed a scan output as the
chain's end and moved its input to the new last flop. On SG13G2 repair had put
a buffer there that also drove functional logic, so the move changed the
function. The sign-off command's power check failed on it, because the
workload run on the final netlist read ``STATUS`` in the drain state where the
model expected idle. The restitch now walks back from the port only through
cells that feed nothing else, and hands the port itself over when its net is
shared. The next run then failed the electrical check, because ``scan_out[7]``
sat on a net with logic. Such a port now gets a buffer of its own. Both faults
are gone in the build of commit de71a0d, where equivalence, gate-level
simulation and the workload pass on both kits.

Floorplan check
---------------

The CI run of commit 6f3b0cc failed our own floorplan check on ASAP7: starting
utilization 61.5% against the planned 60% with 1.5 points allowed. The 56 flops
that the servo now keeps for the burst settings add 1.0% to the synthesized
area, and the outline is frozen. The check had counted the 724 tap cells as
well, which the flow adds after synthesis and which the specification's
sizing rule (60% of the core in synthesized cells) does not count. They are
0.45% of the core. The check now leaves them out, as the specification
defines, and reads 61.1% on ASAP7 and 58.7% on SG13G2 for the present RTL, and
60.5% and 58.1% for the build of commit e9951b8. With tap cells counted the
ASAP7 figure is 61.5%, at the edge of the allowance.

Not run
-------

The trial without the ``aclk`` root buffer was timed and its power taken, but
it had no full sign-off run. No unit placement other than the port registers
was tried.
