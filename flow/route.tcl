# ----------------------------------------------------------------------
# route.tcl  Global and detailed routing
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

estimate_parasitics -placement
read_constraints_with_tree

# ----------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------
# The router errs on any edge short of real tracks, which ends the stage
# here with the congestion report for a look. Edges over the capacity
# less the layer adjustment are only counted.
proc adjusted_overflow {report} {
    set file [open $report]
    set text [read $file]
    close $file
    set edges 0
    set tracks 0
    foreach {match value} [regexp -all -inline {congestion:(\d+)} $text] {
        incr edges
        incr tracks $value
    }
    return [list $edges $tracks]
}

set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    $::env(ROUTING_LAYER_ADJUSTMENT)
if {[catch {global_route -congestion_report_file $reports/congestion.rpt -verbose} message]} {
    write_db ${out}_grt_failed.odb
    error "Global route: overflow of the tracks ($message)"
}
lassign [adjusted_overflow $reports/congestion.rpt] edges tracks
puts "Global route: no overflow of the tracks, $edges gcells over the adjusted capacity by $tracks tracks"

estimate_parasitics -global_routing
report_stage_timing "global route"

# ----------------------------------------------------------------------
# Clock gates and leaves on global routes
# ----------------------------------------------------------------------
# The global routes foretell the routed clock arrivals far better than
# the placement's estimates (C8: 3 ps low with a spread of 2.3 ps, against
# 26 ps and 2.9 ps), so the sizing of the tree stage is done again here.
source flow/clock_balance.tcl
global_route -start_incremental
size_clock_cells -global_routing 2 3
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_clock.rpt
lassign [adjusted_overflow $reports/congestion_clock.rpt] edges tracks
puts "Global route after clock sizing: $edges gcells over the adjusted capacity by $tracks tracks"
estimate_parasitics -global_routing
report_stage_timing "global route, clock sized"

# ----------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------
if {[worst_setup] < 0 || [worst_hold] < 0 || [change_margin_slack] < 0} {
    global_route -start_incremental
    repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
    repair_static_nets -global_routing -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
    repair_with_change_margin {
        repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT)
    }
    unset_dont_use [hold_cells]
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent $::env(HOLD_MAX_BUFFER_PERCENT)
    set_dont_use [hold_cells]
    detailed_placement
    global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt
    lassign [adjusted_overflow $reports/congestion_repaired.rpt] edges tracks
    puts "Global route repaired: $edges gcells over the adjusted capacity by $tracks tracks"
    estimate_parasitics -global_routing
    report_stage_timing "global route repaired"
}

# Detailed routing starts only with timing nearly met at global route.
set setup_limit [expr {-$::env(GRT_SETUP_LIMIT)}]
set hold_limit  [expr {-$::env(GRT_HOLD_LIMIT)}]
if {[worst_setup] < $setup_limit || [worst_hold] < $hold_limit} {
    write_db ${out}_grt_failed.odb
    error [format "Global route: setup %.1f ps or hold %.1f ps below the limits" [worst_setup] [worst_hold]]
}

# ----------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------
set antennas [check_antennas -report_file $reports/antenna_grt.rpt]
puts "Antenna nets at global route: $antennas"
if {$antennas > 0} {
    repair_antennas -jumper_only
    puts "Antenna nets after repair: [check_antennas -report_file $reports/antenna_repaired.rpt]"
}
write_db ${out}_grt.odb

# ----------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------
detailed_route \
    -output_drc $reports/drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -droute_end_iter 64 \
    -droute_time_limit $::env(DROUTE_TIME_LIMIT) \
    -verbose 1

proc count_markers {report} {
    set file [open $report]
    set count [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
    return $count
}
puts "Router violations after detailed route: [count_markers $reports/drc.rpt]"

# The extraction and the repair on extracted wires are the next stage.
write_db $out.odb
