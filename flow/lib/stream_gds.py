import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--tech", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--allow-empty", default="")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# DEF WITH LEF GEOMETRY
# The LEF paths are passed whole, because the technology file's own paths
# count from the DEF's folder and a miss there only drops the vias.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = args.lef
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(args.def_file, options)
top_index = layout.cell(args.top).cell_index()

# CELL VIEWS
# Cells taken from the LEF are emptied and filled again from the GDS files.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in args.gds:
    layout.read(gds)

# PINS AS METAL
# The DEF reader draws a pin's shape on the pin purpose only (datatype 251,
# such as M5.PIN 50/251), and the design's own wire may cover only part of
# it. The level above lands its wire anywhere on the pin's shape, as the
# abstract allows, so each pin shape is drawn on its metal layer's drawing
# purpose (datatype 0) too: the pin is then metal wherever the level above
# may meet it.
METALS = {19, 20, 30, 40, 50, 60, 70, 80, 90}
PIN_DATATYPE = 251
top_cell = layout.cell(top_index)
drawn_pins = 0
for pin_index in layout.layer_indexes():
    info = layout.get_info(pin_index)
    if info.datatype != PIN_DATATYPE or info.layer not in METALS:
        continue
    metal_index = layout.layer(info.layer, 0)
    for shape in top_cell.shapes(pin_index).each():
        if shape.is_box() or shape.is_polygon() or shape.is_path():
            top_cell.shapes(metal_index).insert(shape)
            drawn_pins += 1
print(f"{drawn_pins} pin shapes drawn on their metal layers")

result = db.Layout()
result.dbu = layout.dbu
result.create_cell(args.top).copy_tree(layout.cell(args.top))

# GATES
allowed = re.compile(args.allow_empty) if args.allow_empty else None
errors = 0
for cell in result.each_cell():
    if cell.is_empty():
        if allowed and allowed.fullmatch(cell.name):
            print(f"empty cell {cell.name} allowed")
        else:
            print(f"ERROR cell {cell.name} has no layout in the GDS files")
            errors += 1
    if cell.name != args.top and cell.parent_cells() == 0:
        print(f"ERROR orphan cell {cell.name}")
        errors += 1
if errors:
    sys.exit(f"{errors} errors, no GDS written")

result.write(args.out)
print(f"wrote {args.out} with {result.cells()} cells")
