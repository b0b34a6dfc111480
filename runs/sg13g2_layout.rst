SG13G2 to GDS and sign-off
==========================

This run took the SG13G2 build from the first placement to a routed, filled
and streamed layout, and through the sign-off command. The netlist is the full
RTL with eight taps a lane (26,991 cells, 3,770 registers, 0.05 ns to spare by
the synthesis estimate). The lane 1 select was left in the RTL as it is (see
"Lane 1 select on SG13G2"), so everything below is layout work.

.. image:: sg13g2_layout.png

Outline
-------

The first placement held 62.1% of its core in cells against the planned 58%.
The core was sized by the flow from the synthesized netlist, and the floorplan
then added a tie cell for the reset pin of every flop (SG13G2 has no flop
without one, and our resets are synchronous) and sized some cells up. On this
netlist that is 3,800 tie cells and 27,000 um2, so the core came out 6.6%
small.

We now draw the core a second time, at the end of the floorplan step and
before the scan flops go in, around the cells that the floorplan holds
(flow/sg13g2/floorplan.tcl). The pins and tracks follow the new outline. The
core is 1069.4 by 710.6 um (1.505:1), and the floorplan check reads a starting
utilization of 58.2%.

Placement
---------

Global placement ran without timing in the first placement, a setting that
the stock scan flow needs on this kit but our own scan scripts do not. The
lane 1 select then missed by 1.14 ns before any repair, with 1.8 ns of the
path in wire: it ran 1.1 mm from the loop's frequency register through the
adder and the row select to the select register. With timing-driven placement
the select paths close at placement, and what is left is a few registers that
drive long nets with their smallest size, which repair after the tree
handles. Guidance that keeps the table beside stage 1 was not needed::

  before  u_interp.select_coef[1]   -1.138 ns   wire 1829 ps   distance 1086 um
  after   u_interp.product[1][3]    -0.529 ns   wire  872 ps   distance  582 um

Flow faults found on the way
----------------------------

* The pin script runs as a footprint hook, and the platform then loads the
  pad libraries and GDS as well. They are now left out.
* The kit's wire values with the clock on Metal4 (flow/sg13g2/rc.tcl) were
  never read: the flow takes that file only as its layer parasitics file.
* Port buffers go in before global placement, when the scan inputs have no
  loads yet. After stitching, scan_in[6] and scan_in[7] met their first flop
  directly and failed the port-buffer check (the others had happened to get
  hold buffers). Each bare scan input now gets a buffer after stitching. The
  first names of these buffers carried the port's brackets, which extraction
  read as bus bits, so 16 nets had no parasitics and power and drop could not
  run. The names are now plain.
* The tree builder takes no buffer distance under 40 rows, so the 100 um asked
  for became 151 um. The setting is now 160 um.
* Hold was repaired to 30 ps and read 29 ps at the fast corner in sign-off.
  Repair now aims at 50 ps.

Results
-------

=====================  ====================  =====================
                       first placement       routed (this run)
=====================  ====================  =====================
core                   972.5 x 646.4 um      1069.4 x 710.6 um
starting utilization   62.1%                 58.2%
WNS at placement       -1.14 ns              -0.54 ns
setup slack, slow      not routed            +0.159 ns
hold slack, fast       not routed            +0.058 ns
cells (no fill)        25,890                30,853
router violations      not routed            0
=====================  ====================  =====================

The tree has about 1,000 buffers on the two clocks, with clusters of at most
eight registers. The aclk tree ends 60 ps (fast) to 120 ps (slow) before the
clk tree. Every path between the two clocks is timed with that difference, and
all of them meet. Global routing used 35% of the adjusted capacity, with 21
tracks of overflow against it and none against the real capacity, and
detailed routing ended with no violation.

The sign-off command passed every check at commit 67a1c10, with the extra
DRC rules included (runs/signoff_sg13g2.txt)::

  PASS  slack        30 of 30 items passed
  PASS  clocks       16 of 16 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          8 of 8 items passed
  figures: ... power_mw=32.433 period_ns=5.71 setup_slack_ns=0.1589 hold_slack_ns=0.057521
  SIGNOFF PASS tru_sg13g2: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record

At the slow corner the setup slack is 0.16 ns and hold 0.22 ns, and at the
fast corner hold is 0.058 ns. The tree is 1.26 ns deep with 100 ps of skew and
42 ps between the port registers. Sustained read takes 32.4 mW at the typical
corner (6.1 mW of it in the clock tree), and the static drop from the feed
points is 0.45 mV, 0.04% of the supply.

Two full runs before this one failed. The first failed the port-buffer check
on scan_in[6] and scan_in[7], and it also listed the constant AXI responses,
the unread byte-address bits and the crossings between the two clocks, which
the configuration now declares (aclk and clk are related). The second failed
parasitics, power and drop on the bracketed buffer names, and we stopped it
during DRC.

A build from a clean checkout of that commit (``make gds-sg13g2``) gave the
same netlist and the same DEF, byte for byte, so the layout is rebuilt from
the repository alone. On the routed netlist of that build the project's own
checks pass: all eight chains shift with no wrong bit, and idle takes
1.90 mW, 6.0% of the sustained read against the limit of 14%. The hand-off
views (``make views-sg13g2``) were written from it too.

The placer chose its own arrangement of the units. The CORDIC fills the west
third, the coefficient table the north-east quarter above the interpolator,
and the timing loop sits in the middle between them. The ADC port registers
ended up beside the interpolator in the south-east, 500 to 860 um from their
pins on the west edge, and the window and DFTs are not along the west edge as
the plan draws them. Every port path still has over 1 ns to spare.

Not checked
-----------

The density rules of the decks were not run, since the configuration does not
ask for them, and no metal fill was laid. The extra DRC rules were run. The drop was judged at the feed
points stated in the integration notes, and current density was not judged.
