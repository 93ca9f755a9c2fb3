# Draws the boxes that eco_image.tcl wrote, the whole block and the patch's
# region: klayout -zz -r eco_image.py -rd boxes=FILE -rd image=FILE.png
# -rd region=FILE.png
import klayout.db as db
import klayout.lay as lay

styles = {
    "die": (0x000000, 1),
    "core": (0x808080, 1),
    "cell": (0x90b0e0, 0),
    "flop": (0x204080, 0),
    "macro": (0x505050, 0),
    "patch": (0xe02020, 0),
}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("layout")
layers = {kind: layout.layer(number, 0, kind) for number, kind in enumerate(styles, 1)}
zoom = None
with open(boxes) as stream:
    for line in stream:
        kind, *corners = line.split()
        if kind == "zoom":
            zoom = db.DBox(*map(float, corners))
            continue
        top.shapes(layers[kind]).insert(db.DBox(*map(float, corners)))
if zoom is None:
    raise SystemExit("eco_image: no zoom box in " + boxes)

view = lay.LayoutView()
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
for kind, (colour, pattern) in styles.items():
    node = lay.LayerPropertiesNode()
    node.source = f"{list(styles).index(kind) + 1}/0"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = pattern
    view.insert_layer(view.end_layers(), node)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_fit()
view.save_image(image, 1500, 1000)
view.zoom_box(zoom)
view.save_image(region, 1500, 1000)
