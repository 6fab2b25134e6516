# Layout picture from picture_dump.tcl's shapes: klayout -zz -r picture.py -rd shapes=FILE -rd png=FILE
import pya

styles = {
    "core": (0xd8d8d8, 0, 1), "cell": (0x9aa7b5, 1, 0), "tap": (0x9aa7b5, 1, 0), "flop": (0x2f6fb0, 1, 0),
    "gate": (0xd02020, 1, 0), "macro": (0xe08a1e, 1, 1), "blockage": (0xc03030, 2, 1),
    "obstruction": (0x7030a0, 3, 1), "pin": (0x10a010, 1, 1), "die": (0x000000, 0, 2),
}
order = ["core", "cell", "tap", "flop", "gate", "macro", "blockage", "obstruction", "pin", "die"]

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {kind: layout.layer(index + 1, 0) for index, kind in enumerate(order)}
with open(shapes) as source:
    for line in source:
        kind, *box = line.split()
        x0, y0, x1, y1 = (float(value) for value in box)
        if kind == "pin":
            # pins are a few tracks wide: draw them large enough to see
            x0, y0, x1, y1 = x0 - 0.3, y0 - 0.3, x1 + 0.3, y1 + 0.3
        top.shapes(layers[kind]).insert(pya.DBox(x0, y0, x1, y1))

view = pya.LayoutView()
index = view.create_layout(False)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "picture"
for kind in order:
    color, dither, width = styles[kind]
    props = pya.LayerPropertiesNode()
    props.source = f"{order.index(kind) + 1}/0"
    props.fill_color = color
    props.frame_color = color
    props.dither_pattern = {0: 1, 1: 0, 2: 5, 3: 9}[dither]
    props.width = width
    view.insert_layer(view.end_layers(), props)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(png, 900, 600)
