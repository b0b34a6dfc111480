# Settings of every ASAP7 level in the release footprint: those of every ASAP7 level, and the grid's feed points
include = ["signoff/tru_asap7.block.toml"]

# The grid is fed where the chip's bumps meet it, at both ends of each M9 strap, 0.8 um in from the end;
# flow/asap7/feed_points.tcl writes the sources from the final layout.
[power]
sources.VDD = [
  ["M9", 5.752, 2.951], ["M9", 5.752, 56.989],
  ["M9", 11.152, 2.951], ["M9", 11.152, 56.989],
  ["M9", 16.552, 2.951], ["M9", 16.552, 56.989],
  ["M9", 21.952, 2.951], ["M9", 21.952, 56.989],
  ["M9", 27.352, 2.951], ["M9", 27.352, 56.989],
  ["M9", 32.752, 2.951], ["M9", 32.752, 56.989],
  ["M9", 38.152, 2.951], ["M9", 38.152, 56.989],
  ["M9", 43.552, 2.951], ["M9", 43.552, 56.989],
  ["M9", 48.952, 2.951], ["M9", 48.952, 56.989],
  ["M9", 54.352, 2.951], ["M9", 54.352, 56.989],
  ["M9", 59.752, 2.951], ["M9", 59.752, 56.989],
  ["M9", 65.152, 2.951], ["M9", 65.152, 56.989],
  ["M9", 70.552, 2.951], ["M9", 70.552, 56.989],
  ["M9", 75.952, 2.951], ["M9", 75.952, 56.989],
  ["M9", 81.352, 2.951], ["M9", 81.352, 56.989],
]
sources.VSS = [
  ["M9", 3.052, 2.920], ["M9", 3.052, 57.020],
  ["M9", 8.452, 2.920], ["M9", 8.452, 57.020],
  ["M9", 13.852, 2.920], ["M9", 13.852, 57.020],
  ["M9", 19.252, 2.920], ["M9", 19.252, 57.020],
  ["M9", 24.652, 2.920], ["M9", 24.652, 57.020],
  ["M9", 30.052, 2.920], ["M9", 30.052, 57.020],
  ["M9", 35.452, 2.920], ["M9", 35.452, 57.020],
  ["M9", 40.852, 2.920], ["M9", 40.852, 57.020],
  ["M9", 46.252, 2.920], ["M9", 46.252, 57.020],
  ["M9", 51.652, 2.920], ["M9", 51.652, 57.020],
  ["M9", 57.052, 2.920], ["M9", 57.052, 57.020],
  ["M9", 62.452, 2.920], ["M9", 62.452, 57.020],
  ["M9", 67.852, 2.920], ["M9", 67.852, 57.020],
  ["M9", 73.252, 2.920], ["M9", 73.252, 57.020],
  ["M9", 78.652, 2.920], ["M9", 78.652, 57.020],
  ["M9", 84.052, 2.920], ["M9", 84.052, 57.020],
]
