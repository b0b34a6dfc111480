Release 1.0
===========

Release 1.0 of ``tru`` is commit 75e9194. Everything below comes from one clean
checkout of that commit, with ``build/`` empty at the start, on this machine
(15 cores) with the tools that ``tools/README.rst`` lists and signoff 1.6d.

Commands and times
------------------

==============================================================  ============  ==========
command                                                         time          result
==============================================================  ============  ==========
``make -j2 THREADS=6 signoff SIGNOFF_FLAGS=--release``          1,038 s       exit 0
``make THREADS=6 views``                                        62 s          exit 0
``make THREADS=6 pictures``                                     not timed     exit 0
==============================================================  ============  ==========

The first command synthesized both kits, ran both layouts to GDS, ran the
sign-off command with ``--release`` on ``tru_asap7`` and then on
``tru_sg13g2``, and then the project's own checks on the final netlists. The
checkout sat beside the locked limits, so the lock check compared them.

Sign-off
--------

Both levels passed with the release bars and nothing open. The lock and the
record check passed, so the figures equal those recorded in
``runs/signoff.csv`` from the build of commit de71a0d. Both final DEFs are
byte for byte those of that build. Notes are left out of the excerpt:

.. code-block:: text

   signoff run signoff/tru_asap7.toml --release
   signoff 1.6d: tru_asap7 (block, asap7); logs in build/signoff/tru_asap7
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   N/A   macros       the layout holds no macro
   PASS  placement    4 of 4 items passed, 12 s
   PASS  grid         7 of 7 items passed, 22 s
   PASS  size         2 of 2 items passed, 30 s
   PASS  structure    7 of 7 items passed, 34 s
   PASS  design       14 of 14 items passed, 36 s
   PASS  parasitics   3 of 3 items passed, 97 s
   PASS  electrical   13 of 13 items passed, 98 s
   PASS  slack        30 of 30 items passed, 100 s
   PASS  corners      11 of 11 items passed, 105 s
   PASS  equiv        5 of 5 items passed, 109 s
   PASS  lvs          7 of 7 items passed, 127 s
   PASS  crossings    2 of 2 items passed, 134 s
   PASS  routing      6 of 6 items passed, 193 s
   PASS  coverage     3 of 3 items passed, 248 s
   PASS  exceptions   3 of 3 items passed, 255 s
   PASS  constrained  19 of 19 items passed, 255 s
   PASS  clocks       16 of 16 items passed, 255 s
   PASS  sdc          21 of 21 items passed, 255 s
   PASS  bench        16 of 16 items passed, 288 s
   PASS  gatesim      24 of 24 items passed, 292 s
   PASS  power        4 of 4 items passed, 317 s
   PASS  ir           2 of 2 items passed, 343 s
   PASS  drc          3 of 3 items passed, 344 s
   PASS  mutants      2 of 2 items passed, 362 s
   PASS  rtl          6 of 6 items passed, 467 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        8 of 8 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   figures: bench_timed_per_cycle=1.9607 bench_handoff_cycles=20 bench_wake_cycles=2 bench_idle_start_ns=1276.9 bench_idle_end_ns=5040.9 synth_cells=20012 die_area_um2=5261.8 core_area_um2=4658.4 cell_area_um2=3362.1 wire_length_um=1.0663e+05 power_mw=7.4179 period_ns=0.941 setup_slack_ns=0.032202 hold_slack_ns=0.011031 timed_endpoints=15614 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS tru_asap7: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   signoff run signoff/tru_sg13g2.toml --release
   signoff 1.6d: tru_sg13g2 (block, ihp-sg13g2); logs in build/signoff/tru_sg13g2
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 7 s
   N/A   macros       the layout holds no macro
   PASS  placement    3 of 3 items passed, 10 s
   PASS  structure    7 of 7 items passed, 24 s
   PASS  antenna      1 of 1 items passed, 37 s
   PASS  grid         7 of 7 items passed, 50 s
   PASS  crossings    2 of 2 items passed, 51 s
   PASS  equiv        5 of 5 items passed, 63 s
   PASS  parasitics   3 of 3 items passed, 88 s
   PASS  electrical   19 of 19 items passed, 93 s
   PASS  corners      12 of 12 items passed, 94 s
   PASS  slack        30 of 30 items passed, 94 s
   PASS  exceptions   3 of 3 items passed, 146 s
   PASS  constrained  19 of 19 items passed, 146 s
   PASS  clocks       16 of 16 items passed, 146 s
   PASS  sdc          21 of 21 items passed, 150 s
   PASS  bench        16 of 16 items passed, 160 s
   PASS  coverage     3 of 3 items passed, 162 s
   PASS  gatesim      24 of 24 items passed, 187 s
   PASS  routing      6 of 6 items passed, 199 s
   PASS  power        4 of 4 items passed, 221 s
   PASS  mutants      2 of 2 items passed, 235 s
   PASS  lvs          8 of 8 items passed, 288 s
   PASS  ir           2 of 2 items passed, 294 s
   PASS  rtl          6 of 6 items passed, 354 s
   PASS  drc          3 of 3 items passed, 368 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        8 of 8 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   figures: bench_timed_per_cycle=1.9607 bench_handoff_cycles=20 bench_wake_cycles=2 bench_idle_start_ns=7748.5 bench_idle_end_ns=30588 synth_cells=27150 die_area_um2=7.9883e+05 core_area_um2=7.5999e+05 cell_area_um2=5.1516e+05 wire_length_um=1.4271e+06 power_mw=32.912 period_ns=5.71 setup_slack_ns=0.38698 hold_slack_ns=0.050043 timed_endpoints=15614 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS tru_sg13g2: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

The release draw of the ASAP7 deck took the same 36 windows as the default
draw in the run record "DRC windows on ASAP7". The four further draws of that
record ran on the layout of commit de71a0d, which the release reproduced, and
were not repeated on the release build.

Own checks
----------

=====================================  ====================================================
check                                  result
=====================================  ====================================================
four-state reset                       pass, RTL and final netlists of both kits (4 runs)
SLVT share, ASAP7                      1.33% synthesized, 5.50% placed, 3.64% routed, limit
                                       32%
scan trace and shift                   pass on both final netlists, 3,826 scan flops in 8
                                       chains
CORDIC holding register                pass, 8 sequences, closest approach 36 and 53 edges
idle power                             6.17% of read on ASAP7 (limit 18%), 6.19% on SG13G2
                                       (limit 14%)
=====================================  ====================================================

Views and read-back
-------------------

``make views`` wrote, for each kit, ``tru.gds``, ``tru.lef``, ``tru.v``,
``tru.spef``, ``tru_func.sdc``, ``tru_shift.sdc`` and one Liberty view per
corner: ``tru_SS.lib``, ``tru_TT.lib`` and ``tru_FF.lib`` on ASAP7, and
``tru_slow_1p08V_125C.lib``, ``tru_typ_1p20V_25C.lib`` and
``tru_fast_1p32V_m40C.lib`` on SG13G2, each Liberty in a session of its own.
The read-back then read the LEF with the kit's technology LEF, the three
Liberty views, the netlist, both SDCs, the SPEF and the routed DEF in a fresh
session, and passed on both kits (``READBACK PASS``):

* 42 ports (227 bits) agree in name, direction and width in the LEF, the
  netlist and every Liberty view, and every LEF pin is where the DEF has it.
* The supply pins are the grid's top straps: 15 VDD and 16 VSS M9 straps on
  ASAP7, 28 VDD and 29 VSS TopMetal1 straps on SG13G2.
* The obstructions cover M1 to M9 on ASAP7 (Pad is free) and Metal1 to Metal5
  and TopMetal1 on SG13G2 (TopMetal2 is free), no more and no less than the
  block uses.
* Every port budget holds at every corner. The tightest is the formatter
  input setup on ASAP7 SS, 258 ps against 395 ps.
* The SDC of each mode has its clocks and ``scan_en`` value, and the SPEF is
  the block's.

Hold at the ports was not judged. The reports of the views (clock insertion at
each corner, read-back, scan chains) equal those of the build of commit
de71a0d that the integration notes quote. The test of the read-back on twelve
faulty copies (``make readback-test-KIT``) ran on that build, where every copy
failed as intended on both kits, and was not repeated here.

Changes since commit 1b6243f
----------------------------

* Locked limits renewed: the die area as a goal, the ASAP7 cell ceiling at
  40,000, and the planned size in the specification with its reason.
* A gate takes ``ACQ.skip`` and the burst settings once, at its edge 2 (56
  flops in the servo), with the model, new cases and bench checks.
* Port registers placed beside their pins before global placement.
* Scan chains stitched again in the order of the clock tree's leaves, and one
  buffer at the ASAP7 ``aclk`` root: 689 hold buffers on ASAP7 against 2,366.
* Spare cells on both kits, with the spare flops on the front-end branch.
* The block's share of the drop limit in the specification and the
  integration notes.
* The CORDIC holding register shown unreachable from the pins, with a check.
* ASAP7 DRC draws that together cover every window.
* Hand-off views of both modes with a read-back, and the integration notes'
  tables.
* The floorplan check counts the netlist's cells without tap cells.
