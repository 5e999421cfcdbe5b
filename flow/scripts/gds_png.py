import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("top")
parser.add_argument("png")
parser.add_argument("width", nargs="?", type=int, default=1600)
args = parser.parse_args()


def fail(message):
    sys.exit(f"gds_png: {message}")


# INPUT
if args.width < 100:
    fail(f"width {args.width} is too small")
if not os.path.isfile(args.gds):
    fail(f"no such file: {args.gds}")
layout = db.Layout()
try:
    layout.read(args.gds)
except RuntimeError as error:
    fail(f"cannot read {args.gds}: {error}")
if layout.cells() == 0:
    fail(f"{args.gds} holds no cells")
top = layout.cell(args.top)
if top is None:
    names = ", ".join(cell.name for cell in layout.top_cells())
    fail(f"no cell {args.top} in {args.gds} (top cells: {names})")
if top.bbox().empty():
    fail(f"cell {args.top} is empty")

# KIT LAYERS
map_path = os.path.join(
    os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.map"
)
if not os.path.isfile(map_path):
    fail(f"no layer map at {map_path} (is PDK_ROOT set?)")
drawing = {}
with open(map_path) as map_file:
    for line in map_file:
        fields = line.split()
        if len(fields) == 4 and "NET" in fields[1].split(","):
            drawing[fields[0]] = (int(fields[2]), int(fields[3]))
for name in ("Metal5", "TopMetal1", "TopMetal2"):
    if name not in drawing:
        fail(f"{map_path} has no drawing layer for {name}")

# POWER GRID
# Straps are told from signal wires by width. Every strap is 2 um or wider, and the
# widest signal wire (TopMetal1 at its minimum) is 1.64 um.
strap_width = round(1.9 / layout.dbu)
grid_layers = {}
wiring_layers = []
for name in ("Metal5", "TopMetal1", "TopMetal2"):
    source = layout.find_layer(*drawing[name])
    target = layout.layer(db.LayerInfo(f"{name}_straps"))
    grid_layers[name] = target
    if source is None:
        continue
    wiring_layers.append(source)
    for cell in layout.each_cell():
        shapes = cell.shapes(source)
        if shapes.is_empty():
            continue
        region = db.Region(shapes)
        region.merged_semantics = False
        cell.shapes(target).insert(region.with_bbox_min(strap_width, None, False))

# OUTLINES
# Partition and memory outlines go on extra layers of the layout in memory, because
# the viewer's own cell frames would also box every standard cell and via.
partition_pattern = re.compile(r"pfe_channel$")
memory_pattern = re.compile(r"RM_IHPSG13_[12]P_\d+x\d+_")
die_layer = layout.layer(db.LayerInfo("die"))
partition_layer = layout.layer(db.LayerInfo("partitions"))
memory_layer = layout.layer(db.LayerInfo("memories"))
top.shapes(die_layer).insert(top.bbox())

kinds = {}
for cell in layout.each_cell():
    if partition_pattern.match(cell.name):
        kinds[cell.cell_index()] = partition_layer
    elif memory_pattern.match(cell.name):
        kinds[cell.cell_index()] = memory_layer

counts = {partition_layer: 0, memory_layer: 0}
iterator = top.begin_instances_rec()
iterator.targets = list(kinds)
while not iterator.at_end():
    cell = iterator.inst_cell()
    kind = kinds[cell.cell_index()]
    top.shapes(kind).insert(cell.bbox().transformed(iterator.trans() * iterator.inst_trans()))
    counts[kind] += 1
    iterator.next()

# VIEW
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("inst-visible", "false")
view.set_config("text-visible", "false")
view.set_config("grid-visible", "false")
view.set_config("drawing-workers", "1")
view.show_layout(layout, False)
view.select_cell(top.cell_index(), 0)
view.max_hier_levels = 20
view.clear_layers()


def show(layer, colour, width=1, hollow=False):
    info = layout.get_info(layer)
    properties = lay.LayerPropertiesNode()
    properties.source = f"{info.name}@1" if info.name else f"{info.layer}/{info.datatype}@1"
    properties.frame_color = colour
    properties.fill_color = colour
    properties.dither_pattern = 1 if hollow else 0
    properties.width = width
    view.insert_layer(view.end_layers(), properties)


# Layers are drawn in list order, so the last one is on top.
for layer in wiring_layers:
    show(layer, 0xdcdcdc)
show(memory_layer, 0x7cc48f)
show(grid_layers["Metal5"], 0xc8a000)
show(grid_layers["TopMetal1"], 0xb88fd8)
show(grid_layers["TopMetal2"], 0xf2a04a)
show(memory_layer, 0x1e6b3c, 2, hollow=True)
show(partition_layer, 0x102a5c, 3, hollow=True)
show(die_layer, 0x000000, 2, hollow=True)

# IMAGE
box = top.dbbox()
margin = 4 * box.width() / args.width
box = box.enlarged(margin, margin)
height = max(1, round(args.width * box.height() / box.width()))
try:
    view.save_image_with_options(args.png, args.width, height, 0, 3, 0, box, False)
except RuntimeError as error:
    fail(f"cannot write {args.png}: {error}")
print(
    f"gds_png: {args.png} {args.width}x{height}, "
    f"{counts[partition_layer]} partitions, {counts[memory_layer]} memories"
)
