#!/usr/bin/env python3
"""Writes a copy of the extraction rules with every capacitance scaled."""

import argparse
import re
import sys

NUMBER = re.compile(r"^-?[0-9.]+(e-?[0-9]+)?$")

parser = argparse.ArgumentParser()
parser.add_argument("rules")
parser.add_argument("scale", type=float)
parser.add_argument("out")
args = parser.parse_args()

# Rows of a capacitance table are distance, coupling, fringe and resistance.
# Resistance tables (RESOVER) hold no capacitance and stay as they are.
section = None
scaled = 0
lines = []
for line in open(args.rules):
    words = line.split()
    if words[:1] == ["Metal"]:
        section = words[2]
    if section != "RESOVER" and len(words) == 4 and all(NUMBER.match(word) for word in words):
        words[1] = f"{float(words[1]) * args.scale:.6g}"
        words[2] = f"{float(words[2]) * args.scale:.6g}"
        line = " ".join(words) + "\n"
        scaled += 1
    lines.append(line)

if scaled == 0:
    sys.exit(f"scale_rules: no capacitance row found in {args.rules}")
with open(args.out, "w") as out:
    out.writelines(lines)
print(f"scale_rules: {scaled} rows scaled by {args.scale}")
