# ----------------------------------------------------------------------
# corners.tcl  Corner libraries and timing procedures of the late stages
# ----------------------------------------------------------------------
# Sourced ahead of setup.tcl by the routing stages.

# ----------------------------------------------------------------------
# Libraries of the other corners
# ----------------------------------------------------------------------
# The timer takes a library without a scene only before the first scene
# exists, so the fast and typical views are read ahead of setup.tcl.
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


# ----------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------
# One line a register or memory clock pin and scene: the mean of early
# and late latency, as the port budgets take it, and whether a port path
# starts or ends at the register.
proc write_clock_arrivals {path} {
    set block [ord::get_db_block]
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

    set arrivals [open $path w]
    puts $arrivals "clock\tscene\tpin\tlatency_ps\tport_path\tsink"
    foreach clock {core_clk ring_clk} {
        dict for {scene pins} [::clock_arrival::sinks $clock] {
            dict for {pin latency} $pins {
                set register [get_full_name [$pin instance]]
                set sink [expr {[dict exists $memories $register] ? "memory" : "register"}]
                puts $arrivals [format "%s\t%s\t%s\t%.2f\t%d\t%s" $clock $scene [get_full_name $pin] $latency \
                    [dict exists $port_registers $register] $sink]
            }
        }
    }
    close $arrivals
}
