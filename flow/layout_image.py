# Draws the boxes that layout_image.tcl wrote: klayout -zz -r layout_image.py
# -rd boxes=FILE -rd image=FILE.png
import klayout.db as db
import klayout.lay as lay

styles = {
    "die": (0x000000, 1),
    "core": (0x808080, 1),
    "strap": (0xe0c040, 1),
    "screen": (0xf0a000, 9),
    "cell": (0x6090d0, 0),
    "flop": (0x204080, 0),
    "halo": (0xd04040, 5),
    "macro": (0x505050, 0),
    "pin": (0x20a020, 0),
    "spare": (0xe02080, 0),
}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("layout")
layers = {kind: layout.layer(number, 0, kind) for number, kind in enumerate(styles, 1)}
with open(boxes) as stream:
    for line in stream:
        kind, *corners = line.split()
        top.shapes(layers[kind]).insert(db.DBox(*map(float, corners)))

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
