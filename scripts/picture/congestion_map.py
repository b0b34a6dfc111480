"""Congestion map of a global route, drawn from its guides as a PNG.

Each gcell is coloured by its busiest gcell edge. An edge's demand is the number of guide segments on the
layers of one direction that cross it, and its capacity is the number of tracks of those layers that cross
it (from the DEF's TRACKS), less the routing layer adjustment. Guides are a demand estimate, not the
router's own usage. The capacity leaves out blockages (cell pins, supply straps and their vias), which
the router subtracts as well, so the map reads somewhat lower than the router's figures. Gcells that the
router's congestion report lists are framed in black, and the script prints how the two agree.
"""
import argparse
import collections
import re
import statistics
import sys

import klayout.db as db

from white_view import white_view

parser = argparse.ArgumentParser()
parser.add_argument("guides", help="route.guide of the global route")
parser.add_argument("def_file", help="DEF of the same stage, with TRACKS and GCELLGRID")
parser.add_argument("png")
parser.add_argument("--lef", required=True, help="technology LEF, for the layers' directions")
parser.add_argument("--layers", nargs="+", required=True, help="signal routing layers")
parser.add_argument("--adjustment", type=float, required=True, help="routing layer adjustment of the flow")
parser.add_argument("--report", help="the router's congestion report")
parser.add_argument("--title", default="")
parser.add_argument("--width", type=int, default=1000)
arguments = parser.parse_args()

# Layer directions
direction = {}
layer = None
with open(arguments.lef) as lef:
    for line in lef:
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER":
            layer = words[1]
        elif layer and len(words) >= 2 and words[0] == "DIRECTION":
            direction[layer] = "H" if words[1].startswith("HORIZONTAL") else "V"
missing = [name for name in arguments.layers if name not in direction]
if missing:
    sys.exit("no direction in %s for %s" % (arguments.lef, " ".join(missing)))

# Die, gcell grid and tracks
with open(arguments.def_file) as def_file:
    text = def_file.read()
units_match = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
die_match = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
grid = {axis: (int(start), int(count), int(step)) for axis, start, count, step in
        re.findall(r"^GCELLGRID ([XY]) (-?\d+) DO (\d+) STEP (\d+)", text, re.M)}
if not units_match or not die_match or set(grid) != {"X", "Y"}:
    sys.exit("no UNITS, DIEAREA or GCELLGRID in %s" % arguments.def_file)
scale = 1.0 / int(units_match.group(1))
die = [int(value) for value in die_match.groups()]
columns = grid["X"][1]
rows = grid["Y"][1]


def gcell(axis, value):
    start, count, step = grid[axis]
    return min(max((value - start) // step, 0), count - 1)


def gcell_span(axis, index):
    start, count, step = grid[axis]
    low = start + index * step
    high = (die[2] if axis == "X" else die[3]) if index == count - 1 else low + step
    return low, high


tracks = collections.defaultdict(set)
for axis, start, count, step, name in re.findall(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)", text, re.M):
    # A horizontal layer's wires run on its Y tracks, a vertical layer's on its X tracks
    if name in arguments.layers and (axis == "Y") == (direction[name] == "H"):
        tracks[name].update(int(start) + index * int(step) for index in range(int(count)))
if set(tracks) != set(arguments.layers):
    sys.exit("no tracks in %s for %s" % (arguments.def_file, " ".join(set(arguments.layers) - set(tracks))))

# Capacity of an edge by direction: horizontal edges by row, vertical edges by column
capacity = {"H": [0.0] * rows, "V": [0.0] * columns}
for name, coordinates in tracks.items():
    axis, count = ("Y", rows) if direction[name] == "H" else ("X", columns)
    for index in range(count):
        low, high = gcell_span(axis, index)
        crossing = sum(1 for value in coordinates if low <= value < high)
        capacity[direction[name]][index] += crossing * (1.0 - arguments.adjustment)

# Demand: a guide segment uses every edge between the gcells that it spans along its layer
demand = {"H": collections.Counter(), "V": collections.Counter()}
segments = 0
with open(arguments.guides) as guides:
    for line in guides:
        words = line.split()
        if len(words) != 5 or words[4] not in arguments.layers:
            continue
        x0, y0, x1, y1 = (int(value) for value in words[:4])
        first_column, last_column = gcell("X", x0), gcell("X", x1 - 1)
        first_row, last_row = gcell("Y", y0), gcell("Y", y1 - 1)
        if direction[words[4]] == "H":
            for row in range(first_row, last_row + 1):
                for column in range(first_column, last_column):
                    demand["H"][column, row] += 1
        else:
            for column in range(first_column, last_column + 1):
                for row in range(first_row, last_row):
                    demand["V"][column, row] += 1
        segments += 1
if not segments:
    sys.exit("no guides on %s in %s" % (" ".join(arguments.layers), arguments.guides))


# Ratio of a gcell in one direction: the busier of its two edges
def ratio(kind, column, row):
    if kind == "H":
        edges = [(column - 1, row), (column, row)]
        room = capacity["H"][row]
    else:
        edges = [(column, row - 1), (column, row)]
        room = capacity["V"][column]
    return max(demand[kind][edge] for edge in edges) / room if room else 0.0


value = {(column, row): max(ratio("H", column, row), ratio("V", column, row))
         for column in range(columns) for row in range(rows)}

# The router's report: one gcell and one direction per entry
reported = {}
if arguments.report:
    with open(arguments.report) as report:
        kind = None
        for line in report:
            found = re.search(r"violation type: (Horizontal|Vertical)", line)
            if found:
                kind = found.group(1)[0]
            box = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
            if box and kind:
                x0, y0, x1, y1 = (round(float(number) / scale) for number in box.groups())
                reported[gcell("X", (x0 + x1) // 2), gcell("Y", (y0 + y1) // 2)] = kind

# Colour bands of the ratio
bands = [(0.0, 0.5, 0x2c3e91), (0.5, 0.6, 0x2f7fc1), (0.6, 0.7, 0x3fb6b0), (0.7, 0.8, 0x8ccf5a),
         (0.8, 0.9, 0xf2d43b), (0.9, 1.0, 0xf39c2b), (1.0, 1.1, 0xe0502a), (1.1, float("inf"), 0xa3132e)]
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("congestion")
band_layers = [layout.layer(index + 1, 0) for index in range(len(bands))]
frame_layer = layout.layer(100, 0)
outline_layer = layout.layer(101, 0)
text_layer = layout.layer(102, 0)
for (column, row), level in value.items():
    band = next(index for index, (low, high, _) in enumerate(bands) if low <= level < high)
    x0, x1 = gcell_span("X", column)
    y0, y1 = gcell_span("Y", row)
    top.shapes(band_layers[band]).insert(db.DBox(x0 * scale, y0 * scale, x1 * scale, y1 * scale))
for column, row in reported:
    x0, x1 = gcell_span("X", column)
    y0, y1 = gcell_span("Y", row)
    top.shapes(frame_layer).insert(db.DBox(x0 * scale, y0 * scale, x1 * scale, y1 * scale))

left, bottom, right, high = (number * scale for number in die)
die_width = right - left
die_height = high - bottom
top.shapes(outline_layer).insert(db.DBox(left, bottom, right, high))

# Legend to the right of the die
row_height = die_height / 14
text_size = row_height * 0.55
legend = [("%.1f to %.1f" % (low, high_ratio) if high_ratio != float("inf") else "over %.1f" % low, band_layers[index])
          for index, (low, high_ratio, _) in enumerate(bands)]
if reported:
    legend.append(("router's report", frame_layer))
legend_left = right + die_width * 0.03
for index, (label, legend_layer) in enumerate(reversed(legend)):
    legend_bottom = bottom + index * row_height
    top.shapes(legend_layer).insert(db.DBox(legend_left, legend_bottom, legend_left + row_height * 0.8,
                                            legend_bottom + row_height * 0.8))
    top.shapes(text_layer).insert(db.DText(label, db.DTrans(db.DVector(legend_left + row_height,
                                                                         legend_bottom + row_height * 0.1)),
                                           text_size, 0))
top.shapes(text_layer).insert(db.DText("demand / capacity", db.DTrans(db.DVector(legend_left,
                                                                              bottom + len(legend) * row_height)),
                                       text_size, 0))
if arguments.title:
    top.shapes(text_layer).insert(db.DText(arguments.title, db.DTrans(db.DVector(left, high + row_height * 0.3)),
                                           text_size, 0))

view = white_view(layout, text_size)
# Dither pattern 0 is solid and 1 is hollow
styles = {band_layers[index]: (colour, 0, 0) for index, (_, _, colour) in enumerate(bands)}
styles[frame_layer] = (0x000000, 1, 2)
styles[outline_layer] = (0x000000, 1, 1)
styles[text_layer] = (0x000000, 0, 0)
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current()
    colour, pattern, width = styles[properties.layer_index()]
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = pattern
    properties.width = width
    view.set_layer_properties(iterator, properties)
    iterator.next()
view.add_missing_layers()
view.zoom_box(db.DBox(left - die_width * 0.01, bottom - die_height * 0.02,
                      right + die_width * 0.25, high + die_height * 0.08))
view.save_image(arguments.png, arguments.width, round(arguments.width * die_height * 1.10 / (die_width * 1.26)))

# Agreement with the router's report, by direction
hottest = max(value, key=value.get)
print("%s: %d guide segments on %s, %d by %d gcells, capacity %.0f%% of the tracks; gcells over 1.0: %d, "
      "median %.2f, highest %.2f at (%.1f, %.1f) um"
      % (arguments.png, segments, " ".join(arguments.layers), columns, rows, 100 * (1 - arguments.adjustment),
         sum(1 for level in value.values() if level > 1.0), statistics.median(value.values()), value[hottest],
         gcell_span("X", hottest[0])[0] * scale, gcell_span("Y", hottest[1])[0] * scale))
for kind, name in (("H", "horizontal"), ("V", "vertical")):
    listed = [key for key, listed_kind in reported.items() if listed_kind == kind]
    if not listed:
        continue
    ranked = sorted(ratio(kind, column, row) for column in range(columns) for row in range(rows))
    levels = [ratio(kind, column, row) for column, row in listed]
    ranks = [100.0 * sum(1 for other in ranked if other < level) / len(ranked) for level in levels]
    print("router's report, %s: %d gcells, map ratio %.2f to %.2f, percentile %.1f to %.1f of the map's %s ratios"
          % (name, len(listed), min(levels), max(levels), min(ranks), max(ranks), name))
