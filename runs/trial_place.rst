First placement of the full RTL
===============================

Both kits were synthesized from the integrated RTL at their final periods and taken through
global and detailed placement, with the scan flops swapped in after the floorplan and stitched
into eight chains after global placement. Timing below is at the slow corner with 5% derates,
estimated wires and ideal clocks, so hold is not yet meaningful.

========  ========  ==========  ========  =========  ========  ========================
Kit       Cells     Area (um2)  WNS       TNS        Overflow  Floorplan check
========  ========  ==========  ========  =========  ========  ========================
ASAP7     19,187    2,853       +45 ps    0          0.099     pass
SG13G2    25,890    431,639     -0.79 ns  -61.4 ns   0.099     starting utilization 62.1%
========  ========  ==========  ========  =========  ========  ========================

Synthesis gave 17,735 cells on ASAP7 (282 of them SLVT) and 23,889 on SG13G2, both with 3,352
registers, well under the planned 46,000 and 30,000. The chains split by flop count into five
clk chains of 440 or 441 flops and three aclk chains of 382 or 383.

SG13G2 misses setup in the interpolator's lane 1 coefficient select::

  u_interp.select_coef[1][7]$_DFF_P_/D (sg13g2_sdfrbpq_1)    5.02    5.81   -0.79 (VIOLATED)
  u_interp.select_coef[1][30]$_DFF_P_/D (sg13g2_sdfrbpq_1)   5.13    5.91   -0.78 (VIOLATED)

Synthesis estimated this path with 0.05 ns to spare. The core is 972 um wide, and the select reads
the whole coefficient table, so the wires are the difference. Repair after the tree has not been
run on it yet. Placement guidance that keeps the table above the interpolator, or a register stage
in the select, are the two fixes to weigh.

The SG13G2 floorplan holds 62.1% of its core in cells, not 58%. The core is sized from the
synthesized netlist, and the floorplan then adds a tie cell for the reset pin of each flop that has
no reset, and upsizes some cells. The check reports this and fails. The outline has to be sized
from the floorplan's own content before it is frozen.

The early sign-off first failed on port budgets. The limits give the scan ports a budget only in
shift and the functional ports only in functional mode, but every port needs a delay in every mode.
The sign-off configurations now add the missing budgets (half a cycle for the scan ports in
functional use, half the shift period for the functional ports in shift), and both early runs pass.
Clock tree, routing and the GDS were not run.

The placed netlists, scan chains included, were proved equal to the RTL on both kits, with
``scan_en`` held low and both resets applied at the start. The first attempt without the synthesis
stages and without the resets ended with no answer, which the make target counts as a failure.
