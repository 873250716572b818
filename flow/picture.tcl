# ----------------------------------------------------------------------
# picture.tcl  Layout picture from a stage's DEF
# ----------------------------------------------------------------------
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(STAGE_DEF)

# Cells, macros and keep-outs without the wiring layers, unless the
# picture is of the routed layout
if {![info exists ::env(PICTURE_WIRES)]} {
    gui::set_display_controls "Layers/*" visible false
}
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 2000}]
save_image -width $width \
    -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
    $::env(STAGE_PICTURE)
