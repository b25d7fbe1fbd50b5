import argparse
import sys

import klayout.db as kdb

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--lyt", required=True)
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--gds", action="append", default=[])
parser.add_argument("--out", required=True)
args = parser.parse_args()

# layers and options from the platform's technology, LEFs by absolute path so that the
# vias do not depend on where the DEF lies
technology = kdb.Technology()
technology.load(args.lyt)
options = technology.load_layout_options
options.lefdef_config.lef_files = args.lef
options.lefdef_config.read_lef_with_def = False

layout = kdb.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"stream: no cell {args.top} in {args.def_file}")

# cells drawn from LEF are emptied and filled from the kit's GDS; vias stay
abstract = set()
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
        abstract.add(cell.name)
for gds in args.gds:
    layout.read(gds)
empty = sorted(name for name in abstract if layout.cell(name).is_empty() and
               layout.cell(name).child_cells() == 0)
used = {layout.cell(index).name for index in top.each_child_cell()}
missing = [name for name in empty if name in used]
if missing:
    sys.exit(f"stream: no layout for {', '.join(missing[:10])}")

# The top's pins lie on datatype 16 only, and the drawing datatype 20 is what a wire
# at the next level joins, so the pin shapes are copied there.
copied = 0
for metal in range(67, 73):
    pin = layout.find_layer(metal, 16)
    if pin is None:
        continue
    drawing = layout.layer(metal, 20)
    for shape in top.shapes(pin).each():
        if shape.is_box() or shape.is_polygon() or shape.is_path():
            top.shapes(drawing).insert(shape)
            copied += 1

final = kdb.Layout()
final.dbu = layout.dbu
final.create_cell(args.top).copy_tree(top)
final.write(args.out)
print(f"stream: {args.out} with {len(used)} cell types, {copied} pin shapes copied to datatype 20")
