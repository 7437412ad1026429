"""Worst slack and router violations of a routed step, read from the flow's reports."""

import argparse
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("gate", choices=["slack", "router", "reset"])
parser.add_argument("--step", required=True, choices=["a_step", "b_step"])
parser.add_argument("--rounds", nargs="+", default=[], help="logs of the ECO rounds, for the report of the last that routed")
parser.add_argument("--before", help="router report of the layout that the first round read")
parser.add_argument("reports", nargs="*")
args = parser.parse_intermixed_args()
name = {"slack": "routed-slack", "router": "router-drc", "reset": "reset-edge"}[args.gate]
number = r"([+-]?[0-9]+\.[0-9]+)"


def cannot(message):
    """A report that cannot be read fails with status 2, which no listed miss covers."""
    print("%s: FAIL %s %s" % (name, args.step, message))
    sys.exit(2)


def lines_of(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        cannot("cannot read %s (%s)" % (path, error.strerror))


def negative(text):
    """A printed slack of -0.000 rounds a miss, so its sign decides."""
    return text.startswith("-")


# Slacks of the A-step's timing reports: one mode and corner a report
def astep_slacks(path):
    lines = lines_of(path)
    heads = [line.split()[1:] for line in lines if line.startswith("timing: ") and len(line.split()) == 3]
    if len(heads) != 1:
        cannot("no single 'timing: MODE CORNER' line in %s" % path)
    found = []
    for kind in ("max", "min"):
        values = [line for line in lines if line.startswith("worst slack %s " % kind)]
        if len(values) != 1:
            cannot("%d 'worst slack %s' lines in %s" % (len(values), kind, path))
        match = re.fullmatch(r"worst slack %s %s" % (kind, number), values[0])
        if not match:
            cannot("unparsed line in %s: %s" % (path, values[0]))
        found.append(match.group(1))
    return [(" ".join(heads[0]),) + tuple(found)]


# Slacks of the B-step's timing logs after the ECO: a line for each corner
def bstep_slacks(path):
    found = []
    for line in lines_of(path):
        if not line.startswith("bstep after "):
            continue
        match = re.match(r"bstep after (\w+) (\w+): setup %s ns, hold %s ns," % (number, number), line)
        if not match:
            cannot("unparsed line in %s: %s" % (path, line))
        found.append(("%s %s" % match.group(1, 2), match.group(3), match.group(4)))
    corners = sorted(label.split()[1] for label, setup, hold in found)
    if corners != ["fast", "slow"]:
        cannot("no single line for each of the slow and fast corners in %s" % path)
    return found


def slack():
    if not args.reports:
        cannot("no timing report given")
    figures = []
    for path in args.reports:
        figures.extend(astep_slacks(path) if args.step == "a_step" else bstep_slacks(path))
    labels = [label for label, setup, hold in figures]
    if len(set(labels)) != len(labels):
        cannot("a mode and corner given twice: %s" % ", ".join(sorted(labels)))
    setup = min(figures, key=lambda figure: float(figure[1]))
    hold = min(figures, key=lambda figure: float(figure[2]))
    misses = sum(negative(text) for figure in figures for text in figure[1:])
    verdict = "FAIL" if misses else "PASS"
    print("%s: %s %s worst setup %s ns (%s), worst hold %s ns (%s), %d of %d slacks negative over %s"
          % (name, verdict, args.step, setup[1], setup[0], hold[2], hold[0], misses, 2 * len(figures),
             ", ".join(labels)))
    return 1 if misses else 0


# A round with nothing to mend copies its input and routes nothing, so the
# layout's report is that of the last round that routed
def last_routed_report():
    report = args.before
    for path in args.rounds:
        lines = lines_of(path)
        round_name = re.sub(r"\D", "", os.path.basename(path))
        if "bstep round %s: nothing to mend" % round_name in lines:
            continue
        if not any(re.match(r"bstep round %s: [0-9]+ added, " % round_name, line) for line in lines):
            cannot("round %s neither routed nor had nothing to mend in %s" % (round_name, path))
        report = os.path.splitext(path)[0] + "_drc.rpt"
    if report is None:
        cannot("no ECO round routed and no report of the layout before them")
    return report


# The router's report: three lines for each violation, nothing else
def router():
    if args.rounds:
        args.reports.append(last_routed_report())
    if len(args.reports) != 1:
        cannot("one report expected, got %d" % len(args.reports))
    path = args.reports[0]
    kinds = {}
    expect = "type"
    for line in lines_of(path):
        if expect == "type" and not line.strip():
            continue
        match = re.fullmatch(r"violation type: (.+)", line)
        if expect == "type" and match:
            kinds[match.group(1)] = kinds.get(match.group(1), 0) + 1
            expect = "srcs"
        elif expect == "srcs" and re.fullmatch(r"\s+srcs:.*", line):
            expect = "bbox"
        elif expect == "bbox" and re.fullmatch(r"\s+bbox = \(.*\) - \(.*\) on Layer \S+", line):
            expect = "type"
        else:
            cannot("unparsed line in %s: %s" % (path, line))
    if expect != "type":
        cannot("the last violation in %s is cut off" % path)
    count = sum(kinds.values())
    verdict = "FAIL" if count else "PASS"
    detail = " (%s)" % ", ".join("%s %d" % item for item in sorted(kinds.items())) if count else ""
    noun = "violation" if count == 1 else "violations"
    print("%s: %s %s %d %s%s in %s" % (name, verdict, args.step, count, noun, detail, path))
    return 1 if count else 0


# The reset edge at both handshake ports, from the synchronizer's last stage:
# a line for each port and path type at the slow and fast corners of the
# functional mode, each timed and met
def reset_edge():
    if not args.reports:
        cannot("no timing report given")
    found = {}
    for path in args.reports:
        for line in lines_of(path):
            if not line.startswith("reset edge: "):
                continue
            match = re.fullmatch(r"reset edge: (.*\bfunc (slow|fast)) (s_axis_tready|m_axis_tvalid) (max|min) "
                                 r"(slack %s ns, arrival %s ns|FAIL .*)" % (number, number), line)
            if not match:
                cannot("unparsed line in %s: %s" % (path, line))
            key = match.group(2, 3, 4)
            if key in found:
                cannot("%s given twice" % " ".join(key))
            found[key] = "untimed" if match.group(5).startswith("FAIL") else match.group(6)
    expected = [(corner, port, delay) for corner in ("slow", "fast")
                for port in ("s_axis_tready", "m_axis_tvalid") for delay in ("max", "min")]
    missing = [" ".join(key) for key in expected if key not in found]
    if missing:
        cannot("no reset edge line for %s" % ", ".join(missing))
    misses = [" ".join(key) + " " + found[key] for key in expected
              if found[key] == "untimed" or negative(found[key])]
    timed = [key for key in expected if found[key] != "untimed"]
    worst = min(timed, key=lambda key: float(found[key])) if timed else None
    verdict = "FAIL" if misses else "PASS"
    detail = ", worst %s ns (%s)" % (found[worst], " ".join(worst)) if worst else ""
    print("%s: %s %s %d of %d paths untimed or negative%s%s" % (name, verdict, args.step, len(misses), len(expected),
                                                              detail, ": " + ", ".join(misses) if misses else ""))
    return 1 if misses else 0


sys.exit({"slack": slack, "router": router, "reset": reset_edge}[args.gate]())
