Integration notes
=================

These notes are for the chip team that places ``tru`` in the drive controller SoC
(ASAP7) or in the spin-stand tester ASIC (SG13G2). The block is one flat hard
macro with no memories. Hand-off views per kit are the GDS, the LEF, Liberty for
each corner, the netlist, SPEF and the SDC, built by ``make views``.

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

``clk`` enters in the middle of the west edge, beside the ADC samples, and
``aclk`` on the north edge with the AXI bus.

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
a drain, and results can still appear up to 22 edges after the gate is sampled
low, so the formatter must keep listening for that long.

A sequence starts only when a gate rises. A gate that rises while the other is
served is not served when the other falls, and ``gate_conflict`` records the
overlap, so the formatter must drop it and raise it again for that wedge or
sector. The same holds for a gate that is still high when an ``rst_n`` reset
ends. The specification (Drain and gate rules) gives the edges.

Scan
----

Scan is full scan with eight chains, stitched by location after placement. Five
chains hold the ``clk`` flops, all branches together, and three hold the
``aclk`` flops. No chain crosses from one clock to the other. In shift mode
(``scan_en`` high) both clock pins carry the tester's shift clock in phase, and
every clock gate is opened by ``scan_en`` on its test enable. ``scan_in[i]``
enters on the south edge and ``scan_out[i]`` leaves there. On ASAP7 the scan
flops have an inverting output, so a chain may invert its data; the chain
lengths and polarities are reported by the layout flow.

Power feed points
-----------------

The static IR drop is judged with feed points where the parent grid joins the
block's grid, never over every strap. The limits are 3% per rail on ASAP7 and
2% on SG13G2, for the block alone, so the parent's own drop comes on top of
them.

On ASAP7 the block's grid ends on vertical M9 straps. The parent feeds each
strap at both of its ends, on the north and south edges of the block.

On SG13G2 the block's grid ends on vertical TopMetal1 straps, 4 um wide at a
37.8 um pitch for each net, and TopMetal2 is left to the chip. We take the
chip's grid to cross the block with horizontal TopMetal2 straps, each net every
100 um, VDD 50 um above the lower edge of the core and VSS 50 um above each VDD
strap. The block is fed where these straps cross its own straps of the same
net, about 200 points for each net, and the drop is judged from there. A chip
grid with a wider TopMetal2 pitch gives the block a larger drop.
