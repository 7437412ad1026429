"""Floorplan picture of a routed DEF: standard cells, SRAMs with their pin edges, and the block pins."""

import argparse
import fnmatch
import re

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
parser.add_argument("--fill", nargs="+", default=[], help="name patterns of fill cells, left out")
parser.add_argument("--wires", nargs="*", default=[], help="routing layers drawn faint")
parser.add_argument("--width", type=int, default=560)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Macros of class BLOCK are the SRAMs
blocks = set()
for lef in args.lef:
    text = open(lef).read()
    for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
        if re.search(r"^\s*CLASS BLOCK\b", body, re.M):
            blocks.add(name)
if not blocks:
    raise SystemExit("picture: no macro of class BLOCK in the LEF files")

# Layout from the LEF abstracts, without the power grid
config = db.LEFDEFReaderConfiguration()
config.read_lef_with_def = False
config.lef_files = args.lef
config.dbu = 0.001

# The kit's LEF macros name a FOREIGN layout, so by default they come in as
# empty ghost cells; take their LEF pins and outlines instead.
config.macro_resolution_mode = 1
config.produce_net_names = False
config.produce_inst_names = False
config.produce_special_routing = False
config.produce_routing = bool(args.wires)
options = db.LoadLayoutOptions()
options.lefdef_config = config
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()
die = db.Region(top.shapes(layout.find_layer("OUTLINE"))).bbox()
um = round(1 / layout.dbu)

# Cell area, SRAM outlines and the SRAMs' signal pin edges
pin_layer = layout.find_layer("Metal2.PIN")
cells = db.Region()
srams = db.Region()
sram_pins = db.Region()
for instance in top.each_inst():
    master = instance.cell
    if master.name in blocks:
        srams.insert(instance.bbox())
        edge = db.Region(master.shapes(pin_layer)).bbox().transformed(instance.trans)
        sram_pins.insert(edge.enlarged(0, 12 * um) & instance.bbox())
    elif master.name.startswith("VIA") or any(fnmatch.fnmatch(master.name, pattern) for pattern in args.fill):
        continue
    else:
        cells.insert(instance.bbox())
if srams.count() == 0 or cells.count() == 0:
    raise SystemExit("picture: %d SRAMs and %d cells found in %s" % (srams.count(), cells.count(), args.def_file))

# Block pins as ticks reaching out from the die edge, long enough to see
ticks = db.Region()
for name in ("Metal2.PIN", "Metal3.PIN", "Metal4.PIN"):
    index = layout.find_layer(name)
    if index is None:
        continue
    for shape in top.shapes(index).each():
        box = shape.bbox()
        if box.left <= die.left:
            ticks.insert(db.Box(die.left - 40 * um, box.bottom - um, box.right, box.top + um))
        elif box.right >= die.right:
            ticks.insert(db.Box(box.left, box.bottom - um, die.right + 40 * um, box.top + um))
        elif box.bottom <= die.bottom:
            ticks.insert(db.Box(box.left - um, die.bottom - 40 * um, box.right + um, box.top))
        elif box.top >= die.top:
            ticks.insert(db.Box(box.left - um, box.bottom, box.right + um, die.top + 40 * um))
if ticks.count() == 0:
    raise SystemExit("picture: no signal pins on the die edge")

outline = db.Region(die)
drawn = {}
for number, (name, region) in enumerate([("cells", cells), ("srams", srams), ("sram_pins", sram_pins),
                                         ("pins", ticks), ("die", outline)]):
    index = layout.layer(db.LayerInfo(1000 + number, 0, name))
    top.shapes(index).insert(region.merged())
    drawn[name] = index
print("picture: %d cells, %d SRAMs, %d pins" % (cells.count(), srams.count(), ticks.count()))

# Styles, painted in list order over white
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("inst-visible", "false")
view.show_layout(layout, False)
view.max_hier_levels = 1
view.clear_layers()


def style(index, fill, frame, dither=0, width=1):
    node = lay.LayerPropertiesNode()
    info = layout.get_info(index)
    node.source = "%d/%d" % (info.layer, info.datatype)
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = dither
    node.width = width
    view.insert_layer(view.end_layers(), node)


for name in args.wires:
    style(layout.find_layer(name), 0xdcdcdc, 0xdcdcdc)
style(drawn["cells"], 0x6f93b8, 0x6f93b8)
style(drawn["srams"], 0xf5e6c8, 0xa0522d, width=2)
style(drawn["sram_pins"], 0xa0522d, 0xa0522d)
style(drawn["pins"], 0x1b7a3a, 0x1b7a3a)
style(drawn["die"], 0xffffff, 0x404040, dither=1)

margin = 60 * um
area = die.enlarged(margin, margin).to_dtype(layout.dbu)
height = round(args.width * area.height() / area.width())
view.save_image_with_options(args.out, args.width, height, 0, 2, 0, area, False)
print("picture: %s, %d by %d pixels" % (args.out, args.width, height))
