"""Every SRAM of the A-step layout keeps its origin, orientation and status in the B-step layout."""

import argparse
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--start", required=True, help="DEF of the A-step layout that the ECO read")
parser.add_argument("--layout", required=True, help="DEF of the B-step layout")
parser.add_argument("--macros", nargs="+", required=True, help="SRAM cell names")
args = parser.parse_args()


def fail(message):
    print("sram-origin: FAIL " + message)
    sys.exit(1)


def srams(path):
    """Instances of the SRAM cells in a DEF, by name: status, origin and orientation."""
    found = {}
    try:
        handle = open(path)
    except OSError as error:
        fail("cannot read %s (%s)" % (path, error.strerror))
    with handle:
        inside = False
        ended = False
        statement = []
        for line in handle:
            words = line.split()
            if not inside:
                if words[:1] == ["COMPONENTS"]:
                    inside = True
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                ended = True
                break
            statement.extend(words)
            if not statement or statement[-1] != ";":
                continue
            if statement[0] == "-" and len(statement) > 2 and statement[2] in args.macros:
                name = statement[1]
                place = None
                for index, word in enumerate(statement):
                    if word in ("PLACED", "FIXED", "COVER"):
                        if statement[index + 1] != "(" or statement[index + 4] != ")":
                            fail("cannot read the place of %s in %s" % (name, path))
                        place = (word, int(statement[index + 2]), int(statement[index + 3]), statement[index + 5])
                if place is None:
                    fail("%s is not placed in %s" % (name, path))
                found[name] = place
            statement = []
    if not inside:
        fail("no COMPONENTS section in %s" % path)
    if not ended:
        fail("no end of the COMPONENTS section in %s" % path)
    return found


start = srams(args.start)
layout = srams(args.layout)
if not start:
    fail("no SRAM in %s" % args.start)

misses = []
for name, place in sorted(start.items()):
    if name not in layout:
        misses.append("%s is missing" % name)
    elif layout[name] != place:
        status, x, y, orient = layout[name]
        misses.append("%s at %s ( %d %d ) %s, was %s ( %d %d ) %s" % ((name, status, x, y, orient) + place))
for name in sorted(set(layout) - set(start)):
    misses.append("%s is new" % name)

if misses:
    for miss in misses:
        print("sram-origin: " + miss)
    fail("%d of %d SRAMs differ from %s" % (len(misses), len(start), args.start))
print("sram-origin: PASS %d SRAMs keep origin, orientation and status of %s" % (len(start), args.start))
