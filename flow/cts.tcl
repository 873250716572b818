# ----------------------------------------------------------------------
# cts.tcl  Clock trees, repair at slow and fast corners
# ----------------------------------------------------------------------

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

source flow/setup.tcl
source flow/spares.tcl

set block   [ord::get_db_block]
set out     $::env(STAGE_OUT)
set reports ${out}_reports
file mkdir $reports

proc add_corner_scenes {corner libraries} {
    foreach mode $::env(SDC_MODES) {
        define_scene ${mode}_[string tolower $corner] -mode $mode -liberty $libraries
    }
    set_mode [lindex $::env(SDC_MODES) 0]
}

# ----------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------
# Every port that switches needs a buffer of its own between it and the
# logic, which placement left out.
buffer_ports -inputs -outputs

# The scan outputs leave through gates that the scan stage keeps under
# dont_touch, which buffer_ports skips. Each gate is freed for the time its
# buffer is inserted.
foreach port [get_ports scan_out*] {
    set bterm [$block findBTerm [get_full_name $port]]
    set gate  [[[$bterm getNet] getFirstOutput] getInst]
    $gate setDoNotTouch 0
    insert_buffer -buffer_cell $::env(PORT_BUFFER_CELL) -net [get_nets -of_objects $port]
    $gate setDoNotTouch 1
}
detailed_placement

# ----------------------------------------------------------------------
# Memory clock pins off the tree
# ----------------------------------------------------------------------
# The tree builder would give the memories a macro tree of their own,
# clocked well ahead of the flops. Their pins are taken off and hung on
# the register tree once it stands.
set memory_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    lappend memory_clocks [list $inst [[$pin getNet] getName]]
    $pin disconnect
}
puts "Memories off the tree: [llength $memory_clocks]"

# ----------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------
# The platform estimates clock wires at the resistance of the lower
# layers. The trunks run on the layers of CLOCK_TRUNK_LAYERS, and M5
# stands for them.
set_wire_rc -clock -layer M5
source flow/clock_trunk.tcl

set cts_options {}
if {$::env(CTS_BUF_DISTANCE) ne ""} { lappend cts_options -distance_between_buffers $::env(CTS_BUF_DISTANCE) }
if {$::env(CTS_CLUSTER_SIZE) ne ""} { lappend cts_options -sink_clustering_size $::env(CTS_CLUSTER_SIZE) }
set cts_options [concat $cts_options \
    -buf_list      [list $::env(CTS_BUF_LIST)] \
    -root_buf      $::env(CTS_ROOT_BUF) \
    -max_skew      $::env(CTS_MAX_SKEW) \
    -max_sink_slew $::env(CTS_MAX_SINK_SLEW) \
    -apply_ndr     none \
    -no_inverters]

# The builder's own tree over the gate copies and the trees behind them,
# which stay as they are
clock_trunk::copy_core_clk_gates core_clk
clock_trunk::gate_trees core_clk
detailed_placement
estimate_parasitics -placement
clock_tree_synthesis {*}$cts_options -clk_nets {core_clk ring_clk}

# The root buffer goes beside the pin, so that the port drives no wire and
# the root drives the trunk on the wide rule (run K7: the builder put it
# where the port's driver took 40 ps to reach it, against 26 ps).
clock_trunk::root_to_pin core_clk

# ----------------------------------------------------------------------
# Memories onto the register tree
# ----------------------------------------------------------------------
# Each memory gets a buffer of its own beside its clock pin, fed from the
# net that feeds the nearest leaf buffer of its former branch, so that it
# is clocked at the depth of the leaves. The buffer is larger than a leaf
# buffer because the pin and its wire load it like a whole leaf cluster. Hung straight on a leaf, the long
# wire to the pin put memories over 100 ps away from the flops.
proc tree_root {net} {
    while 1 {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return $net }
        set cell [[[$driver getInst] getMaster] getName]
        if {[lsearch -exact $::env(CTS_BUF_LIST) $cell] < 0 && $cell ne $::env(CTS_ROOT_BUF)} { return $net }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

set leaves {}
foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set cell [[[$driver getInst] getMaster] getName]
    if {[lsearch -exact $::env(CTS_BUF_LIST) $cell] < 0} continue
    set registers 0
    foreach load [$net getITerms] {
        set load_cell [[[$load getInst] getMaster] getName]
        if {[$load isInputSignal] && [[$load getMTerm] getName] eq "CLK" && ![string match ICG* $load_cell]} {
            incr registers
        }
    }
    if {$registers == 0} continue
    lassign [[$driver getInst] getLocation] x y
    dict lappend leaves [[tree_root $net] getName] [list [$driver getInst] $x $y]
}

set count 0
foreach entry $memory_clocks {
    lassign $entry inst root_name
    set pin [$inst findITerm clk]
    set box [$pin getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {![dict exists $leaves $root_name]} {
        $pin connect [$block findNet $root_name]
        puts "Memory clock: [$inst getName] on $root_name, which has no leaves"
        continue
    }
    set best_distance inf
    foreach leaf [dict get $leaves $root_name] {
        lassign $leaf leaf_inst x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
            set nearest $leaf_inst
            set best_distance $distance
        }
    }
    set feed   [[$nearest findITerm A] getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(MEMORY_CLOCK_BUFFER)] clkbuf_memory_$count]
    set net    [odb::dbNet_create $block clknet_memory_$count]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $pin connect $net
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    puts [format "Memory clock: %s on %s from %s" [$inst getName] [$buffer getName] [$feed getName]]
    incr count
}
global_connect
detailed_placement

# ----------------------------------------------------------------------
# Memories and leaves to the register mean
# ----------------------------------------------------------------------
# A memory buffer more than CLOCK_MEMORY_TOLERANCE from the mean of all
# core_clk registers is fed one level higher when late, or from its leaf
# net when early, unless that leaves it further away.
source flow/clock_balance.tcl
read_constraints_with_tree
estimate_parasitics -placement
set reference [register_mean]
set tolerance $::env(CLOCK_MEMORY_TOLERANCE)
foreach inst [$block getInsts] {
    if {![string match clkbuf_memory_* [$inst getName]]} continue
    foreach term [[[$inst findITerm Y] getNet] getITerms] {
        if {[[[$term getInst] getMaster] isBlock]} { set memory_pin $term }
    }
    set memory_name [string map {\\ ""} [[$memory_pin getInst] getName]]/clk
    set feed   [[$inst findITerm A] getNet]
    set offset [expr {[clock_arrival $memory_name] - $reference}]
    set leaf ""
    foreach term [$feed getITerms] {
        if {[$term isInputSignal] && [tree_buffer [$term getInst]] && $term ne [$inst findITerm A]} {
            set leaf [[[$term getInst] findITerm Y] getNet]
            break
        }
    }
    set driver [$feed getFirstOutput]
    set pin    [$inst findITerm A]
    if {$offset > $tolerance && $driver ne "NULL" && [tree_buffer [$driver getInst]]} {
        $pin disconnect
        $pin connect [[[$driver getInst] findITerm A] getNet]
    } elseif {$offset < -$tolerance && $leaf ne ""} {
        $pin disconnect
        $pin connect $leaf
    }
    estimate_parasitics -placement
    if {abs([clock_arrival $memory_name] - $reference) >= abs($offset)} {
        $pin disconnect
        $pin connect $feed
        estimate_parasitics -placement
    }
    puts [format "Memory clock: %s %+.1f ps from the register mean, now %+.1f ps" $memory_name $offset \
        [expr {[clock_arrival $memory_name] - $reference}]]
}

# Clock gates, then leaf and memory buffers, are sized to their sinks'
# offset from the register mean (flow/clock_balance.tcl), here on the
# placement's estimates and again at global route.
size_clock_cells -placement 2 3
detailed_placement

# ----------------------------------------------------------------------
# Scan chains by leaf
# ----------------------------------------------------------------------
source flow/scan_restitch.tcl

# ----------------------------------------------------------------------
# Trunk wiring rule
# ----------------------------------------------------------------------
# Nets between tree cells and into the clock gates get double width and
# spacing, the leaf nets at the registers keep the default rule.
if {[$block findNonDefaultRule clock_trunk] eq "NULL"} {
    create_ndr -name clock_trunk -width *2 -spacing *2
}
set trunks 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set tree_loads 0
    set other_loads 0
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set cell [[[$load getInst] getMaster] getName]
        if {[lsearch -exact $::env(CTS_BUF_LIST) $cell] >= 0 || $cell eq $::env(CTS_ROOT_BUF) \
                || ([string match ICG* $cell] && [[$load getMTerm] getName] eq "CLK")} {
            incr tree_loads
        } else {
            incr other_loads
        }
    }
    if {$tree_loads > 0 && $other_loads == 0} {
        assign_ndr -ndr clock_trunk -net [$net getName]
        incr trunks
    }
}
puts "Clock trunks with the wide rule: $trunks"

# ----------------------------------------------------------------------
# Constraints again, with the tree
# ----------------------------------------------------------------------
# The port budgets count from the mean arrival at the registers, which
# exists only now. The fast scenes are added first, so that the reference
# register is chosen over both corners.
add_corner_scenes FF [dict get $corner_libraries FF]
estimate_parasitics -placement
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
estimate_parasitics -placement

proc report_stage_timing {scenes label} {
    foreach scene $scenes {
        puts [format "Timing %s (%s): setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" \
            $label $scene \
            [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
            [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
    }
}
set repair_scenes [list {*}$::env(SDC_MODES) {*}[lmap mode $::env(SDC_MODES) { string cat $mode _ff }]]
report_stage_timing $repair_scenes "before repair"

# ----------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_static_nets -placement -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_with_change_margin {
    repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT)
}
unset_dont_use [hold_cells]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent $::env(HOLD_MAX_BUFFER_PERCENT)
set_dont_use [hold_cells]
detailed_placement
optimize_mirroring

# ----------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------
# The spares go on free sites once the tree and its repair stand, so that
# neither the placement nor the tree of the design moves for them. Each
# spare flop is clocked from the nearest leaf of its clock and joins the
# chains beside its nearest flop.
insert_spare_cells $::env(SPARE_PLAN) $::env(FLOORPLAN_JSON) $leaves
hold_spares
stitch_spare_flops
global_connect

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------
check_placement -verbose
check_supplies
estimate_parasitics -placement
check_constraints

# ----------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------
write_db      $out.odb
write_def     $out.def
write_verilog $out.v

# ----------------------------------------------------------------------
# Timing reports
# ----------------------------------------------------------------------
add_corner_scenes TT [dict get $corner_libraries TT]
estimate_parasitics -placement
set all_scenes [lmap scene [sta::scenes] { $scene name }]
report_stage_timing $all_scenes "after repair"

foreach scene $all_scenes {
    report_checks -scenes $scene -path_delay max -group_path_count 20 -fields {fanout input_pin} \
        > $reports/setup_$scene.rpt
    report_checks -scenes $scene -path_delay min -group_path_count 20 > $reports/hold_$scene.rpt
    report_clock_skew -scenes $scene -digits 1 > $reports/skew_$scene.rpt
}
report_design_area
report_design_area > $reports/area.rpt
report_cell_usage -verbose > $reports/cell_usage.rpt

# ----------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------
# One line a register or memory clock pin and scene: the mean of early
# and late latency, as the port budgets take it, and whether a port path
# starts or ends at the register.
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
