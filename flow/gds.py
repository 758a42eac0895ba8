import os
import sys

import klayout.db as db

platform = os.environ["PLATFORM_DIR"]
flow_dir = os.environ["FLOW_DIR"]
top = os.environ.get("DESIGN_TOP", "ec_engine")
def_file = os.path.join(flow_dir, "6_final.def")
gds_file = os.path.join(flow_dir, "6_final.gds")

# LEF/DEF READER
# The platform's .lyt gives the layer map. Its LEF paths count from the DEF's
# folder, so the DEF would lose its vias with only a warning. Full paths are
# set here instead.
tech = db.Technology()
tech.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = tech.load_layout_options
lef_dir = os.path.join(platform, "lef")
options.lefdef_config.lef_files = [
    os.path.join(lef_dir, name)
    for name in (
        "asap7_tech_1x_201209.lef",
        "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_R_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef",
        "fakeram_256x128.lef",
    )
]
for path in options.lefdef_config.lef_files:
    if not os.path.isfile(path):
        sys.exit(f"missing LEF {path}")

layout = db.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"{def_file} has no cell {top}")

# CELL LAYOUTS
# Cells come in with their LEF abstracts. Those are cleared and the
# platform's layouts read in their place. Via cells stay as the DEF made them.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for vt in ("L", "R", "SL"):
    layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds"))

# Only the top cell's tree is written, without the libraries' unused cells.
result = db.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(layout.cell(top))

# The platform has no layout for the fakeram, so it stays an empty cell,
# which sign-off treats as a black box. Any other empty cell is an error.
errors = 0
for cell in result.each_cell():
    if cell.name == top:
        continue
    if cell.is_empty():
        if cell.name == "fakeram_256x128":
            print(f"note: {cell.name} has no layout in the platform and stays empty")
        else:
            print(f"error: cell {cell.name} has no layout")
            errors += 1
    if cell.parent_cells() == 0:
        print(f"error: cell {cell.name} is not placed in {top}")
        errors += 1
if errors:
    sys.exit(f"{errors} errors, no GDS written")

result.write(gds_file)
print(f"wrote {gds_file}: {sum(1 for _ in result.each_cell())} cells")
