# ----------------------------------------------------------------------
# metal_route.tcl  Incremental routing of a metal-only change
# ----------------------------------------------------------------------
# Only the nets that the map changed lose their wires. Clock nets keep
# theirs: the map stage stops on any change to a clock net, and no cell
# may be added here, so antenna faults are reported and not repaired.

# ----------------------------------------------------------------------
# Libraries of the fast corner
# ----------------------------------------------------------------------
set lib_dir $::env(LIB_DIR)
set fast_libraries {}
foreach vt $::env(VT_LIST) {
    foreach group {AO INVBUF OA SIMPLE} {
        lappend fast_libraries [glob $lib_dir/asap7sc7p5t_${group}_${vt}_FF_nldm_2*.lib*]
    }
    lappend fast_libraries [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_FF_nldm_2*.lib]
}
lappend fast_libraries [glob $lib_dir/asap7sc7p5t_INVBUF_$::env(DRIVER_VT)_FF_nldm_2*.lib*]
foreach liberty $fast_libraries {
    read_liberty $liberty
}
lappend fast_libraries {*}$::env(ADDITIONAL_LIBS)

source flow/setup.tcl

set block   [ord::get_db_block]
set out     $::env(STAGE_OUT)
set reports ${out}_reports
set rules   $::env(PLATFORM_DIR)/rcx_patterns.rules
file mkdir $reports

foreach mode $::env(SDC_MODES) {
    define_scene ${mode}_ff -mode $mode -liberty $fast_libraries
}

proc read_constraints_with_tree {} {
    set ::clock_tree_built 1
    foreach mode $::env(SDC_MODES) {
        read_sdc -mode $mode $::env(SDC_DIR)/$mode.sdc
        set_mode $mode
        set_propagated_clock [all_clocks]
    }
    set_mode [lindex $::env(SDC_MODES) 0]
}

proc count_markers {report} {
    set file [open $report]
    set count [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
    return $count
}

# ----------------------------------------------------------------------
# Incremental routing
# ----------------------------------------------------------------------
set cells_before [llength [$block getInsts]]
detailed_route -check_only -output_drc $reports/drc_start.rpt
set markers_before [count_markers $reports/drc_start.rpt]

set stream [open $::env(METAL_TOUCHED)]
set names [split [string trim [read $stream]] \n]
close $stream

# Every net that the map did not change, clock nets first among them, is
# held as a special net while the router works, so that it neither rips
# such a net up nor moves its wires aside for the new ones. Each rerouted
# net is then one that the change needs. They are released for extraction
# and timing.
set touched_names [dict create]
foreach name $names { dict set touched_names $name 1 }
set held_clocks {}
set held_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched_names [$net getName]]} continue
    lappend held_nets $net
    if {[$net getSigType] eq "CLOCK"} { lappend held_clocks $net }
}
proc hold_clocks {} {
    foreach net $::held_nets { $net setSpecial }
}
proc release_clocks {} {
    foreach net $::held_nets { $net clearSpecial }
}
proc release_net {net} {
    $net clearSpecial
    set ::held_nets [lsearch -all -inline -not -exact $::held_nets $net]
}
hold_clocks
puts "Metal clock nets held: [llength $held_clocks]"
puts "Metal nets held: [llength $held_nets]"

global_route -start_incremental
set rerouted 0
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "metal: no net $name" }
    if {[$net getSigType] eq "CLOCK"} { error "metal: $name is a clock net" }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
}
global_route -end_incremental -congestion_report_file $reports/congestion_metal.rpt

proc route_again {report} {
    detailed_route \
        -output_drc $report \
        -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
        -top_routing_layer $::env(MAX_ROUTING_LAYER) \
        -droute_end_iter 64 \
        -droute_time_limit $::env(DROUTE_TIME_LIMIT)
    return [count_markers $report]
}
# A violation against a held net frees that net alone for the next call
proc release_marked {report} {
    set file [open $report]
    set text [read $file]
    close $file
    set released 0
    foreach {- name} [regexp -all -inline {net:(\S+)} $text] {
        set net [[ord::get_db_block] findNet $name]
        if {$net ne "NULL" && [lsearch -exact $::held_nets $net] >= 0} {
            release_net $net
            incr released
        }
    }
    return $released
}

set report $reports/drc_metal.rpt
set markers [route_again $report]
set freed 0
for {set call 1} {$call <= 4 && $markers > 0} {incr call} {
    incr freed [release_marked $report]
    set report $reports/drc_metal_$call.rpt
    set markers [route_again $report]
}
# Violations between changed nets alone that the held wires leave no room
# to mend free every signal net; the router then moves only what stands
# around them. Clock nets stay held.
if {$markers > 0} {
    set still_held {}
    foreach net $held_nets {
        if {[$net getSigType] eq "CLOCK"} {
            lappend still_held $net
        } else {
            $net clearSpecial
        }
    }
    set held_nets $still_held
    for {set call 1} {$call <= 4 && $markers > 0} {incr call} {
        set report $reports/drc_metal_free_$call.rpt
        set markers [route_again $report]
    }
    puts "Metal signal nets freed after violations among changed nets"
}
puts "Metal held nets freed for violations: $freed"
detailed_route -check_only -output_drc $reports/drc_metal_final.rpt
set markers [count_markers $reports/drc_metal_final.rpt]
set antennas [check_antennas -report_file $reports/antenna_metal.rpt]

if {[llength [$block getInsts]] != $cells_before} {
    error "metal: routing changed the cell count from $cells_before to [llength [$block getInsts]]"
}

# ----------------------------------------------------------------------
# Spares on the routed wires
# ----------------------------------------------------------------------
proc extracted_timing {spef} {
    extract_parasitics -ext_model_file $::rules
    write_spef $spef
    read_spef $spef
    read_constraints_with_tree
    read_spef $spef
}

proc free_spares {pattern} {
    set free {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match spare_* [$inst getName]] || ![string match $pattern [[$inst getMaster] getName]]} continue
        regexp {^spare_([0-9]+)_} [$inst getName] - cluster
        set tie [[ord::get_db_block] findNet spare_low_$cluster]
        if {[[$inst findITerm A] getNet] eq $tie && [[$inst findITerm Y] getNet] eq "NULL"} {
            lappend free $inst
        }
    }
    return $free
}

proc nearest_spare {free x y} {
    set best ""
    set best_distance inf
    foreach cell $free {
        lassign [$cell getLocation] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$distance < $best_distance} {
            set best $cell
            set best_distance $distance
        }
    }
    return [list $best $best_distance]
}

# ----------------------------------------------------------------------
# Slew on the routed wires
# ----------------------------------------------------------------------
# A weak frozen driver can be too slow for the wire to a far spare that
# the change hangs on its net. A net with a pin over the slew limit at SS
# on the extracted wires hands its spare loads to the free spare buffer
# nearest its driver, in metal alone: the buffer's input leaves its tie
# for the net, and the spare loads move to the buffer's output.
proc slew_nets {} {
    set nets {}
    foreach scene [lmap scene [sta::scenes] { $scene name }] {
        if {[string match *_ff $scene]} continue
        with_output_to_variable text { report_check_types -scenes $scene -max_slew -violators }
        foreach {- name} [regexp -all -inline -line {^(\S+/\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $text] {
            set net [[sta::sta_to_db_pin [get_pins $name]] getNet]
            if {$net ne "NULL"} { dict set nets [$net getName] 1 }
        }
    }
    return [dict keys $nets]
}

set slew_buffers 0
for {set round 1} {$round <= 2} {incr round} {
    release_clocks
    extracted_timing ${out}_slew_$round.spef
    hold_clocks
    set nets [slew_nets]
    puts "Metal nets over the slew limit at SS, round $round: [llength $nets]"
    if {![llength $nets]} break
    set free [free_spares BUF*]
    global_route -start_incremental
    foreach name $nets {
        set net [$block findNet $name]
        set driver [$net getFirstOutput]
        set loads [lmap iterm [$net getITerms] {
            expr {[$iterm isInputSignal] && [string match spare_* [[$iterm getInst] getName]] ? $iterm : [continue]}
        }]
        if {$driver eq "NULL" || ![llength $loads]} {
            error "metal: net $name is over the slew limit and has no spare load of the change"
        }
        lassign [[$driver getInst] getLocation] dx dy
        lassign [nearest_spare $free $dx $dy] best distance
        if {$best eq ""} { error "metal: no free spare buffer for net $name" }
        set free [lsearch -all -inline -not -exact $free $best]
        set tie [[$best findITerm A] getNet]
        $best setDoNotTouch 0
        [$best findITerm A] disconnect
        [$best findITerm A] connect $net
        set buffered [odb::dbNet_create $block metal_slew_$slew_buffers]
        [$best findITerm Y] connect $buffered
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $buffered
        }
        foreach touched [list $net $tie $buffered] {
            release_net $touched
            if {[$touched getWire] ne "NULL"} { odb::dbWire_destroy [$touched getWire] }
        }
        puts [format "Metal slew buffer %s on %s for %d spare loads, %.1f um from its driver" [$best getName] $name \
            [llength $loads] [expr {double($distance) / [$block getDbUnitsPerMicron]}]]
        incr slew_buffers
        incr rerouted 2
    }
    global_route -end_incremental -congestion_report_file $reports/congestion_metal_slew_$round.rpt
    set markers [route_again $reports/drc_metal_slew_$round.rpt]
}

# ----------------------------------------------------------------------
# Hold on the routed wires
# ----------------------------------------------------------------------
# A pin under the hold margin at FF on the extracted wires takes the
# nearest free spare delay cell ahead of it, in metal alone: the delay
# cell's input leaves its tie for the pin's net, and the pin moves to the
# delay cell's output. Only those nets are routed again.
set hold_cells 0
for {set round 1} {$round <= 3} {incr round} {
    release_clocks
    extracted_timing ${out}_hold_$round.spef
    hold_clocks
    set pins {}
    foreach scene [lmap scene [sta::scenes] { $scene name }] {
        if {![string match *_ff $scene]} continue
        foreach path [find_timing_paths -scenes $scene -path_delay min -slack_max $::env(METAL_HOLD_MARGIN) \
                -group_path_count 100 -endpoint_path_count 1] {
            dict set pins [get_full_name [get_property $path endpoint]] [get_property $path slack]
        }
    }
    puts "Metal hold pins under $::env(METAL_HOLD_MARGIN) ps at FF, round $round: [dict size $pins]"
    if {![dict size $pins]} break
    set free [free_spares HB*]
    global_route -start_incremental
    dict for {name slack} $pins {
        set pin [get_pins $name]
        set iterm [sta::sta_to_db_pin $pin]
        lassign [[$iterm getInst] getLocation] px py
        lassign [nearest_spare $free $px $py] best best_distance
        if {$best eq ""} { error "metal: no free spare delay cell for $name ([format %.1f $slack] ps)" }
        set free [lsearch -all -inline -not -exact $free $best]
        set net [$iterm getNet]
        set tie [[$best findITerm A] getNet]
        $best setDoNotTouch 0
        [$best findITerm A] disconnect
        [$best findITerm A] connect $net
        set delayed [odb::dbNet_create $block metal_hold_$hold_cells]
        [$best findITerm Y] connect $delayed
        $iterm disconnect
        $iterm connect $delayed
        foreach touched [list $net $tie $delayed] {
            release_net $touched
            if {[$touched getWire] ne "NULL"} { odb::dbWire_destroy [$touched getWire] }
        }
        puts [format "Metal hold cell %s ahead of %s (%.1f ps), %.1f um away" [$best getName] $name $slack \
            [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
        incr hold_cells
        incr rerouted 2
    }
    global_route -end_incremental -congestion_report_file $reports/congestion_metal_hold_$round.rpt
    set markers [route_again $reports/drc_metal_hold_$round.rpt]
}
detailed_route -check_only -output_drc $reports/drc_metal_final.rpt
set markers [count_markers $reports/drc_metal_final.rpt]
set antennas [check_antennas -report_file $reports/antenna_metal.rpt]
if {[llength [$block getInsts]] != $cells_before} {
    error "metal: routing changed the cell count from $cells_before to [llength [$block getInsts]]"
}

release_clocks
puts "Metal spare buffers taken for slew: $slew_buffers"
puts "Metal spare delay cells taken for hold: $hold_cells"
puts "Metal nets rerouted: $rerouted"
puts "Metal router violations: $markers, $markers_before at the start"
puts "Metal antenna nets: $antennas"

write_db      $out.odb
write_def     $out.def
write_verilog $out.v

# ----------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------
extracted_timing $out.spef
set changed [get_nets -quiet [lmap name $names { expr {[$block findNet $name] ne "NULL" ? $name : [continue]} }]]
set changed_pins [get_pins -quiet -of_objects $changed]
foreach scene [lmap scene [sta::scenes] { $scene name }] {
    report_checks -scenes $scene -path_delay max -through $changed_pins -group_path_count 10 \
        -fields {fanout input_pin} > $reports/metal_setup_$scene.rpt
    report_checks -scenes $scene -path_delay min -through $changed_pins -group_path_count 10 \
        > $reports/metal_hold_$scene.rpt
    puts [format "Metal timing (%s): setup WNS %.1f ps, hold WNS %.1f ps" $scene \
        [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}

set ::env(STAGE_DEF) $out.def
set ::env(STAGE_GDS) $out.gds
puts [exec $::env(PYTHON_EXE) flow/gds_merge.py 2>@1]
