"""Placement of a DEF drawn by unit, as a PNG with a legend, the die outline and the pins.

A cell whose name carries an instance path (u_name. from flat synthesis: registers, clock gates and
the tie cells of register pins) belongs to that unit. Any other cell takes the unit that holds the
most such named cells within two levels of it, through nets of at most 32 pins so that clock, reset
and scan enable nets do not vote. Deeper logic, such as the inside of a multiplier, then takes the
unit most common among its direct neighbours, pass by pass until nothing changes. A cell that is
still left is drawn grey as "no unit". Spare cells and their ties are drawn as a unit of their own. Cells on no net (fill, decap and tap cells) are not drawn.
"""
import argparse
import collections
import re
import sys

import klayout.db as db

from white_view import white_view

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("png")
parser.add_argument("--lef", nargs="+", required=True, help="LEF files with the cells' sizes")
parser.add_argument("--title", default="")
parser.add_argument("--width", type=int, default=900)
arguments = parser.parse_args()

VOTING_NET_PINS = 32


# Cell sizes
sizes = {}
for path in arguments.lef:
    macro = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
                macro = None

# DEF sections
with open(arguments.def_file) as def_file:
    text = def_file.read()


def section(name):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.S | re.M)
    if not match:
        sys.exit("no %s section in %s" % (name, arguments.def_file))
    return [statement.strip() for statement in match.group(1).split(";") if statement.strip().startswith("-")]


units_match = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
die_match = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
if not units_match or not die_match:
    sys.exit("no UNITS or DIEAREA in %s" % arguments.def_file)
scale = 1.0 / int(units_match.group(1))
die = [int(value) * scale for value in die_match.groups()]

cells = {}
for statement in section("COMPONENTS"):
    words = statement.split()
    placed = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement)
    if not placed:
        continue
    name = words[1].replace("\\", "")
    master = words[2]
    if master not in sizes:
        sys.exit("cell %s is in no LEF given" % master)
    width, height = sizes[master]
    if placed.group(3) in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = int(placed.group(1)) * scale, int(placed.group(2)) * scale
    cells[name] = (x, y, x + width, y + height)

pins = []
for statement in section("PINS"):
    if "+ SPECIAL" in statement or re.search(r"\+ USE (POWER|GROUND)", statement):
        continue
    placed = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
    if placed:
        pins.append((int(placed.group(1)) * scale, int(placed.group(2)) * scale))

nets = []
for statement in section("NETS"):
    connections = statement.split(" + ")[0]
    members = {name.replace("\\", "") for name, _ in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)}
    members.discard("PIN")
    nets.append(sorted(members & cells.keys()))

# Units of the named cells
unit_of = {}
for name in cells:
    if "." in name:
        unit_of[name] = name.split(".")[0]
    elif name.startswith("spare_"):
        unit_of[name] = "spare cells"

# Units of the other cells, by a vote of the named cells within two levels
neighbours = collections.defaultdict(set)
connected = set()
for members in nets:
    connected.update(members)
    if len(members) > VOTING_NET_PINS:
        continue
    for member in members:
        neighbours[member].update(members)
guessed = {}
for name in connected:
    if name in unit_of:
        continue
    reach = set(neighbours[name])
    for neighbour in neighbours[name]:
        reach |= neighbours[neighbour]
    votes = collections.Counter(unit_of[other] for other in reach if other in unit_of)
    if votes:
        guessed[name] = max(sorted(votes), key=lambda unit: votes[unit])
unit_of.update(guessed)

spread = {}
while True:
    found = {}
    for name in connected:
        if name in unit_of:
            continue
        votes = collections.Counter(unit_of[other] for other in neighbours[name] if other in unit_of)
        if votes:
            found[name] = max(sorted(votes), key=lambda unit: votes[unit])
    if not found:
        break
    unit_of.update(found)
    spread.update(found)

# Drawing, one layer per unit, in layout units of 1 nm
units = sorted(set(unit_of.values()) - {"spare cells"}) + sorted(set(unit_of.values()) & {"spare cells"})
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("units")
palette = [0xe6194b, 0x3cb44b, 0xffe119, 0x4363d8, 0xf58231, 0x911eb4, 0x46f0f0, 0xf032e6,
           0xbcf60c, 0xfabebe, 0x008080, 0xe6beff, 0x9a6324, 0x800000, 0xaaffc3, 0x808000,
           0x000075, 0xffd8b1]
colour_of = {unit: palette[index % len(palette)] for index, unit in enumerate(units)}
colour_of["no unit"] = 0xa0a0a0
layer_of = {unit: layout.layer(index + 1, 0) for index, unit in enumerate(units + ["no unit"])}
outline_layer = layout.layer(100, 0)
pin_layer = layout.layer(101, 0)
text_layer = layout.layer(102, 0)

counts = collections.Counter()
for name in connected:
    unit = unit_of.get(name, "no unit")
    counts[unit] += 1
    top.shapes(layer_of[unit]).insert(db.DBox(*cells[name]))

die_width = die[2] - die[0]
die_height = die[3] - die[1]
line = die_width / 400
top.shapes(outline_layer).insert(db.DPath([db.DPoint(die[0], die[1]), db.DPoint(die[2], die[1]),
                                           db.DPoint(die[2], die[3]), db.DPoint(die[0], die[3]),
                                           db.DPoint(die[0], die[1])], line))
pin_size = die_width / 180
for x, y in pins:
    top.shapes(pin_layer).insert(db.DBox(x - pin_size / 2, y - pin_size / 2, x + pin_size / 2, y + pin_size / 2))

# Legend to the right of the die
entries = [unit for unit in units + ["no unit"] if counts[unit]]
row = die_height / max(len(entries) + 2, 20)
text_size = row * 0.6
left = die[2] + die_width * 0.03
for index, unit in enumerate(entries):
    bottom = die[3] - (index + 1) * row
    top.shapes(layer_of[unit]).insert(db.DBox(left, bottom, left + row * 0.8, bottom + row * 0.8))
    top.shapes(text_layer).insert(db.DText("%s (%d)" % (unit, counts[unit]),
                                           db.DTrans(db.DVector(left + row, bottom + row * 0.1)), text_size, 0))
if arguments.title:
    top.shapes(text_layer).insert(db.DText(arguments.title, db.DTrans(db.DVector(die[0], die[3] + row * 0.4)),
                                           text_size, 0))

view = white_view(layout, text_size)
styles = {layer_of[unit]: (colour_of[unit], 0) for unit in layer_of}
styles[outline_layer] = (0x000000, 0)
styles[pin_layer] = (0x000000, 0)
styles[text_layer] = (0x000000, 0)
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current()
    colour, pattern = styles[properties.layer_index()]
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = pattern
    properties.width = 0
    view.set_layer_properties(iterator, properties)
    iterator.next()
view.add_missing_layers()
view.zoom_box(db.DBox(die[0] - die_width * 0.01, die[1] - die_height * 0.02,
                      die[2] + die_width * 0.36, die[3] + die_height * 0.06))
height = round(arguments.width * die_height * 1.08 / (die_width * 1.37))
view.save_image(arguments.png, arguments.width, height)

named = sum(1 for name in connected if "." in name)
print("%s: %d cells drawn, %d with a unit name, %d by the vote within two levels, %d from their neighbours, "
      "%d with no unit" % (arguments.png, sum(counts.values()), named, len(guessed), len(spread), counts["no unit"]))
