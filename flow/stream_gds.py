"""Stream the final DEF to GDS with the layouts of the standard cells and SRAM macros."""

import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file of the platform")
parser.add_argument("--map", required=True, help="LEF/DEF layer map of the kit")
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--allow-empty", default="", help="cells that may stay empty, as a regular expression")
args = parser.parse_args()

# The LEF paths go in as given, because the technology file would look for them beside
# the DEF and a GDS streamed without them loses its vias with only a warning.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
options.lefdef_config.map_file = args.map
options.lefdef_config.lef_files = args.lef
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"{args.def_file} has no cell {args.top}")

# Cell abstracts from the LEF are emptied and then filled from the libraries' GDS. The vias
# that the DEF reader made stay as they are.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in args.gds:
    layout.read(path)

result = db.Layout()
result.dbu = layout.dbu
result.create_cell(args.top).copy_tree(top)

errors = 0
for cell in result.each_cell():
    if cell.is_empty() and cell.name != args.top and not (args.allow_empty and re.fullmatch(args.allow_empty, cell.name)):
        print(f"error: cell {cell.name} has no layout in the given GDS files")
        errors += 1
for cell in result.top_cells():
    if cell.name != args.top:
        print(f"error: cell {cell.name} is not placed under {args.top}")
        errors += 1

result.write(args.out)
print(f"wrote {args.out}: {result.cells()} cells")
sys.exit(1 if errors else 0)
