# Claret-TRU

Claret-TRU is the timing acquisition and recovery block of a hard-disk read
channel. It takes two 8-bit ADC samples a clock, estimates the phase and
frequency of the 2T preamble, and then runs a Mueller-Muller timing loop that
steers a two-lane, eight-tap polyphase interpolator, which hands one or two
10-bit timed samples a cycle to the detector. It also finds the sync mark in
read sectors and the servo address mark, Gray track ID and A to D bursts in servo
wedges, and has an AXI4-Lite register port. One SystemVerilog RTL is hardened
flat, without macros, on ASAP7 at 941 ps and on IHP SG13G2 at 5.71 ns, a
second ASAP7 speed grade runs it at 833 ps in the same footprint, a compact
ASAP7 derivative at 941 ps fits the next controller's 95.0 by 50.0 um slot, and
a tester build lays the grade's function out on SG13G2 at 5.71 ns in the
SG13G2 release's footprint.

<img src="runs/asap7_layout.png" alt="ASAP7 layout" width="420"> <img src="runs/asap7_compact_layout.png" alt="ASAP7 compact derivative layout" width="454">
<img src="runs/sg13g2_lp_layout.png" alt="SG13G2 tester build layout" width="420">

## Status

Two revisions of the block are signed off on both kits, a second speed grade
on ASAP7, a compact derivative on ASAP7, and a tester build with the grade's
function on SG13G2. One target is open: the tester build's LEF equals release
1.0's SG13G2 LEF in every statement but the pins' antenna statements, so it is
not equal byte for byte (below).

* Release 1.0 is commit 75e9194 (`runs/release_1.0.rst`).
* Revision 1.1 is release 1.0 with two read-only bits added to `EST_FREQ`: bit
  24 is one when the last estimate was clamped to `FREQ_MIN` or `FREQ_MAX`, and
  bit 25 reads one. It is made on each kit's routed release database in the
  metal layers alone, from spare cells: 11 on ASAP7 and 10 on SG13G2, with 29
  and 26 nets routed again and no cell added, removed, moved or resized
  (`runs/eco1.rst`). Its RTL and test changes are patches in `eco/`, which
  `make` applies to a copy, so `make` still rebuilds release 1.0 byte for byte
  in DEF. Its sign-off levels are `tru_asap7_eco1` and `tru_sg13g2_eco1`.
* Speed grade 2 runs revision 1.1's function on ASAP7 at 833 ps (`clk` at
  1.2 GHz for an ADC at 2.4 GS/s) as a new layout in release 1.0's outline,
  pins and grid, so the chip takes either grade in one footprint. Its spare
  flops are scan flops in the chains, and the clamp flag an ordinary scan
  register, so the grade is full scan. Its sign-off level is `tru_asap7_fast`
  (`runs/asap7_fast_closure.rst`, specification, Speed grade 2).
* Release 1.3 changes the grade in place to spend less power. The CORDIC and
  the preamble estimator get clock gates of their own below `clk_fe`, an RTL
  change after freeze that the breakdown of release 1.2's read power called
  for, applied as the grade's own patch in `grade2/` to a source copy of its
  own. The ports behave exactly as before. The flow's estimates take the kit's
  extraction rules, its repair margins come from a measured table of its
  timing against sign-off's, hold is met where it arises, and SLVT cells go
  back to LVT after routing. Read power falls from 8.54 to 5.86 mW, hold
  buffers from 1,117 to 382, SLVT from 11.85% to 3.69% of the cells and the
  leakage at SS from 493 to 367 uW (specification, Power recovery; run records
  `runs/asap7_fast_power_attempt1.rst` to `attempt3.rst`). Release 1.2's grade
  stays buildable from its commit, eac63c3.
* Release 1.4 adds the compact derivative for the next nearline controller's
  slot of at most 95.0 by 50.0 um: the grade's source copy, unchanged, at the
  941 ps release's clocks, budgets and constraints, as a new layout of 94.986
  by 49.95 um (4,744.6 um2 against the release's 5,261.8) with the pins on the
  same edges in the same order. It starts at 68.9% and ends at 80.4%
  utilization, its spare flops are scan flops in the `clk` chains, and it
  keeps release 1.3's power recovery: 5.12 mW of read power against a goal of
  5.2 mW. Its sign-off level is `tru_asap7_compact` with locked limits of its
  own, and the floorplan check holds each level to its own outline
  (specification, Compact derivative; run records
  `runs/asap7_compact_attempt1.rst` and `attempt2.rst`).
* Release 1.5 adds the tester build, for the spin-stand tester ASIC that runs
  revision 1.1 on SG13G2: the grade's source copy, unchanged, with the SG13G2
  clock gate wrapper, laid out anew at 5.71 ns in release 1.0's SG13G2 die,
  pins, grid and feed points, with the SG13G2 release's clocks, budgets and
  constraints. The one RTL is so signed off on both kits again. The unit clock
  gates of the CORDIC and the estimator sit at the centroid of their registers
  and the tree is built through them, so read power falls from revision 1.1's
  32.913 mW to 22.18 mW against a goal of 23.7 mW that the breakdown of
  revision 1.1's read power set before any layout
  (`runs/sg13g2_eco1_power_breakdown.rst`). The build is full scan: its 48
  spare flops are scan flops in the `clk` chains with their clear on a
  tie-high of their own. Its sign-off level is `tru_sg13g2_lp` with locked
  limits of its own (specification, Tester build; run records
  `runs/sg13g2_lp_attempt1.rst` to `attempt3.rst`,
  `runs/sg13g2_lp_measurements.rst`; integration notes, Tester build).

Release 1.5 is commit d5c3cb3 (`runs/release_1.5.rst`), release 1.4 commit
710fc3c, release 1.3 commit 203ced0, release 1.2 commit eac63c3 and release 1.1
commit 75d5f9b (their records in `runs/`). On a clean checkout of commit
d5c3cb3 beside the locked files, the one command `make -j2 THREADS=6 signoff
SIGNOFF_FLAGS=--release` built every layout from the RTL and gave SIGNOFF PASS
with the release bars and nothing open on all seven levels, `tru_asap7`,
`tru_sg13g2`, `tru_asap7_eco1`, `tru_sg13g2_eco1`, `tru_asap7_fast`,
`tru_asap7_compact` and `tru_sg13g2_lp`, the lock, record and goals checks
included, in 131 minutes. In the same run the project's own checks passed on
the final netlists of both revisions, the grade, the derivative and the tester
build, the bounds of the grade, the derivative and the tester build passed
(hold buffers, path classes, leakage, port-register skew, cut resistances),
and `make views` built the hand-off views of all seven levels, whose read-back
passed. Revision 1.1's LEF equals release 1.0's, the grade's LEF equals
release 1.0's byte for byte, and the tester build's LEF equals release 1.0's
SG13G2 LEF in every statement but the antenna statements of 203 pins. The DEFs
of the six earlier levels equal release 1.4's byte for byte, built again from
its commit in the same session, and the tester build's DEF equals that of the
build of commit 843b291 that its figures below come from. Nothing stands in
`signoff/pending`. Later commits add the release record, sign-off excerpts,
documents and this README; none changes an input of the layouts or of the
sign-off. CI passed on commit 31d6664 and again alone on commit 6b4b95a (6
passed, 0 failed, 1,299 s), with the tester build's job the shortest of the
six; without that job the same CI took 1,323 s, so the tester build's early
run keeps its placed layout.

Release 1.3 of the grade meets 833 ps with 16.4 ps to spare at SS, on a CORDIC
stage, and every path class keeps +16 ps or more (`runs/asap7_fast_paths.txt`).
The compact derivative meets 941 ps with 18.8 ps to spare, also on a CORDIC
stage (`runs/asap7_compact_paths.txt`), with its layout, units and congestion
map in `runs/asap7_compact_*.png`.
The tester build meets 5.71 ns with 0.244 ns to spare at the slow corner, on
a configuration crossing that carries the 0.32 ns of inter-clock uncertainty,
and keeps +0.042 ns of hold at the fast corner (`runs/sg13g2_lp_paths.txt`),
with its layout, units and congestion map in `runs/sg13g2_lp_*.png`.
Release 1.2's README said that its layout would meet about 800 ps. That was
arithmetic on the slack, not a run, and is withdrawn.

The RTL was frozen at commit e8c5762 and has changed twice since, each time for
a finding of a review: a gate still high after `rst_n` starts nothing until it
falls (commit 1e016cd), and a gate takes `ACQ.skip` and the burst settings once,
at its edge 2 (commit 1a615b8). The grade's RTL changed once more in release
1.3, by its own patch (`grade2/rtl.patch`), for the unit clock gates that the
breakdown of its read power called for; the release and revision RTL are
untouched. The outline of the release levels and the grade is the one frozen
with the RTL, and their locked limits hold the die's area to it. The compact
derivative is another product for another slot, so its locked limits hold it
to the slot instead, and its outline is derived in the specification from its
first synthesis. Its RTL is the grade's, with no patch of its own.

Since release 1.4 the reference model's drain waits for the estimator's job
and load in `model/` as well, not only in the grade's copy (verification
document, Unit clock gates). Its cases did not change. Written into an empty
folder with `python3 model/gen_cases.py --root DIR`, all 54 files of the ten
cases equal those in `tests/cases` byte for byte (`diff -r`), and
`make test-model` repeats the comparison.

What is open or unchecked:

* The chip must deliver `clk` and `aclk` to the pins within 30 ps (ASAP7) or
  0.15 ns (SG13G2) of each other, each with a transition of at most 60 ps or
  0.15 ns. The block is closed for that (doc/integration.rst), not for more.
* The chip's grid must keep its own drop to the block's feed points within
  2.0% on ASAP7 and 1.33% on SG13G2, the share the block leaves it. The SG13G2
  figure assumes the chip's TopMetal2 straps every 100 um for each net.
* The ASAP7 deck runs on 36 of the die's 54 windows in each draw (50 on the
  compact derivative). Five draws passed on the release 1.0 layout and
  together took every window, five more did the same on the 833 ps grade's,
  and eight on the compact derivative's (`runs/drc_windows.rst`). On
  revision 1.1 two draws took every window that its changed wires cross. No
  single run checked the whole die.
* Revision 1.1's flag register is a spare flop, not a scan flop, so the
  revision departs from full scan by one register. Its input cone is not
  observed, bit 24 of the read data captures an unknown value when the test
  pattern reads 0x04C, and a few dozen pin faults of the flag and the spare
  gates around it are untested (doc/integration.rst, Revision 1.1).
* Density rules and metal fill were not run on IHP. Hold at the ports is read
  from the Liberty views in the read-back, not from a chip around the block.
* The sign-off command's RTL comparison rests 319 (ASAP7), 315 (SG13G2),
  352 (the grade), 343 (the derivative) and 320 (the tester build) of about 11,600 compare points, the interpolator's timed
  samples, on 64 random runs of 20,000 cycles. The placed netlists are proved equal to the RTL by the
  equivalence step.
* The locked limits of the 941 ps levels have no budget for the scan ports in
  `func` and none for the functional ports in `shift`. The project's
  configurations add them. The grade's and the derivative's locked limits
  have both.
* Three terms of the unit gates' enables (the CORDIC's `hold_valid` and
  `clk_reset`, the estimator's `est_job_valid`) are covered by other terms, so
  no test and no assertion sees them dropped (verification document, Unit
  clock gates). The estimator's `clk_reset` term shows at the pins only when
  `rst_n` comes with the estimator idle; elsewhere only its assertion sees it.
* The bench (a locked file) and the case generator hold results to 22 edges
  after a gate is sampled low, three fewer than the specification's 25. Every
  committed case meets that, but a case with burst jobs waiting behind one
  another at the end of a gate could exceed it with the block right
  (verification document).
* The model test of the drain fix stands in the grade's patch, since revision
  1.1's locked test patch appends to the same file, so it runs on the grade's
  copy of the model alone (`python3 -m pytest -q build/grade2/src/model`, in
  CI since release 1.4).
* The compact derivative keeps +7.1 ps of hold at FF, at the ADC input
  `adc_sample1[0]`, and 1.6% of its read power goal (5.116 mW against 5.2).
  At global route 27 gcell edges exceed the capacity that the 0.25 layer
  adjustment leaves by one track each, all with free tracks, in the
  coefficient table (`runs/asap7_compact_congestion.png`). Detailed routing
  ended clean.
* CI takes the compact derivative through global placement, equivalence,
  early sign-off and its floorplan check, and relies on the grade's bench,
  coverage and mutant runs for its function, since its RTL, bench, model and
  cases are the grade's files byte for byte. Its bench at 941 ps runs in
  `make signoff`.
* The tester build's LEF is not byte for byte release 1.0's SG13G2 LEF. Its
  size, pins, pin shapes, order and obstructions are, but the antenna
  statements of 203 of its 229 pins differ, since the LEF writer takes them
  from the routing behind each pin inside the block, which a new layout
  routes anew. `make abstract-sg13g2_lp` holds every other statement equal;
  byte-equality stays open (design review, TB-3), and the chip's antenna
  check must read the new LEF.
* The tester build's read power goal, 23.7 mW, is lower than the plan's 26.5
  to 27.4 mW, since the breakdown that set it counts both internal-power
  groups of the scan flop's clock pin, as the sign-off command's timer does
  (specification, Tester build). Counted once per edge, the gated clock power
  would be about 5.7 mW rather than 10.149.
* At the tester build's global route 52 gcell edges exceed the capacity that
  the layer adjustments leave, by 54 tracks in all, nearly all on Metal2
  between the coefficient table and the timing loop, all with free tracks
  (`runs/sg13g2_lp_congestion.png`). Detailed routing ended clean. Its least
  hold is +0.042 ns at the fast corner, on the chain entry from `scan_in[0]`.
* CI takes the tester build through global placement, equivalence, early
  sign-off on the placed layout and its floorplan check, and relies on the
  grade's bench, coverage and mutant runs for its function, since its RTL,
  bench, model and cases are the grade's files byte for byte. Its bench at
  5.71 ns runs in `make signoff`.
* The grade's read-back keeps 4 ps of hold at `s_axi_rready` at the chip's
  60 ps clock transition, after 5 ps of extra hold at the AXI inputs.
* Mutants that the sign-off command proves or sets aside as equivalent in one
  draw may survive in another. In the release 1.5 run one of 30 survives on
  every level (bar 85%): `~burst_empty` held at one in burst A's
  first-bit term, which matters only with a burst length of 0, a burst that
  never ends and is cleared at the next load. `make check-burst-mutant` proves
  that it changes no output of the block from reset with `scan_en` low, and
  fails on two mutants of the same term that reach the pins (verification
  document, Revision 1.1). The proof leaves `scan_en` high out, and the step
  from the servo's outputs to the pins is argued, not proved. In the same
  run `tru_asap7_eco1`, `tru_sg13g2`, `tru_sg13g2_eco1` and
  `tru_asap7_compact` also left `load_clamp` out of the drain condition as a
  survivor (28 of 30), which the verification document shows equivalent
  (`load_clamp` is never high without `load` in the same OR) and which
  release 1.4's draw proved so. The CORDIC holding register mutant is another,
  and the verification document shows that no pin sequence reaches it.

## Targets and results

The figures of release 1.0 come from its release build of commit 75e9194
(`runs/release_1.0.rst`), and the release builds of releases 1.1 to 1.5
reproduced them exactly on the release levels. The revision's columns come from
the release 1.1 build, which releases 1.2 to 1.5 reproduced. The grade's
column is release 1.3's, from the build of commit 232a8ef, whose layout the
release 1.3, 1.4 and 1.5 builds reproduced byte for byte: sign-off figures from its
`--record` run, idle power and SLVT share from its own checks, leakage from
`make power-corners-asap7_fast` and hold buffers from `make
hold-buffers-asap7_fast`. Release 1.2's grade had 8.54 mW, +33.1 ps, +11.6 ps,
1,117 hold buffers (the README gave the 1,118 that repair inserted), 11.85%
SLVT and 493 uW of leakage at SS (`runs/release_1.2.rst`).
The derivative's column comes from the build of commit a18edeb, whose layout
the release 1.4 and 1.5 builds reproduced byte for byte: sign-off
figures from its `--record` run, idle power and SLVT share from `make checks
CHECK_STAGE=compact`, leakage from `make power-corners-asap7_compact`, hold
buffers from `make hold-buffers-asap7_compact` and the port-register skew, on
the routed layout, from `make port-skew-asap7_compact`.
The tester build's column comes from the build of commit 843b291, whose layout
the release 1.5 build reproduced byte for byte: sign-off figures from its
`--record` run, idle power from `make checks CHECK_STAGE=lp`, hold buffers
from `make hold-buffers-sg13g2_lp` and the port-register skew, on the routed
layout and for `clk` (`aclk`: 27.1 ps), from `make port-skew-sg13g2_lp`. SG13G2
has one threshold voltage, and the tester build has no leakage bound.

| target | limit | ASAP7 1.0 | ASAP7 1.1 | SG13G2 1.0 | SG13G2 1.1 | ASAP7 833 ps, 1.3 | ASAP7 compact, 1.4 | SG13G2 tester, 1.5 |
|---|---|---|---|---|---|---|---| --- |
| clock `clk` | 941 ps / 5.71 ns; 833 ps for the grade | 941 ps | 941 ps | 5.71 ns | 5.71 ns | 833 ps | 941 ps | 5.71 ns |
| setup slack, slow corner, both modes | >= 0; +10 ps for the grade and the derivative, +0.10 ns for the tester build | +32.2 ps | +32.2 ps | +0.387 ns | +0.261 ns | +16.4 ps | +18.8 ps | +0.244 ns |
| hold slack, fast corner, both modes | >= 0 | +11.0 ps | +11.0 ps | +0.050 ns | +0.050 ns | +9.9 ps | +7.1 ps | +0.042 ns |
| timing exceptions on the timing loop | none | none | none | none | none | none | none | none |
| timed samples a cycle at +2.0% | >= 1.95 | 1.9607 | 1.9607 | 1.9607 | 1.9607 | 1.9607 | 1.9607 | 1.9607 |
| handoff, last preamble sample to tracking | <= 22 cycles | 20 | 20 | 20 | 20 | 20 | 20 | 20 |
| wake, read gate to first sample pair | <= 4 cycles | 2 | 2 | 2 | 2 | 2 | 2 | 2 |
| idle power against sustained read | <= 18% / 14% | 6.17% | 6.17% | 6.19% | 6.19% | 8.99% | 8.46% | 9.31% |
| static IR drop, worst rail | <= 3% / 2%; block's share 1.0% / 0.67% | 0.56% | 0.56% | 0.035% | 0.035% | 0.53% | 0.48% | 0.036% |
| SLVT cells | <= 32%; 6% for the grade and the derivative | 3.64% | 3.64% | no SLVT | no SLVT | 3.69% | 0.81% | no SLVT |
| DRC, LVS, router markers | 0 | 0 | 0 | 0 (extra rules included) | 0 (extra rules included) | 0 | 0 | 0 (extra rules in a run of their own) |
| port-register skew | 5% or 30 ps / 2% or 300 ps; 30 ps for the derivative, 0.10 ns for the tester build | 6.0 ps | 6.0 ps | 59 ps | 59 ps | 6.2 ps | 7.3 ps | 37.9 ps |
| die area (outline frozen with the RTL; the slot for the derivative) | <= 5,262.0 / 798,840 um2; 4,750.0 um2 for the derivative | 5,261.8 um2 | 5,261.8 um2 | 798,835 um2 | 798,835 um2 | 5,261.8 um2 | 4,744.6 um2 | 798,835 um2 |
| starting utilization | 60% / 58%; 62.5% for the grade, 68.9% for the derivative | 61.1% | 61.1% | 58.7% | 58.7% | 62.7% | 68.9% | 58.9% |
| cells, synthesized and placed (planned size) | about 20,000 and 22,000 / 27,000 and 31,000 | 20,012 and 21,959 | 20,014 and 21,959 | 27,150 and 30,819 | 27,297 and 30,819 | 20,757 and 22,241 | 20,130 and 21,963 | 27,305 and 32,105 |
| cells added, removed, moved or resized by the change | 0 | | 0 | | 0 | | | |
| nets routed again by the change | as rewired | | 29 | | 26 | | | |
| hold buffers | 700 for the grade and the derivative, 250 for the tester build | 689 | 689 | 117 | 117 | 382 | 416 | 57 |
| spare cells, not in the counts above | | 144 gates, 24 flops, 168 ties | 11 of them used | 312 gates, 48 flops, 360 ties | 10 of them used | 144 gates, 24 scan flops, 168 ties | 144 gates, 24 scan flops, 168 ties | 312 gates, 48 scan flops, 360 tie-low and 48 tie-high |
| sustained-read power, typical corner | 6.8 mW for the grade, 5.2 mW for the derivative, 23.7 mW for the tester build | 7.42 mW | 7.42 mW | 32.9 mW | 32.9 mW | 5.86 mW | 5.12 mW | 22.18 mW |
| leakage at SS, 100 C | 400 uW for the grade and the derivative | | | | | 367 uW | 294 uW | |

Revision 1.1's synthesized count is that of the patched RTL synthesized again,
which the sign-off command proves equal to the revision's layout; the layout
holds the same cells as release 1.0.

The planned size is the specification's, corrected after synthesis at the
largest `TAPS` (specification, Planned size). The requirements' first estimate
was about 46,000 cells on ASAP7, and ASAP7's adders and wide complex gates
build this design from 0.74 times the cells that SG13G2 needs. Paths between
`clk` and `aclk` carry the allowed arrival difference at the pins (30 ps,
0.15 ns) on top of the clock uncertainty, for setup and hold
(`runs/clock_allowance.rst`).

The testbench passes all twelve runs on the RTL and on both netlists of each
level, coverage reaches 98.8% of lines and 99.0% of branches (99.1% on the
grade's RTL), and in the release 1.5 run the mutant check caught 29 of 30 in
the general draw on `tru_asap7`, `tru_asap7_fast` and `tru_sg13g2_lp` and 28
of 30 on the other four levels, and 20 of 20 in control logic on every
level. The grade's
bench adds four tests for its unit clock gates, and assertions in the RTL check
each gate's enable in every run. The placed netlists are proved equal to the
RTL, and each revision's final netlist and the grade's to their patched RTL
synthesized again. Revision 1.1's own tests, the grade's checks, and the
faults each was seen to catch, are in the verification document.

The layout review of commit 1b6243f is closed (`runs/layout_review.rst`, design
review, third round): port registers sit at their pins, the scan chains follow
the clock tree's leaves and ASAP7 carries 689 hold buffers instead of 2,366,
both layouts hold spare cells, and every configuration write has a stated
outcome.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file; `rtl/asap7/` and `rtl/sg13g2/` hold the clock gate wrapper of each kit |
| `tb/` | the self-checking testbench and its AXI protocol checker |
| `model/` | the bit-accurate Python reference model, the case generator and the model tests |
| `tests/cases/` | stimulus and expected outputs written by `model/gen_cases.py` |
| `constraints/` | the SDC of each kit and mode (`func`, `shift`), and the 833 ps grade's functional SDC |
| `flow/` | layout configuration and Tcl of each kit: floorplan, pins, grid, scan, clock tree, repair and feed points; `flow/asap7_fast/` holds the grade's settings over ASAP7's, `flow/asap7_compact/` the compact derivative's, and `flow/sg13g2_lp/` the tester build's over SG13G2's |
| `scripts/` | the project's own checks, the CI script and build helpers |
| `signoff/` | sign-off configurations and the locked limits |
| `designs/` | the design description of each level for the sign-off command |
| `doc/` | specification, interface, integration notes, verification and the design review |
| `runs/` | the table of runs, a record of each run that decided something, sign-off excerpts and layout pictures |
| `eco/` | revision 1.1: the RTL and test patches, the ECO script of each kit and its helpers |
| `grade2/` | the 833 ps grade's own RTL and test patches (release 1.3's unit clock gates and their tests) |
| `tools/` | everything that names the team's synthesis, layout, simulation and equivalence tools, with their versions |

## Building

The build needs the sign-off command `signoff`, OpenROAD-flow-scripts with its
ASAP7 and IHP SG13G2 platforms, OpenROAD, KLayout, Verilator, Python 3 with
NumPy and pytest, and the four tools that `tools/README.rst` lists. Outputs go
under `build/`.

| command | what it does |
|---|---|
| `scripts/ci.sh` | the test command: model tests, the bench with coverage and mutants on all four 941 ps levels and the 833 ps grade, the release revision check, and each kit, the grade, the compact derivative and the tester build through global placement with equivalence, early sign-off and the floorplan and scan check |
| `make gds-asap7`, `make gds-sg13g2` | release 1.0: synthesis to GDS |
| `make eco-asap7`, `make eco-sg13g2` | revision 1.1: the metal-only change on a copy of the routed release database, to GDS, netlist and SPEF |
| `make eco-src` | the copy of the sources with `eco/*.patch` applied, in `build/eco1/src` |
| `make gds-asap7_fast` | speed grade 2: the grade's sources synthesized at 833 ps and laid out to GDS in release 1.0's footprint |
| `make gds-asap7_compact` | the compact derivative: the grade's sources synthesized at 941 ps and laid out to GDS in the 94.986 by 49.95 um die |
| `make gds-sg13g2_lp` | the tester build: the grade's sources synthesized on SG13G2 at 5.71 ns and laid out to GDS in release 1.0's SG13G2 die |
| `make hold-buffers-sg13g2_lp`, `make power-corners-sg13g2_lp`, `make port-skew-sg13g2_lp`, `make path-classes PATH_CLASS_LEVEL=sg13g2_lp` | the tester build's bounds: at most 250 hold buffers and none on a path under 50 ps of setup, read power at every corner over its window, port-register skew of each clock at most 0.10 ns after the tree and on the routed layout, and the worst slack of each path class at the slow and fast corners |
| `make estimate-table-sg13g2_lp` | the estimate table on the tester build's layout, from which its repair margins come (`runs/sg13g2_lp_measurements.rst`) |
| `make abstract-sg13g2_lp`, `make abstract-test-sg13g2_lp` | the tester build's LEF against release 1.0's SG13G2 LEF, every statement equal but the pins' antenna statements; the same on a copy with one pin moved and one with an obstruction dropped, each of which must fail, and an unaltered copy, which must pass |
| `make hold-buffers-asap7_compact`, `make power-corners-asap7_compact`, `make port-skew-asap7_compact` | the derivative's bounds: at most 700 hold buffers and none on a path under 50 ps of setup, leakage at SS at most 400 uW, port-register skew of each clock at most 30 ps after the tree and on the routed layout |
| `make estimate-table-asap7_compact` | the estimate table on the derivative's layout (`runs/asap7_compact_estimates.rst`) |
| `make congestion-map-asap7_compact`, `make congestion-map-sg13g2_lp`, `make congestion-map-test-LEVEL` | the global route's usage over capacity per gcell edge as the router counts them, with the router's report framed, failing where the two disagree (`runs/LEVEL_congestion.png`); the same on twelve faulty copies of the inputs, each of which must fail |
| `make check-LEVEL` | the floorplan and scan check of a placed level against its own outline, utilization, aspect, pin sides, chains and layers |
| `make path-classes` | the grade's worst slack per path class at SS and FF on the sign-off command's extraction, failing under +10 ps of setup or negative hold; `PATH_CLASS_LEVEL=asap7` times release 1.0's layout the same way |
| `make grade-src` | the grade's copy of the sources: revision 1.1's copy with `grade2/*.patch` applied, in `build/grade2/src` |
| `make power-breakdown-asap7_fast`, `make power-breakdown-test` | read power at TT over the grade's window by unit and class on the sign-off extraction (`runs/asap7_fast_power_breakdown.rst`); the same on seven bad inputs, each of which must fail |
| `make power-breakdown-sg13g2_eco1`, `make power-breakdown-test-sg13g2_eco1` | revision 1.1's SG13G2 read power at typ_1p20V_25C by unit and class on a sign-off extraction of its own, with the clock pins and the clock cells of the CORDIC and the estimator alone, which the tester build gates (`runs/sg13g2_eco1_power_breakdown.rst`); the same on eight bad inputs, each of which must fail; the `sg13g2_lp` targets do both for the tester build |
| `make hold-buffers-asap7_fast` | the grade's hold buffers by path class, failing over 700 or with one on a path under 50 ps of setup |
| `make estimate-table-asap7_fast` | the grade's endpoint slack in the flow's timing at global route against sign-off's on the routed layout, by path class, with the flow's wire values and with the kit's extraction rules, then on the VT recovery's extraction after its cut resistances are checked, and the clock insertion with a 60 ps clock pin transition (`runs/asap7_fast_estimates.rst`) |
| `make signoff-cuts` | the cut resistances that the VT recovery extracts with (`flow/asap7/signoff_cuts.tcl`) against the extraction script of the grade's last sign-off run, failing on any layer that differs or is missing; `CUTS_RECORD` names another run's parasitics folder |
| `make views` | hand-off views of all seven levels: GDS, LEF, Liberty per corner, netlist, SPEF and the SDC of each mode, with the integration notes' reports and the read-back of each, then the comparison of each revision's views with the release's, and the grade's footprint against release 1.0's LEF, which must hold the same size and pins |
| `make readback-LEVEL`, `make readback-test-LEVEL` | the read-back alone; on fifteen faulty copies of the views, each of which must fail |
| `make footprint-test` | the footprint comparison on eight faulty copies of release 1.0's LEF, each of which must fail, and one with other obstructions, which must pass |
| `make signoff` | both revisions of both kits, the 833 ps grade, the compact derivative and the tester build to GDS, the sign-off command on each of the seven levels, then the own checks on the final netlists of both revisions, the grade, the derivative and the tester build, the bounds of the grade, the derivative and the tester build, the cut resistances of the grade and the derivative, and `make views`; `SIGNOFF_FLAGS=--release` applies the release bars |
| `make checks CHECK_STAGE=final`, `CHECK_STAGE=eco1`, `CHECK_STAGE=fast`, `CHECK_STAGE=compact`, `CHECK_STAGE=lp` | scan shift, four-state reset, idle power, SLVT share (ASAP7) and the CORDIC holding register; on the grade, the derivative and the tester build the scan trace also holds each spare flop to its chain, and each clear or preset pin of a spare flop at its inactive level |
| `make check-spares-test CHECK_STAGE=fast`, `CHECK_STAGE=lp` | the scan check on copies of the grade's netlist (six) or the tester build's (eight), each with one spare flop broken, each of which must fail |
| `make eco-release-revision` | the revision test of the patched bench on the release RTL, which must read bits 25:24 of `EST_FREQ` as zero |
| `make eco-slack-KIT` | slack at the endpoints that revision 1.1 changes, before and after |
| `make power-corners`, `make power-corners-asap7_fast` | sustained-read power and leakage at every corner; each fails unless tracking covers the level's power window, and the grade's over 400 uW of leakage at SS |
| `make power-window-test-LEVEL` | the same with the window moved 200 ns either way, each of which must fail |
| `make port-report`, `make hold-buffers-KIT`, `make cell-kinds` | port register distances and slack, hold buffers by path class, cells by kind, from the final layouts |
| `make pictures` | the layout pictures in `runs/`, from the final GDS, the pictures of revision 1.1's change, and the placement by unit of the grade, the derivative and the tester build |

`.ci/run` installs pytest and NumPy and runs the test command.
