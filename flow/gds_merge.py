# GDS merge

import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file, for the layer map")
parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then the cells")
parser.add_argument("--gds", action="append", default=[], help="layouts of the cells")
parser.add_argument("--allow-empty", default="^$", help="cells that may have no layout")
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Read the DEF with the LEF files named here, not those of the technology file
# The technology file names its LEF relative to the DEF's folder, and a DEF read from elsewhere would lose its vias.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = args.lef
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"gds merge: no cell {args.top} in {args.def_file}")
print(f"gds merge: read {args.def_file}, {top.child_instances()} cell and via instances")

# Empty the cells, keeping the vias that the DEF defines, so that the kit's layouts fill them
cleared = []
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
        cleared.append(cell.name)

# Merge the kit's layouts
for path in args.gds:
    layout.read(path)
    print(f"gds merge: merged {path}")

# Stop on a cell that is still empty, unless it may be
missing = [name for name in cleared if layout.cell(name).is_empty() and not re.match(args.allow_empty, name)]
if missing:
    sys.exit(f"gds merge: {len(missing)} cells have no layout, such as {', '.join(sorted(missing)[:5])}")
empty = [name for name in cleared if layout.cell(name).is_empty()]
print(f"gds merge: {len(empty)} cells left empty by rule: {', '.join(sorted(empty))}")

# Write the top cell and what it uses
output = db.Layout()
output.dbu = layout.dbu
output_top = output.create_cell(args.top)
output_top.copy_tree(top)
output.write(args.out)
print(f"gds merge: wrote {args.out}")
