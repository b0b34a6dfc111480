#!/usr/bin/env python3
"""Cells of flat netlists by kind, with area, side by side for both kits."""

import argparse
import collections
import glob
import os
import re
import sys

KINDS = [
    "adder", "complex", "simple", "inverter", "buffer", "delay", "mux",
    "flop", "scan flop", "latch", "clock gate", "tie",
    "fill", "tap", "decap", "antenna", "spare",
]
# Spare cells and their ties stand apart from the logic, as the planned size leaves them out
PHYSICAL = {"fill", "tap", "decap", "antenna", "spare"}

# Cell names by kind, on the name with the kit's prefix, size and threshold taken off
PATTERNS = {
    "asap7": [
        ("fill", r"FILLER"),
        ("tap", r"TAPCELL"),
        ("decap", r"DECAP"),
        ("tie", r"TIE(HI|LO)x"),
        ("clock gate", r"ICGx"),
        ("scan flop", r"SDF[HL]x"),
        ("flop", r"DFF"),
        ("latch", r"D[HL]Lx"),
        ("adder", r"(FA|HA|MAJI?)x"),
        ("complex", r"(A2O1A1|O2A1O1|AOI?\d+|OAI?\d+)"),
        ("simple", r"(N?AND|N?OR|XN?OR)\d"),
        ("inverter", r"(INV|CKINVDC)x"),
        ("buffer", r"BUFx"),
        ("delay", r"HB\dx"),
    ],
    "sg13g2": [
        ("fill", r"fill_"),
        ("decap", r"decap_"),
        ("antenna", r"antennanp$"),
        ("tie", r"tie(hi|lo)$"),
        ("clock gate", r"s?lgcp_"),
        ("scan flop", r"sdf"),
        ("flop", r"dfr"),
        ("delay", r"dlygate"),
        ("latch", r"dl[hl]"),
        ("mux", r"mux\d"),
        ("complex", r"[ao]\d+(o|oi|ai)_"),
        ("simple", r"(n?and|n?or|xn?or)\d+b?_"),
        ("inverter", r"inv_"),
        ("buffer", r"buf_"),
    ],
}
PREFIX = {"asap7": r"^(\w+?)_ASAP7_75t_(R|L|SL)$", "sg13g2": r"^sg13g2_(\w+)$"}

LEFS = {
    "asap7": ["platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef"],
    "sg13g2": ["platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"],
}

SEQUENTIAL = {"flop", "scan flop", "latch", "clock gate"}


def kind_of(kit, cell):
    match = re.match(PREFIX[kit], cell)
    if not match:
        return None
    base = match.group(1)
    for kind, pattern in PATTERNS[kit]:
        if re.match(pattern, base):
            return kind
    return None


def read_lef(paths):
    sizes = {}
    outputs = collections.defaultdict(set)
    macro = pin = None
    for path in paths:
        with open(path) as file:
            for line in file:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = float(words[1]) * float(words[3])
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                    outputs[macro].add(pin)
    return sizes, outputs


def read_netlist(path):
    """Instances of a flat structural Verilog netlist as (cell, name, {pin: net}), and the assign aliases."""
    with open(path) as file:
        text = file.read()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    modules = re.findall(r"^\s*module\b", text, flags=re.M)
    if len(modules) != 1:
        sys.exit(f"{path}: {len(modules)} modules, a flat netlist has one")
    # Escaped names end at white space and may hold ';' or '(' themselves
    escaped = {}
    keys = {}

    def hide(match):
        name = match.group(1)
        if name not in keys:
            keys[name] = f"__escaped{len(keys)}__"
            escaped[keys[name]] = name
        return keys[name] + " "

    text = re.sub(r"\\(\S+)\s", hide, text)
    instances = []
    aliases = []
    keywords = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "supply0", "supply1"}
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        head = re.match(r"(\w+)\s+(\w+)\s*\((.*)\)\s*$", statement, flags=re.S)
        first = statement.split()[0]
        if first == "assign":
            left, right = statement[len("assign"):].split("=", 1)
            aliases.append((left.strip(), right.strip()))
            continue
        if first in keywords or first.startswith("endmodule"):
            continue
        if not head:
            sys.exit(f"{path}: cannot parse statement '{statement[:80]}'")
        cell, name, body = head.groups()
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body)}
        instances.append((cell, escaped.get(name, name), pins))
    return instances


def register_group(name, depth):
    name = re.sub(r"\$_\w+$", "", name)
    name = re.sub(r"\[\d+\]", "", name)
    parts = name.split(".")
    if len(parts) == 1:
        return "top"
    if depth == 1:
        return parts[0]
    return ".".join([parts[0], parts[-1]])


def cones(instances, kinds, outputs, depth):
    """Combinational cells by the register group whose input cone they lie in ('shared' where several)."""
    driver = {}
    for index, (cell, name, pins) in enumerate(instances):
        for pin in outputs.get(cell, ()):
            if pin in pins:
                driver[pins[pin]] = index
    owners = collections.defaultdict(set)
    for index, (cell, name, pins) in enumerate(instances):
        if kinds[index] not in ("flop", "scan flop", "latch"):
            continue
        group = register_group(name, depth)
        stack = [net for pin, net in pins.items() if pin not in outputs.get(cell, ()) and pin not in ("CLK", "CK", "GATE")]
        seen = set()
        while stack:
            net = stack.pop()
            source = driver.get(net)
            if source is None or source in seen:
                continue
            seen.add(source)
            if kinds[source] in SEQUENTIAL:
                continue
            owners[source].add(group)
            cell_s, _, pins_s = instances[source]
            stack.extend(n for p, n in pins_s.items() if p not in outputs.get(cell_s, ()))
    result = {}
    for index in range(len(instances)):
        if kinds[index] in SEQUENTIAL or kinds[index] in PHYSICAL:
            continue
        groups = owners.get(index, set())
        result[index] = next(iter(groups)) if len(groups) == 1 else ("shared" if groups else "outputs only")
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+", metavar="LABEL=KIT:NETLIST")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--groups", nargs="*", default=[], metavar="GROUP",
                        help="register groups (unit or unit.register) whose input cones are compared")
    parser.add_argument("--group-depth", type=int, default=2, choices=(1, 2))
    args = parser.parse_args()

    columns = []
    unknown = collections.Counter()
    for entry in args.netlists:
        match = re.match(r"([^=]+)=(asap7|sg13g2):(.+)$", entry)
        if not match:
            sys.exit(f"'{entry}' is not LABEL=KIT:NETLIST (KIT asap7 or sg13g2)")
        label, kit, path = match.groups()
        if not os.path.exists(path):
            sys.exit(f"{path} is missing")
        lefs = sorted(p for pattern in LEFS[kit] for p in glob.glob(os.path.join(args.flow_home, pattern)))
        if not lefs:
            sys.exit(f"no cell LEF for {kit} under {args.flow_home}")
        sizes, outputs = read_lef(lefs)
        instances = read_netlist(path)
        if not instances:
            sys.exit(f"{path} has no cell instances")
        kinds = []
        counts = collections.Counter()
        areas = collections.Counter()
        for cell, name, pins in instances:
            kind = "spare" if name.startswith("spare_") else kind_of(kit, cell)
            if kind is None or cell not in sizes:
                unknown[(kit, cell)] += 1
            kinds.append(kind)
            counts[kind] += 1
            areas[kind] += sizes.get(cell, 0.0)
        columns.append(dict(label=label, kit=kit, path=path, instances=instances, kinds=kinds,
                            counts=counts, areas=areas, outputs=outputs, sizes=sizes))
    if unknown:
        for (kit, cell), count in sorted(unknown.items()):
            print(f"UNKNOWN CELL {kit} {cell} ({count} instances)", file=sys.stderr)
        sys.exit(1)

    width = 20
    header = f"{'kind':<14}" + "".join(f"{c['label']:>{width}}" for c in columns)
    print(header)
    print(f"{'':<14}" + "".join(f"{'cells':>9}{'um2':>11}" for c in columns))
    for kind in KINDS:
        if not any(c["counts"][kind] for c in columns):
            continue
        print(f"{kind:<14}" + "".join(f"{c['counts'][kind]:>9}{c['areas'][kind]:>11.1f}" for c in columns))
        if kind == "tie":
            logic = [(sum(v for k, v in c["counts"].items() if k not in PHYSICAL),
                      sum(v for k, v in c["areas"].items() if k not in PHYSICAL)) for c in columns]
            print(f"{'logic total':<14}" + "".join(f"{n:>9}{a:>11.1f}" for n, a in logic))
    print(f"{'all cells':<14}" + "".join(f"{len(c['instances']):>9}{sum(c['areas'].values()):>11.1f}" for c in columns))
    bits = [c["counts"]["flop"] + c["counts"]["scan flop"] for c in columns]
    print(f"{'flop bits':<14}" + "".join(f"{b:>9}{'':>11}" for b in bits))
    combinational = [sum(c["counts"][k] for k in ("adder", "complex", "simple", "inverter", "buffer", "delay", "mux"))
                     for c in columns]
    inputs = []
    for c, n in zip(columns, combinational):
        pins = sum(len([p for p in pins if p not in c["outputs"].get(cell, ())])
                   for (cell, _, pins), kind in zip(c["instances"], c["kinds"])
                   if kind in ("adder", "complex", "simple", "mux"))
        gates = sum(c["counts"][k] for k in ("adder", "complex", "simple", "mux"))
        inputs.append(pins / gates if gates else 0.0)
    print(f"{'inputs/gate':<14}" + "".join(f"{x:>9.2f}{'':>11}" for x in inputs))
    print(f"{'comb per bit':<14}" + "".join(f"{n / b if b else 0:>9.2f}{'':>11}" for n, b in zip(combinational, bits)))

    if args.groups:
        print()
        print("Combinational cells in the input cone of each register group")
        print(f"{'group':<28}" + "".join(f"{c['label']:>{width}}" for c in columns))
        owners = [cones(c["instances"], c["kinds"], c["outputs"], args.group_depth) for c in columns]
        for group in args.groups:
            cells = []
            for c, owner in zip(columns, owners):
                members = [i for i, g in owner.items() if g == group]
                if not members:
                    sys.exit(f"{c['path']}: no cells in the cone of register group {group}")
                count = collections.Counter(c["kinds"][i] for i in members)
                area = sum(c["sizes"][c["instances"][i][0]] for i in members)
                adders = count["adder"]
                complex_gates = count["complex"]
                cells.append(f"{len(members):>6} {area:>6.1f}um2 {adders:>3}a{complex_gates:>4}c")
            print(f"{group:<28}" + "".join(f"{text:>{width + 6}}" for text in cells))
        for other in ("shared", "outputs only"):
            counts = [sum(1 for g in owner.values() if g == other) for owner in owners]
            print(f"{'(' + other + ')':<28}" + "".join(f"{n:>{width + 6}}" for n in counts))


if __name__ == "__main__":
    main()
