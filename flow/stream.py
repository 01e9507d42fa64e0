import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--technology", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--cells", nargs="+", required=True)
parser.add_argument("--black-boxes", default="")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

# layer map from the platform
# LEF paths are given in full, because relative ones count from the DEF's folder and a missed LEF drops the
# vias with only a warning.
technology = db.Technology()
technology.load(arguments.technology)
options = technology.load_layout_options
options.lefdef_config.lef_files = arguments.lef
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(arguments.def_file, options)
top = layout.cell(arguments.top)
if top is None:
    sys.exit(f"stream: no cell {arguments.top} in {arguments.def_file}")

# cell layouts
# The DEF reader fills every cell with its LEF abstract. Those are cleared and replaced by the library's own
# layout, so each cell stays an instance of the kit's cell. Vias made by the reader are kept.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in arguments.cells:
    layout.read(path)

result = db.Layout()
result.dbu = layout.dbu
result.create_cell(arguments.top).copy_tree(top)

black_box = re.compile(arguments.black_boxes) if arguments.black_boxes else None
errors = 0
for cell in result.each_cell():
    if cell.is_empty() and not (black_box and black_box.fullmatch(cell.name)):
        print(f"stream: cell {cell.name} has no layout")
        errors += 1
    if cell.name != arguments.top and cell.parent_cells() == 0:
        print(f"stream: cell {cell.name} is not placed")
        errors += 1
if errors:
    sys.exit(f"stream: {errors} errors, {arguments.out} not written")

result.write(arguments.out)
print(f"stream: wrote {arguments.out} with {result.cells()} cells")
