#!/usr/bin/env python3
"""Nets of the routed release netlist that the revision 1.1 patch joins.

Register pins are found by name. The read term of EST_FREQ is searched for by
value: every net is simulated over all 4,096 values of the twelve read-side
port registers, with the rest of the design random, and compared with the
decode of 0x04C and the accepted read.
"""

import argparse
import gzip
import random
import re
import sys

READ_WORD = 0x04C >> 2
RANDOM_ROUNDS = 4


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


# Liberty: output functions of combinational cells, and which cells are sequential
def read_liberty(paths):
    functions = {}
    sequential = set()
    for path in paths:
        text = open_text(path).read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            position = start
            while depth:
                next_open = text.find("{", position)
                next_close = text.find("}", position)
                if next_open != -1 and next_open < next_close:
                    depth += 1
                    position = next_open + 1
                else:
                    depth -= 1
                    position = next_close + 1
            body = text[start:position]
            if re.search(r"\n\s*(ff|latch|statetable)\s*\(", body):
                sequential.add(name)
                continue
            pins = {}
            for pin in re.finditer(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                chunk = body[pin.end():pin.end() + 4000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", chunk)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", chunk.split("pin (")[0])
                if direction and direction.group(1) == "output" and function:
                    pins[pin.group(1)] = function.group(1)
            functions[name] = pins
    return functions, sequential


# Liberty function text to a Python expression over bit-parallel integers
def compile_function(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'()*&+|^ ]", text)
    output = []
    inputs = set()
    previous = None
    for token in tokens:
        if token == " ":
            continue
        operand_before = previous is not None and (re.match(r"\w", previous) or previous in ")'")
        if operand_before and (re.match(r"\w", token) or token in "(!"):
            output.append("&")
        if token in ("*", "&"):
            output.append("&")
        elif token in ("+", "|"):
            output.append("|")
        elif token == "^":
            output.append("^")
        elif token == "!":
            output.append("~")
        elif token == "'":
            raise ValueError(f"postfix inversion in {text}")
        elif token == "1":
            output.append("MASK")
        elif token == "0":
            output.append("0")
        elif token in "()":
            output.append(token)
        else:
            output.append(f"v['{token}']")
            inputs.add(token)
        previous = token
    # Python's ~, &, ^ and | bind in Liberty's order
    return compile("(" + "".join(output) + ")&MASK", text, "eval"), inputs


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(");", text.index("module")) + 2:]
    instances = []
    for statement in body.split(";"):
        statement = statement.strip()
        match = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", statement, re.S)
        if not match or match.group(1) in ("input", "output", "wire", "assign", "module", "endmodule"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[\w\[\]\.$]+)\s*\)", match.group(3)):
            pins[pin] = net.strip().lstrip("\\")
        instances.append((match.group(1), match.group(2).lstrip("\\"), pins))
    return instances


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    functions, sequential = read_liberty(args.liberty)
    instances = read_netlist(args.netlist)
    report = []

    # Registers of the patch by name
    def register(pattern):
        found = [(name, master, pins) for master, name, pins in instances
                 if master in sequential and re.fullmatch(pattern, name)]
        if len(found) != 1:
            sys.exit(f"patch_points: {len(found)} registers match {pattern}")
        return found[0]

    def output_of(pins):
        for pin in ("Q", "QN", "Q_N"):
            if pin in pins:
                return pin, pins[pin]
        sys.exit("patch_points: register without an output")

    points = {}
    load = register(r"u_preamble_est\.load\$.*")
    clamp = register(r"u_preamble_est\.load_clamp\$.*")
    reset = register(r"u_sequencer\.clk_reset\$.*")
    read24 = register(r"u_axi_regs\.s_axi_rdata\[24\]\$.*")
    read25 = register(r"u_axi_regs\.s_axi_rdata\[25\]\$.*")
    points["load_next"] = load[2]["D"]
    points["clamp_next"] = clamp[2]["D"]
    reset_pin, points["clk_reset"] = output_of(reset[2])
    points["clk_reset_inverted"] = int(reset_pin != "Q")
    points["read24_next"] = read24[2]["D"]
    points["read25_next"] = read25[2]["D"]

    # Sources of the simulation: register outputs, ports and undriven nets
    drivers = {}
    combinational = []
    for master, name, pins in instances:
        if master in sequential:
            for pin, net in pins.items():
                if pin in ("Q", "QN", "Q_N"):
                    drivers[net] = ("register", name, pin)
            continue
        if master not in functions:
            continue
        if not functions[master]:
            continue
        combinational.append((master, name, pins))
        for pin in functions[master]:
            if pin in pins:
                drivers[pins[pin]] = ("gate", name, pin)

    read_sources = []
    for bit in range(2, 12):
        instance = register(rf"u_axi_regs\.araddr_port\[{bit}\]\$.*")
        read_sources.append((f"araddr_port[{bit}]",) + output_of(instance[2]))
    for field in ("arvalid_port", "arready_seen"):
        instance = register(rf"u_axi_regs\.{field}\$.*")
        read_sources.append((field,) + output_of(instance[2]))

    # All 4,096 values of the read-side registers, repeated with the rest random
    width = 4096 * RANDOM_ROUNDS
    mask = (1 << width) - 1
    rng = random.Random(args.seed)
    values = {}
    for index, (field, pin, net) in enumerate(read_sources):
        pattern = 0
        for value in range(4096):
            if value >> index & 1:
                pattern |= 1 << value
        word = 0
        for round_ in range(RANDOM_ROUNDS):
            word |= pattern << (4096 * round_)
        values[net] = word if pin == "Q" else word ^ mask

    def value_of(net):
        if net not in values:
            if net in ("1'b1",):
                return mask
            if net in ("1'b0",):
                return 0
            values[net] = rng.getrandbits(width)
        return values[net]

    # Levelized evaluation of every combinational cell
    compiled = {}
    pending = list(combinational)
    ready = set(values)
    for net, (kind, _, _) in drivers.items():
        if kind == "register":
            ready.add(net)
    gate_outputs = {net for net, (kind, _, _) in drivers.items() if kind == "gate"}
    evaluated = 0
    while pending:
        remaining = []
        for master, name, pins in pending:
            outputs = functions[master]
            inputs = [net for pin, net in pins.items() if pin not in outputs]
            if any(net in gate_outputs and net not in ready for net in inputs):
                remaining.append((master, name, pins))
                continue
            for pin, text in outputs.items():
                if pin not in pins:
                    continue
                key = (master, pin)
                if key not in compiled:
                    compiled[key] = compile_function(text)
                code, names = compiled[key]
                scope = {name_: value_of(pins[name_]) for name_ in names if name_ in pins}
                values[pins[pin]] = eval(code, {"MASK": mask}, {"v": scope})
                ready.add(pins[pin])
            evaluated += 1
        if len(remaining) == len(pending):
            sys.exit(f"patch_points: {len(remaining)} cells in a combinational loop")
        pending = remaining

    # Read term: decode of 0x04C and the accepted read
    decode = 0
    accept = 0
    for value in range(4096):
        address = value & 0x3FF
        if address == READ_WORD:
            decode |= 1 << value
        if value >> 10 & 1 and value >> 11 & 1:
            accept |= 1 << value
    decode = sum(decode << (4096 * r) for r in range(RANDOM_ROUNDS))
    accept = sum(accept << (4096 * r) for r in range(RANDOM_ROUNDS))
    targets = {"read_term": decode & accept, "read_decode": decode, "read_accept": accept}
    for target, word in targets.items():
        found = sorted(net for net in ready if values.get(net) == word)
        inverted = sorted(net for net in ready if values.get(net) == word ^ mask)
        report.append(f"{target}: {len(found)} nets equal {found[:8]}, {len(inverted)} inverted {inverted[:8]}")
        choice = [(net, 0) for net in found if drivers.get(net, ("",))[0] == "gate"]
        choice += [(net, 1) for net in inverted if drivers.get(net, ("",))[0] == "gate"]
        if choice:
            points[target], points[target + "_inverted"] = choice[0]

    # The registers' inputs, checked against the plan's reading of them
    load_word = values[points["load_next"]]
    clamp_word = values[points["clamp_next"]]
    if clamp_word & ~load_word & mask:
        sys.exit("patch_points: the clamp register's input is set without the load register's")
    report.append(f"{evaluated} cells evaluated over {width} patterns")
    for key in sorted(points):
        report.append(f"{key} = {points[key]}")

    with open(args.tcl, "w") as handle:
        handle.write("# Generated by eco/patch_points.py from the routed release netlist\n")
        for key in sorted(points):
            handle.write(f"set patch_point({key}) {{{points[key]}}}\n")
    with open(args.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    main()
