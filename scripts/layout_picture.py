# usage: python3 scripts/layout_picture.py DUMP PNG TITLE [WIDTH]
# Draws the placement dump of scripts/placement_dump.tcl: macros by master,
# standard cells coloured by the unit that holds them.
import sys

import klayout.db as db
import klayout.lay as lay

dump_file, png_file, title = sys.argv[1:4]
width = int(sys.argv[4]) if len(sys.argv) > 4 else 800

units = [
    ("u_stripe/", 0x3a7bd5), ("u_pending/", 0xe07b39), ("u_front_end/", 0x5cb85c),
    ("u_merge", 0xd9534f), ("u_axi", 0x9b59b6), ("u_assoc_table", 0x16a085),
    ("u_lookup", 0x16a085), ("u_inference", 0xf0ad4e), ("gen_skid", 0x5cb85c),
    ("u_admission", 0x5cb85c), ("u_response", 0x2c3e50), ("u_request", 0x2c3e50),
]
other_colour = 0x7f8c8d
macro_colours = {"fakeram_256x64": 0x34495e, "fakeram_256x128": 0x34495e, "arw_partition": 0xdfe6e9}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {}

def layer_for(key):
    if key not in layers:
        layers[key] = layout.layer(len(layers) + 1, 0)
    return layers[key]

die = None
with open(dump_file) as dump:
    for line in dump:
        fields = line.split()
        if fields[0] == "die":
            die = [float(value) for value in fields[1:5]]
            continue
        name, master, kind = fields[1:4]
        x0, y0, x1, y1 = (float(value) for value in fields[4:8])
        if master in macro_colours:
            key = "macro:" + master
        elif kind == "BLOCK":
            key = "macro:" + master
        else:
            key = "other"
            for prefix, _ in units:
                if name.startswith(prefix):
                    key = prefix
                    break
        top.shapes(layer_for(key)).insert(db.DBox(x0, y0, x1, y1))

top.shapes(layer_for("die")).insert(db.DBox(*die))

view = lay.LayoutView()
index = view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell = view.active_cellview().layout().top_cell()
view.clear_layers()

colour_of = dict(units)
for key, number in layers.items():
    props = lay.LayerPropertiesNode()
    props.source = f"{number + 1}/0@1"
    if key == "die":
        props.frame_color = 0x000000
        props.dither_pattern = 1
        props.width = 2
    elif key.startswith("macro:"):
        master = key.split(":", 1)[1]
        props.fill_color = macro_colours.get(master, 0xb2bec3)
        props.frame_color = 0x000000
        props.dither_pattern = 0
    else:
        props.fill_color = colour_of.get(key, other_colour)
        props.frame_color = props.fill_color
        props.dither_pattern = 0
    view.insert_layer(view.end_layers(), props)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(png_file, width, int(width * (die[3] - die[1]) / (die[2] - die[0])))
print(f"{title}: {len(layers)} groups drawn")
