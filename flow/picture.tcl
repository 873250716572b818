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

# The supply straps and the long signal wires on M5 to M9 cover the whole
# die, so the routed picture shows the wiring on M1 and M2 only, over which the
# macro row, the channels and the rows stay readable.
if {[info exists ::env(PICTURE_WIRES)]} {
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    foreach layer {M3 M4 M5 M6 M7 M8 M9 V2 V3 V4 V5 V6 V7 V8} {
        gui::set_display_controls "Layers/$layer" visible false
    }
}
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 2000}]
save_image -width $width \
    -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
    $::env(STAGE_PICTURE)
