import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Merge a routed DEF with the layouts of its cells into one GDS.")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file of the platform")
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cell and block LEFs")
parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells and blocks")
parser.add_argument("--allow-empty", default="", help="regular expression of cells that have no layout")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# the platform's layer map and the LEFs given here alone
# The reader resolves relative paths from the folder of the DEF, which would lose the partition's GDS at the top.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.abspath(path) for path in args.lef]
config.read_lef_with_def = False
config.macro_layout_files = [os.path.abspath(path) for path in args.gds]
config.macro_resolution_mode = 2

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()

# cells come from their layouts as instances, and none may be left empty by accident
allowed = re.compile(args.allow_empty) if args.allow_empty else None
empty = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and not (allowed and allowed.fullmatch(cell.name)):
        empty.append(cell.name)
if empty:
    sys.exit(f"gds: {len(empty)} cells have no layout, such as {', '.join(sorted(empty)[:5])}")

save = db.SaveLayoutOptions()
save.format = "GDS2"
save.add_cell(top.cell_index())
layout.write(args.out, save)

counts = {}
for instance in top.each_inst():
    name = instance.cell.name
    counts[name] = counts.get(name, 0) + 1
print(f"gds: {top.name} with {sum(counts.values())} instances of {len(counts)} cells written to {args.out}")
