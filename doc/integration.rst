Integration notes
=================

These notes are for the chip team that places ``tru`` in the drive controller SoC
(ASAP7) or in the spin-stand tester ASIC (SG13G2). The block is one flat hard
macro with no memories. Hand-off views per kit are the GDS, the LEF, Liberty for
each corner, the netlist, SPEF and the SDC of each mode, built by ``make views``.

The figures in these notes come from the build of commit de71a0d and its
sign-off run. The release build reproduced that layout exactly (README). Hold at
the ports and power at each corner come from later builds of the same layout,
whose RTL, flow and constraints are those of the release, and their sections
name the commit. Each table names the report it was taken from. The reports of ``make views`` are
written beside the views, in ``build/KIT/views/reports``.

Hand-off views
--------------

``make views`` writes the views of each kit into ``build/KIT/views`` from the
routed database, after the layout has reached GDS.

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - View
     - File
     - How it is made
   * - layout
     - ``tru.gds``
     - GDS of the routed database with the cells' layouts merged in, as the
       layout flow writes it
   * - abstract
     - ``tru.lef``
     - abstract of the routed database: signal pins with their shapes, the
       supply pins on the grid's top straps, and an obstruction over the whole
       block on every layer the block uses
   * - netlist
     - ``tru.v``
     - the routed netlist, with the scan chains, clock tree and port buffers
   * - timing
     - ``tru_CORNER.lib``
     - timing model of the routed block at one corner, written from the SPEF
       below in a session with that corner alone
   * - parasitics
     - ``tru.spef``
     - extraction of the routed database with the kit's extraction rules
   * - constraints
     - ``tru_func.sdc``, ``tru_shift.sdc``
     - the constraints of each mode as read once the clock tree is built,
       self-contained

Each Liberty view is written in a session of its own, because with several
corners loaded in one session every view gets the slow corner's clock-to-output,
which would hide hold at the chip. The views are timed from the functional constraints less
their ``set_driving_cell`` lines, because the port driver's delay would
otherwise be counted into every arc. The arcs start at the block's clock pin and
include the clock tree, whose earliest and latest paths the views also carry
(``min_clock_tree_path`` and ``max_clock_tree_path``).

In the written SDC every port budget refers to the clock pin of one port
register at the mean arrival, as the sign-off constraints do (see Clocks below).
The shift SDC holds ``scan_en`` high and clocks both clock pins at the shift
clock.

The SPEF comes from the extraction rules of the layout flow's platform for each
kit. They hold one process corner, so the three Liberty views of a kit share
that SPEF and the spread of the wires between corners is not modelled. The cell
corners are those of the kits' libraries:

======  ==========================  ===============================
kit     Liberty view                cell library corner
======  ==========================  ===============================
ASAP7   ``tru_SS``                  SS, 0.63 V, 100 C
ASAP7   ``tru_TT``                  TT, 0.70 V, 25 C
ASAP7   ``tru_FF``                  FF, 0.77 V, 0 C
SG13G2  ``tru_slow_1p08V_125C``     slow, 1.08 V, 125 C
SG13G2  ``tru_typ_1p20V_25C``       typical, 1.20 V, 25 C
SG13G2  ``tru_fast_1p32V_m40C``     fast, 1.32 V, -40 C
======  ==========================  ===============================

The last step of ``make views`` reads the views back in a fresh session with
the kit's technology LEF and compares them with each other and with the routed
database (verification document, Read-back of the hand-off views). In the build
of commit de71a0d it passed on both kits, and with the hold check of the ports
added since, it passes on the release build. The 42 ports (227 bits) agree in name,
direction and width in the LEF, the netlist and all three Liberty views, the
supply pins are exactly the grid's top straps, the obstructions cover every
layer the block uses and no other, and the SDC of each mode has that mode's
clocks and ``scan_en`` value.

The read-back also holds each Liberty view to the port budgets of the
specification. A budget counts from the clock at the port registers, so the
read-back adds the view's latest clock tree path to the setup time and subtracts
the earliest from the clock-to-output. It takes the worst value over every
transition in the tables and the specification's load, and subtracts the setup
uncertainty from the budget. At the slow corner (``readback.txt``):

=============================  ==========  ==========  ============  ============
ports                          ASAP7       budget      SG13G2        budget
=============================  ==========  ==========  ============  ============
``adc_*`` setup                259 ps      537 ps      1.335 ns      3.250 ns
``det_*`` clock-to-output      232 ps      490 ps      1.499 ns      2.970 ns
``fmt_*`` inputs, setup        258 ps      395 ps      1.341 ns      2.400 ns
``fmt_*`` clock-to-output      243 ps      395 ps      1.485 ns      2.400 ns
``rst_n`` setup                256 ps      395 ps      1.229 ns      2.400 ns
``s_axi_*`` setup              268 ps      913 ps      1.677 ns      5.540 ns
``s_axi_*`` clock-to-output    183 ps      913 ps      1.341 ns      5.540 ns
``aresetn`` setup              261 ps      913 ps      1.514 ns      5.540 ns
=============================  ==========  ==========  ============  ============

The typical and fast views leave more margin on every line.

Hold at the ports is read from the fast view and held to the minimum delay of
each budget, in every mode that budgets the port. A budget counts from the clock
at the port registers, and the view bounds that clock by its earliest and latest
tree paths. So an input's hold constraint is counted from the earliest path and
an output's minimum clock-to-output at the specification's load from the
latest, which is the pessimistic side for hold. The hold uncertainty is
subtracted. Both the arcs and the tree paths change with the transition at the
clock pin, so the read-back reads them at the same transition, from a sharp
edge up to the largest transition that the chip may deliver there (Clocks), and
keeps the worst. Every minimum delay is zero, and the view holds the functional
arcs, so the shift mode gives the same slack as the functional mode. The worst
slack of each group on the release layout, from the build of commit 3fef028
(``readback.txt``):

=============================  ===============  =================
ports                          ASAP7 (FF)       SG13G2 (fast)
=============================  ===============  =================
``adc_*`` hold                 10 ps            0.053 ns
``det_*`` clock-to-output      36 ps            0.147 ns
``fmt_*`` inputs, hold         13 ps            0.054 ns
``fmt_*`` clock-to-output      46 ps            0.170 ns
``rst_n`` hold                 11 ps            0.054 ns
``s_axi_*`` inputs, hold       7 ps             0.072 ns
``s_axi_*`` clock-to-output    32 ps            0.169 ns
``aresetn`` hold               17 ps            0.079 ns
``scan_*`` inputs, hold        10 ps            0.059 ns
``scan_*`` clock-to-output     47 ps            0.332 ns
=============================  ===============  =================

The hold margins shrink as the clock edge at the pin slows, because the spread
between the view's earliest and latest tree paths grows. On ASAP7 ``rst_n``
has 16.5 ps with a sharp edge, 11 ps at 60 ps, and would reach zero at about
280 ps. The ports that have no hold arc in the view are the ones held constant
(``scan_en``) or allowed to stay constant or unread (``s_axi_bresp``,
``s_axi_rresp`` and the two low address bits).

Pins and routing over the block
-------------------------------

The pins are placed by interface, each group spread evenly in bus order over
its edge with 5% of the edge kept free at each corner. ``clk`` sits in the
middle of the west edge, with ``adc_sample0`` below it and ``adc_sample1`` above,
each from bit 0 upward. Each pin is on a layer whose tracks run at right angles
to its edge (``readback.txt``):

.. list-table::
   :header-rows: 1
   :widths: 9 7 9 10 65

   * - Edge
     - Pins
     - ASAP7
     - SG13G2
     - Ports, in order
   * - west
     - 17
     - M4
     - Metal3
     - ``adc_sample0[7:0]``, ``clk``, ``adc_sample1[7:0]``, south to north
   * - east
     - 22
     - M4
     - Metal3
     - ``det_sample0[9:0]``, ``det_valid0``, ``det_sample1[9:0]``,
       ``det_valid1``, south to north
   * - north
     - 171
     - M5
     - Metal2
     - ``fmt_*``, ``rst_n``, ``aclk``, ``aresetn``, then the AXI write
       address, write data, write response, read address and read data
       channels, west to east
   * - south
     - 17
     - M5
     - Metal2
     - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``, west to east

The chip's wires must not cross the block on any layer that the LEF obstructs.
On ASAP7 that is every metal layer up to M9, so only the layer above M9 (Pad) is
free. On SG13G2 TopMetal2 is free and the chip's grid crosses the block there.

.. list-table::
   :header-rows: 1
   :widths: 10 16 30 30 14

   * - Kit
     - Signal layers
     - Grid layers
     - Supply pins
     - Free layers
   * - ASAP7
     - M1 to M7
     - M1 and M2 (rails), M5 and M6 (patches at the via stacks), M8 and M9
       (straps)
     - VDD on 15 and VSS on 16 vertical M9 straps, 1.6 um wide, each net at a
       5.4 um pitch
     - Pad
   * - SG13G2
     - Metal1 to Metal5
     - Metal1 (rails), Metal5 (patches at the via stacks), TopMetal1 (straps)
     - VDD on 28 and VSS on 29 vertical TopMetal1 straps, 4 um wide, each net
       at a 37.8 um pitch
     - TopMetal2

The supply pins are the full straps of the block's grid, so the chip can join
them anywhere along their length. The section on power feed points says where
the block's drop was judged.

Clocks
------

``clk`` is the ADC clock halved. ``aclk`` must be ``clk`` halved again, generated
outside the block from the same source so that its rising edges coincide with
every other rising edge of ``clk`` at the pins. The block times every path
between the two clocks as a single-cycle path on that alignment and has no
synchronizers, so a skew between the two pins counts directly against the
``clk`` period. The SDC of each kit models ``aclk`` as a clock of twice the
``clk`` period on its own port with the same waveform origin.

The chip must deliver the two clocks to the block's pins within the arrival
difference below, at every corner, in either direction. The divider and the
separate trees make ``aclk`` late unless the chip balances them. Within the
block, every path between ``clk`` and ``aclk`` carries this difference on top
of the clock uncertainty, for setup and for hold, so the block's sign-off
covers any difference up to the limit. A larger one can break hold on the
status and configuration paths at any frequency, and chip timing with the
block's Liberty view does not see those internal paths.

======  ================================  =========================================
kit     ``clk`` to ``aclk`` at the pins   uncertainty on paths between the clocks
======  ================================  =========================================
ASAP7   at most 30 ps either way          58 ps setup, 38 ps hold
SG13G2  at most 0.15 ns either way        0.32 ns setup, 0.20 ns hold
======  ================================  =========================================

The chip must also deliver both clocks with a transition of at most 60 ps on
ASAP7 and 0.15 ns on SG13G2 at the pins, the bound that the sign-off puts on
clock pins. The read-back judges the port hold margins up to that transition.

``clk`` enters in the middle of the west edge, beside the ADC samples, and
``aclk`` on the north edge with the AXI bus.

The insertion delay below is the arrival of a rising edge at the registers'
clock pins after an ideal edge at the block's pin, with the SPEF's wires and
nominal delays (the 5% OCV of the constraints left out). The port budgets count
from the clock at the port registers, so the chip's tree should treat each clock
pin as a sink whose own delay is the mean below. The two trees differ inside the
block, and on ASAP7 on purpose: one buffer at the ``aclk`` root delays every
``aclk`` register by about 20 ps at FF, so that the paths from ``aclk`` to
``clk`` need fewer hold buffers. Sign-off times the paths between the clocks
with those trees, so the chip only has to keep the difference at the pins
within the limit above. Figures are from
``clock_insertion_CORNER.txt``.

======  ========  ====================================  ====================================
kit     corner    ``clk`` earliest, mean, latest        ``aclk`` earliest, mean, latest
======  ========  ====================================  ====================================
ASAP7   SS        129.3, 138.5, 148.3 ps                166.4, 178.8, 189.7 ps
ASAP7   TT        96.4, 102.7, 110.9 ps                 121.0, 129.6, 137.7 ps
ASAP7   FF        75.3, 82.9, 89.9 ps                   95.3, 102.0, 108.7 ps
SG13G2  slow      1.143, 1.159, 1.189 ns                1.148, 1.186, 1.216 ns
SG13G2  typical   0.723, 0.747, 0.764 ns                0.735, 0.759, 0.779 ns
SG13G2  fast      0.485, 0.516, 0.525 ns                0.499, 0.514, 0.530 ns
======  ========  ====================================  ====================================

Every ``clk`` register (2,422 flops of the design and 24 spare flops on ASAP7,
48 on SG13G2) and every ``aclk`` register (1,404) is counted.

Resets
------

``rst_n`` and ``aresetn`` are synchronous and active low, each sampled by a port
register on its own clock. They may be asserted independently. ``rst_n`` resets
the datapath, sequencer and status while the configuration is kept. ``aresetn``
resets the bus slave and the configuration while the datapath keeps running. A
one-edge pulse is enough on either. The AXI ready outputs stay low while either
domain is in reset, so the bus master needs no knowledge of the reset sequence.
The interface document gives every edge.

Gates
-----

``fmt_read_gate`` and ``fmt_servo_gate`` are sampled on ``clk``. The first sample
pair is captured two edges after a gate is sampled high. A gate that falls starts
a drain, and results can still appear up to 25 edges after the gate is sampled
low, so the formatter must keep listening for that long.

A sequence starts only when a gate rises. A gate that rises while the other is
served is not served when the other falls, and ``gate_conflict`` records the
overlap, so the formatter must drop it and raise it again for that wedge or
sector. The same holds for a gate that is still high when an ``rst_n`` reset
ends. A gate must be first sampled high at least one edge after the other gate
is sampled low, or it is not served. A gate first sampled high at that same
edge does not set ``gate_conflict`` either. The specification (Drain and gate
rules) gives the edges.

Scan
----

Scan is full scan with eight chains. Five chains hold the ``clk`` flops, all
branches together, and three hold the ``aclk`` flops. No chain crosses from one
clock to the other. Chain *i* runs from ``scan_in[i]`` to ``scan_out[i]``, and
every scan pin is on the south edge. The chains are stitched by location after
placement and stitched again after the clock tree, in the order of the tree's
leaf buffers, so that few shift links join flops on different leaves.

In shift mode ``scan_en`` is held high, both clock pins carry the tester's shift
clock in phase, and every clock gate is opened by ``scan_en`` on its test
enable. The shift SDC clocks the chains at 10 ns (100 MHz) on ASAP7 and 20 ns
(50 MHz) on SG13G2, with ``scan_in`` and ``scan_out`` timed at half the shift
period each way. ``scan_en`` is held constant in both modes, at 1 in shift and
at 0 in functional use, so sign-off does not time it. Its tree is built to
settle within half a ``clk`` period in the layout flow's functional timing,
which no sign-off check holds. The tester must allow that settling time between
a change of ``scan_en`` and the next clock edge.

The lengths are those that the restitching reported (``scan_stitch.txt``). The
trace of the routed netlist found the same lengths and every scan flop in a
chain (``scan_chains.txt``). The ASAP7 scan flops shift out through an
inverting output, so a chain with an odd number of them inverts, counting the
inverters that repair put on the way. A chain that inverts delivers at
``scan_out`` the complement of what entered at ``scan_in``:

=====  ========  =======  ================  ================
chain  clock     flops    ASAP7             SG13G2
=====  ========  =======  ================  ================
0      ``clk``   485      inverted          not inverted
1      ``clk``   485      inverted          not inverted
2      ``clk``   485      inverted          not inverted
3      ``clk``   485      inverted          not inverted
4      ``clk``   482      not inverted      not inverted
5      ``aclk``  468      not inverted      not inverted
6      ``aclk``  468      not inverted      not inverted
7      ``aclk``  468      not inverted      not inverted
=====  ========  =======  ================  ================

A pattern therefore needs 485 shift cycles to load every chain. The spare flops
are not scan flops and are on no chain.

Power
-----

Read power comes from the ``test=workload`` run of the testbench on the final
netlist, a sustained read at +2.0% frequency offset, over the window of the
sign-off power table: 1,500 to 12,500 ns of the run on ASAP7 and 9,000 to
76,000 ns on SG13G2. ``make power-corners`` runs the workload on the netlist,
checks that the bench passes and that tracking covers the window, and then
annotates the activity of every net over the window on the routed layout with
its SPEF, once at each corner of the Liberty views. The clock keeps its
specified period at every corner, and the one SPEF of each kit stands for all
three. Figures from the build of commit 324fd61
(``build/KIT/final/power_corners/power_corners.txt``):

======  ===================  ==========  ===========  ==========  ==========
kit     corner               internal    switching    leakage     total
======  ===================  ==========  ===========  ==========  ==========
ASAP7   SS, 100 C            4.173 mW    2.008 mW     344.6 uW    6.525 mW
ASAP7   TT, 25 C             4.867 mW    2.617 mW     39.5 uW     7.524 mW
ASAP7   FF, 0 C              6.301 mW    3.434 mW     22.5 uW     9.758 mW
SG13G2  slow, 125 C          19.104 mW   8.022 mW     28.2 uW     27.154 mW
SG13G2  typical, 25 C        23.078 mW   10.305 mW    6.5 uW      33.390 mW
SG13G2  fast, -40 C          27.756 mW   13.039 mW    14.4 uW     40.809 mW
======  ===================  ==========  ===========  ==========  ==========

The fast corner dissipates the most on both kits, because its supply is the
highest, so it is the figure for a thermal budget: 9.76 mW for each ASAP7 block
in the drive, 19.5 mW for the two of a dual-actuator drive, and 40.8 mW on
SG13G2. The hottest corner in
temperature is the slow one (100 C on ASAP7, 125 C on SG13G2). It has the most
leakage, 5.3% of read power on ASAP7, but the lowest supply and so the lowest
total. Note that both fast corners are cold, so fast silicon at a high
temperature is not covered.

The sign-off command reports read power at the typical corner only, with its
own power analysis over the same windows: 7.418 mW on ASAP7 and 32.91 mW on
SG13G2, both 1.4% below the typical lines above.

Idle power comes from our own check (``make checks``), with both gates low and a
quiet bus, against read power at the typical corner over the whole tracking
window of the same workload. In the build of commit de71a0d it was 0.465 mW on
ASAP7, 6.17% of read power against a limit of 18%, and 2.066 mW on SG13G2,
6.19% against 14%.

``make power-corners`` takes another layout of a kit through
``POWER_NETLIST_KIT``, ``POWER_SPEF_KIT`` and ``POWER_DEF_KIT``, and writes its
table beside that netlist.

Power feed points
-----------------

The static IR drop is judged with feed points where the parent grid joins the
block's grid, never over every strap. The specification's limits, 3% per rail
on ASAP7 and 2% on SG13G2, count from the chip's supply to the cells, so the
chip's own drop and the block's add. The block keeps a third of each limit and
leaves the rest to the chip:

======  ======  =============  ============  ==========================  ===================
kit     limit   block's share  chip's share  block's drop (VDD, VSS)     feed points
======  ======  =============  ============  ==========================  ===================
ASAP7   3%      1.0%           2.0%          0.56%, 0.49%                30 VDD and 32 VSS
                                                                         strap ends
SG13G2  2%      0.67%          1.33%         0.035%, 0.033%              196 VDD and 203 VSS
                                                                         strap crossings
======  ======  =============  ============  ==========================  ===================

The drops are the sign-off command's ``ir`` check on the workload's power. The
chip's grid must therefore hold its own drop to the block's feed points within
2.0% on ASAP7 and 1.33% on SG13G2.

On ASAP7 the block's grid ends on vertical M9 straps. The parent feeds each
strap at both of its ends, on the north and south edges of the block.

On SG13G2 the block's grid ends on vertical TopMetal1 straps, 4 um wide at a
37.8 um pitch for each net, and TopMetal2 is left to the chip. We take the
chip's grid to cross the block with horizontal TopMetal2 straps, each net every
100 um, VDD 50 um above the lower edge of the core and VSS 50 um above each VDD
strap. The block is fed where these straps cross its own straps of the same
net, and the drop is judged from there. A chip grid with a wider TopMetal2
pitch gives the block a larger drop.

Spare cells
-----------

The layout holds spare cells for a change in the metal layers alone, in clusters
at the centres of an even grid over the core (specification, Spare cells). Their
names start with ``spare_``, followed by the cluster's column and row, the cell
kind and a copy number, and each gate input sits on its own tie cell
(``spare_..._tie``). Spare flops take their clock from the front-end branch.

======  ===========================  ======================================  ==============
kit     clusters                     each cluster                            in all
======  ===========================  ======================================  ==============
ASAP7   4 x 3, 21 x 19 um apart      2 INVx1, 2 NAND2x1, 2 NOR2x1, AND2x2,    144 gates,
                                     OR2x2, XOR2x1, AOI22x1, OAI21x1,         24 flops
                                     BUFx2, 2 DFFHQNx1
SG13G2  6 x 4, 178 um apart          2 inv_1, 2 nand2_1, 2 nor2_1, and2_1,    312 gates,
                                     or2_1, xor2_1, a22oi_1, o21ai_1,         48 flops
                                     mux2_1, buf_1, 2 dfrbpq_1
======  ===========================  ======================================  ==============

Revision 1.1
------------

Revision 1.1 adds ``EST_FREQ[24]`` (the estimate was clamped) and
``EST_FREQ[25]`` (reads one), as the interface document gives them. It is a
change of the metal layers alone on each kit's release layout, so the outline,
the pins, the supply straps, the feed points, the clocks and every port budget
stay as they are, and so do the tables above. On SG13G2 the worst setup slack
inside the block falls from 0.387 to 0.261 ns, on the flag's own input, and
every other figure in these notes moves by at most 1 ps or 0.1%. Read power at
each corner, from ``make power-corners`` on the revision's netlists, is within
0.001 mW of release 1.0's. The change uses 11 spare cells on ASAP7 and 10 on
SG13G2, from the two clusters nearest the estimator and the read-data
registers (specification, Revision 1.1).

``make views`` writes the views of both revisions, and then
``eco/compare_views.py`` compares them (``build/KIT_eco1/views/reports/compare.txt``):

================  =====================================================
view              revision 1.1 against release 1.0
================  =====================================================
LEF               equal, so a floorplan built on release 1.0 holds
GDS               changed in the metal and via layers, take it again
netlist           changed, take it again
SPEF              changed, take it again
Liberty           table values changed, by at most 0.012 ns on SG13G2,
                  take all three again
SDC, both modes   the same budgets and clocks, written with another
                  register as the reference pin, take them again
================  =====================================================

The chip's LVS and timing must read the revision's GDS, netlist and SPEF, and
its timing the revision's Liberty views.

The flag register is a spare flop, and no spare flop is a scan flop, so revision
1.1 departs from full scan by this one register. No chain reaches it, so its
input cone cannot be observed, and in capture it holds an unknown value. That
value reaches the scan flop of read-data bit 24 only when the decode of 0x04C
and the accepted read are both one. Test patterns must treat bit 24's capture
as unknown in those patterns, or avoid that address in capture. The faults left
untested are the stuck-at faults on the pins of the flag register and of the
spare gates that only the flag's value reaches: on ASAP7 the NOR2, AND2 and
OR2 of its input, and the BUFx2, the OR2 and the OAI21's A1 pin on its way to
bit 24; on SG13G2 the NOR2, AND2 and OR2 of its input, the inverter that
releases its reset, and the NAND2 that combines it with the read term. Spare
flops of any new layout are to be scan flops.

Speed grade 2
-------------

The second ASAP7 grade runs ``clk`` at 1.2 GHz (833 ps) for an ADC at
2.4 GS/s, with revision 1.1's function. It drops into release 1.0's place on
the chip: the outline, the pins, the supply straps and the feed points are
those of release 1.0, so a floorplan built for one grade takes the other. Its
sign-off level is ``tru_asap7_fast``, and ``make views`` writes its views into
``build/asap7_fast/views``. The figures below come from the build of commit
2c35d22, which the release build of release 1.2 reproduced.

The chip must deliver the clocks at the pins as follows. The arrival allowance
and the transition are those of the 941 ps grade, and the block's sign-off and
read-back cover them. Inside the block, paths between the two clocks carry the
allowance on top of the uncertainty (55 ps for setup, 38 ps for hold).

==========================  =============================================
``clk`` period              833 ps
``aclk`` period             1,666 ps, ``clk`` halved outside the block,
                            rising edges on every other ``clk`` rise
arrival difference          at most 30 ps either way, at every corner
transition at both pins     at most 60 ps
uncertainty in the block    25 ps setup (3% of the period), 8 ps hold
==========================  =============================================

``make views`` fails unless the grade's LEF has release 1.0's size and pins:
every pin with its name, direction, layer and shapes, and the same order along
each edge (``reports/footprint.txt``). Only the obstructions may differ. The
two LEFs are equal byte for byte.

The port budgets stay in picoseconds, so the block keeps less of the shorter
period. At the slow corner (``readback.txt``):

=============================  ==========  ==========
ports                          figure      budget
=============================  ==========  ==========
``adc_*`` setup                275 ps      432 ps
``det_*`` clock-to-output      234 ps      385 ps
``fmt_*`` inputs, setup        275 ps      290 ps
``fmt_*`` clock-to-output      236 ps      290 ps
``rst_n`` setup                252 ps      290 ps
``s_axi_*`` setup              279 ps      700 ps
``s_axi_*`` clock-to-output    166 ps      700 ps
``aresetn`` setup              266 ps      700 ps
``scan_*`` inputs, setup       277 ps      392 ps
``scan_*`` clock-to-output     270 ps      392 ps
=============================  ==========  ==========

The scan ports are budgeted in the functional mode too, at half the ``clk``
period. The grade's flow repairs every data input for 15 ps more hold than its
budget, because the ``aclk`` tree starts at the pin with no buffer ahead of it
and a slow clock edge there delays every ``aclk`` register. The worst hold
slack of each port group, from the fast view up to a 60 ps clock transition,
is then between 22 and 75 ps, the least at the AXI inputs. The same margin
leaves the formatter inputs 15 ps of setup.

The insertion delay (``clock_insertion_CORNER.txt``) counts 2,447 ``clk``
registers, 24 of them spare flops, and 1,404 ``aclk`` registers. With no delay
at its root, the ``aclk`` tree reaches its registers a little before the
``clk`` tree does, which the configuration paths into ``clk`` use:

========  ====================================  ====================================
corner    ``clk`` earliest, mean, latest        ``aclk`` earliest, mean, latest
========  ====================================  ====================================
SS        131.8, 142.0, 151.4 ps                118.6, 133.7, 145.7 ps
TT        96.6, 106.0, 112.5 ps                 89.9, 100.2, 108.2 ps
FF        76.9, 86.0, 91.8 ps                   73.8, 81.0, 87.1 ps
========  ====================================  ====================================

The grade is full scan with no exception. Its spare flops are scan flops,
stitched into the ``clk`` chains of their branch, so the five ``clk`` chains
hold 490, 490, 490, 490 and 487 flops and the three ``aclk`` chains 468 each
(``scan_stitch.txt``). A pattern needs 490 shift cycles. Chain 4 is the only
one that inverts (``scan_chains.txt``). A later change in the metal layers
that takes a spare flop keeps full scan.

Read power from ``make power-corners-asap7_fast``, at 833 ps over 1,330 to
11,070 ns of the workload, the same clock edges as the release's window
(``build/asap7_fast/final/power_corners/power_corners.txt``):

===========  ==========  ===========  ==========  ==========
corner       internal    switching    leakage     total
===========  ==========  ===========  ==========  ==========
SS, 100 C    4.883 mW    2.271 mW     493.3 uW    7.647 mW
TT, 25 C     5.632 mW    2.962 mW     63.9 uW     8.658 mW
FF, 0 C      7.294 mW    3.889 mW     38.0 uW     11.221 mW
===========  ==========  ===========  ==========  ==========

For a thermal budget that is 11.2 mW for each block at FF. Idle takes 6.43%
of read power at TT (0.557 mW, ``make checks CHECK_STAGE=fast``), against
6.17% for release 1.0. The SLVT cells, 11.9% of the grade's against 3.6%,
raise the leakage by 43% at SS and 62% at TT. The static drop is 0.61% on both rails, within
the block's 1.0% share, with the feed points of release 1.0.

Against release 1.1, whose function the grade carries, ``make views`` compares
every view (``build/asap7_fast/views/reports/compare.txt``):

================  =====================================================
view              speed grade against release 1.1
================  =====================================================
LEF               equal, so the floorplan holds
GDS               changed, a new layout, take it
netlist           changed, take it
SPEF              changed, take it
Liberty           new timing at every corner, take all three
SDC, both modes   the functional SDC has the 833 ps clocks, the shift
                  SDC the same shift clock, take both
================  =====================================================

Release 1.3 of the grade
~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 changes the grade in place, on the same level, to spend less power.
The CORDIC and the preamble estimator get clock gates of their own, which
change nothing at the ports, and the layout is built again with the same
outline, pins, grid, clocks and budgets (specification, Power recovery). For
the chip:

* The pins, the LEF and the function at the ports are those of release 1.2.
  Every bench run passes unchanged, with the same cycle counts.
* Read power falls by a third, and the leakage at SS, 100 C by a quarter
  (``make power-corners-asap7_fast`` on the build of commit 232a8ef):

  ===========  ==========  ===========  ==========  ==========  ============
  corner       internal    switching    leakage     total       release 1.2
  ===========  ==========  ===========  ==========  ==========  ============
  SS, 100 C    3.054 mW    1.858 mW     367.4 uW    5.279 mW    7.647 mW
  TT, 25 C     3.476 mW    2.424 mW     43.2 uW     5.943 mW    8.658 mW
  FF, 0 C      4.548 mW    3.183 mW     24.8 uW     7.756 mW    11.221 mW
  ===========  ==========  ===========  ==========  ==========  ============

  Sign-off reads 5.86 mW at TT with its own extraction. Idle takes 0.535 mW,
  8.99% of read power, since idle power changed little while read power fell.
* The ``aclk`` tree now starts with one buffer at the pin, so ``aclk`` reaches
  its registers about 73 ps later than in release 1.2 (mean 206.5 ps
  against 133.7 ps at SS) and after ``clk``. The arrival allowance at the pins
  is unchanged, and the Liberty views carry the new insertion:

  ========  ====================================  ====================================
  corner    ``clk`` earliest, mean, latest        ``aclk`` earliest, mean, latest
  ========  ====================================  ====================================
  SS        143.3, 153.6, 163.1 ps                185.2, 206.5, 220.3 ps
  TT        106.5, 114.8, 122.6 ps                134.7, 149.9, 159.5 ps
  FF        85.3, 93.1, 100.5 ps                  106.7, 118.8, 126.2 ps
  ========  ====================================  ====================================

* Hold at the inputs, read from the fast view up to a 60 ps clock transition,
  is +4 ps at the AXI inputs, +9 ps at the ADC inputs and +23 ps at the
  formatter inputs. Setup at the formatter inputs and ``rst_n`` keeps 28 ps at
  SS, where release 1.2 kept 15 ps.
* The scan chains keep their lengths (490, 490, 490, 490 and 487 on ``clk``,
  468 each on ``aclk``), and shift passes through both levels of gating, since
  the new gates' test enables are on ``scan_en``.
* Every view but the LEF changes, so the chip takes the GDS, netlist, SPEF,
  both SDC files and all three Liberty views again (``make views``,
  ``reports/footprint.txt``).

Release 1.2 of the grade stays buildable from its commit, eac63c3.

Compact derivative
------------------

The compact derivative is the block for the next nearline controller's slot,
at most 95.0 by 50.0 um. It runs ``clk`` at 941 ps and ``aclk`` at 1.882 ns
with release 1.0's clock relation, allowance, transition and port budgets,
so a chip that takes release 1.0's clock and interfaces takes it unchanged.
Its function is the grade's: revision 1.1's clamp flag and revision bit in
``EST_FREQ[25:24]`` and release 1.3's unit clock gates, with every bench
figure as before. It is a footprint of its own, on the sign-off level
``tru_asap7_compact``, and ``make views`` writes its views into
``build/asap7_compact/views``: GDS, LEF, the Liberty view of each corner,
netlist, SPEF and the SDC of both modes, read back by ``make
readback-asap7_compact`` (``reports/readback.txt``). The figures below come
from the build of commit a18edeb.

Size and pins
~~~~~~~~~~~~~

===========================  ===============================================
die                          94.986 x 49.95 um, 4,744.6 um2
core                         2.052 to 92.934 um by 2.16 to 47.79 um
pins, west (M4)              ``clk`` at 24.975 um, the middle of the edge,
                             and the 16 ADC bits spread over 2.5 to 24.0 um
                             and 26.0 to 47.5 um, bit order as release 1.0
pins, east (M4)              the 22 detector pins spread over 2.5 to 47.5 um
pins, north (M5)             171 pins at a 0.497 um step from 5.25 to 89.74 um,
                             formatter, ``rst_n``, ``aclk``, ``aresetn``,
                             then the AXI4-Lite slave, as release 1.0
pins, south (M5)             the 17 scan pins
signal layers                M1 to M7, grid on M8 and M9, nothing left free
                             above the block
===========================  ===============================================

The pin order along each edge is release 1.0's, and each pin stands at the
same share of its edge, so a floorplan that abuts the ADC on the west edge and
the detector on the east edge keeps its wiring order. The pin coordinates
differ from release 1.0's with the die's size.

Clocks
~~~~~~

The ``aclk`` tree starts with one BUFx12f at its pin, as on the grade. The
insertion delay, with the SPEF's wires and nominal delays
(``clock_insertion_CORNER.txt``), counts 2,447 ``clk`` registers, 24 of them
spare flops, and 1,404 ``aclk`` registers:

========  ====================================  ====================================
corner    ``clk`` earliest, mean, latest        ``aclk`` earliest, mean, latest
========  ====================================  ====================================
SS        159.6, 171.1, 182.8 ps                178.4, 191.6, 207.0 ps
TT        116.7, 125.2, 133.4 ps                130.8, 139.1, 149.7 ps
FF        92.5, 99.2, 106.6 ps                  102.9, 109.3, 118.4 ps
========  ====================================  ====================================

The mean insertion at SS is 33 ps later than release 1.0's on ``clk`` and
13 ps later on ``aclk``, and the Liberty views carry it. The port
registers of each clock lie within 7.3 ps (``clk``) and 3.8 ps (``aclk``) of
each other on the routed layout (``make port-skew-asap7_compact``), so the
chip can treat each clock pin as one sink with the mean above.

Power and feed points
~~~~~~~~~~~~~~~~~~~~~

Read power over the sign-off window, 1,500 to 12,500 ns of the workload at
941 ps (``make power-corners-asap7_compact``):

===========  ==========  ===========  ==========  ==========  ============
corner       internal    switching    leakage     total       release 1.0
===========  ==========  ===========  ==========  ==========  ============
SS, 100 C    2.619 mW    1.654 mW     294.2 uW    4.567 mW    6.525 mW
TT, 25 C     3.010 mW    2.157 mW     31.4 uW     5.199 mW    7.524 mW
FF, 0 C      3.931 mW    2.832 mW     17.4 uW     6.781 mW    9.758 mW
===========  ==========  ===========  ==========  ==========  ============

Sign-off reads 5.116 mW at TT with its own extraction, against its goal of
5.2 mW. Idle takes 8.46% of read power. For a thermal budget the derivative
takes 6.78 mW at FF, 30% less than release 1.0, since the unit gates stop the
CORDIC and the estimator while tracking.

The grid keeps the release's pitch and widths: 17 M9 straps a net, 1.6 um
wide at a 5.4 um pitch, VDD at x = 5.752 + 5.4 k um and VSS at
x = 3.052 + 5.4 k um (k = 0 to 16), and four M8 straps a net joining them.
The chip feeds each M9 strap at both ends, 0.8 um in from the end: VDD at
y = 2.951 and 47.030 um, VSS at y = 2.920 and 46.999 um, 34 feed points a
net. From those points the block's own drop is 0.41% on VDD and 0.48% on VSS,
so the chip must hold its drop to them within 2.0%, as for release 1.0. The
straps are 18% shorter than release 1.0's, which had 15 VDD and 16 VSS straps.

What differs from release 1.0 for the chip
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================  =====================================================
view              derivative against release 1.0
================  =====================================================
LEF               new size, pin coordinates and straps, same pin names,
                  edges and order
GDS, netlist      a new layout, take them
SPEF              new, take it
Liberty           new timing at every corner, with the derivative's
                  insertion delays, take all three
SDC, both modes   the release's clocks and budgets, unchanged
function          the grade's: ``EST_FREQ[25:24]`` read the clamp flag
                  and revision bit, as revision 1.1
scan              full scan, with the 24 spare flops in the ``clk``
                  chains (490, 490, 490, 490 and 487 flops on ``clk``,
                  468 each on ``aclk``), so a later metal-only change
                  keeps full scan
================  =====================================================

Tester build
------------

The tester build is the block for the next spin-stand tester ASIC, on SG13G2
at 5.71 ns. It replaces revision 1.1 in the tester's floorplan, with the same
die, pins, grid, feed points, clocks, clock relation, allowance, transition and
port budgets, so a floorplan built on release 1.0 holds. Its function is the
grade's: revision 1.1's clamp flag and revision bit in ``EST_FREQ[25:24]`` and
release 1.3's unit clock gates, with every bench figure as before. Its
sign-off level is ``tru_sg13g2_lp``, and ``make views`` writes its views into
``build/sg13g2_lp/views``: GDS, LEF, the Liberty view of each corner, netlist,
SPEF and the SDC of both modes, read back by ``make readback-sg13g2_lp``
(``reports/readback.txt``) and compared with release 1.0's by ``make
abstract-sg13g2_lp`` (``reports/compare.txt``). The figures below come from the
build of commit 843b291 (run record "Tester build, attempt 3").

Abstract
~~~~~~~~

The LEF keeps release 1.0's SG13G2 size, pins, pin shapes, order and
obstructions byte for byte. Its pins' antenna statements differ on 203 of the
229 pins, since the LEF writer takes them from the nets behind the pins inside
the block, which the new layout routes anew. The chip's antenna check must
read the new LEF. Nothing else in the floorplan or the chip's routing changes.

Clocks
~~~~~~

The tree is built through the two unit gates, which sit at the centroid of the
CORDIC's 959 and the estimator's 213 registers. The insertion delay, with the
SPEF's wires and nominal delays (``clock_insertion_CORNER.txt``), counts 2,471
``clk`` registers, 48 of them spare flops, and 1,404 ``aclk`` registers:

==========  ====================================  ====================================
corner      ``clk`` earliest, mean, latest        ``aclk`` earliest, mean, latest
==========  ====================================  ====================================
slow        1.542, 1.567, 1.597 ns                1.581, 1.623, 1.666 ns
typical     0.979, 1.007, 1.022 ns                0.999, 1.026, 1.050 ns
fast        0.659, 0.688, 0.699 ns                0.674, 0.691, 0.705 ns
==========  ====================================  ====================================

The mean insertion at the slow corner is 0.408 ns later than revision 1.1's on
``clk`` and 0.437 ns later on ``aclk``, and 0.17 ns later at the fast corner.
The gated branches have one gate level more below ``u_gate_fe``, and the tree
builder balances the other branches against them. We did not break the
difference down further. The two clocks stay within 0.056 ns of each
other at every corner, so the chip keeps its ``clk``/``aclk`` allowance. The
chip's tree takes the new insertion from the Liberty views. The port registers
of each clock lie within 37.9 ps (``clk``) and 27.1 ps (``aclk``) of each
other on the routed layout (``make port-skew-sg13g2_lp``).

Power and feed points
~~~~~~~~~~~~~~~~~~~~~

Read power over the sign-off window, 9,000 to 76,000 ns of the workload
(``make power-corners-sg13g2_lp``):

===============  ==========  ===========  ==========  ==========  ==============
corner           internal    switching    leakage     total       revision 1.1
===============  ==========  ===========  ==========  ==========  ==============
slow, 125 C      12.179 mW   6.165 mW     29.3 uW     18.373 mW   27.154 mW
typical, 25 C    14.552 mW   7.899 mW     6.7 uW      22.457 mW   33.390 mW
fast, -40 C      17.738 mW   9.970 mW     14.8 uW     27.722 mW   40.809 mW
===============  ==========  ===========  ==========  ==========  ==============

The revision's column is release 1.0's table above, which the revision's
netlists meet within 0.001 mW. Sign-off reads 22.18 mW at the typical corner
with its own extraction, against 32.913 mW for revision 1.1 and the goal of
23.7 mW. The unit gates stop the CORDIC and the estimator while tracking, so
the tester's thermal budget can drop by 13 mW at the fast corner. Idle takes
9.31% of read power.

The grid, its straps and the feed points are release 1.0's: the chip's
TopMetal2 straps cross the block's TopMetal1 straps at 196 VDD and 203 VSS
points, as above. From those points the block's own drop is 0.036% on the
worst rail, against its share of 0.67%.

Spare cells and scan
~~~~~~~~~~~~~~~~~~~~

The spare cells keep release 1.0's grid of 24 clusters with 13 gates each, 312
in all. The two flops of each cluster are scan flops (``sg13g2_sdfrbpq_1``),
48 in all, in the ``clk`` chains (6 in chain 0, 11 in chain 1, 6 in chain 2, 20
in chain 3 and 5 in chain 4). Each has its data input on the cluster's tie-low
and its clear, ``RESET_B``, on a tie-high of its own, so a metal-only change
that takes one keeps full scan and finds it out of reset. Every input of a
spare gate is on a tie-low of its own.

Scan is full scan with eight chains: five on ``clk`` (495, 495, 495, 495 and
491 flops, the spare flops included) and three on ``aclk`` (468 each), so a
pattern needs 495 shift cycles. Revision 1.1's flag register is an ordinary
scan flop here, so the one-register departure from full scan and its untested
faults (Revision 1.1) are gone.

What differs from revision 1.1 for the tester
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================  =====================================================
view              tester build against revision 1.1
================  =====================================================
LEF               size, pins, shapes, order and obstructions equal;
                  antenna statements of 203 pins new, take them for
                  the antenna check
GDS, netlist      a new layout, take them
SPEF              new, take it
Liberty           new timing at every corner, with the later insertion
                  delays above, take all three
SDC, both modes   the same clocks and budgets; the written files
                  differ, take them again
function          the same registers and fields; the unit gates change
                  no cycle at the pins
scan              full scan: 8 chains, the flag register and the 48
                  spare flops in them (revision 1.1: one non-scan
                  register, non-scan spare flops)
power             read power 22.18 mW against 32.913 mW (sign-off)
================  =====================================================

What was not checked
--------------------

* Metal fill and density on SG13G2. The layout flow inserts no metal fill (its
  fill stage passes the routed database on unchanged), and the sign-off run
  notes that density was not checked. Density rules hold over windows of the
  finished die, so the chip must fill over the block and check density with the
  block in place.
* Design rules on ASAP7 over the whole die in one run. The kit's deck runs on
  36 of the die's 54 windows in each sign-off draw. Several draws together
  covered every window (run record "DRC windows on ASAP7"), but no single run
  saw the die whole, so the chip's run over the merged GDS is the first.
* Antennas on nets that cross the block's edge. The SG13G2 LEF carries the
  pins' gate and diffusion areas for the chip's router, and the ASAP7 kit has
  no antenna rules. Neither was checked with a chip around the block.
* Hold at the ports in the shift mode's own paths. The Liberty views are timed
  in the functional mode, and the read-back holds their arcs to the shift
  budgets as well.
* Power from a simulation with delays. The activity has no glitches, and the
  clock keeps its specified period at every corner.
* The spread of the wires between corners, and crosstalk. Each view uses the one
  SPEF of its kit.
* Layout versus schematic from the LEF. The abstract has no cells, so the chip's
  LVS must read the block's GDS and netlist.
