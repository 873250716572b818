# ----------------------------------------------------------------------
# route_repair.tcl  Repair on extracted wires, then timing and clocks
# ----------------------------------------------------------------------
source flow/corners.tcl
source flow/setup.tcl

set block   [ord::get_db_block]
set out     $::env(STAGE_OUT)
set reports ${out}_reports
file mkdir $reports

foreach mode $::env(SDC_MODES) {
    define_scene ${mode}_ff -mode $mode -liberty [dict get $corner_libraries FF]
}
read_constraints_with_tree

proc count_markers {report} {
    set file [open $report]
    set count [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
    return $count
}

# ----------------------------------------------------------------------
# Repair on extracted wires
# ----------------------------------------------------------------------
# Setup at SS, hold at FF and SS, and the slew and load limits of the
# constraints, each judged on extracted wires and routed again in place.
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
repair_with_change_margin {
    source $::env(ROUTED_REPAIR_TCL)
}
detailed_route -check_only -output_drc $reports/drc_final.rpt
puts "Router violations: [count_markers $reports/drc_final.rpt]"
puts "Antenna nets after detailed route: [check_antennas -report_file $reports/antenna.rpt]"

# The extraction drops the router's patches, so the results are written
# first.
write_db  $out.odb
write_def $out.def

# ----------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------
foreach mode $::env(SDC_MODES) {
    define_scene ${mode}_tt -mode $mode -liberty [dict get $corner_libraries TT]
}
set_mode [lindex $::env(SDC_MODES) 0]

# The constraints set loads that the timer takes right only once the
# parasitics are read again after them.
extract_parasitics -ext_model_file $rules
write_spef $out.spef
read_spef $out.spef
read_constraints_with_tree
read_spef $out.spef
report_stage_timing "extracted"

foreach scene [lmap scene [sta::scenes] { $scene name }] {
    report_checks -scenes $scene -path_delay max -group_path_count 20 -fields {fanout input_pin} \
        > $reports/setup_$scene.rpt
    report_checks -scenes $scene -path_delay min -group_path_count 20 > $reports/hold_$scene.rpt
    report_clock_skew -scenes $scene -digits 1 > $reports/skew_$scene.rpt
}
report_design_area

# The nets behind the held scan ports, with the case analysis lifted and
# the parasitics read again, because nets held constant get none
foreach mode $::env(SDC_MODES) {
    set_mode $mode
    unset_case_analysis [get_ports $::env(STATIC_PORTS)]
}
read_spef $out.spef
set violations 0
foreach scene [lmap scene [sta::scenes] { $scene name }] {
    with_output_to_variable violators {
        report_check_types -scenes $scene -max_slew -max_capacitance -violators
    }
    incr violations [regexp -all -line {VIOLATED} $violators]
}
puts "Slew and load violations with the scan ports free: $violations"
read_constraints_with_tree
read_spef $out.spef


write_clock_arrivals $reports/clock_arrivals.tsv
