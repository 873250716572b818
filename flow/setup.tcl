# ----------------------------------------------------------------------
# setup.tcl  Libraries, design and constraints for a stage
# ----------------------------------------------------------------------
# Reads STAGE_INPUT, a netlist (.v) or the database of the stage before
# (.odb), and the constraints of every mode in SDC_MODES.

set lib_dir $::env(LIB_DIR)
set corner  $::env(CORNER)

# ----------------------------------------------------------------------
# Technology and cells
# ----------------------------------------------------------------------
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}

# The first library read sets the units (ps, fF), so the base threshold
# comes first and the macros, in ns and pF, last.
set liberty_files {}
foreach vt $::env(VT_LIST) {
    foreach group {AO INVBUF OA SIMPLE} {
        lappend liberty_files [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]
    }
    lappend liberty_files [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_2*.lib]
}
lappend liberty_files [glob $lib_dir/asap7sc7p5t_INVBUF_$::env(DRIVER_VT)_${corner}_nldm_2*.lib*]
lappend liberty_files {*}$::env(ADDITIONAL_LIBS)
foreach liberty $liberty_files {
    read_liberty $liberty
}

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------
set stage_input $::env(STAGE_INPUT)
if {[file extension $stage_input] eq ".odb"} {
    read_db $stage_input
} else {
    read_verilog $stage_input
    link_design $::env(DESIGN_NAME)
}

# ----------------------------------------------------------------------
# Constraints, one scene per mode
# ----------------------------------------------------------------------
# A constraint that matches nothing is only a warning in the timer. It is
# made fatal here, so that a renamed port or register stops the flow.
foreach mode $::env(SDC_MODES) {
    with_output_to_variable sdc_messages {
        read_sdc -mode $mode $::env(SDC_DIR)/$mode.sdc
    }
    puts $sdc_messages
    if {[regexp -line {^\[?(WARNING|ERROR)} $sdc_messages]} {
        error "$::env(SDC_DIR)/$mode.sdc: the timer warned while reading it"
    }
}
foreach mode $::env(SDC_MODES) {
    define_scene $mode -mode $mode -liberty $liberty_files
}
set_mode [lindex $::env(SDC_MODES) 0]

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

# Case analysis holds scan_en and scan_mode in both modes, and the
# estimate gives the nets that it holds constant no wire at all, so the
# repairs leave them as they are, while the slew and load limits hold
# there too (run C3: 0.52 ns at SS behind scan_mode). The design rules are
# repaired once more with the case analysis lifted and the wires estimated
# again, then the constraints are read again. The argument is the estimate
# of the stage (-placement or -global_routing).
proc repair_static_nets {estimate args} {
    foreach mode $::env(SDC_MODES) {
        set_mode $mode
        unset_case_analysis [get_ports $::env(STATIC_PORTS)]
    }
    estimate_parasitics $estimate
    repair_design {*}$args
    read_constraints_with_tree
    estimate_parasitics $estimate
}

# ----------------------------------------------------------------------
# Margin for a metal-only change
# ----------------------------------------------------------------------
# A change in the metal layers alone can put spare gates on a path but can
# resize no cell. The ports' requests to the crossbar (CHANGE_MARGIN_NETS)
# are where the display priority change acts, on the block's tightest loop,
# so the repairs of the layout keep every path through them
# CHANGE_MARGIN_PS faster than the clock asks. The margin is put on for the
# repair that the body runs and taken off after it, so that the stage's
# reports and limits, and the sign-off's constraints, are the clock's own.
proc change_margin_nets {} {
    set nets {}
    foreach name $::env(CHANGE_MARGIN_NETS) {
        set net [get_nets -quiet $name]
        if {$net eq ""} { error "change margin: the layout has no net $name" }
        lappend nets $net
    }
    return $nets
}

# Worst setup slack with the margin on
proc change_margin_slack {} {
    set nets [change_margin_nets]
    set mode [lindex $::env(SDC_MODES) 0]
    set_mode $mode
    set period [get_property [get_clocks $::env(CHANGE_MARGIN_CLOCK)] period]
    set_max_delay [expr {$period - $::env(CHANGE_MARGIN_PS)}] -through $nets
    set slack [worst_slack -max]
    unset_path_exceptions -setup -through $nets
    return $slack
}

proc repair_with_change_margin {body} {
    set nets [change_margin_nets]
    set mode [lindex $::env(SDC_MODES) 0]
    set_mode $mode
    set period [get_property [get_clocks $::env(CHANGE_MARGIN_CLOCK)] period]
    set_max_delay [expr {$period - $::env(CHANGE_MARGIN_PS)}] -through $nets
    puts [format "Change margin: %d nets held %.0f ps inside the period, worst slack %.1f ps" \
        [llength $nets] $::env(CHANGE_MARGIN_PS) [worst_slack -max]]
    uplevel 1 $body
    set_mode $mode
    puts [format "Change margin: worst slack %.1f ps after the repair" [worst_slack -max]]
    unset_path_exceptions -setup -through $nets
}

# ----------------------------------------------------------------------
# Checks shared by the stages
# ----------------------------------------------------------------------
# Every endpoint must be timed and every register clocked, in every mode.
proc check_constraints {} {
    set failed {}
    foreach mode $::env(SDC_MODES) {
        set_mode $mode
        with_output_to_variable report {
            check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
        }
        if {[string trim $report] ne ""} {
            puts "check_setup ($mode):\n$report"
            lappend failed $mode
        }
    }
    set_mode [lindex $::env(SDC_MODES) 0]
    if {[llength $failed]} {
        error "check_setup: unconstrained or unclocked endpoints, loops or lost clocks in [join $failed {, }]"
    }
}

# Every supply pin is on its net and each net is one connected grid.
proc check_supplies {args} {
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend open [$inst getName]/[[$iterm getMTerm] getName]
            }
        }
    }
    if {[llength $open]} {
        error "supply pins on no net: [llength $open], first [lindex $open 0]"
    }
    foreach net {VDD VSS} {
        check_power_grid -net $net {*}$args
    }
}

# ----------------------------------------------------------------------
# Cells and wires
# ----------------------------------------------------------------------
set_dont_use $::env(DONT_USE_CELLS)

# The kit's delay cells are slow buffers, barred with the other small
# cells. Hold repair alone may use them: freed for every repair, they
# also took port and setup buffering and cost 19 ps of setup.
proc hold_cells {} {
    return [get_lib_cells [lmap cell $::env(HOLD_CELLS) { string cat */ $cell }]]
}

source $::env(SET_RC_TCL)
# The platform gives the power-only layers no resistance, which stops the
# grid analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# ----------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------
# Signals stay on M7 and below; M8 and M9 carry power only. A netlist has
# no tracks yet, so the floorplan sets these once it has made them.
proc set_signal_layers {} {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    set_routing_layers -clock  $::env(CLOCK_TRUNK_LAYERS)
}
if {[file extension $stage_input] eq ".odb"} {
    set_signal_layers
}
