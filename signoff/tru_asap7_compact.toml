# ASAP7 compact derivative: the grade's function at 941 ps in the next controller's 95.0 by 50.0 um slot
include = ["signoff/tru_asap7_compact.limits.toml", "signoff/tru_asap7.block.toml"]
design = "designs/tru_asap7_compact.json"

[files]
synth = "build/asap7_compact/synth/tru.v"
def = "build/asap7_compact/final/tru.def"
gds = "build/asap7_compact/final/tru.gds"

[[mode]]
name = "func"
sdc = ["constraints/asap7/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/asap7/shift.sdc"]

# Sustained read over tracking alone, as in the release's window at 941 ps. The grid is fed at both ends of
# each M9 strap, 0.8 um in from the end; flow/asap7/feed_points.tcl writes the sources from the final layout.
[power]
workload = "test=workload"
from_ns = 1500
to_ns = 12500
sources.VDD = [
  ["M9", 5.752, 2.951], ["M9", 5.752, 47.030],
  ["M9", 11.152, 2.951], ["M9", 11.152, 47.030],
  ["M9", 16.552, 2.951], ["M9", 16.552, 47.030],
  ["M9", 21.952, 2.951], ["M9", 21.952, 47.030],
  ["M9", 27.352, 2.951], ["M9", 27.352, 47.030],
  ["M9", 32.752, 2.951], ["M9", 32.752, 47.030],
  ["M9", 38.152, 2.951], ["M9", 38.152, 47.030],
  ["M9", 43.552, 2.951], ["M9", 43.552, 47.030],
  ["M9", 48.952, 2.951], ["M9", 48.952, 47.030],
  ["M9", 54.352, 2.951], ["M9", 54.352, 47.030],
  ["M9", 59.752, 2.951], ["M9", 59.752, 47.030],
  ["M9", 65.152, 2.951], ["M9", 65.152, 47.030],
  ["M9", 70.552, 2.951], ["M9", 70.552, 47.030],
  ["M9", 75.952, 2.951], ["M9", 75.952, 47.030],
  ["M9", 81.352, 2.951], ["M9", 81.352, 47.030],
  ["M9", 86.752, 2.951], ["M9", 86.752, 47.030],
  ["M9", 92.152, 2.951], ["M9", 92.152, 47.030],
]
sources.VSS = [
  ["M9", 3.052, 2.920], ["M9", 3.052, 46.999],
  ["M9", 8.452, 2.920], ["M9", 8.452, 46.999],
  ["M9", 13.852, 2.920], ["M9", 13.852, 46.999],
  ["M9", 19.252, 2.920], ["M9", 19.252, 46.999],
  ["M9", 24.652, 2.920], ["M9", 24.652, 46.999],
  ["M9", 30.052, 2.920], ["M9", 30.052, 46.999],
  ["M9", 35.452, 2.920], ["M9", 35.452, 46.999],
  ["M9", 40.852, 2.920], ["M9", 40.852, 46.999],
  ["M9", 46.252, 2.920], ["M9", 46.252, 46.999],
  ["M9", 51.652, 2.920], ["M9", 51.652, 46.999],
  ["M9", 57.052, 2.920], ["M9", 57.052, 46.999],
  ["M9", 62.452, 2.920], ["M9", 62.452, 46.999],
  ["M9", 67.852, 2.920], ["M9", 67.852, 46.999],
  ["M9", 73.252, 2.920], ["M9", 73.252, 46.999],
  ["M9", 78.652, 2.920], ["M9", 78.652, 46.999],
  ["M9", 84.052, 2.920], ["M9", 84.052, 46.999],
  ["M9", 89.452, 2.920], ["M9", 89.452, 46.999],
]

# Read power at the grade's 4.88 pJ a cycle, and setup slack kept in both modes
[[goal]]
figure = "power_mw"
max = 5.2

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.010

[[goal]]
figure = "setup_slack_shift_SS_ns"
min = 0.010
