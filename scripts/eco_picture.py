"""Picture of a metal-only change: the shapes that one GDS adds to another,
and those it removes, over the new layout's routing, in a window."""

import argparse

import klayout.db as db
import klayout.lay as lay

# Routing layers of the kit (GDS layer, datatype)
ROUTING = {
    "Metal1": (8, 0), "Via1": (19, 0), "Metal2": (10, 0), "Via2": (29, 0),
    "Metal3": (30, 0), "Via3": (49, 0), "Metal4": (50, 0), "Via4": (66, 0),
    "Metal5": (67, 0),
}

parser = argparse.ArgumentParser()
parser.add_argument("--old", required=True)
parser.add_argument("--new", required=True)
parser.add_argument("--area", nargs=4, type=float, required=True, metavar=("X1", "Y1", "X2", "Y2"))
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=1000)
args = parser.parse_args()


def read(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise SystemExit(f"eco_picture: {path} has {len(tops)} top cells")
    return layout, tops[0]


old, old_top = read(args.old)
new, new_top = read(args.new)
box = db.DBox(*args.area).to_itype(new.dbu)

# One picture layout: the new routing dimmed, then added and removed shapes
picture = db.Layout()
picture.dbu = new.dbu
top = picture.create_cell("change")
layers = {}
added = db.Region()
removed = db.Region()
for name, (number, datatype) in ROUTING.items():
    new_region = db.Region(new_top.begin_shapes_rec_touching(new.layer(number, datatype), box)) & db.Region(box)
    old_region = db.Region(old_top.begin_shapes_rec_touching(old.layer(number, datatype), box)) & db.Region(box)
    layers[name] = picture.layer(number, datatype)
    top.shapes(layers[name]).insert(new_region)
    if name in ("Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5"):
        added += new_region - old_region
        removed += old_region - new_region
added_layer = picture.layer(1000, 0)
removed_layer = picture.layer(1001, 0)
top.shapes(added_layer).insert(added.merged())
top.shapes(removed_layer).insert(removed.merged())
print(f"eco_picture: {added.merged().count()} added and {removed.merged().count()} removed shapes in the window")

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(picture, False)
for name, layer in layers.items():
    props = lay.LayerPropertiesNode()
    props.source = f"{ROUTING[name][0]}/{ROUTING[name][1]}@1"
    props.fill_color = 0xd8d8d8 if name.startswith("Metal") else 0xb0b0b0
    props.frame_color = props.fill_color
    props.dither_pattern = 1
    view.insert_layer(view.end_layers(), props)
for source, color in (("1001/0@1", 0x1f4fff), ("1000/0@1", 0xe00000)):
    props = lay.LayerPropertiesNode()
    props.source = source
    props.fill_color = color
    props.frame_color = color
    props.dither_pattern = 0
    props.width = 2
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_box(db.DBox(*args.area))
height = int(args.width * (args.area[3] - args.area[1]) / (args.area[2] - args.area[0]))
view.save_image(args.out, args.width, height)
