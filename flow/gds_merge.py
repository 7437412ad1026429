"""Stream a routed DEF to GDS with the kit's cell and SRAM layouts."""

import argparse

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells and SRAMs")
parser.add_argument("--map", required=True, help="the kit's LEF/DEF layer map")
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# LEF files by absolute path: paths in the kit's .lyt count from the DEF's
# folder, and a DEF read from elsewhere would silently lose its vias.
config = db.LEFDEFReaderConfiguration()
config.read_lef_with_def = False
config.lef_files = args.lef
config.map_file = args.map
config.dbu = 0.001
config.produce_net_names = False
config.produce_inst_names = False

# Cells take the kit's layouts, never the LEF abstracts
config.macro_resolution_mode = 2
config.macro_layout_files = args.gds

options = db.LoadLayoutOptions()
options.lefdef_config = config
layout = db.Layout()
layout.read(args.def_file, options)

top = layout.cell(args.top)
if top is None:
    raise SystemExit("gds: no cell %s in %s" % (args.top, args.def_file))

# Every cell placed in the top must have a layout of its own. Cells deeper
# down may be empty, as some of the SRAMs' bit-cell frames are.
empty = sorted({layout.cell(index).name for index in top.each_child_cell()
                if layout.cell(index).is_empty()})
if empty:
    raise SystemExit("gds: %d cells without a layout, such as %s" % (len(empty), ", ".join(empty[:5])))

# Signal vias come from the LEF's via definitions; without them the
# routing layers would be disconnected
vias = [cell.name for cell in layout.each_cell() if cell.name.startswith("VIA")]
if not vias:
    raise SystemExit("gds: no via cells, so the LEF files were not read")

# GDS by name of format, since the Makefile writes to a temporary file first.
# Without dates in the library and cell headers, a rebuild of the same layout
# gives the same bytes, so that the release's SHA-256 sums can be checked.
save = db.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
layout.write(args.out, save)
print("gds: %s, %d cells, %d via cells" % (args.out, layout.cells(), len(vias)))
