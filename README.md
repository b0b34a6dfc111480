# Claret-TRU

Claret-TRU is the timing acquisition and recovery block of a hard-disk read
channel. It takes two 8-bit ADC samples a clock, estimates the phase and
frequency of the 2T preamble, and then runs a Mueller-Muller timing loop that
steers a two-lane, eight-tap polyphase interpolator, which hands one or two
10-bit timed samples a cycle to the detector. It also finds the sync mark in
read sectors and the servo address mark, Gray track ID and A to D bursts in servo
wedges, and has an AXI4-Lite register port. One SystemVerilog RTL is hardened
flat, without macros, on ASAP7 at 941 ps and on IHP SG13G2 at 5.71 ns.

<img src="runs/asap7_layout.png" alt="ASAP7 layout" width="420">

## Status

Both builds are signed off. The sign-off command gave SIGNOFF PASS on
`tru_asap7` and on `tru_sg13g2`, and the project's own checks pass on both
final netlists. Nothing stands in `signoff/pending`. The RTL was frozen at
commit e8c5762 and has changed once since, at commit 1e016cd, so that a gate
still high after `rst_n` starts nothing until it falls (design review, second
round). The outline is the one recorded at the freeze, and the sign-off goals
hold the die to it.

What is open:

* The ASAP7 build has 23,291 placed cells against the requirement's estimate of
  about 46,000, with `TAPS` already at its largest accepted value of 8. The
  SG13G2 build has 31,174 against about 30,000. No logic was added to reach a
  size.
* The chip must deliver `clk` and `aclk` to the pins within 30 ps (ASAP7) or
  0.15 ns (SG13G2) of each other. The block is closed for that difference
  (doc/integration.rst), not for more.
* The outline is fixed in the specification (section "RTL freeze and outline")
  and in the sign-off goals, but is not yet part of the locked limits.
* The static drop on SG13G2 assumes the chip's TopMetal2 straps every 100 um for
  each net (doc/integration.rst).
* One control mutant survives, in the CORDIC holding register, which no
  sequence at the pins reaches (doc/verification.rst).
* Partial checks: the ASAP7 deck runs on 36 of the die's 54 windows a draw,
  and the release draw and two more (seeds 2 and 3) passed, without a tally of
  which windows they took. Density rules and metal fill were not run on IHP.
  The sign-off command's RTL comparison rests 325 of 11,433 compare points on
  random simulation, and the placed netlists are proved equal to the RTL by
  the equivalence step.

## Targets and results

The figures come from the sign-off runs with `--record` of commit 0b99693 for
ASAP7 (`runs/signoff_asap7.txt`) and of commit 5c4f5b2 for SG13G2
(`runs/signoff_sg13g2.txt`), which set a 0.2 ns setup margin for repair, and
from the own checks on the final netlists of the same builds (idle power and
SLVT share). A release run, `make -j2 THREADS=6 signoff` on a clean checkout of
commit 1b6243f, rebuilt both kits from RTL to GDS in 30 minutes and gave the
same figures, SIGNOFF PASS on both levels with the record check included, and
passing own checks (excerpt in `runs/release_1b6243f.txt`).

| target | limit | ASAP7 | SG13G2 |
|---|---|---|---|
| clock `clk` | 941 ps / 5.71 ns | 941 ps | 5.71 ns |
| setup slack, slow corner, both modes | >= 0 | +40.3 ps | +0.208 ns |
| hold slack, fast corner, both modes | >= 0 | +9.4 ps | +0.050 ns |
| timing exceptions on the timing loop | none | none | none |
| timed samples a cycle at +2.0% | >= 1.95 | 1.9607 | 1.9607 |
| handoff, last preamble sample to tracking | <= 22 cycles | 20 | 20 |
| wake, read gate to first sample pair | <= 4 cycles | 2 | 2 |
| idle power against sustained read | <= 18% / 14% | 5.94% | 6.30% |
| static IR drop, worst rail | <= 3% / 2% | 0.52% | 0.05% |
| SLVT cells | <= 32% | 4.37% | no SLVT |
| DRC, LVS, router markers | 0 | 0 | 0 (extra rules included) |
| port-register skew | 5% or 30 ps / 2% or 300 ps | 7.0 ps | 59 ps |
| starting utilization | 60% / 58% | 60.9% | 58.1% |
| cells, synthesized and placed | about 46,000 / 30,000 | 19,722 and 23,291 | 27,022 and 31,174 |
| sustained-read power, typical corner | | 7.37 mW | 32.2 mW |

Paths between `clk` and `aclk` carry the allowed arrival difference at the pins
(30 ps, 0.15 ns) on top of the clock uncertainty, for setup and hold
(`runs/clock_allowance.rst`).

The testbench passes all twelve runs on the RTL and on both netlists, coverage
reaches 98.8% of lines and 99.0% of branches, and the mutant bars are met. In
the general draw 30 of 30 were caught on ASAP7 and 29 of 30 on SG13G2 (bar
85%), and in control logic 19 of 20 on both (bar 70%). The control survivor
inverts one term of the condition that loads the CORDIC holding register, which
is used only when an estimator job and a burst job meet, and that cannot happen
with a well-formed wedge. The general survivor on SG13G2 leaves `load_clamp` out
of the drain condition. It changes no output, because `load_clamp` is never
high without `load`, which the same condition holds. The ASAP7 run proved it
equivalent, and the SG13G2 run did not finish that proof. The placed
netlists are proved equal to the RTL.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file; `rtl/asap7/` and `rtl/sg13g2/` hold the clock gate wrapper of each kit |
| `tb/` | the self-checking testbench and its AXI protocol checker |
| `model/` | the bit-accurate Python reference model, the case generator and the model tests |
| `tests/cases/` | stimulus and expected outputs written by `model/gen_cases.py` |
| `constraints/` | the SDC of each kit and mode (`func`, `shift`) |
| `flow/` | layout configuration and Tcl of each kit: floorplan, pins, grid, scan, clock tree, repair and feed points |
| `scripts/` | the project's own checks, the CI script and build helpers |
| `signoff/` | sign-off configurations and the locked limits |
| `designs/` | the design description of each level for the sign-off command |
| `doc/` | specification, interface, integration notes, verification and the design review |
| `runs/` | the table of runs, a record of each run that decided something, sign-off excerpts and layout pictures |
| `tools/` | everything that names the team's synthesis, layout, simulation and equivalence tools, with their versions |

## Building

The build needs the sign-off command `signoff`, OpenROAD-flow-scripts with its
ASAP7 and IHP SG13G2 platforms, OpenROAD, KLayout, Verilator, Python 3 with
NumPy and pytest, and the four tools that `tools/README.rst` lists. Outputs go
under `build/`.

| command | what it does |
|---|---|
| `scripts/ci.sh` | the test command: model tests, the bench with coverage and mutants on both levels, and each kit through global placement with equivalence, early sign-off and the floorplan and scan check |
| `make gds-asap7`, `make gds-sg13g2` | synthesis to GDS |
| `make views` | hand-off views: GDS, LEF, Liberty per corner, netlist, SPEF and the SDC of each mode, with the integration notes' reports, then the read-back of the views |
| `make readback-asap7`, `make readback-sg13g2` | the read-back alone; `make readback-test-KIT` runs it on twelve faulty copies of the views, each of which must fail |
| `make signoff` | both kits to GDS, the sign-off command on each, then the own checks on the final netlists |
| `make checks CHECK_STAGE=final` | scan shift, four-state reset, idle power and SLVT share |
| `make pictures` | the layout pictures in `runs/`, from the final GDS |

`.ci/run` installs pytest and NumPy and runs the test command.
