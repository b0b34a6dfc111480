#!/usr/bin/env python3
"""Slack by check, mode and corner of two sign-off runs, as a reStructuredText table.

Usage: slack_table.py BEFORE/report.json AFTER/report.json
"""

import json
import re
import sys

KINDS = ("setup", "hold", "output_setup", "output_hold")


def slacks(path):
    report = json.load(open(path))
    found = {}
    for item in report["checks"]["slack"]["items"]:
        kind, mode, corner = item["name"].split("/")
        if kind not in KINDS:
            continue
        match = re.match(r"(-?[\d.e+-]+) ns", item["text"])
        if not match:
            sys.exit(f"slack_table: no slack in '{item['text']}'")
        endpoint = item["text"].split(" to ")[-1]
        found[(mode, corner, kind)] = (float(match.group(1)), endpoint)
    return found


def main():
    before, after = (slacks(path) for path in sys.argv[1:3])
    if set(before) != set(after):
        sys.exit("slack_table: the runs do not time the same checks")
    rows = [("mode", "corner", "check", "before (ns)", "after (ns)", "worst endpoint after")]
    for key in sorted(after, key=lambda key: (key[0], key[1], KINDS.index(key[2]))):
        rows.append(key + (f"{before[key][0]:+.4f}", f"{after[key][0]:+.4f}", after[key][1]))
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(rows[0], widths)).rstrip(), rule]
    for row in rows[1:]:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    print("\n".join(lines))


if __name__ == "__main__":
    main()
