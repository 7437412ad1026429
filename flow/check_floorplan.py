#!/usr/bin/env python3
"""Floorplan and scan check on the layout's DEF files; exits 1 on any miss."""
import argparse
import re
import sys
from collections import defaultdict

NORTH = ["u_delay_line.g_channel[0].", "u_delay_line.g_channel[1].", "u_delay_line.g_channel[2].",
         "u_delay_line.g_channel[3].", "u_vector_queue.g_quarter[0].", "u_vector_queue.g_quarter[1].",
         "u_descriptor.", "u_cov_store."]
SOUTH = ["u_delay_line.g_channel[4].", "u_delay_line.g_channel[5].", "u_delay_line.g_channel[6].",
         "u_delay_line.g_channel[7].", "u_vector_queue.g_quarter[2].", "u_vector_queue.g_quarter[3]."]
HALO_UM = 4.0
CORE_UM = (2104.8, 2948.4)
CHAINS = 16


def read_lef_sizes(paths):
    sizes, macro = {}, None
    for path in paths:
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def sections(path):
    """Statements of the DEF by section, each a list of words."""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    found = {"ROW": []}
    for match in re.finditer(r"^ROW (\S+) (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        found["ROW"].append(match.groups())
    for name in ("COMPONENTS", "PINS", "NETS", "BLOCKAGES"):
        body = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.S | re.M)
        statements = []
        if body:
            for statement in body.group(1).split(";"):
                words = statement.split()
                if words and words[0] == "-":
                    statements.append(words[1:])
        found[name] = statements
    return units, die, found


def unescape(name):
    return name.replace("\\", "")


def components(statements):
    placed = {}
    for words in statements:
        name, master = unescape(words[0]), words[1]
        if "(" in words:
            at = words.index("(")
            placed[name] = (master, int(words[at + 1]), int(words[at + 2]), words[at + 4])
        else:
            placed[name] = (master, None, None, None)
    return placed


def nets(statements):
    pins_of = {}
    for words in statements:
        name = unescape(words[0])
        pins = []
        for at, word in enumerate(words):
            if word == "(" and at + 2 < len(words):
                pins.append((unescape(words[at + 1]), words[at + 2]))
        pins_of[name] = pins
    return pins_of


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", required=True, help="DEF after the floorplan and scan swap")
    parser.add_argument("--placed", required=True, help="DEF after placement")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--routing", required=True, help="router settings of the flow")
    args = parser.parse_args()
    misses = []
    passes = []

    def check(ok, text):
        (passes if ok else misses).append(text)

    sizes = read_lef_sizes(args.lef)

    # Utilization and outline, from the floorplan after the scan swap
    units, die, found = sections(args.floorplan)
    rows = found["ROW"]
    check(len(rows) > 0, "floorplan has rows")
    core = [min(int(r[2]) for r in rows), min(int(r[3]) for r in rows), 0, 0]
    site = sizes.get(rows[0][1] if rows else "", None)
    core[2] = max(int(r[2]) + int(r[5]) * int(r[7]) for r in rows)
    core[3] = max(int(r[3]) for r in rows) + round(3.78 * units)
    cell_area = macro_area = 0.0
    for name, (master, x, y, orient) in components(found["COMPONENTS"]).items():
        if master not in sizes:
            misses.append("no LEF size for %s" % master)
            continue
        area = sizes[master][0] * sizes[master][1]
        if master.startswith("RM_IHPSG13"):
            macro_area += area
            # SRAM rows are flush with the core's edges, where rows are cut
            core[0] = min(core[0], x)
            core[1] = min(core[1], y)
            core[2] = max(core[2], x + round(sizes[master][0] * units))
            core[3] = max(core[3], y + round(sizes[master][1] * units))
        else:
            cell_area += area
    width, height = (core[2] - core[0]) / units, (core[3] - core[1]) / units
    utilization = (cell_area + macro_area) / (width * height)
    # Release 1.0's core, which the chip has placed; utilization follows
    check(abs(width - CORE_UM[0]) < 0.001 and abs(height - CORE_UM[1]) < 0.001,
          "core %.2f x %.2f um, release 1.0's %.1f x %.1f; utilization %.2f%% (cells %.0f um2 + SRAMs %.0f um2)"
          % (width, height, CORE_UM[0], CORE_UM[1], 100 * utilization, cell_area, macro_area))
    ratio = height / width
    check(abs(ratio / 1.4 - 1) <= 0.01, "core height / width %.4f, 1.4 +-1%%" % ratio)

    # Macros, keep-outs, pins and chains, from the placed design
    units, die, found = sections(args.placed)
    placed = components(found["COMPONENTS"])
    halo = HALO_UM * units
    macros = {name: value for name, value in placed.items() if value[0].startswith("RM_IHPSG13")}
    check(len(macros) == 14, "%d SRAMs placed, 14 expected" % len(macros))
    boxes = {}
    for name, (master, x, y, orient) in macros.items():
        w, h = sizes[master]
        boxes[name] = (x, y, x + round(w * units), y + round(h * units))
        if orient in ("E", "W", "FE", "FW"):
            boxes[name] = (x, y, x + round(h * units), y + round(w * units))
    for prefixes, orient, side in ((NORTH, "N", "north"), (SOUTH, "FS", "south")):
        for prefix in prefixes:
            names = [n for n in macros if n.startswith(prefix)]
            if len(names) != 1:
                misses.append("%d SRAMs under %s" % (len(names), prefix))
                continue
            name = names[0]
            check(macros[name][3] == orient, "%s orientation %s, %s expected (%s block)" % (name, macros[name][3], orient, side))
            box = boxes[name]
            middle = (core[1] + core[3]) / 2
            check((box[1] > middle) == (side == "north"), "%s lies in the %s block" % (name, side))
    for name, box in boxes.items():
        check(box[0] >= core[0] and box[1] >= core[1] and box[2] <= core[2] and box[3] <= core[3],
              "%s inside the core" % name)
    names = sorted(boxes)
    for i, first in enumerate(names):
        for second in names[i + 1:]:
            a, b = boxes[first], boxes[second]
            overlap = a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]
            check(not overlap, "%s and %s do not overlap" % (first, second))

    intruders = 0
    for name, (master, x, y, orient) in placed.items():
        if master.startswith("RM_IHPSG13") or x is None or master not in sizes:
            continue
        w, h = sizes[master]
        cell = (x, y, x + round(w * units), y + round(h * units))
        for box in boxes.values():
            if cell[0] < box[2] + halo and box[0] - halo < cell[2] and cell[1] < box[3] + halo and box[1] - halo < cell[3]:
                intruders += 1
                break
    check(intruders == 0, "%d cells inside the %.0f um keep-out around the SRAMs" % (intruders, HALO_UM))
    soft = [words for words in found["BLOCKAGES"] if "PLACEMENT" in words and "+ SOFT" in " ".join(words)]
    check(len(soft) >= 12, "%d soft placement blockages over channels and gaps, 12 expected" % len(soft))

    # Pins: sides, layers and bus order
    sides = {}
    for words in found["PINS"]:
        name = unescape(words[0])
        text = " ".join(words)
        layer = re.search(r"\+ LAYER (\S+)", text)
        where = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text)
        if "USE POWER" in text or "USE GROUND" in text:
            continue
        if not layer or not where:
            misses.append("pin %s has no placed shape" % name)
            continue
        x, y = int(where.group(1)), int(where.group(2))
        gaps = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        side = min(gaps, key=gaps.get)
        if gaps[side] > units:
            side = "inside"
        sides[name] = (side, layer.group(1), x, y)
    wanted = [(r"s_axis_", "west"), (r"m_axis_", "east"), (r"(clk|rst_n|scan_)", "south")]
    for pattern, side in wanted:
        members = {n: v for n, v in sides.items() if re.match(pattern, n)}
        check(len(members) > 0, "pins %s found" % pattern)
        wrong = [n for n, v in members.items() if v[0] != side]
        check(not wrong, "pins %s on the %s edge (%d elsewhere, such as %s)" % (pattern, side, len(wrong), wrong[:3]))
    layers = {v[1] for n, v in sides.items()}
    check(layers <= {"Metal2", "Metal3"}, "pin layers %s within Metal2 and Metal3" % sorted(layers))
    for bus in ("s_axis_tdata", "m_axis_tdata", "scan_in", "scan_out"):
        bits = sorted((int(re.search(r"\[(\d+)\]", n).group(1)), v) for n, v in sides.items() if n.startswith(bus + "["))
        along = [v[3] if v[0] in ("west", "east") else v[2] for _, v in bits]
        check(along == sorted(along), "%s ordered by bit along its edge" % bus)

    # Scan chains through buffers, by the placed netlist
    pins_of = nets(found["NETS"])
    net_of = {}
    for net, pins in pins_of.items():
        for comp, pin in pins:
            net_of[(comp, pin)] = net
    # Spare flops (spare_*) are tied off and on no chain
    flops = {n for n, v in placed.items() if v[0].startswith("sg13g2_sdfrbp") and not n.startswith("spare_")}

    def loads(net, pin_name):
        """Components whose pin_name is reached from net through buffers and inverters."""
        reached, todo, seen = [], [net], set()
        while todo:
            current = todo.pop()
            if current in seen:
                continue
            seen.add(current)
            for comp, pin in pins_of.get(current, []):
                master = placed.get(comp, ("",))[0]
                if comp == "PIN":
                    reached.append(("PIN", pin))
                elif comp in flops and pin == pin_name:
                    reached.append((comp, pin))
                elif master.startswith("sg13g2_buf") and pin == "A":
                    todo.append(net_of.get((comp, "X")))
                elif master.startswith("sg13g2_inv") and pin == "A":
                    todo.append(net_of.get((comp, "Y")))
        return reached

    lengths = []
    chained = set()
    for chain in range(CHAINS):
        start = net_of.get(("PIN", "scan_in[%d]" % chain))
        order = []
        current = start
        ended = False
        while current is not None and len(order) <= len(flops):
            reached = loads(current, "SCD")
            nexts = [c for c, p in reached if c != "PIN"]
            ports = [p for c, p in reached if c == "PIN" and p.startswith("scan_out")]
            if ports:
                check(ports == ["scan_out[%d]" % chain], "chain %d ends at %s" % (chain, ports))
                ended = True
                break
            if len(nexts) != 1:
                misses.append("chain %d forks or stops after %d flops (%d next)" % (chain, len(order), len(nexts)))
                break
            order.append(nexts[0])
            current = net_of.get((nexts[0], "Q"))
        check(ended, "chain %d reaches its scan output" % chain)
        lengths.append(len(order))
        chained.update(order)
        if "u_reset_sync.sync_first$_DFF_P_" in order:
            check(order[0] == "u_reset_sync.sync_first$_DFF_P_", "chain %d starts at the synchronizer's first stage" % chain)
    check(len(lengths) == CHAINS and min(lengths) > 0 and max(lengths) - min(lengths) <= 1,
          "chain lengths %s balanced within 1 flop" % lengths)
    check(chained == flops, "%d of %d scan flops in chains" % (len(chained & flops), len(flops)))
    enabled = {c for c, p in loads(net_of.get(("PIN", "scan_en")), "SCE")}
    check(flops <= enabled, "scan_en reaches %d of %d scan enables" % (len(enabled & flops), len(flops)))

    # Router layer range in the flow's settings
    settings = open(args.routing).read()
    check(re.search(r"^set_routing_layers\s+-signal\s+Metal1-Metal5\b", settings, re.M) is not None,
          "router signal layers Metal1-Metal5 in %s" % args.routing)

    for text in passes:
        print("pass: " + text)
    for text in misses:
        print("MISS: " + text)
    print("%d passed, %d failed" % (len(passes), len(misses)))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
