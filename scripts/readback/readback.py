# Read-back of a kit's hand-off views; run as: openroad -python -exit readback.py OPTIONS
import argparse
import fnmatch
import math
import os
import re
import sys
import tomllib
from collections import defaultdict

import odb

failures = []
lines = []


def fail(text):
    failures.append(text)
    lines.append("FAIL " + text)


def note(text):
    lines.append(text)


def need_file(path):
    if not os.path.isfile(path):
        raise SystemExit(f"READBACK FAIL: {path} is missing")
    return path


def load_config(path, seen=()):
    """A sign-off configuration with its included files, relative to the project's root, added up."""
    if path in seen:
        raise SystemExit(f"READBACK FAIL: {path} includes itself")
    with open(need_file(path), "rb") as file:
        own = tomllib.load(file)
    includes = own.pop("include", [])
    merged = {}
    for included in [includes] if isinstance(includes, str) else includes:
        merge(merged, load_config(included, (*seen, path)), included)
    merge(merged, own, path)
    return merged


def merge(into, extra, source):
    for key, value in extra.items():
        if key not in into:
            into[key] = value
        elif isinstance(into[key], dict) and isinstance(value, dict):
            merge(into[key], value, source)
        elif isinstance(into[key], list) and isinstance(value, list):
            into[key] = into[key] + value
        else:
            raise SystemExit(f"READBACK FAIL: {source} sets {key} again")


def split_bit(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, None


def port_shapes(bits):
    """{base: (direction, sorted bit indices or None)} from {name: direction}."""
    ports = {}
    for name, direction in bits.items():
        base, index = split_bit(name)
        entry = ports.setdefault(base, [set(), set()])
        entry[0].add(direction)
        if index is not None:
            entry[1].add(index)
    shapes = {}
    for base, (directions, indices) in ports.items():
        direction = directions.pop() if len(directions) == 1 else "mixed"
        shapes[base] = (direction, tuple(sorted(indices)) if indices else None)
    return shapes


def bus_text(base, indices):
    if not indices:
        return base
    return f"{base}[{max(indices)}:{min(indices)}]"


# Liberty, read as nested groups
class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def parse_liberty(path):
    with open(path) as file:
        text = file.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = LIBERTY_TOKEN.findall(text)
    position = 0

    def take():
        nonlocal position
        if position >= len(tokens):
            raise ValueError(f"{path} ends inside a group")
        token = tokens[position]
        position += 1
        return token

    def peek():
        if position >= len(tokens):
            raise ValueError(f"{path} ends inside a group")
        return tokens[position]

    def parse_body(group):
        while True:
            name = take()
            if name == "}":
                return
            mark = take()
            if mark == ":":
                value = []
                while peek() != ";":
                    value.append(take())
                take()
                group.attrs[name] = " ".join(value).strip('"')
            elif mark == "(":
                args = []
                while peek() != ")":
                    token = take()
                    if token != ",":
                        args.append(token.strip('"'))
                take()
                if peek() == "{":
                    take()
                    child = Group(name, args)
                    parse_body(child)
                    group.groups.append(child)
                else:
                    if peek() == ";":
                        take()
                    group.attrs.setdefault(name, args)
            else:
                raise ValueError(f"unexpected '{mark}' after '{name}'")

    kind = take()
    if kind != "library" or take() != "(":
        raise ValueError("no library group")
    name = take().strip('"')
    take()
    if take() != "{":
        raise ValueError("no library body")
    library = Group("library", [name])
    parse_body(library)
    return library


def unit_scale(text, base):
    """Scale of a Liberty unit such as 1ps or (1,ff) into ns or fF."""
    match = re.fullmatch(r"\s*([\d.]+)\s*([a-zA-Z]+)\s*", text)
    if not match:
        raise ValueError(f"unit {text}")
    factors = {"ns": {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1, "ps": 1e-3, "fs": 1e-6},
               "ff": {"f": 1e15, "pf": 1e3, "ff": 1, "nf": 1e6}}[base]
    return float(match.group(1)) * factors[match.group(2).lower()]


def table(group, templates):
    """(variables, indices, rows) of a timing table, with the template's axes unless overridden."""
    template = templates.get(group.args[0]) if group.args else None
    variables, axes = [], []
    for number in (1, 2):
        variable = template.attrs.get(f"variable_{number}") if template else None
        index = group.attrs.get(f"index_{number}") or (template.attrs.get(f"index_{number}") if template else None)
        if variable:
            variables.append(variable)
            axes.append([float(value) for value in index[0].split(",")] if index else [0.0])
    rows = [[float(value) for value in row.split(",")] for row in group.attrs.get("values", [])]
    if not rows:
        raise ValueError(f"table {group.kind} has no values")
    return variables, axes, rows


def at_load(variables, axes, rows, load):
    """Worst value over the transition axis at one load, interpolated along the load axis."""
    if "total_output_net_capacitance" not in variables:
        return max(max(row) for row in rows)
    load_axis = variables.index("total_output_net_capacitance")
    loads = axes[load_axis]
    if load_axis == 0:
        rows = [list(column) for column in zip(*rows)]
    worst = -math.inf
    for row in rows:
        if load <= loads[0] or len(loads) == 1:
            value = row[0]
        else:
            upper = next((i for i, point in enumerate(loads) if point >= load), len(loads) - 1)
            lower = upper - 1
            share = (load - loads[lower]) / (loads[upper] - loads[lower])
            value = row[lower] + share * (row[upper] - row[lower])
        worst = max(worst, value)
    return worst


def read_view(path):
    library = parse_liberty(path)
    time_ns = unit_scale(library.attrs["time_unit"], "ns")
    load_unit = library.attrs.get("capacitive_load_unit")
    cap_ff = float(load_unit[0]) * unit_scale("1" + load_unit[1], "ff")
    templates = {group.args[0]: group for group in library.children("lu_table_template")}
    types = {group.args[0]: group for group in library.children("type")}
    cells = [cell for cell in library.children("cell") if cell.args == ["tru"]]
    if len(cells) != 1:
        raise ValueError("no cell tru")
    cell = cells[0]
    pins = {}
    for pin in cell.children("pin"):
        pins[pin.args[0]] = (pin, pin.attrs.get("direction"))
    widths = {}
    for bus in cell.children("bus"):
        bus_type = types.get(bus.attrs.get("bus_type"))
        if bus_type is None:
            raise ValueError(f"bus {bus.args[0]} has no type")
        widths[bus.args[0]] = int(bus_type.attrs["bit_width"])
        for pin in bus.children("pin"):
            pins[pin.args[0]] = (pin, pin.attrs.get("direction", bus.attrs.get("direction")))
    return {
        "voltage": float(library.attrs["nom_voltage"]),
        "time_ns": time_ns,
        "cap_ff": cap_ff,
        "templates": templates,
        "pins": pins,
        "widths": widths,
    }


def timing_figures(view, name, kinds, load_ff=None):
    """{related clock: worst value in ns} over the timing groups of the given types."""
    pin = view["pins"][name][0]
    found = {}
    for timing in pin.children("timing"):
        if timing.attrs.get("timing_type") not in kinds:
            continue
        clock = timing.attrs.get("related_pin", "")
        for group in timing.groups:
            variables, axes, rows = table(group, view["templates"])
            if group.kind in ("cell_rise", "cell_fall"):
                value = at_load(variables, axes, rows, load_ff / view["cap_ff"])
            elif group.kind in ("rise_constraint", "fall_constraint"):
                value = max(max(row) for row in rows)
            else:
                continue
            value *= view["time_ns"]
            found[clock] = max(found.get(clock, -math.inf), value)
    return found


def clock_tree(view, clock, kind):
    pin = view["pins"][clock][0]
    values = []
    for timing in pin.children("timing"):
        if timing.attrs.get("timing_type") != kind:
            continue
        for group in timing.groups:
            if group.kind in ("cell_rise", "cell_fall"):
                values.extend(value for row in table(group, view["templates"])[2] for value in row)
    if not values:
        raise ValueError(f"{clock} has no {kind}")
    pick = max if kind == "max_clock_tree_path" else min
    return pick(values) * view["time_ns"]


def interpolate(points, x):
    """Linear in x over sorted (x, y) points, held at the first point below it and extended past the last."""
    if len(points) == 1 or x <= points[0][0]:
        return points[0][1]
    upper = next((i for i, (point, _) in enumerate(points) if point >= x), len(points) - 1)
    (x0, y0), (x1, y1) = points[upper - 1], points[upper]
    return y0 + (x - x0) / (x1 - x0) * (y1 - y0)


def lookup(variables, axes, rows, point):
    """A table's value at {variable: value}, linear between its index points."""
    if not variables:
        return rows[0][0]
    if len(variables) == 1:
        values = rows[0] if len(rows) == 1 else [row[0] for row in rows]
        return interpolate(list(zip(axes[0], values)), point[variables[0]])
    column = [interpolate(list(zip(axes[1], row)), point[variables[1]]) for row in rows]
    return interpolate(list(zip(axes[0], column)), point[variables[0]])


def transitions(axis, limit):
    """Index points of a transition axis up to a pin's limit, and the limit itself."""
    points = [x for x in axis if x <= limit]
    return points + [limit] if limit < axis[-1] and limit not in points else points


def by_clock_transition(group, view, limits, pick, fixed=None):
    """{clock pin transition or None: value} of a table, picked over its other transition axis within that pin's
    limit. limits maps each transition variable to the pin's max_transition, the clock's first; fixed gives a
    variable read at one value, such as the load."""
    variables, axes, rows = table(group, view["templates"])
    clock_variable = next(iter(limits))
    grid = {}
    for variable, axis in zip(variables, axes):
        if fixed and variable == fixed[0]:
            grid[variable] = [fixed[1]]
        else:
            grid[variable] = transitions(axis, limits.get(variable, axis[-1]))
    result = {}
    for transition in grid.get(clock_variable, [None]):
        others = [variable for variable in variables if variable != clock_variable]
        values = []
        for other in (grid[others[0]] if others else [None]):
            point = {clock_variable: transition}
            if others:
                point[others[0]] = other
            values.append(lookup(variables, axes, rows, point))
        result[transition] = pick(values)
    return result


def tree_path(view, clock, kind, edge):
    """Tree path of one clock edge: its (transition, value) points, or None for a scalar, and its extreme in ns."""
    pin = view["pins"][clock][0]
    for timing in pin.children("timing"):
        if timing.attrs.get("timing_type") != kind:
            continue
        for group in timing.groups:
            if group.kind == f"cell_{edge}":
                variables, axes, rows = table(group, view["templates"])
                values = rows[0] if len(rows) == 1 else [row[0] for row in rows]
                pick = max if kind == "max_clock_tree_path" else min
                points = sorted(zip(axes[0], values)) if variables else None
                return points, pick(values) * view["time_ns"]
    raise ValueError(f"{clock} has no {kind} for a {edge} edge")


def pin_limit(view, name):
    limit = view["pins"][name][0].attrs.get("max_transition")
    return float(limit) if limit else math.inf


def tree_at(path, transition, time_ns):
    points, extreme = path
    if points is None or transition is None:
        return extreme
    return interpolate(points, transition) * time_ns


def netlist_ports(path):
    with open(path) as file:
        text = file.read()
    match = re.search(r"\bmodule\s+tru\s*\((.*?)\);(.*?)\bendmodule", text, flags=re.S)
    if not match:
        raise ValueError("no module tru")
    header = [name.strip() for name in match.group(1).split(",") if name.strip()]
    ports = {}
    for kind, msb, lsb, names in re.findall(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);",
                                            match.group(2), flags=re.M):
        for name in names.split(","):
            name = name.strip()
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                for index in range(low, high + 1):
                    ports[f"{name}[{index}]"] = kind
            else:
                ports[name] = kind
    declared = {split_bit(name)[0] for name in ports}
    if sorted(declared) != sorted(header):
        raise ValueError("the port list and the declarations of module tru differ")
    return ports


def covers(rects, area):
    """True when the union of rects covers the rectangle area."""
    xs = sorted({area[0], area[2]} | {x for rect in rects for x in (rect[0], rect[2]) if area[0] < x < area[2]})
    ys = sorted({area[1], area[3]} | {y for rect in rects for y in (rect[1], rect[3]) if area[1] < y < area[3]})
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            mx, my = (x0 + x1) / 2, (y0 + y1) / 2
            if not any(r[0] <= mx <= r[2] and r[1] <= my <= r[3] for r in rects):
                return False
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, help="folder with tru.lef, tru.v and tru_CORNER.lib")
    parser.add_argument("--corners", required=True, nargs="+", help="slowest first")
    parser.add_argument("--modes", required=True, nargs="+")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lefs", required=True, nargs="+")
    parser.add_argument("--def", dest="routed", required=True, help="the routed database as DEF")
    parser.add_argument("--limits", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--clock-transition", type=float, required=True,
                        help="largest transition in ns at the clock pins that the chip delivers")
    options = parser.parse_args()

    lef_path = need_file(os.path.join(options.views, "tru.lef"))
    netlist_path = need_file(os.path.join(options.views, "tru.v"))
    view_paths = [need_file(os.path.join(options.views, f"tru_{corner}.lib")) for corner in options.corners]
    sdc_paths = {mode: need_file(os.path.join(options.views, f"tru_{mode}.sdc")) for mode in options.modes}
    spef_path = need_file(os.path.join(options.views, "tru.spef"))
    need_file(os.path.join(options.views, "tru.gds"))
    for path in [options.tech_lef, *options.cell_lefs, options.routed, options.limits, options.config]:
        need_file(path)
    with open(options.limits, "rb") as file:
        limits = tomllib.load(file)
    # Configuration with the files it includes
    config = load_config(options.config)

    # Every mode with a port budget or a clock is read, or its ports would go unjudged
    budgeted = set()
    for rule in [*limits.get("timing", {}).get("port", []), *config.get("timing", {}).get("port", []),
                 *limits.get("timing", {}).get("clock", [])]:
        if {"input_ns", "output_ns", "period_ns"} & set(rule):
            budgeted.update(rule.get("modes", ["func"]))
    for mode in sorted(budgeted - set(options.modes)):
        fail(f"the limits budget mode {mode}, which is not among the modes read back")

    # Abstract, read with the kit's technology LEF
    db = odb.dbDatabase.create()
    odb.read_lef(db, options.tech_lef)
    tech = db.getTech()
    if tech is None:
        raise SystemExit(f"READBACK FAIL: no technology in {options.tech_lef}")
    abstract_lib = odb.read_lef(db, lef_path)
    master = abstract_lib.findMaster("tru") if abstract_lib else None
    if master is None:
        raise SystemExit(f"READBACK FAIL: {lef_path} holds no macro tru")
    dbu = tech.getDbUnitsPerMicron()
    width, height = master.getWidth(), master.getHeight()
    lef_pins, lef_layers, supply = {}, {}, {}
    for mterm in master.getMTerms():
        shapes = [(box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                  for mpin in mterm.getMPins() for box in mpin.getGeometry()]
        if not shapes:
            fail(f"LEF pin {mterm.getName()} has no shape")
        if mterm.getSigType() in ("POWER", "GROUND"):
            supply[mterm.getName()] = (mterm.getSigType(), shapes)
        else:
            lef_pins[mterm.getName()] = mterm.getIoType().lower()
            lef_layers[mterm.getName()] = shapes
    obstructions = defaultdict(list)
    for box in master.getObstructions():
        obstructions[box.getTechLayer().getName()].append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))

    # Routed database
    for lef in options.cell_lefs:
        odb.read_lef(db, lef)
    chip = odb.read_def(tech, options.routed)
    if chip is None or chip.getBlock() is None:
        raise SystemExit(f"READBACK FAIL: {options.routed} could not be read")
    block = chip.getBlock()
    die = block.getDieArea()
    if (die.dx(), die.dy()) != (width, height):
        fail(f"LEF size {width / dbu} x {height / dbu} um, die {die.dx() / dbu} x {die.dy() / dbu} um")

    # Pins: LEF, netlist and each Liberty agree on name, direction and width
    netlist = netlist_ports(netlist_path)
    views = {}
    for corner, path in zip(options.corners, view_paths):
        views[corner] = read_view(path)
    sources = {"LEF": port_shapes(lef_pins), "netlist": port_shapes(netlist)}
    for corner, view in views.items():
        sources[f"Liberty {corner}"] = port_shapes({name: entry[1] for name, entry in view["pins"].items()})
        for bus, bits in view["widths"].items():
            indices = sources[f"Liberty {corner}"].get(bus, (None, None))[1]
            if not indices or len(indices) != bits:
                fail(f"Liberty {corner} bus {bus} has type width {bits} and {len(indices or ())} pins")
    reference = sources["LEF"]
    for source, shapes in sources.items():
        for base in sorted(set(reference) | set(shapes)):
            if base not in shapes:
                fail(f"{source} has no port {base}")
            elif base not in reference:
                fail(f"{source} has port {base}, which the LEF lacks")
            elif shapes[base] != reference[base]:
                fail(f"{source} has {shapes[base][0]} {bus_text(base, shapes[base][1])}, "
                     f"the LEF {reference[base][0]} {bus_text(base, reference[base][1])}")
    note(f"ports: {len(reference)} ({len(lef_pins)} bits) agree in the LEF, the netlist and "
         f"{len(views)} Liberty views" if not failures else "ports: see the failures above")

    # Pin shapes as placed in the routed database
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        placed = sorted((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                        for bpin in bterm.getBPins() for box in bpin.getBoxes())
        if name not in lef_layers:
            fail(f"routed pin {name} is not in the LEF")
        elif placed != sorted(lef_layers[name]):
            fail(f"LEF pin {name} is not where the routed database has it")

    # Pins by edge
    edges = defaultdict(lambda: defaultdict(list))
    for name, shapes in lef_layers.items():
        layer, x0, y0, x1, y1 = shapes[0]
        if x0 == 0:
            edge = "west"
        elif x1 == width:
            edge = "east"
        elif y0 == 0:
            edge = "south"
        elif y1 == height:
            edge = "north"
        else:
            fail(f"LEF pin {name} is not on the block's edge")
            continue
        edges[edge][layer].append(name)
    for edge in ("west", "north", "east", "south"):
        for layer, names in sorted(edges[edge].items()):
            groups = port_shapes({name: "" for name in names})
            text = ", ".join(bus_text(base, indices) for base, (_, indices) in sorted(groups.items()))
            note(f"edge {edge} {layer}: {len(names)} pins: {text}")

    # Supply pins against the grid's top straps
    routing_levels = {layer.getName(): layer.getRoutingLevel() for layer in tech.getLayers()
                      if layer.getType() == "ROUTING"}
    strap_layer = limits.get("routing", {}).get("top_supply_layer")
    if strap_layer not in routing_levels:
        fail(f"the limits name no routing layer for the grid's top straps ({strap_layer})")
    kinds = sorted(kind for kind, _ in supply.values())
    if kinds != ["GROUND", "POWER"]:
        fail(f"the LEF has supply pins of kinds {kinds}, not one power and one ground pin")
    special_layers = set()
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        straps = []
        top_level = 0
        for swire in net.getSWires():
            for wire in swire.getWires():
                if wire.isVia():
                    continue
                layer = wire.getTechLayer().getName()
                special_layers.add(layer)
                top_level = max(top_level, routing_levels.get(layer, 0))
                if layer == strap_layer:
                    straps.append((layer, wire.xMin(), wire.yMin(), wire.xMax(), wire.yMax()))
        name = net.getName()
        top_layer = next((layer for layer, level in routing_levels.items() if level == top_level), None)
        if top_layer != strap_layer:
            fail(f"{name}'s top grid layer is {top_layer}, the limits name {strap_layer}")
        if name not in supply:
            fail(f"supply net {name} has no LEF pin")
            continue
        pin_shapes = sorted(supply[name][1])
        if not straps:
            fail(f"{name} has no straps on {strap_layer}")
        elif pin_shapes != sorted(straps):
            fail(f"LEF pin {name} has {len(pin_shapes)} shapes, the grid {len(straps)} straps on {strap_layer}, "
                 "and they differ")
        elif any(x1 - x0 >= y1 - y0 for _, x0, y0, x1, y1 in straps):
            fail(f"{name}'s straps on {strap_layer} are not all vertical")
        else:
            xs = sorted(x0 for _, x0, _, _, _ in straps)
            pitches = sorted({x1 - x0 for x0, x1 in zip(xs, xs[1:])})
            strap_width = straps[0][3] - straps[0][1]
            note(f"supply pin {name}: {len(straps)} vertical {strap_layer} straps, {strap_width / dbu:g} um wide "
                 f"at a pitch of {', '.join(f'{pitch / dbu:g}' for pitch in pitches)} um, equal to the grid")
    for name in supply:
        if block.findNet(name) is None:
            fail(f"LEF supply pin {name} has no net in the routed database")

    # Obstructions on every layer that the block uses
    signal_layers = set()
    decoder = odb.dbWireDecoder()
    for net in block.getNets():
        wire = net.getWire()
        if wire is None:
            continue
        decoder.begin(wire)
        while True:
            operation = decoder.next()
            if operation == odb.dbWireDecoder.END_DECODE:
                break
            if operation in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT, odb.dbWireDecoder.RECT):
                signal_layers.add(decoder.getLayer().getName())
    cell_layers = set()
    for master_used in {inst.getMaster() for inst in block.getInsts()}:
        for box in master_used.getObstructions():
            cell_layers.add(box.getTechLayer().getName())
        for mterm in master_used.getMTerms():
            for mpin in mterm.getMPins():
                for box in mpin.getGeometry():
                    cell_layers.add(box.getTechLayer().getName())
    used = (signal_layers | special_layers | cell_layers) & set(routing_levels)
    blocked = set(obstructions) & set(routing_levels)
    order = sorted(routing_levels, key=routing_levels.get)
    area = (0, 0, width, height)
    for layer in order:
        if layer in used and layer not in blocked:
            fail(f"the block uses {layer}, and the LEF has no obstruction there")
        elif layer in used and not covers(obstructions[layer], area):
            fail(f"the LEF's obstruction on {layer} leaves part of the block open")
        elif layer in blocked and layer not in used:
            fail(f"the LEF blocks {layer}, which the block does not use")
    note("signal layers: " + " ".join(layer for layer in order if layer in signal_layers | cell_layers))
    note("grid layers: " + " ".join(layer for layer in order if layer in special_layers))
    note("obstructed: " + " ".join(layer for layer in order if layer in blocked))
    note("free for the chip: " + (" ".join(layer for layer in order if layer not in blocked) or "none"))

    # Port budgets of the specification against each Liberty view
    modes = [rule for rule in limits.get("timing", {}).get("port", []) if "func" in rule.get("modes", ["func"])]
    clocks = {rule["name"]: rule for rule in limits.get("timing", {}).get("clock", [])
              if "func" in rule.get("modes", ["func"])}
    excused = set()
    for allowance in config.get("allow", []):
        if allowance.get("what") in ("constant_output", "unread_input"):
            excused.update(allowance.get("names", []))
    # Ports held at a constant in functional use, such as scan_en, have no arcs there
    held = set()
    for inserted in config.get("inserted", []):
        held.update(inserted.get("hold", {}))

    def rule_for(port, key):
        return next((rule for rule in modes if fnmatch.fnmatchcase(port, rule["name"]) and key in rule), None)

    budgets = defaultdict(dict)
    worst_output = {}
    for corner, view in views.items():
        insertion = {clock: (clock_tree(view, clock, "min_clock_tree_path"),
                             clock_tree(view, clock, "max_clock_tree_path")) for clock in clocks}
        note(f"{corner}: clock tree path " + ", ".join(
            f"{clock} {low:.3f} to {high:.3f} ns" for clock, (low, high) in insertion.items()))
        for name, (pin, direction) in sorted(view["pins"].items()):
            key = {"input": "input_ns", "output": "output_ns"}.get(direction)
            rule = rule_for(name, key) if key else None
            if rule is None or name in clocks:
                continue
            if direction == "input":
                figures = timing_figures(view, name, {"setup_rising", "setup_falling"})
            else:
                load_rule = rule if "load_ff" in rule else rule_for(name, "load_ff")
                if load_rule is None:
                    fail(f"no load is given for {name}")
                    continue
                figures = timing_figures(view, name, {"rising_edge", "falling_edge"}, load_rule["load_ff"])
            base = split_bit(name)[0]
            if not figures:
                if {name, base} & (excused | held):
                    continue
                fail(f"Liberty {corner} has no {'setup' if direction == 'input' else 'clock-to-output'} arc at {name}")
                continue
            for clock, value in figures.items():
                if clock not in clocks:
                    fail(f"Liberty {corner} times {name} from {clock}, which has no period in the limits")
                    continue
                low, high = insertion[clock]
                # Budgets count from the clock at the port registers, the views from the clock pin
                figure = value + high if direction == "input" else value - low
                period = clocks[clock]["period_ns"]
                budget = period - rule[key][1] - clocks[clock]["uncertainty_ns"][1]
                label = (rule["name"], direction, clock)
                previous = budgets[corner].get(label)
                if previous is None or figure > previous[0]:
                    budgets[corner][label] = (figure, budget, name)
                if direction == "output":
                    worst_output[(corner, name)] = value
    for corner in views:
        for (pattern, direction, clock), (figure, budget, name) in sorted(budgets[corner].items()):
            kind = "setup" if direction == "input" else "clock-to-output"
            verdict = "fits" if figure <= budget else "EXCEEDS"
            text = (f"{corner}: {kind} at {pattern} on {clock}, from the registers' clock: {figure:.3f} ns at {name}, "
                    f"budget {budget:.3f} ns, margin {budget - figure:.3f} ns, {verdict}")
            if figure <= budget:
                note(text)
            else:
                fail(text)

    # Hold at the ports in the fastest view, in every mode with a budget for the port. As for setup, a budget counts
    # from the clock at the port registers: an input is launched by the earliest tree path and an output captured
    # by the latest. Both the view's arcs and its tree paths vary with the clock pin's transition, so each is read
    # at the same transition and the worst over all transitions is kept, up to the transition that the chip must
    # deliver at the clock pins.
    fast = list(views)[-1]
    view = views[fast]
    time_ns = view["time_ns"]

    def clock_limit(clock):
        return min(pin_limit(view, clock), options.clock_transition / time_ns)

    all_rules = config.get("timing", {}).get("port", [])
    hold_checks = {"hold_rising": "rise", "hold_falling": "fall"}
    launch_edges = {"rising_edge": "rise", "falling_edge": "fall"}
    for mode in options.modes:
        rules = [rule for rule in all_rules if mode in rule.get("modes", ["func"])]
        mode_clocks = {rule["name"]: rule for rule in config.get("timing", {}).get("clock", [])
                       if mode in rule.get("modes", ["func"])}
        worst = {}
        unjudged = set()
        for name, (pin, direction) in sorted(view["pins"].items()):
            key = {"input": "input_ns", "output": "output_ns"}.get(direction)
            rule = next((rule for rule in rules if fnmatch.fnmatchcase(name, rule["name"]) and key in rule), None)
            if rule is None or name in mode_clocks:
                continue
            kinds = hold_checks if direction == "input" else launch_edges
            arcs = [timing for timing in pin.children("timing") if timing.attrs.get("timing_type") in kinds]
            if not arcs:
                base = split_bit(name)[0]
                if {name, base} & (excused | held):
                    unjudged.add(base)
                else:
                    fail(f"Liberty {fast} has no {'hold' if direction == 'input' else 'clock-to-output'} arc at {name}")
                continue
            if direction == "output":
                # A port group keeps its load in every mode, so a budget without one takes its group's first
                same_group = [other for other in all_rules if other["name"] == rule["name"]]
                load_rule = next((other for other in [rule, *same_group, *rules, *all_rules]
                                  if fnmatch.fnmatchcase(name, other["name"]) and "load_ff" in other), None)
                if load_rule is None:
                    fail(f"no load is given for {name}")
                    continue
            for timing in arcs:
                clock = timing.attrs.get("related_pin", "")
                if clock not in mode_clocks:
                    fail(f"Liberty {fast} times the hold of {name} from {clock}, which has no {mode} clock in the limits")
                    continue
                edge = kinds[timing.attrs["timing_type"]]
                uncertainty = mode_clocks[clock]["uncertainty_ns"][0]
                if direction == "input":
                    earliest = tree_path(view, clock, "min_clock_tree_path", edge)
                    for group in timing.groups:
                        if group.kind not in ("rise_constraint", "fall_constraint"):
                            continue
                        for transition, value in by_clock_transition(group, view, {
                                "related_pin_transition": clock_limit(clock),
                                "constrained_pin_transition": pin_limit(view, name)}, max).items():
                            figure = value * time_ns - tree_at(earliest, transition, time_ns)
                            slack = rule[key][0] - uncertainty - figure
                            label = (rule["name"], direction, clock)
                            if label not in worst or slack < worst[label][0]:
                                worst[label] = (slack, figure, name, transition)
                else:
                    latest = tree_path(view, clock, "max_clock_tree_path", edge)
                    load = load_rule["load_ff"] / view["cap_ff"]
                    for group in timing.groups:
                        if group.kind not in ("cell_rise", "cell_fall"):
                            continue
                        for transition, value in by_clock_transition(
                                group, view, {"input_net_transition": clock_limit(clock)}, min,
                                ("total_output_net_capacitance", load)).items():
                            figure = value * time_ns - tree_at(latest, transition, time_ns)
                            slack = figure + rule[key][0] - uncertainty
                            label = (rule["name"], direction, clock)
                            if label not in worst or slack < worst[label][0]:
                                worst[label] = (slack, figure, name, transition)
        for (pattern, direction, clock), (slack, figure, name, transition) in sorted(worst.items()):
            if direction == "input":
                kind = f"hold at {pattern} inputs on {clock}, hold time from the registers' clock"
            else:
                kind = f"hold at {pattern} outputs on {clock}, minimum clock-to-output from the registers' clock"
            text = f"{fast} {mode}: {kind} {figure:.3f} ns at {name}, slack {slack:.3f} ns"
            if transition is not None:
                text += f" with a clock transition of {transition * time_ns:.3f} ns"
            if slack >= 0:
                note(text)
            else:
                fail(text + ", NEGATIVE")
        if unjudged:
            note(f"{fast} {mode}: no hold arc at {', '.join(sorted(unjudged))}, held constant or allowed unused")

    # Each corner in its own view: supply rises and clock-to-output falls from slow to fast
    corners = list(views)
    for slower, faster in zip(corners, corners[1:]):
        if not views[faster]["voltage"] > views[slower]["voltage"]:
            fail(f"Liberty {faster} is at {views[faster]['voltage']} V, no higher than {slower}")
        shared = [name for (corner, name) in worst_output if corner == slower and (faster, name) in worst_output]
        if not shared:
            fail(f"no output has a clock-to-output arc in both {slower} and {faster}")
        slowest = max(shared, key=lambda name: worst_output[(slower, name)])
        if not worst_output[(faster, slowest)] < worst_output[(slower, slowest)]:
            fail(f"Liberty {faster} has the clock-to-output of {slower} at {slowest}")

    # Constraints of each mode: the clocks of the limits, and scan_en held at its value for the mode.
    # The written SDC is in the time unit of the Liberty that its session read.
    time_ns = next(iter(views.values()))["time_ns"]
    functional = {}
    for inserted in config.get("inserted", []):
        functional.update(inserted.get("hold", {}))
    for mode, path in sdc_paths.items():
        with open(path) as file:
            text = file.read()
        periods = {name: float(period) * time_ns
                   for name, period in re.findall(r"create_clock -name (\S+) -period ([\d.]+)", text)}
        for rule in limits.get("timing", {}).get("clock", []):
            if mode not in rule.get("modes", []):
                continue
            name = rule["name"]
            if name not in periods:
                fail(f"the {mode} SDC has no clock {name}")
            elif abs(periods[name] - rule["period_ns"]) > 1e-6 * rule["period_ns"]:
                fail(f"the {mode} SDC clocks {name} at {periods[name]:g} ns, the limits at {rule['period_ns']:g} ns")
        for port, value in functional.items():
            match = re.search(rf"set_case_analysis (\S+) \[get_ports \{{?{re.escape(port)}\}}?\]", text)
            wanted = value if mode == "func" else 1 - value
            if not match or match.group(1) != str(wanted):
                fail(f"the {mode} SDC does not hold {port} at {wanted}")
        note(f"{mode} SDC: " + ", ".join(f"{name} {period:g} ns" for name, period in sorted(periods.items())))

    # Parasitics of the routed block
    with open(spef_path) as file:
        head = file.read(4096)
        nets = head.count("*D_NET") + sum(line.startswith("*D_NET") for line in file)
    if '*DESIGN "tru"' not in head:
        fail("the SPEF is not of design tru")
    elif nets == 0:
        fail("the SPEF holds no net")
    else:
        note(f"SPEF: {nets} nets")

    with open(options.report, "w") as file:
        file.write("\n".join(lines) + "\n")
    for line in lines:
        print(line)
    if failures:
        print(f"READBACK FAIL: {len(failures)} problems")
        sys.exit(1)
    print("READBACK PASS")


try:
    main()
except SystemExit:
    raise
except Exception as error:
    print(f"READBACK FAIL: {type(error).__name__}: {error}")
    sys.exit(1)
