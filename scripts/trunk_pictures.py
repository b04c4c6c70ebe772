# Pictures of trunk pins from scripts/trunk_jogs.py's JSON:
#   klayout -zz -r scripts/trunk_pictures.py -rd json=IN -rd png=OUT_STEM
# One PNG a pin: the trunk net's wiring in reds, other nets' Metal2, Metal3 and Metal4 (other trunks too) in
# blues, supply wiring in green, the cells' outlines, the pin's cell filled, and its access point as a small black
# square.
import json as json_module

import klayout.db as db
import klayout.lay as lay

windows = json_module.load(open(json))
if not windows:
    raise SystemExit(f"no pin windows in {json}")
styles = [
    ("cell", 0xf2f2f2, 0xb0b0b0),
    ("pin cell", 0xffe9a8, 0xc9a227),
    ("Metal2 other", 0xc9d6e3, 0xc9d6e3),
    ("Metal3 other", 0x8fa9c4, 0x8fa9c4),
    ("Metal4 other", 0x4f6d8c, 0x4f6d8c),
    ("supply", 0x7fb069, 0x7fb069),
    ("trunk Metal2", 0xf4a3a3, 0xd62828),
    ("trunk Metal3", 0xe85d5d, 0xd62828),
    ("trunk Metal4", 0xb00000, 0x800000),
    ("trunk Metal5", 0x600000, 0x600000),
    ("access point", 0x000000, 0x000000),
]
for number, window in enumerate(windows, 1):
    layout = db.Layout()
    layout.dbu = 1.0 / window["dbu"]
    top = layout.create_cell("pin")
    layers = {name: layout.layer(index + 1, 0) for index, (name, fill, frame) in enumerate(styles)}
    for rect, mine in window["cells"]:
        top.shapes(layers["pin cell" if mine else "cell"]).insert(db.Box(*rect))
    for layer, rect, owner in sorted(window["shapes"], key=lambda s: s[0]):
        if owner == "this trunk":
            name = f"trunk {layer}"
        elif owner.startswith("supply"):
            name = "supply" if layer in ("Metal2", "Metal3", "Metal4") else None
        else:
            name = f"{layer} other"
        if name in layers:
            top.shapes(layers[name]).insert(db.Box(*rect))
    x, y = window["access"]
    size = int(0.15 * window["dbu"])
    top.shapes(layers["access point"]).insert(db.Box(x - size, y - size, x + size, y + size))
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    for index, (name, fill, frame) in enumerate(styles):
        props = lay.LayerPropertiesNode()
        props.source = f"{index + 1}/0"
        props.fill_color = fill
        props.frame_color = frame
        props.dither_pattern = 0
        props.width = 1
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    view.zoom_box(db.DBox(*[v / window["dbu"] for v in window["window"]]))
    view.save_image(f"{png}-{number}.png", 420, 420)
    print(f"{png}-{number}.png: {window['pin']} on {window['net']}")
