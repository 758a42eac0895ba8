import sys
import klayout.db as db
import klayout.lay as lay

boxes_path, image_path = sys.argv[1], sys.argv[2]

# UNIT COLOURS
colours = {
    "sram": 0x9aa0a6,
    "keepout": 0xffffff,
    "blockage": 0x5f6368,
    "u_host_rx": 0x1f77b4,
    "u_desc_queue": 0x17becf,
    "u_ingest": 0x2ca02c,
    "u_src_tx": 0x98df8a,
    "u_stripe_buffer": 0x8c564b,
    "u_scheduler": 0xe377c2,
    "g_lane[0]": 0xd62728,
    "g_lane[1]": 0xff9896,
    "u_acc_file": 0xff7f0e,
    "u_drain": 0x9467bd,
    "u_ring_node": 0xbcbd22,
    "u_bridge_core": 0xdbdb8d,
    "u_regs": 0x7f7f7f,
    "logic": 0x404040,
}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("ec_engine")
layers = {}
outline = None
for line in open(boxes_path):
    kind, name, x0, y0, x1, y1 = line.split()
    box = db.DBox(float(x0), float(y0), float(x1), float(y1))
    if kind == "die":
        outline = box
        key = "die"
    elif kind == "core":
        continue
    elif kind in ("keepout", "blockage"):
        key = kind
    else:
        key = name if name in colours else "logic"
    if key not in layers:
        layers[key] = layout.layer(len(layers) + 1, 0, key)
    top.shapes(layers[key]).insert(box)
if outline is None:
    sys.exit("no die outline in " + boxes_path)

# LEGEND
# Swatches and names in a strip east of the die, drawn as layout shapes so
# they scale with the picture.
labels = {"sram": "SRAM", "keepout": "keep-out", "blockage": "cell blockage", "logic": "other cells"}
fixed = ["sram", "keepout", "blockage"]
units = [k for k in colours if k not in fixed + ["logic"]]
legend_keys = [k for k in fixed + units + ["logic"] if k in layers]
font = db.TextGenerator.default_generator()
text_height = 2.8
row_pitch = min(7.0, (outline.height() - 4) / max(len(legend_keys), 1))
swatch_x = outline.right + 4
text_x = swatch_x + 6
layers["legend"] = layout.layer(len(layers) + 1, 0, "legend")
colours["legend"] = 0xffffff
legend_right = text_x
for index, key in enumerate(legend_keys):
    y = outline.top - 2 - (index + 1) * row_pitch
    top.shapes(layers[key]).insert(db.DBox(swatch_x, y, swatch_x + 4.5, y + text_height))
    text = font.text(labels.get(key, key.removeprefix("u_")), layout.dbu, text_height / 0.7)
    text.move(db.Vector(round(text_x / layout.dbu), round(y / layout.dbu)))
    top.shapes(layers["legend"]).insert(text)
    legend_right = max(legend_right, text.bbox().right * layout.dbu)

view = lay.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.clear_layers()
# Draw order: logic cells under the units, macros and blockages on top.
order = ["die", "logic"] + units + ["sram", "blockage", "keepout", "legend"]
for key in order:
    if key not in layers:
        continue
    info = layout.get_info(layers[key])
    node = lay.LayerPropertiesNode()
    node.source = f"{info.layer}/{info.datatype}@1"
    node.name = key
    if key == "die":
        node.frame_color = 0xffffff
        node.dither_pattern = 1
    else:
        node.fill_color = colours[key]
        node.frame_color = colours[key]
        node.dither_pattern = 5 if key in ("keepout", "blockage") else 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()
# The die keeps the scale it had without the legend, 1200 pixels across.
frame = db.DBox(outline.left - 2, outline.bottom - 2, legend_right + 2, outline.top + 2)
view.zoom_box(frame)
scale = 1200 / (outline.width() + 4)
width = int(scale * frame.width())
height = int(scale * frame.height())
view.save_image(image_path, width, height)
print(f"wrote {image_path} ({width} x {height}), {len(layers)} layers")
