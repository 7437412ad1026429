#!/usr/bin/env python3
"""Sorts the worst paths of a timing report (flow/timing.tcl) into classes."""

import re
import sys

ROW = re.compile(r"^(\S+)(?: \((\S+)\))?\s+(\S+) \((\S+)\)\s+(-?[0-9.]+)$")


def unit(name):
    match = re.match(r"u_([a-z_]+)", name)
    return match.group(1) if match else "top"


def path_class(start, start_cell, end, end_cell):
    if end.endswith("/RESET_B"):
        return "reset recovery and removal"
    if start_cell.startswith("RM_") or end_cell.startswith("RM_"):
        return "SRAM input" if end_cell.startswith("RM_") else "SRAM read"
    if start_cell in ("input", "output") or "/" not in start:
        return "ports"
    if end.endswith("/SCD"):
        return "scan data (" + unit(start) + " to " + unit(end) + ")"
    return unit(end)


def sections(lines):
    """The summary tables in order: setup groups first, then hold groups."""
    table = None
    for line in lines:
        if line.startswith("Startpoint") and line.split()[-1] == "Slack":
            table = []
            yield table
        elif table is not None and line.strip() and not line.startswith("---"):
            match = ROW.match(line.strip())
            if match:
                table.append(match.groups())
            else:
                table = None


report = open(sys.argv[1]).read().splitlines()
tables = list(sections(report))
if not tables:
    sys.exit(f"path_classes: no summary table in {sys.argv[1]}")
for number, table in enumerate(tables):
    classes = {}
    for start, start_cell, end, end_cell, slack in table:
        name = path_class(start, start_cell or "", end, end_cell)
        count, worst = classes.get(name, (0, None))
        slack = float(slack)
        classes[name] = (count + 1, slack if worst is None else min(worst, slack))
    print(f"table {number + 1}: {len(table)} paths")
    for name, (count, worst) in sorted(classes.items(), key=lambda item: item[1][1]):
        print(f"  {name:40s} {count:3d}  worst {worst:+.3f} ns")
