import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--tech", required=True, help="the platform's KLayout technology")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--black-boxes", default="", help="cells that have no layout of their own")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# DEF WITH ITS WIRES
# The technology's layer map is kept, but its LEF paths count from the DEF's folder, so the
# LEF files are named in full here.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = args.lef
config.read_lef_with_def = False
# Placement blockages and fences are the placer's, not shapes of the chip.
config.produce_placement_blockages = False
config.produce_regions = False
options.lefdef_config = config
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"stream: the DEF holds no cell {args.top}")

# CELL LAYOUTS
# Cells read from the LEF are emptied and filled from the kit's GDS.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in args.gds:
    layout.read(path)

# PIN SHAPES
# The DEF's pins land on the pin datatype. A copy on the drawn datatype makes them metal for
# the decks and for a top level that connects to them.
pin_datatype = 251
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype == pin_datatype:
        drawn = layout.layer(info.layer, 0)
        top.shapes(drawn).insert(top.shapes(index))

# COPY UNDER THE TOP
result = db.Layout()
result.dbu = layout.dbu
result.create_cell(args.top).copy_tree(top)
black_boxes = re.compile(args.black_boxes) if args.black_boxes else None
errors = 0
for cell in result.each_cell():
    if cell.name == args.top:
        continue
    if cell.parent_cells() == 0:
        print(f"stream: orphan cell {cell.name}")
        errors += 1
    if cell.is_empty() and not (black_boxes and black_boxes.fullmatch(cell.name)):
        print(f"stream: cell {cell.name} has no layout")
        errors += 1
if errors:
    sys.exit(f"stream: {errors} faults, no GDS written")
result.write(args.out)
print(f"stream: wrote {args.out} with {sum(1 for _ in result.each_cell())} cells")
