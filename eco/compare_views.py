#!/usr/bin/env python3
"""Revision views against release views: which ones the chip must take again.

The LEF must be equal, since a metal-only change inside the block keeps its
abstract. Every other view is reported as equal or changed, and a changed
Liberty view with the count and the largest of its changed numbers.
"""

import argparse
import gzip
import os
import re
import sys

CORNERS = {
    "asap7": ["SS", "TT", "FF"],
    "sg13g2": ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"],
}
NUMBER = re.compile(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?")


def read(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rb") as handle:
        return handle.read()


def liberty_change(release, revision):
    old = release.decode(errors="replace").splitlines()
    new = revision.decode(errors="replace").splitlines()
    if len(old) != len(new):
        return f"{abs(len(old) - len(new))} lines more or fewer"
    changed = 0
    largest = 0.0
    for old_line, new_line in zip(old, new):
        if old_line == new_line:
            continue
        old_numbers = [float(x) for x in NUMBER.findall(old_line)]
        new_numbers = [float(x) for x in NUMBER.findall(new_line)]
        if len(old_numbers) != len(new_numbers) or NUMBER.sub("#", old_line) != NUMBER.sub("#", new_line):
            return "text other than numbers changed"
        for a, b in zip(old_numbers, new_numbers):
            if a != b:
                changed += 1
                largest = max(largest, abs(b - a))
    return f"{changed} numbers changed, the largest by {largest:g}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True, choices=sorted(CORNERS))
    parser.add_argument("--release", required=True)
    parser.add_argument("--revision", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    views = ["tru.lef", "tru.gds", "tru.v", "tru.spef", "tru_func.sdc", "tru_shift.sdc"]
    views += [f"tru_{corner}.lib" for corner in CORNERS[args.kit]]
    lines = [f"Views of {args.revision} against {args.release}", ""]
    failures = 0
    for view in views:
        paths = [os.path.join(folder, view) for folder in (args.release, args.revision)]
        missing = [path for path in paths if not os.path.exists(path)]
        if missing:
            lines.append(f"{view:26} MISSING {' '.join(missing)}")
            failures += 1
            continue
        old, new = (read(path) for path in paths)
        if old == new:
            lines.append(f"{view:26} equal      the chip keeps it")
            continue
        if view == "tru.lef":
            lines.append(f"{view:26} CHANGED    a metal-only change must keep the abstract")
            failures += 1
            continue
        detail = liberty_change(old, new) if view.endswith(".lib") else f"{len(old)} -> {len(new)} bytes"
        lines.append(f"{view:26} changed    the chip takes it again ({detail})")
    lines.append("")
    lines.append("COMPARE VIEWS " + ("FAIL" if failures else "PASS"))
    text = "\n".join(lines) + "\n"
    with open(args.report, "w") as handle:
        handle.write(text)
    print(text, end="")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
