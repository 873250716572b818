# ----------------------------------------------------------------------
# clock_levels.tcl  Clock tree cells by level with their arrivals
# ----------------------------------------------------------------------
# Reads STAGE_INPUT (a database with its tree) and, if STAGE_SPEF is set,
# the parasitics of the slow corner; writes STAGE_OUT.tsv with one line a
# cell of the core_clk tree: its level from the pin, its cell, place, and
# the cell that drives it, and the mean of early and late arrival at its
# input and output at SS.

source flow/setup.tcl
read_constraints_with_tree
if {[info exists ::env(STAGE_SPEF)] && $::env(STAGE_SPEF) ne ""} {
    read_spef $::env(STAGE_SPEF)
} else {
    estimate_parasitics -placement
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc mean_arrival {pin} {
    with_output_to_variable text { report_arrival -scene func -digits 3 $pin }
    if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no core_clk arrival at $pin"
    }
    return [expr {($early + $late) / 2}]
}

# Tree cells from the pin down, level by level
set output [open $::env(STAGE_OUT).tsv w]
puts $output "level\tcell\tmaster\tdriver\tx_um\ty_um\tinput_ps\toutput_ps\tloads"
set nets  [list [list [$block findNet core_clk] core_clk]]
set level 1
while {[llength $nets]} {
    set next {}
    foreach entry $nets {
        lassign $entry net parent
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            set inst   [$load getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|CKBUF)} $master]} {
                set out [[$inst findITerm Y] getNet]
                set pins {A Y}
            } elseif {[string match ICG* $master] && [[$load getMTerm] getName] eq "CLK"} {
                set out [[$inst findITerm GCLK] getNet]
                set pins {CLK GCLK}
            } else {
                continue
            }
            set name [string map {\\ ""} [$inst getName]]
            lassign [$inst getLocation] x y
            puts $output [format "%d\t%s\t%s\t%s\t%.2f\t%.2f\t%.2f\t%.2f\t%d" $level $name $master $parent \
                [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
                [mean_arrival $name/[lindex $pins 0]] [mean_arrival $name/[lindex $pins 1]] \
                [expr {[llength [$out getITerms]] - 1}]]
            lappend next [list $out $name]
        }
    }
    set nets $next
    incr level
}
close $output
