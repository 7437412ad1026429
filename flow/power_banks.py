#!/usr/bin/env python3
"""Register power by unit and bank, from a sign-off power run.

Reads a sign-off run's per-instance power table (power/instances.tsv) and
the workload's pin activity (activity/activity.tcl) and prints, for each
bank of flip-flops (a register name without its bit index):

  flops      number of flip-flops
  gated      flip-flops whose clock pin toggles less than the clock
  load       share of cycles in which Q changes (Q transitions per cycle)
  clk_on     share of cycles in which the clock pin is pulsed
  ff_mw      flip-flop power of the bank (internal, switching, leakage)
  ff_share   share of all flip-flop power
  ct_mw      the bank's share of clock-tree power, by its share of the
             clock pulses at the pins the tree drives (flip-flops, clock
             gates and SRAMs, the last two pulsed every cycle)
  ct_share   share of the clock-tree power

Usage: power_banks.py RUN_DIR [--csv FILE] [--units]
Exits 1 when a file is missing, a flip-flop has no Q or CLK activity, or
a line of the power table cannot be read.
"""
import argparse
import csv
import math
import re
import sys
from collections import defaultdict

FLOP = re.compile(r"^sg13g2_s?df")
CLOCK_TREE = re.compile(r"^(clkbuf|clkload|cts|clknet|clk_)")
ACT = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def unescape(name):
    return name.replace("\\[", "[").replace("\\]", "]").replace("\\$", "$")


def bank_of(inst):
    """Unit = first name segment; bank = name without bit index and suffix."""
    name = inst.split("$")[0]
    name = re.sub(r"_reg$", "", name)
    name = re.sub(r"\[\d+\]$", "", name)
    name = re.sub(r"\[\d+\]$", "", name)
    unit = name.split(".")[0]
    # lanes and channels: fold the generate index so that the seven lanes
    # or eight channels form one bank, the count shows the width
    folded = re.sub(r"\[\d+\]", "[*]", name)
    return unit, folded


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument("run")
    ap.add_argument("--csv")
    ap.add_argument("--units", action="store_true", help="print unit totals only")
    ap.add_argument("--top", type=int, default=0, help="print the N banks of highest power")
    args = ap.parse_args()

    act = {}
    with open(f"{args.run}/activity/activity.tcl") as f:
        clk_density = None
        for line in f:
            m = ACT.match(line.rstrip("\n"))
            if not m:
                continue
            act[unescape(m.group(1))] = (float(m.group(2)), float(m.group(3)))
    if "clk" not in act or act["clk"][0] <= 0:
        sys.exit("power_banks: no clock activity on port clk")
    clk_density = act["clk"][0]
    cycles_per_s = clk_density / 2.0

    rows = []
    with open(f"{args.run}/power/instances.tsv") as f:
        head = f.readline().rstrip("\n").split("\t")
        if head[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit(f"power_banks: unexpected header {head}")
        for n, line in enumerate(f, 2):
            p = line.rstrip("\n").split("\t")
            if len(p) != 6:
                sys.exit(f"power_banks: line {n} unreadable: {line!r}")
            rows.append((p[0], p[1], float(p[5])))

    total = sum(r[2] for r in rows)
    ff_total = 0.0
    ct_total = 0.0
    banks = defaultdict(lambda: {"flops": 0, "gated": 0, "load": 0.0, "clk": 0.0, "w": 0.0, "unit": ""})
    sinks = 0
    gates = 0
    srams = 0
    for inst, cell, w in rows:
        if FLOP.match(cell):
            ff_total += w
            try:
                q = act[inst + ".Q"][0]
                c = act[inst + ".CLK"][0]
            except KeyError:
                sys.exit(f"power_banks: no Q or CLK activity for {inst}")
            unit, bank = bank_of(inst)
            b = banks[bank]
            b["unit"] = unit
            b["flops"] += 1
            b["gated"] += c < 0.999 * clk_density
            b["load"] += q / cycles_per_s
            b["clk"] += c / clk_density
            b["w"] += w
            sinks += 1
        elif cell.startswith("sg13g2_slgcp"):
            gates += 1
        elif cell.startswith("RM_IHPSG13"):
            srams += 1
        if not FLOP.match(cell) and (cell.startswith("sg13g2_buf") or cell.startswith("sg13g2_inv")) \
                and CLOCK_TREE.match(inst):
            ct_total += w
    if ct_total == 0.0:
        sys.exit("power_banks: no clock-tree buffers found by name")
    all_sinks = sinks + gates + srams
    pulses = sum(b["clk"] for b in banks.values()) + gates + srams

    out = []
    for bank, b in banks.items():
        n = b["flops"]
        out.append({
            "unit": b["unit"], "bank": bank, "flops": n, "gated": b["gated"],
            "load": b["load"] / n, "clk_on": b["clk"] / n,
            "ff_mw": b["w"] * 1e3, "ff_share": b["w"] / ff_total,
            "ct_mw": ct_total * b["clk"] / pulses * 1e3, "ct_share": b["clk"] / pulses,
        })
    if args.units:
        units = defaultdict(lambda: defaultdict(float))
        for r in out:
            u = units[r["unit"]]
            for k in ("flops", "gated", "ff_mw", "ff_share", "ct_mw", "ct_share"):
                u[k] += r[k]
            u["load_sum"] += r["load"] * r["flops"]
            u["clk_sum"] += r["clk_on"] * r["flops"]
        out = []
        for name, u in units.items():
            out.append({"unit": name, "bank": "(all)", "flops": int(u["flops"]), "gated": int(u["gated"]),
                        "load": u["load_sum"] / u["flops"], "clk_on": u["clk_sum"] / u["flops"],
                        "ff_mw": u["ff_mw"], "ff_share": u["ff_share"],
                        "ct_mw": u["ct_mw"], "ct_share": u["ct_share"]})
    out.sort(key=lambda r: -r["ff_mw"])
    if args.top:
        out = out[:args.top]

    print(f"# run {args.run}: total {total*1e3:.1f} mW, flip-flops {ff_total*1e3:.1f} mW "
          f"({sinks} flops), clock-tree buffers {ct_total*1e3:.1f} mW, clock pins {all_sinks} "
          f"({sinks} flops, {gates} gates, {srams} SRAMs), {cycles_per_s/1e6:.1f} MHz")
    cols = ["unit", "bank", "flops", "gated", "load", "clk_on", "ff_mw", "ff_share", "ct_mw", "ct_share"]
    print("\t".join(cols))
    for r in out:
        print(f"{r['unit']}\t{r['bank']}\t{r['flops']}\t{r['gated']}\t{r['load']:.4f}\t{r['clk_on']:.4f}\t"
              f"{r['ff_mw']:.3f}\t{r['ff_share']:.4f}\t{r['ct_mw']:.3f}\t{r['ct_share']:.4f}")
    if args.csv:
        with open(args.csv, "w", newline="") as f:
            w = csv.DictWriter(f, fieldnames=cols)
            w.writeheader()
            for r in out:
                w.writerow(r)


if __name__ == "__main__":
    main()
