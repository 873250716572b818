# ----------------------------------------------------------------------
# route.tcl  Global and detailed routing, timing on extracted wires
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Libraries of the other corners
# ----------------------------------------------------------------------
# Read ahead of setup.tcl, as in the clock tree stage.
set lib_dir $::env(LIB_DIR)
set corner_libraries {}
foreach corner $::env(OTHER_CORNERS) {
    set files {}
    foreach vt $::env(VT_LIST) {
        foreach group {AO INVBUF OA SIMPLE} {
            lappend files [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]
        }
        lappend files [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_2*.lib]
    }
    lappend files [glob $lib_dir/asap7sc7p5t_INVBUF_$::env(DRIVER_VT)_${corner}_nldm_2*.lib*]
    foreach liberty $files {
        read_liberty $liberty
    }
    dict set corner_libraries $corner [concat $files $::env(ADDITIONAL_LIBS)]
}

source flow/setup.tcl

set block   [ord::get_db_block]
set out     $::env(STAGE_OUT)
set reports ${out}_reports
file mkdir $reports

foreach mode $::env(SDC_MODES) {
    define_scene ${mode}_ff -mode $mode -liberty [dict get $corner_libraries FF]
}

# ----------------------------------------------------------------------
# Constraints with the tree
# ----------------------------------------------------------------------
proc read_constraints_with_tree {} {
    set ::clock_tree_built 1
    foreach mode $::env(SDC_MODES) {
        with_output_to_variable sdc_messages {
            read_sdc -mode $mode $::env(SDC_DIR)/$mode.sdc
        }
        puts $sdc_messages
        # Only the note that a mode has several scenes is expected here.
        if {[regexp -line {^\[?(WARNING|ERROR)(?! STA-1556)} $sdc_messages]} {
            error "$::env(SDC_DIR)/$mode.sdc: the timer warned while reading it again"
        }
        set_mode $mode
        set_propagated_clock [all_clocks]
    }
    set_mode [lindex $::env(SDC_MODES) 0]
}

proc report_stage_timing {label} {
    foreach scene [lmap scene [sta::scenes] { $scene name }] {
        puts [format "Timing %s (%s): setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" \
            $label $scene \
            [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
            [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
    }
}

proc worst_setup {} {
    tcl::mathfunc::min {*}[lmap scene [sta::scenes] { worst_slack -max -scene [$scene name] }]
}

proc worst_hold {} {
    tcl::mathfunc::min {*}[lmap scene [sta::scenes] { worst_slack -min -scene [$scene name] }]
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
# Repair on global routes
# ----------------------------------------------------------------------
if {[worst_setup] < 0 || [worst_hold] < 0} {
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT)
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent $::env(HOLD_MAX_BUFFER_PERCENT)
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

# ----------------------------------------------------------------------
# Repair on extracted wires
# ----------------------------------------------------------------------
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
repair_routed_timing \
    -setup_margin $::env(SETUP_SLACK_MARGIN) \
    -hold_margin  $::env(HOLD_SLACK_MARGIN) \
    -extract_args [list -ext_model_file $rules] \
    -route_args   [list -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
                       -top_routing_layer $::env(MAX_ROUTING_LAYER)]
puts "Router violations after repair: [finish_route]"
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

# ----------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------
# One line a register clock pin and scene: the mean of early and late
# latency, as the port budgets take it, and whether a port path starts or
# ends at the register. The memories are no registers and are only
# printed.
set port_registers {}
set data_inputs [get_ports -filter "direction == input" {port* flash_* ring_in_* scan_in*}]
foreach pin [get_fanout -from $data_inputs -endpoints_only] {
    dict set port_registers [get_full_name [$pin instance]] 1
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
    dict set port_registers [get_full_name [$pin instance]] 1
}

set memories {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set memories [string map {\\ ""} [$inst getName]] 1
    }
}

set arrivals [open $reports/clock_arrivals.tsv w]
puts $arrivals "clock\tscene\tpin\tlatency_ps\tport_path"
foreach clock {core_clk ring_clk} {
    dict for {scene pins} [::clock_arrival::sinks $clock] {
        dict for {pin latency} $pins {
            set register [get_full_name [$pin instance]]
            if {[dict exists $memories $register]} {
                puts [format "Memory clock arrival: %s %s %.1f ps" $register $scene $latency]
                continue
            }
            puts $arrivals [format "%s\t%s\t%s\t%.2f\t%d" $clock $scene [get_full_name $pin] $latency \
                [dict exists $port_registers $register]]
        }
    }
}
close $arrivals
