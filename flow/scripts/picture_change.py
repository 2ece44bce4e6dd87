import argparse
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser(description="Draw the wires of a metal-only change over the cells around it.")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEFs")
parser.add_argument("--nets", required=True, help="table of the changed nets, the net in the first column")
parser.add_argument("--gates", required=True, help="table of the gates, the spare in the third column")
parser.add_argument("--margin", type=float, default=3.0, help="um around the changed wires")
parser.add_argument("--before", help="the DEF before the change: only the shapes that it adds and removes are drawn")
parser.add_argument("--out", required=True)
args = parser.parse_args()


def fail(message):
    sys.exit(f"picture: {message}")


def table_rows(path):
    rows = [line.split("\t") for line in Path(path).read_text().splitlines()[1:] if line.strip()]
    if not rows:
        fail(f"{path} has no rows")
    return rows


# without the DEF before the change, a changed net with one pin left, such as the one that lost the moved pin, has
# no wire to draw
changed = {row[0] for row in table_rows(args.nets) if len(row) > 1 and (args.before or row[1] != "1")}
spares = {row[2] for row in table_rows(args.gates) if row[0] != "moved" and len(row) > 2}

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = args.lef
config.net_property_name = "net"
config.instance_property_name = "instance"
options.lefdef_config = config


def metal_layers(layout, path):
    metals = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.name and info.name.startswith("M") and info.name[1:].isdigit() and info.datatype == 0:
            metals[info.name] = index
    if not metals:
        fail(f"{path} has no metal layers")
    return metals


def net_shapes(layout, metals, nets):
    """Each changed net's metal shapes by layer, as polygons in um."""
    shapes = {}
    top = layout.top_cell()
    for name, index in metals.items():
        for shape in top.shapes(index).each():
            net = shape.property("net")
            if net in nets:
                polygon = shape.dpolygon if (shape.is_path() or shape.is_polygon()) else db.DPolygon(shape.dbbox())
                shapes.setdefault(net, {}).setdefault(name, []).append(polygon)
    return shapes


layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()

# metal layers by name, and the wires on them: the change's and the others'
metals = metal_layers(layout, args.def_file)
after = net_shapes(layout, metals, changed)
changed_wires = {name: [] for name in metals}
removed_wires = []
other_wires = {name: [] for name in metals}
if args.before:
    # only what the change adds, and what it removes drawn apart
    old_layout = db.Layout()
    old_layout.read(args.before, options)
    before = net_shapes(old_layout, metal_layers(old_layout, args.before), changed)
else:
    before = {}
# vias are cells of their own without a net: those that differ between the two DEFs are the change's, since every
# other net keeps its wire (sign-off frozen)
def via_places(layout):
    places = set()
    for instance in layout.top_cell().each_inst():
        if instance.property("instance") is None and instance.cell.name.upper().startswith("VIA"):
            places.add((instance.cell.name, instance.dcplx_trans.disp.x, instance.dcplx_trans.disp.y, instance.dbbox()))
    return places


added_vias = []
removed_vias = []
if args.before:
    new_vias = {place[:3]: place[3] for place in via_places(layout)}
    old_vias = {place[:3]: place[3] for place in via_places(old_layout)}
    added_vias = [box for key, box in new_vias.items() if key not in old_vias]
    removed_vias = [box for key, box in old_vias.items() if key not in new_vias]
found = set()
for net in changed:
    for name in metals:
        new = after.get(net, {}).get(name, [])
        old = before.get(net, {}).get(name, [])
        new_keys = {str(p) for p in new}
        old_keys = {str(p) for p in old}
        for polygon in new:
            if str(polygon) not in old_keys:
                changed_wires[name].append(polygon)
                found.add(net)
        for polygon in old:
            if str(polygon) not in new_keys:
                removed_wires.append(polygon)
                found.add(net)
for name, index in metals.items():
    for shape in top.shapes(index).each():
        if shape.property("net") not in changed:
            other_wires[name].append(shape.dbbox())
# a net whose metal shapes are all as before changed only in vias; a net in neither DEF is an error
unknown = {net for net in changed - found if net not in after and net not in before}
if unknown:
    fail(f"no wire of {sorted(unknown)[0]} and {len(unknown) - 1} more changed nets in {args.def_file}")
if not args.before and changed - found:
    fail(f"no wire of {sorted(changed - found)[0]} and {len(changed - found) - 1} more changed nets in {args.def_file}")
via_only = sorted(changed - found)

window = db.DBox()
for shapes in list(changed_wires.values()) + [removed_wires, added_vias, removed_vias]:
    for shape in shapes:
        window += shape.bbox()
window = window.enlarged(args.margin, args.margin)

# a new layout of the window: cells, used spares, other wires faint and the change's wires by layer
picture = db.Layout()
picture.dbu = layout.dbu
cell = picture.create_cell("change")
cell_layer = picture.layer(db.LayerInfo(1, 0, "cells"))
spare_layer = picture.layer(db.LayerInfo(2, 0, "spares in use"))
other_layer = picture.layer(db.LayerInfo(3, 0, "other wires"))
removed_layer = picture.layer(db.LayerInfo(4, 0, "removed wires"))
via_layer = picture.layer(db.LayerInfo(5, 0, "added vias"))
wire_layers = {name: picture.layer(db.LayerInfo(10 + number, 0, name)) for number, name in enumerate(sorted(metals))}
# cell boxes from the LEF sizes, since the abstracts bring no shapes of their own
sizes = {}
for path in args.lef:
    macro = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif words[:1] == ["SIZE"] and macro:
            sizes[macro] = (float(words[1]), float(words[3]))
            macro = None
used = 0
for instance in top.each_inst():
    if instance.cell.name not in sizes:
        continue
    box = instance.dcplx_trans * db.DBox(0, 0, *sizes[instance.cell.name])
    if not box.overlaps(window):
        continue
    if instance.property("instance") in spares:
        cell.shapes(spare_layer).insert(box)
        used += 1
    else:
        cell.shapes(cell_layer).insert(box & window)
if used != len(spares):
    fail(f"{used} of the {len(spares)} spares in use lie in the window")
for name in metals:
    for box in other_wires[name]:
        if box.overlaps(window):
            cell.shapes(other_layer).insert(box & window)
    for shape in changed_wires[name]:
        cell.shapes(wire_layers[name]).insert(shape)
for shape in removed_wires + removed_vias:
    cell.shapes(removed_layer).insert(shape)
for box in added_vias:
    cell.shapes(via_layer).insert(box)
print(f"picture: {len(changed)} changed nets in a window of {window.width():.1f} x {window.height():.1f} um"
      + (f", {sum(len(v) for v in changed_wires.values())} shapes added and {len(removed_wires)} removed, {len(added_vias)}"
         f" vias added and {len(removed_vias)} removed" if args.before else ""))
if via_only:
    print(f"picture: changed in vias only: {' '.join(via_only)}")

# drawn with the layout viewer, wires over cells
colours = ["#1f77b4", "#d62728", "#2ca02c", "#9467bd", "#ff7f0e", "#17becf", "#8c564b", "#e377c2", "#7f7f7f"]
view = lay.LayoutView()
for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("text-visible", "false")):
    view.set_config(key, value)
view.show_layout(picture, False)
view.max_hier()
view.clear_layers()


def add(layer_index, colour, dither, width=1):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{picture.get_info(layer_index).layer}/0@1"
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = dither
    properties.width = width
    view.insert_layer(view.end_layers(), properties)


add(cell_layer, "#d0d0d0", 1)
add(other_layer, "#e8e8e8", 0)
add(spare_layer, "#000000", 0, 2)
add(removed_layer, "#000000", 5, 1)
add(via_layer, "#000000", 1, 1)
for number, name in enumerate(sorted(metals)):
    add(wire_layers[name], colours[number % len(colours)], 0, 2)
width_px = 1400
height_px = round(width_px * window.height() / window.width())
view.save_image_with_options(args.out, width_px, height_px, 0, 1, 0, window, False)
print(f"picture: {used} spares in use, written to {args.out}")
