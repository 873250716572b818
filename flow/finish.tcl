# ----------------------------------------------------------------------
# finish.tcl  Fillers, final checks, DEF, netlist and GDS
# ----------------------------------------------------------------------
source flow/setup.tcl

set block [ord::get_db_block]
set out   $::env(STAGE_OUT)
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------
# Names
# ----------------------------------------------------------------------
# A net named like an instance makes the netlist illegal Verilog (the scan
# lockup latches drive nets of their own names), so such nets are renamed.
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
        $net rename ${name}_q
        incr renamed
    }
}
puts "Final: nets renamed apart from instances $renamed"

# ----------------------------------------------------------------------
# Fillers
# ----------------------------------------------------------------------
filler_placement $::env(FILL_CELLS)
global_connect

set fillers 0
foreach inst [$block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} {
        incr fillers
    }
}
puts "Fillers: $fillers"

# Every row must be full, so the row area equals the area of the cells
# that stand in rows.
set row_area 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set cell_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set gap [expr {($row_area - $cell_area) / $dbu / $dbu}]
puts [format "Final: rows %.1f um2, cells %.1f um2, unfilled %.3f um2" \
    [expr {$row_area / $dbu / $dbu}] [expr {$cell_area / $dbu / $dbu}] $gap]
if {abs($gap) > 0.001} {
    error "rows are not completely filled: $gap um2 left"
}

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------
check_placement -verbose
check_supplies
puts "Final: antenna nets [check_antennas -report_file ${out}_antenna.rpt]"

# ----------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------
write_db      $out.odb
write_def     $out.def
write_verilog $out.v

# ----------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------
# KLayout streams the DEF with the platform's layer map, empties every
# cell but the top and the vias, and fills them from the cells' GDS. The
# memories have no GDS and stay empty cells, as black boxes.
set merge {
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
}
set ::env(STAGE_DEF) $out.def
set ::env(STAGE_GDS) $out.gds
puts [exec $::env(PYTHON_EXE) - << $merge 2>@1]
