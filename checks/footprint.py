#!/usr/bin/env python3
"""Footprint of the block's abstract against a recorded one.

  footprint.py record LEF PINS > FILE     write the footprint of a view
  footprint.py check --ref FILE LEF PINS  compare a view with the record

The footprint is the outline (SIZE), every pin's direction, use, layers and
port rectangles, and every signal pin's edge, layer and order from the pin
list. Antenna figures and obstructions follow the layout and are left out.
"""
import argparse
import re
import sys


def fail(message):
    print(f"footprint: FAIL {message}")
    sys.exit(1)


def read_lef(path):
    size = None
    pins = {}
    pin = None
    layer = None
    in_port = False
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for number, raw in enumerate(lines, 1):
        line = raw.strip()
        words = line.rstrip(";").split()
        if not words:
            continue
        if words[0] == "SIZE" and pin is None:
            if len(words) != 4 or words[2] != "BY":
                fail(f"{path}:{number} unread SIZE line: {line}")
            size = (words[1], words[3])
        elif words[0] == "PIN" and pin is None:
            pin = words[1]
            pins[pin] = {"direction": None, "use": None, "shapes": []}
        elif pin is not None and words[0] == "END" and len(words) == 2 and words[1] == pin:
            pin = None
            in_port = False
        elif pin is not None and words[0] == "DIRECTION":
            pins[pin]["direction"] = words[1]
        elif pin is not None and words[0] == "USE":
            pins[pin]["use"] = words[1]
        elif pin is not None and words[0] == "PORT":
            in_port = True
        elif pin is not None and in_port and words[0] == "END":
            in_port = False
        elif pin is not None and in_port and words[0] == "LAYER":
            layer = words[1]
        elif pin is not None and in_port and words[0] == "RECT":
            if len(words) != 5 or layer is None:
                fail(f"{path}:{number} unread RECT line: {line}")
            pins[pin]["shapes"].append((layer, *(f"{float(value):.3f}" for value in words[1:])))
    if size is None:
        fail(f"{path} has no SIZE")
    if not pins:
        fail(f"{path} has no PIN")
    for name, data in pins.items():
        if not data["shapes"]:
            fail(f"{path} pin {name} has no port shape")
    return size, pins


def read_pins(path):
    order = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    header = False
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if words == ["pin", "edge", "layer", "position", "order"]:
            header = True
            continue
        if not header or len(words) != 5:
            fail(f"{path}:{number} unread line: {line}")
        order[words[0]] = (words[1], words[2], words[4])
    if not order:
        fail(f"{path} lists no pins")
    return order


def footprint(lef, pins_txt):
    size, pins = read_lef(lef)
    order = read_pins(pins_txt)
    lines = [f"size {size[0]} {size[1]}"]
    for name in sorted(pins):
        data = pins[name]
        lines.append(f"pin {name} {data['direction']} {data['use']}")
        for shape in sorted(data["shapes"]):
            lines.append(f"  rect {' '.join(shape)}")
    for name in sorted(order):
        edge, layer, rank = order[name]
        if name not in pins:
            fail(f"{pins_txt} lists {name}, which the abstract has no pin for")
        lines.append(f"order {name} {edge} {layer} {rank}")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["record", "check"])
    parser.add_argument("lef")
    parser.add_argument("pins")
    parser.add_argument("--ref")
    args = parser.parse_args()

    lines = footprint(args.lef, args.pins)
    if args.action == "record":
        print("# Footprint of the block's abstract, written by checks/footprint.py record;")
        print("# do not edit.")
        print("\n".join(lines))
        return

    if not args.ref:
        fail("check needs --ref")
    try:
        reference = [line for line in open(args.ref).read().splitlines() if not line.startswith("#")]
    except OSError as error:
        fail(f"cannot read {args.ref}: {error}")
    if not reference or not reference[0].startswith("size "):
        fail(f"{args.ref} is not a footprint record")
    missing = sorted(set(reference) - set(lines))
    extra = sorted(set(lines) - set(reference))
    if missing or extra or len(lines) != len(reference):
        for line in missing[:10]:
            print(f"  only in {args.ref}: {line}")
        for line in extra[:10]:
            print(f"  only in {args.lef}: {line}")
        fail(f"{len(missing)} lines of the record differ from {args.lef} and {args.pins}")
    pins = sum(1 for line in lines if line.startswith("pin "))
    shapes = sum(1 for line in lines if line.startswith("  rect "))
    print(f"footprint: PASS {args.lef}: outline {lines[0][5:]}, {pins} pins, {shapes} port shapes "
          f"and the order of {len(lines) - 1 - pins - shapes} signal pins equal to {args.ref}")


if __name__ == "__main__":
    main()
