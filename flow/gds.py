# GDS stream-out
import sys

import klayout.db as db

# Read the arguments
arguments = dict(item.split("=", 1) for item in sys.argv[1:] if "=" in item)
design = arguments["design"]
def_file = arguments["def"]
out_file = arguments["out"]
tech_file = arguments["tech"]
lef_files = arguments["lefs"].split()
gds_files = arguments["gds"].split()
black_boxes = arguments.get("black_boxes", "").split()

# Read the DEF with the platform's layer map
# The LEF paths are given whole here: a technology file's own paths count from the DEF's
# folder, and a via that is not found is dropped with a warning only.
technology = db.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(design)
print(f"GDS: read {def_file}, {layout.cells()} cells")

# Empty every cell but the top and the vias, and read the cells' layouts
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for gds_file in gds_files:
    layout.read(gds_file)
    print(f"GDS: read {gds_file}")

# Keep only the design's tree
final = db.Layout()
final.dbu = layout.dbu
final_top = final.create_cell(design)
final_top.copy_tree(top)

# Check that every cell has a layout
# SRAMs named as black boxes have none in the kit.
errors = 0
for cell in final.each_cell():
    if cell.cell_index() == final_top.cell_index() or not cell.is_empty():
        continue
    if cell.name in black_boxes:
        print(f"GDS: {cell.name} has no layout and stays a black box")
    else:
        print(f"GDS: ERROR {cell.name} has no layout")
        errors += 1
for cell in final.each_cell():
    if cell.cell_index() != final_top.cell_index() and cell.parent_cells() == 0:
        print(f"GDS: ERROR cell {cell.name} is not placed in {design}")
        errors += 1

# Count the top cell's vias
vias = 0
for instance in final_top.each_inst():
    if instance.cell.name.startswith("VIA_"):
        vias += instance.size()
print(f"GDS: {vias} via instances in {design}")
if vias == 0:
    print("GDS: ERROR the top cell has no vias")
    errors += 1

if errors:
    sys.exit(f"GDS: {errors} errors, nothing written")
final.write(out_file)
print(f"GDS: wrote {out_file}")
