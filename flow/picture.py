import sys
import klayout.db as db
import klayout.lay as lay

boxes_path, image_path = sys.argv[1], sys.argv[2]

# UNIT COLOURS
colours = {
    "sram": 0x9aa0a6,
    "keepout": 0xffffff,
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
    elif kind == "keepout":
        key = "keepout"
    else:
        key = name if name in colours else "logic"
    if key not in layers:
        layers[key] = layout.layer(len(layers) + 1, 0, key)
    top.shapes(layers[key]).insert(box)
if outline is None:
    sys.exit("no die outline in " + boxes_path)

view = lay.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.clear_layers()
# Draw order: logic cells under the units, macros and keep-out on top.
order = ["die", "logic"] + [k for k in colours if k not in ("logic", "sram", "keepout")] + ["sram", "keepout"]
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
        node.dither_pattern = 0 if key != "keepout" else 5
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_box(outline.enlarged(2, 2))
width = 1200
height = int(width * (outline.height() + 4) / (outline.width() + 4))
view.save_image(image_path, width, height)
print(f"wrote {image_path} ({width} x {height}), {len(layers)} layers")
