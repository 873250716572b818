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
# A net named like an instance makes the netlist illegal Verilog. The
# scan stage names the lockup latch's net apart from the latch, so none
# may be left here.
set clashes {}
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        lappend clashes [$net getName]
    }
}
if {[llength $clashes]} {
    error "nets named like instances: [llength $clashes], first [lindex $clashes 0]"
}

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
set ::env(STAGE_DEF) $out.def
set ::env(STAGE_GDS) $out.gds
puts [exec $::env(PYTHON_EXE) flow/gds_merge.py 2>@1]
