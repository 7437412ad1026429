"""Cells and nets that the B-step ECO changed, from the A-step DEF and the B-step DEF."""

import argparse
import hashlib

parser = argparse.ArgumentParser()
parser.add_argument("--start", required=True, help="DEF of the A-step layout that the ECO read")
parser.add_argument("--final", required=True, help="DEF of the B-step layout")
parser.add_argument("--fill", required=True, help="name prefix of the fill cells, which are not counted")
args = parser.parse_args()


def statements(handle, section):
    """The statements of one DEF section, each as a list of words."""
    inside = False
    statement = []
    for line in handle:
        words = line.split()
        if not inside:
            if words[:1] == [section]:
                inside = True
            continue
        if words[:2] == ["END", section]:
            return
        statement.extend(words)
        if statement and statement[-1] == ";":
            yield statement
            statement = []
    raise SystemExit("bstep counts: FAIL no complete %s section" % section)


def read(path):
    """Cells by name (master, status, place, orientation) and a digest of each net."""
    cells = {}
    nets = {}
    with open(path) as handle:
        for words in statements(handle, "COMPONENTS"):
            if words[0] != "-" or words[2].startswith(args.fill):
                continue
            place = None
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER"):
                    place = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
            cells[words[1]] = (words[2], place)
        for words in statements(handle, "NETS"):
            if words[0] == "-":
                nets[words[1]] = hashlib.sha1(" ".join(words).encode()).hexdigest()
    if not cells or not nets:
        raise SystemExit("bstep counts: FAIL no cells or nets in %s" % path)
    return cells, nets


start_cells, start_nets = read(args.start)
final_cells, final_nets = read(args.final)

added = [name for name in final_cells if name not in start_cells]
removed = [name for name in start_cells if name not in final_cells]
resized = [name for name in final_cells if name in start_cells and final_cells[name][0] != start_cells[name][0]]
moved = [name for name in final_cells if name in start_cells and final_cells[name][1] != start_cells[name][1]]
moved_resized = [name for name in moved if final_cells[name][0] != start_cells[name][0]]
rewired = [name for name in final_nets if start_nets.get(name) != final_nets[name]]

instances = len(start_cells)
print("bstep counts: A-step %d instances without fill" % instances)
print("bstep counts: %d added, %d resized, %d together (%.2f%% of the A-step, limit 3%%)"
      % (len(added), len(resized), len(added) + len(resized), 100.0 * (len(added) + len(resized)) / instances))
print("bstep counts: %d moved, %d of them resized (%.2f%% of the A-step, limit 1%%), %d removed"
      % (len(moved), len(moved_resized), 100.0 * len(moved) / instances, len(removed)))
print("bstep counts: %d of %d nets new or with other wires" % (len(rewired), len(final_nets)))
