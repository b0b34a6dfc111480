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

Release 1.0 is signed off on both kits. It is commit 75e9194. On a clean
checkout of that commit, `make -j2 THREADS=6 signoff SIGNOFF_FLAGS=--release`
rebuilt both layouts from the RTL in 17 minutes and gave SIGNOFF PASS on
`tru_asap7` and `tru_sg13g2` with the release bars and nothing open, the lock
and record checks included, and the project's own checks passed on both final
netlists. `make views` then built the hand-off views of both kits from the same
build, and their read-back passed. The release record is
`runs/release_1.0.rst`. Nothing stands in `signoff/pending`.

The RTL was frozen at commit e8c5762 and has changed twice since, each time for
a finding of a review: a gate still high after `rst_n` starts nothing until it
falls (commit 1e016cd), and a gate takes `ACQ.skip` and the burst settings once,
at its edge 2 (commit 1a615b8). The outline is the one frozen with the RTL, and
the locked limits hold the die's area to it.

What is open or unchecked:

* The chip must deliver `clk` and `aclk` to the pins within 30 ps (ASAP7) or
  0.15 ns (SG13G2) of each other. The block is closed for that difference
  (doc/integration.rst), not for more.
* The chip's grid must keep its own drop to the block's feed points within
  2.0% on ASAP7 and 1.33% on SG13G2, the share the block leaves it. The SG13G2
  figure assumes the chip's TopMetal2 straps every 100 um for each net.
* The ASAP7 deck runs on 36 of the die's 54 windows in each draw. Five draws
  (the default draw and seeds 2, 3, 4 and 11) passed on the layout that the
  release reproduced and together took every window (`runs/drc_windows.rst`),
  but no single run checked the whole die.
* Density rules and metal fill were not run on IHP. Leakage and power were not
  run at the slow and fast corners. Hold at the ports is not judged against the
  Liberty views.
* The sign-off command's RTL comparison rests 319 (ASAP7) and 315 (SG13G2) of
  11,601 compare points, the interpolator's timed samples, on 64 random runs of
  20,000 cycles. The placed netlists are proved equal to the RTL by the
  equivalence step.
* The locked limits have no budget for the scan ports in `func` and none for the
  functional ports in `shift`. The project's configurations add them.
* Mutants that the sign-off command proves equivalent in one run may survive in
  another where the proof does not finish. The holding register mutant of the
  CORDIC is one, and the verification document shows that no pin sequence
  reaches it.

## Targets and results

The figures come from the release build of commit 75e9194: its sign-off runs
and own checks (`runs/release_1.0.rst`). The record check held them to the
figures recorded in `runs/signoff.csv` from the build of commit de71a0d
(`runs/signoff_asap7.txt`, `runs/signoff_sg13g2.txt`), whose layouts the release
reproduced exactly.

| target | limit | ASAP7 | SG13G2 |
|---|---|---|---|
| clock `clk` | 941 ps / 5.71 ns | 941 ps | 5.71 ns |
| setup slack, slow corner, both modes | >= 0 | +32.2 ps | +0.387 ns |
| hold slack, fast corner, both modes | >= 0 | +11.0 ps | +0.050 ns |
| timing exceptions on the timing loop | none | none | none |
| timed samples a cycle at +2.0% | >= 1.95 | 1.9607 | 1.9607 |
| handoff, last preamble sample to tracking | <= 22 cycles | 20 | 20 |
| wake, read gate to first sample pair | <= 4 cycles | 2 | 2 |
| idle power against sustained read | <= 18% / 14% | 6.17% | 6.19% |
| static IR drop, worst rail | <= 3% / 2%; block's share 1.0% / 0.67% | 0.56% | 0.035% |
| SLVT cells | <= 32% | 3.64% | no SLVT |
| DRC, LVS, router markers | 0 | 0 | 0 (extra rules included) |
| port-register skew | 5% or 30 ps / 2% or 300 ps | 6.0 ps | 59 ps |
| die area (outline frozen with the RTL) | <= 5,262.0 / 798,840 um2 | 5,261.8 um2 | 798,835 um2 |
| starting utilization | 60% / 58% | 61.1% | 58.7% |
| cells, synthesized and placed (planned size) | about 20,000 and 22,000 / 27,000 and 31,000 | 20,012 and 21,959 | 27,150 and 30,819 |
| hold buffers | | 689 | 117 |
| spare cells, not in the counts above | | 144 gates, 24 flops, 168 ties | 312 gates, 48 flops, 360 ties |
| sustained-read power, typical corner | | 7.42 mW | 32.9 mW |

The planned size is the specification's, corrected after synthesis at the
largest `TAPS` (specification, Planned size). The requirements' first estimate
was about 46,000 cells on ASAP7, and ASAP7's adders and wide complex gates
build this design from 0.74 times the cells that SG13G2 needs. Paths between
`clk` and `aclk` carry the allowed arrival difference at the pins (30 ps,
0.15 ns) on top of the clock uncertainty, for setup and hold
(`runs/clock_allowance.rst`).

The testbench passes all twelve runs on the RTL and on both netlists, coverage
reaches 98.8% of lines and 99.0% of branches, and the mutant check caught 30 of
30 in the general draw and 20 of 20 in control logic on both kits, with three
more proved equivalent. The placed netlists are proved equal to the RTL.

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
| `make signoff` | both kits to GDS, the sign-off command on each, then the own checks on the final netlists; `SIGNOFF_FLAGS=--release` applies the release bars |
| `make checks CHECK_STAGE=final` | scan shift, four-state reset, idle power, SLVT share and the CORDIC holding register |
| `make port-report`, `make hold-buffers-KIT`, `make cell-kinds` | port register distances and slack, hold buffers by path class, cells by kind, from the final layouts |
| `make pictures` | the layout pictures in `runs/`, from the final GDS |

`.ci/run` installs pytest and NumPy and runs the test command.
