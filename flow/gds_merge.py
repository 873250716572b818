# ----------------------------------------------------------------------
# gds_merge.py  DEF to GDS with the kit's cell layouts
# ----------------------------------------------------------------------
# KLayout streams the DEF with the platform's layer map, empties every
# cell but the top and the vias, and fills them from the cells' GDS. The
# memories have no GDS and stay empty cells, as black boxes.
import os
import sys
import klayout.db as db

top_name = os.environ["DESIGN_NAME"]
technology = db.Technology()
technology.load(os.environ["KLAYOUT_TECH_FILE"])
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.environ["TECH_LEF"], os.environ["SC_LEF"]] + os.environ["ADDITIONAL_LEFS"].split()

layout = db.Layout()
layout.read(os.environ["STAGE_DEF"], options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"no top cell {top_name} in the streamed DEF")

black_boxes = os.environ["GDS_ALLOW_EMPTY"].split()
drawn = set()
for gds in os.environ["GDS_FILES"].split():
    library = db.Layout()
    library.read(gds)
    drawn.update(cell.name for cell in library.each_cell())
cleared = 0
for cell in layout.each_cell():
    if cell.name in drawn or any(cell.name.startswith(prefix) for prefix in black_boxes):
        cell.clear()
        cleared += 1
for gds in os.environ["GDS_FILES"].split():
    layout.read(gds)

final = db.Layout()
final.dbu = layout.dbu
final_top = final.create_cell(top_name)
final_top.copy_tree(layout.cell(top_name))

empty = [cell.name for cell in final.each_cell()
         if cell.is_empty() and cell.cell_index() != final_top.cell_index()]
unexpected = [name for name in empty if not any(name.startswith(prefix) for prefix in black_boxes)]
if unexpected:
    sys.exit(f"cells without layout: {len(unexpected)}, first {unexpected[0]}")

pins = sum(1 for layer in final.layer_infos() if layer.datatype == 16)
final.write(os.environ["STAGE_GDS"])
print(f"Final: GDS {os.environ['STAGE_GDS']}, {final.cells()} cells, {cleared} taken from the kit's GDS "
      f"or left as black boxes, {len(empty)} empty, "
      f"{pins} layers on datatype 16")
