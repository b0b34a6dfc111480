Compact derivative, attempt 2: the repair on the global routes split as after the tree
======================================================================================

Commit a18edeb and its flow settings. Attempt 1 met every target, but 28 of
its hold buffers sat on paths under 50 ps of setup, all at the D pins of
``u_interp.select_coef[1]``, where they were not needed for hold (run record
"Compact derivative, attempt 1"). They came from the flow's repair on the
global routes, which times setup and hold in one call, guards hold repair only
with the 5 ps setup margin, and pads endpoints that meet hold narrowly.

The derivative's flow now skips that repair (``SKIP_INCREMENTAL_REPAIR``) and
runs its own in the hook after global route
(``flow/asap7_compact/global_route_post.tcl``): design repair, then setup
repair with the 5 ps margin, then hold repair with the 50 ps guard of the
repair after the tree, on the endpoints that miss the hold margin only, since
that repair has already met it. The hook writes the guides again for the
repaired routes. The floorplan, placement and tree are those of attempt 1.

A first scratch run with the guard alone still padded 213 endpoints
(``RSZ-9495``), so the hold repair also takes ``-hold_missed_only``. With it:

.. code-block:: text

   [INFO RSZ-0033] No hold violations found.
   [INFO GRT-9010] 27 gcell edges exceed the adjusted capacity by 27 tracks; all have free tracks.
   [INFO FLW-0094] Vt recovery: setup 17.26 to 15.10 ps at slow (margin 15), hold 5.35 to 5.35 ps at fast (margin 5)

Every gcell edge keeps free tracks, and detailed routing ended with no
violation. The full sign-off passed 27 checks, the record check failing only
for the missing row, and every goal passed:

.. code-block:: text

   figures: bench_timed_per_cycle=1.9607 bench_handoff_cycles=20 bench_wake_cycles=2 synth_cells=20130
   die_area_um2=4744.6 core_area_um2=4146.9 cell_area_um2=3316.4 power_mw=5.1157 period_ns=0.941
   setup_slack_ns=0.018778 hold_slack_ns=0.00706
   ir_drop_pct: 0.47557 (at most 1)
   power_mw: 5.1157 (at most 5.2)

==============================  ============  ============  =============
figure                          attempt 1     attempt 2     target
==============================  ============  ============  =============
read power, TT (sign-off)       5.137 mW      5.116 mW      at most 5.2
setup, SS, func                 +19.5 ps      +18.8 ps      at least +10
setup, SS, shift                +4.688 ns     +4.708 ns     at least +10
hold, FF, both modes            +11.8 ps      +7.1 ps       at least 0
hold buffers                    617 (28)      416 (0)       at most 700
SLVT share of final cells       0.82%         0.81%         at most 6%
leakage, SS, 100 C              297.9 uW      294.2 uW      at most 400
idle against read power         8.65%         8.46%         at most 18%
static drop, VDD and VSS        0.48%         0.41%, 0.48%  at most 1.0%
port-register skew, clk, aclk   7.8, 3.8 ps   7.3, 3.8 ps   at most 30
every path class, SS setup      +19.5 ps      +18.8 ps      at least +10
every path class, FF hold       +11.8 ps      +7.1 ps       at least 0
final cells, utilization        22,164, 80.8% 21,963, 80.4%
==============================  ============  ============  =============

The figure in brackets counts the hold buffers on paths under 50 ps of setup
(``make hold-buffers-asap7_compact``). Hold at FF fell by 4.7 ps because the
padding is gone. The worst hold path is now the ADC input
``adc_sample1[0]`` into ``u_adc_in``, at +7.1 ps, and the read-back of the
views with a 60 ps clock edge keeps every input group's hold positive
(``rst_n`` at +4 ps the least). The port-register skew after the tree is
5.3 ps on ``clk`` and 3.6 ps on ``aclk``. The layout was kept.

The estimate table of the kept layout is in the run record "Compact
derivative, estimates and margins", and the DRC draws beyond the command's
default in "DRC windows on ASAP7".
