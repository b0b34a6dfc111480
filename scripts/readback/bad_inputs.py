#!/usr/bin/env python3
"""Runs the read-back on copies of a kit's views with one fault each; every run must fail for its fault."""
import argparse
import os
import re
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))


def edit(path, pattern, replacement, count=1, flags=0):
    with open(path) as file:
        text = file.read()
    changed, made = re.subn(pattern, replacement, text, count=count, flags=flags)
    if made == 0:
        raise SystemExit(f"bad input not made: {pattern} not found in {path}")
    if os.path.islink(path):
        os.remove(path)
    with open(path, "w") as file:
        file.write(changed)


def rename_pin(views, corners):
    edit(f"{views}/tru.lef", r"(PIN|END) det_valid1\b", r"\1 det_valid_1", count=2)


def drop_strap(views, corners):
    edit(f"{views}/tru.lef", r"(PIN VDD.*?LAYER \S+ ;\n)\s*RECT[^\n]*\n", r"\1", flags=re.S)


def open_layer(views, corners):
    with open(f"{views}/tru.lef") as file:
        text = file.read()
    obstruction = text[text.index("  OBS"):]
    layers = re.findall(r"LAYER (\S+) ;", obstruction)
    signal_layer = next(layer for layer in layers if layer in ("M3", "Metal3"))
    edit(f"{views}/tru.lef", rf"(  OBS.*?)    LAYER {signal_layer} ;\n(\s*RECT[^\n]*\n)*", r"\1", flags=re.S)


def output_as_input(views, corners):
    edit(f"{views}/tru_{corners[0]}.lib", r'(pin\("det_valid0"\) \{\s*direction : )output', r"\1input")


def narrow_bus(views, corners):
    edit(f"{views}/tru.v", r"output \[9:0\] det_sample0;", "output [8:0] det_sample0;")


def slow_arcs(views, corners):
    edit(f"{views}/tru_{corners[0]}.lib", r'time_unit : "1(\w+)"', r'time_unit : "10\1"')


def fast_from_slow(views, corners):
    slow, fast = f"{views}/tru_{corners[0]}.lib", f"{views}/tru_{corners[-1]}.lib"
    os.remove(fast)
    shutil.copy(slow, fast)
    edit(fast, rf"library \(tru_{corners[0]}\)", f"library (tru_{corners[-1]})")


def shift_at_func_clock(views, corners):
    with open(f"{views}/tru_func.sdc") as file:
        period = re.search(r"create_clock -name clk -period (\S+)", file.read()).group(1)
    edit(f"{views}/tru_shift.sdc", r"(create_clock -name clk -period )\S+", rf"\g<1>{period}")


def shift_held_low(views, corners):
    edit(f"{views}/tru_shift.sdc", r"set_case_analysis 1 (\[get_ports \{?scan_en)", r"set_case_analysis 0 \1")


def spef_of_another_design(views, corners):
    edit(f"{views}/tru.spef", r'\*DESIGN "tru"', '*DESIGN "tru_top"')


def mode_unread(views, corners):
    modes = sorted(name[len("tru_"):-len(".sdc")] for name in os.listdir(views)
                   if name.startswith("tru_") and name.endswith(".sdc"))
    return modes[:-1]


def missing_view(views, corners):
    os.remove(f"{views}/tru_{corners[1]}.lib")


def cut_view(views, corners):
    path = f"{views}/tru_{corners[0]}.lib"
    with open(path) as file:
        text = file.read()
    with open(path, "w") as file:
        file.write(text[: len(text) // 2])


def group_span(text, start):
    """End of the brace group that opens at or after start."""
    depth = 0
    for position in range(text.index("{", start), len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return position + 1
    raise SystemExit("bad input not made: unbalanced group")


def edit_arcs(path, pin, timing_type, change):
    """Applies change to every table value of one pin's arcs of a timing type."""
    with open(path) as file:
        text = file.read()
    start = text.find(f'pin("{pin}") {{')
    if start < 0:
        raise SystemExit(f"bad input not made: no pin {pin} in {path}")
    end = group_span(text, start)
    body = text[start:end]
    made = 0
    position = 0
    while (found := body.find("timing() {", position)) >= 0:
        stop = group_span(body, found)
        arc = body[found:stop]
        if f"timing_type : {timing_type};" in arc:
            arc = re.sub(r'values\(([^)]*)\)', lambda match: "values(" + re.sub(
                r"-?\d+(?:\.\d+)?(?:e-?\d+)?", lambda number: f"{change(float(number.group(0))):g}",
                match.group(1)) + ")", arc)
            body = body[:found] + arc + body[stop:]
            made += 1
        position = found + len(arc)
    if made == 0:
        raise SystemExit(f"bad input not made: {pin} has no {timing_type} arc in {path}")
    os.remove(path)
    with open(path, "w") as file:
        file.write(text[:start] + body + text[end:])


def time_unit_ns(path):
    with open(path) as file:
        unit = re.search(r'time_unit : "1(\w+)"', file.read()).group(1)
    return {"ps": 1e-3, "ns": 1.0}[unit]


def raised_hold(views, corners):
    fast = f"{views}/tru_{corners[-1]}.lib"
    step = 0.2 / time_unit_ns(fast)
    edit_arcs(fast, "adc_sample0[3]", "hold_rising", lambda value: value + step)


def cut_clock_to_output(views, corners):
    edit_arcs(f"{views}/tru_{corners[-1]}.lib", "det_valid0", "rising_edge", lambda value: value / 4)


FAULTS = [
    (rename_pin, "has port det_valid1, which the LEF lacks"),
    (drop_strap, "LEF pin VDD has"),
    (open_layer, "has no obstruction there"),
    (output_as_input, "has input det_valid0"),
    (narrow_bus, "has output det_sample0[8:0]"),
    (slow_arcs, "EXCEEDS"),
    (fast_from_slow, "has the clock-to-output of"),
    (shift_at_func_clock, "the shift SDC clocks clk at"),
    (shift_held_low, "the shift SDC does not hold scan_en at 1"),
    (spef_of_another_design, "the SPEF is not of design tru"),
    (mode_unread, "which is not among the modes read back"),
    (missing_view, "is missing"),
    (cut_view, "ends inside a group"),
    (raised_hold, "FAIL {fast} func: hold at adc_* inputs on clk"),
    (cut_clock_to_output, "FAIL {fast} func: hold at det_* outputs on clk"),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--views", required=True)
    parser.add_argument("--corners", required=True, nargs="+")
    parser.add_argument("--modes", required=True, nargs="+")
    options, readback_options = parser.parse_known_args()

    passed = failed = 0
    for fault, expected in FAULTS:
        expected = expected.format(fast=options.corners[-1])
        views = os.path.join(options.work, fault.__name__)
        shutil.rmtree(views, ignore_errors=True)
        os.makedirs(views)
        # The large views are linked, and a fault that edits a file writes a copy of its own
        for name in os.listdir(options.views):
            if name.endswith((".lef", ".lib", ".v", ".sdc")):
                shutil.copy(os.path.join(options.views, name), views)
            elif name.endswith((".spef", ".gds")):
                os.symlink(os.path.join(os.path.abspath(options.views), name), os.path.join(views, name))
        # A fault may also narrow the modes that the read-back is given
        modes = fault(views, options.corners) or options.modes
        command = ["openroad", "-python", "-exit", os.path.join(HERE, "readback.py"), "--views", views,
                   "--corners", *options.corners, "--modes", *modes, *readback_options,
                   "--report", os.path.join(views, "readback.txt")]
        run = subprocess.run(command, capture_output=True, text=True, timeout=600)
        output = run.stdout + run.stderr
        with open(os.path.join(views, "readback.log"), "w") as file:
            file.write(output)
        if run.returncode != 0 and expected in output:
            passed += 1
            print(f"pass {fault.__name__}: exit {run.returncode}, '{expected}'")
        else:
            failed += 1
            print(f"FAIL {fault.__name__}: exit {run.returncode}, '{expected}' not reported "
                  f"(see {views}/readback.log)")
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


main()
