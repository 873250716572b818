# ----------------------------------------------------------------------
# eco.tcl  Functional ECO on the routed database
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Libraries of the fast corner
# ----------------------------------------------------------------------
# Read ahead of setup.tcl, as in the routing stage.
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
set dbu     [$block getDbUnitsPerMicron]
set out     $::env(STAGE_OUT)
set reports ${out}_reports
set rules   $::env(PLATFORM_DIR)/rcx_patterns.rules
file mkdir $reports

# Names of the stage's new cells and nets; a later ECO of the same layout
# takes another prefix (ECO_PREFIX, also given to the patch script)
set prefix $::env(ECO_PREFIX)

foreach mode $::env(SDC_MODES) {
    define_scene ${mode}_ff -mode $mode -liberty $fast_libraries
}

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

proc scene_slacks {} {
    set slacks {}
    foreach scene [lmap scene [sta::scenes] { $scene name }] {
        dict set slacks $scene [list [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
    }
    return $slacks
}

proc report_scene_slacks {label slacks} {
    dict for {scene pair} $slacks {
        puts [format "ECO timing %s (%s): setup WNS %.1f ps, hold WNS %.1f ps" $label $scene {*}$pair]
    }
}

proc worst_slack_through {scene delay pins} {
    set paths [find_timing_paths -scenes $scene -path_delay $delay -through $pins -group_path_count 1]
    if {![llength $paths]} {
        return "none"
    }
    format "%.1f ps" [tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]]
}

# The timer sees extracted wires only once they are read back from SPEF,
# and the constraints set loads that it takes right only when the SPEF is
# read again after them.
proc extracted_timing {spef} {
    extract_parasitics -ext_model_file $::rules
    write_spef $spef
    read_spef $spef
    read_constraints_with_tree
    read_spef $spef
}

read_constraints_with_tree

# ----------------------------------------------------------------------
# Timing before the change
# ----------------------------------------------------------------------
extracted_timing ${out}_before.spef
set slacks_before [scene_slacks]
report_scene_slacks "before" $slacks_before

# ----------------------------------------------------------------------
# Cone file
# ----------------------------------------------------------------------
set added_registers {}
set removed_registers {}
set cone_cells {}
set cone_pins {}
set boundaries {}
set endpoints {}
set clock_lines {}
set clock_peers {}
set cones [open $::env(ECO_CONES)]
while {[gets $cones line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    set fields [lrange $line 1 end]
    switch -- [lindex $line 0] {
        summary          { puts "ECO cones: $fields" }
        register_added   { lappend added_registers $fields }
        register_removed { lappend removed_registers [lindex $fields 0] }
        register_changed { }
        cell             { lappend cone_cells $fields }
        connect          { lappend cone_pins $fields }
        boundary         { dict set boundaries [lindex $fields 0] [lrange $fields 1 end] }
        endpoint         { lappend endpoints $fields }
        clock            { lappend clock_lines $fields }
        clock_peers      { dict set clock_peers [lindex $fields 0] [lrange $fields 1 end] }
        default          { error "ECO cones: cannot read the line '$line'" }
    }
}
close $cones

proc database_name {name} {
    string map {[ \\[ ] \\]} $name
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst [database_name $name]]
    if {$inst eq "NULL"} {
        error "ECO: no instance $name in the database"
    }
    return $inst
}

proc find_iterm {inst pin} {
    set iterm [$inst findITerm [database_name $pin]]
    if {$iterm eq "NULL"} {
        set iterm [$inst findITerm $pin]
    }
    if {$iterm eq "NULL"} {
        error "ECO: no pin $pin on [$inst getName]"
    }
    return $iterm
}

proc is_register {master} {
    regexp {^(SDF|DFF|DLL|DHL|ICG)} [$master getName]
}

# Copies of the frozen clock gates (flow/clock_trunk.tcl). The patch takes
# each copy's enable as an endpoint of its own.
set gate_copies 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp {^(.+)_col[0-9]+s?$} $name -> gate] && [$block findInst [database_name $gate]] ne "NULL"} {
        incr gate_copies
    }
}
puts "ECO gate copies: $gate_copies"

# The frozen cells and their state, before any edit
set frozen_status {}
set frozen_touch {}
foreach inst [$block getInsts] {
    dict set frozen_status $inst [$inst getPlacementStatus]
    if {[$inst isDoNotTouch]} {
        dict set frozen_touch $inst 1
    }
}

# ----------------------------------------------------------------------
# Fillers and incremental routing
# ----------------------------------------------------------------------
proc count_markers {report} {
    set file [open $report]
    set count [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
    return $count
}

# The router's markers of the start, for comparison with the end
detailed_route -check_only -output_drc $reports/drc_start.rpt
set markers_before [count_markers $reports/drc_start.rpt]

remove_fillers
global_route -start_incremental

set touched_nets {}
proc touch {net} {
    if {$net ne "NULL" && $net ne ""} {
        dict set ::touched_nets [$net getName] 1
    }
}

# ----------------------------------------------------------------------
# Scan chains as they stand
# ----------------------------------------------------------------------
# A chain runs from scan_in through SI pins, the lockup latch and buffers
# to its scan_out gate. Each member is found from the output net of the
# one before, through buffers and inverters only, since repair has put
# inverter pairs on some scan paths.
proc scan_successor {net} {
    set found {}
    set nets [list $net]
    set seen {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin  [[$iterm getMTerm] getName]
            set cell [[$inst getMaster] getName]
            if {$pin eq "SI" || ($pin eq "D" && [string match scan_lockup_* [$inst getName]])
                    || ($pin eq "A" && [string match scan_out_gate_* [$inst getName]])} {
                lappend found $iterm
            } elseif {[regexp {^(BUF|HB|INV|CKINV|CKBUF)} $cell]} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    if {[llength $found] != 1} {
        error "ECO: scan path from net [$net getName] reaches [llength $found] scan inputs"
    }
    return [lindex $found 0]
}

proc scan_output {inst} {
    set pin [expr {[string match scan_lockup_* [$inst getName]] ? "Q" : "QN"}]
    [$inst findITerm $pin] getNet
}

set chains {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
    set members {}
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    while {1} {
        set iterm [scan_successor $net]
        set inst [$iterm getInst]
        if {[string match scan_out_gate_* [$inst getName]]} break
        lappend members $inst
        set net [scan_output $inst]
    }
    lappend chains $members
}

proc flop_count {members} {
    llength [lsearch -all -inline -not -glob [lmap inst $members { $inst getName }] scan_lockup_*]
}
puts "ECO scan chains before: [join [lmap members $chains { flop_count $members }] {, }]"

# Takes a member out of its chain: the next member's scan input goes to
# the member's own scan input net. Returns the net that the next member
# left, behind any hold buffers of the old hop, for the sweep.
proc scan_bypass {chain_index inst} {
    set members [lindex $::chains $chain_index]
    set position [lsearch -exact $members $inst]
    set input [[$inst findITerm SI] getNet]
    set next [scan_successor [scan_output $inst]]
    set left [$next getNet]
    touch $left
    $next disconnect
    $next connect $input
    [$inst findITerm SI] disconnect
    touch $input
    lset ::chains $chain_index [lreplace $members $position $position]
    return $left
}

# Puts a flop into a chain just ahead of a member, so that the chain keeps
# its last member.
proc scan_insert {chain_index inst before} {
    set members [lindex $::chains $chain_index]
    set position [lsearch -exact $members $before]
    set scan_in [$before findITerm SI]
    set input [$scan_in getNet]
    set output [scan_output $inst]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create [ord::get_db_block] "${::prefix}_scan_[incr ::scan_nets]"]
        [$inst findITerm QN] connect $output
    }
    $scan_in disconnect
    [$inst findITerm SI] connect $input
    $scan_in connect $output
    touch $input
    touch $output
    lset ::chains $chain_index [linsert $members $position $inst]
}
set scan_nets 0

# Frozen gates whose outputs the new cones read stay, even where the
# sweep would find them unloaded.
set reused_cells {}
dict for {id edge} $boundaries {
    if {[lindex $edge 0] eq "cell"} {
        dict set reused_cells [[find_inst [lindex $edge 1]] getName] 1
    }
}

# ----------------------------------------------------------------------
# Removed registers
# ----------------------------------------------------------------------
set sweep_nets {}
set removed_cells {}
foreach name $removed_registers {
    set inst [find_inst $name]
    for {set chain 0} {$chain < [llength $chains]} {incr chain} {
        if {[lsearch -exact [lindex $chains $chain] $inst] >= 0} {
            lappend sweep_nets [scan_bypass $chain $inst]
        }
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm isSpecial]} continue
        touch $net
        $iterm disconnect
        lappend sweep_nets $net
    }
    lappend removed_cells [$inst getName]
    odb::dbInst_destroy $inst
}

# ----------------------------------------------------------------------
# Changed endpoints
# ----------------------------------------------------------------------
# An output port is reached through its port buffer, whose input is the
# endpoint.
proc endpoint_iterm {kind name pin} {
    set block [ord::get_db_block]
    if {$kind eq "inst"} {
        set inst [$block findInst [database_name $name]]
        if {$inst eq "NULL"} { return "" }
        return [find_iterm $inst $pin]
    }
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "ECO: no port $name"
    }
    set driver [[$bterm getNet] getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
        error "ECO: output port $name has no port buffer"
    }
    return [[$driver getInst] findITerm A]
}

foreach endpoint $endpoints {
    if {[lindex $endpoint 0] eq "inst"} {
        lassign $endpoint kind name pin net_id
    } else {
        lassign $endpoint kind name net_id
        set pin ""
    }
    set iterm [endpoint_iterm $kind $name $pin]
    if {$iterm eq ""} continue
    set net [$iterm getNet]
    if {$net ne "NULL"} {
        touch $net
        $iterm disconnect
        lappend sweep_nets $net
    }
}

# ----------------------------------------------------------------------
# Sweep of the old cones
# ----------------------------------------------------------------------
# A cell whose outputs drive nothing goes, and then the nets that fed it
# are looked at in turn. Registers, latches, clock gates, macros, taps,
# clock tree cells and cells under dont_touch stay.
proc sweepable {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_register $master] || [$inst isDoNotTouch]} { return 0 }
    if {[dict exists $::reused_cells [$inst getName]]} { return 0 }
    if {[regexp {^(TAPCELL|FILLER)} [$master getName]]} { return 0 }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 0 }
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
            foreach load [$net getITerms] {
                if {[$load isInputSignal]} { return 0 }
            }
            if {[llength [$net getBTerms]]} { return 0 }
        }
    }
    return 1
}

# Nets are queued by name, since a net may be queued twice and be gone by
# its second turn.
proc sweep {names} {
    set block [ord::get_db_block]
    set count 0
    while {[llength $names]} {
        set net [$block findNet [lindex $names end]]
        set names [lrange $names 0 end-1]
        if {$net eq "NULL" || [llength [$net getBTerms]]} continue
        set driver ""
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { incr loads }
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$loads} continue
        if {$driver ne ""} {
            if {![sweepable $driver]} continue
            foreach iterm [$driver getITerms] {
                set other [$iterm getNet]
                if {$other eq "NULL" || [$iterm isSpecial]} continue
                touch $other
                lappend names [$other getName]
            }
            lappend ::removed_cells [$driver getName]
            odb::dbInst_destroy $driver
            incr count
        }
        dict unset ::touched_nets [$net getName]
        odb::dbNet_destroy $net
    }
    return $count
}

set swept [sweep [lmap net $sweep_nets { $net getName }]]
puts "ECO sweep: $swept cells of the old cones removed"

# ----------------------------------------------------------------------
# New cells and registers
# ----------------------------------------------------------------------
proc master_of {name} {
    if {$name eq $::env(SCAN_FLOP_CELL)} {
        set name $::env(SCAN_TWIN_CELL)
    }
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "ECO: no cell $name in the libraries"
    }
    return $master
}

set new_insts {}
set new_registers {}
foreach entry $added_registers {
    lassign $entry name cell
    if {[$block findInst [database_name $name]] ne "NULL"} {
        error "ECO: the added register $name is already in the database"
    }
    set inst [odb::dbInst_create $block [master_of $cell] [database_name $name]]
    lappend new_insts $inst
    lappend new_registers $inst
}
foreach entry $cone_cells {
    lassign $entry name cell
    if {[$block findInst $name] ne "NULL"} {
        error "ECO: a cell named $name is already in the database"
    }
    lappend new_insts [odb::dbInst_create $block [master_of $cell] $name]
}

# Boundary nets: the frozen register, macro pin, gate or port that each
# new cone reads, and the new registers' own outputs.
proc boundary_net {id} {
    set block [ord::get_db_block]
    set edge [dict get $::boundaries $id]
    switch -- [lindex $edge 0] {
        register - macro - cell {
            set iterm [find_iterm [find_inst [lindex $edge 1]] [lindex $edge 2]]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block $id]
                $iterm connect $net
            }
            return $net
        }
        port {
            set bterm [$block findBTerm [lindex $edge 1]]
            if {$bterm eq "NULL"} {
                error "ECO: no port [lindex $edge 1]"
            }
            return [$bterm getNet]
        }
        const {
            return ""
        }
    }
    error "ECO: boundary $id is '$edge'"
}

set eco_nets {}
proc eco_net {id} {
    if {[dict exists $::eco_nets $id]} {
        return [dict get $::eco_nets $id]
    }
    if {[dict exists $::boundaries $id]} {
        set net [boundary_net $id]
    } else {
        set net [odb::dbNet_create [ord::get_db_block] $id]
    }
    dict set ::eco_nets $id $net
    return $net
}

# Inputs on a boundary are first joined to the boundary net itself. Once
# the cells are placed, each moves to the nearest buffered copy.
set boundary_loads {}
set constants 0
proc connect_pin {iterm id} {
    if {[dict exists $::boundaries $id] && [lindex [dict get $::boundaries $id] 0] eq "const"} {
        set value [lindex [dict get $::boundaries $id] 1]
        lassign [expr {$value ? $::env(TIEHI_CELL_AND_PORT) : $::env(TIELO_CELL_AND_PORT)}] cell port
        set tie [odb::dbInst_create [ord::get_db_block] [master_of $cell] "${::prefix}_tie_[incr ::constants]"]
        set net [odb::dbNet_create [ord::get_db_block] "${::prefix}_tie_net_$::constants"]
        [$tie findITerm $port] connect $net
        $iterm connect $net
        lappend ::new_insts $tie
        return
    }
    set net [eco_net $id]
    $iterm connect $net
    touch $net
    if {[dict exists $::boundaries $id] && [$iterm isInputSignal]} {
        lappend ::boundary_loads [list $iterm $id]
    }
}

foreach entry $cone_pins {
    lassign $entry name pin id
    connect_pin [find_iterm [find_inst $name] $pin] $id
}
foreach endpoint $endpoints {
    if {[lindex $endpoint 0] eq "inst"} {
        lassign $endpoint kind name pin id
    } else {
        lassign $endpoint kind name id
        set pin ""
    }
    connect_pin [endpoint_iterm $kind $name $pin] $id
}
global_connect

# ----------------------------------------------------------------------
# Placement of the new cells
# ----------------------------------------------------------------------
# Each new cell goes to the mean place of the pins it connects to,
# repeated until the cells settle, and is then legalised among the frozen
# cells, which are locked meanwhile.
proc iterm_location {iterm} {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        set box [$iterm getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    lassign [$inst getLocation] x y
    return [list [expr {$x + [[$inst getMaster] getWidth] / 2}] [expr {$y + [[$inst getMaster] getHeight] / 2}]]
}

proc net_fixed_points {net movable} {
    set points {}
    foreach iterm [$net getITerms] {
        if {[$iterm isSpecial] || [dict exists $movable [$iterm getInst]]} continue
        lappend points [iterm_location $iterm]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return $points
}

set movable {}
foreach inst $new_insts {
    dict set movable $inst 1
}
set neighbours {}
set anchors {}
foreach inst $new_insts {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm isSpecial]} continue
        lappend nets $net
    }
    set fixed {}
    set others {}
    foreach net [lsort -unique $nets] {
        # A wide boundary net, such as a reset, says little about place.
        if {[llength [$net getITerms]] > 40} continue
        lappend fixed {*}[net_fixed_points $net $movable]
        foreach iterm [$net getITerms] {
            set other [$iterm getInst]
            if {$other ne $inst && [dict exists $movable $other]} {
                lappend others $other
            }
        }
    }
    dict set anchors $inst $fixed
    dict set neighbours $inst [lsort -unique $others]
}

proc mean {points} {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

set core [$block getCoreArea]
set centre [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
set positions {}
foreach inst $new_insts {
    set fixed [dict get $anchors $inst]
    dict set positions $inst [expr {[llength $fixed] ? [mean $fixed] : $centre}]
}
for {set round 0} {$round < 30} {incr round} {
    foreach inst $new_insts {
        set points [dict get $anchors $inst]
        foreach other [dict get $neighbours $inst] {
            lappend points [dict get $positions $other]
        }
        if {[llength $points]} {
            dict set positions $inst [mean $points]
        }
    }
}
foreach inst $new_insts {
    lassign [dict get $positions $inst] x y
    set x [expr {max([$core xMin], min([$core xMax] - [[$inst getMaster] getWidth], int($x)))}]
    set y [expr {max([$core yMin], min([$core yMax] - [[$inst getMaster] getHeight], int($y)))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Cells that share their connections land on one spot, where their wires
# would crowd the router. An incremental global placement spreads the new
# cells to the flow's density, with every frozen cell locked.
proc lock_frozen {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $::frozen_status $inst] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
}
proc unlock_frozen {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $::frozen_status $inst] && [$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus [dict get $::frozen_status $inst]
        }
    }
}

lock_frozen
global_placement -incremental -density $::env(PLACE_DENSITY)
unlock_frozen

# ----------------------------------------------------------------------
# Boundary loads onto the nearest copy
# ----------------------------------------------------------------------
# Repair has buffered many register outputs and ports. A new input takes
# the copy of its signal, behind buffers only, whose driver is nearest,
# with 20 um charged for each buffer on the way.
proc buffered_copies {net} {
    set copies [list [list $net 0]]
    set level 0
    set front [list $net]
    while {[llength $front] && $level < 4} {
        incr level
        set next {}
        foreach current $front {
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[dict exists $::movable $inst]} continue
                if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
                set output [[$inst findITerm Y] getNet]
                if {$output eq "NULL" || [$output getSigType] eq "CLOCK"} continue
                lappend copies [list $output $level]
                lappend next $output
            }
        }
        set front $next
    }
    return $copies
}

set moved_loads 0
set copy_cache {}
foreach entry $boundary_loads {
    lassign $entry iterm id
    set net [$iterm getNet]
    set edge [dict get $boundaries $id]
    if {![dict exists $copy_cache $id]} {
        dict set copy_cache $id [buffered_copies $net]
    }
    lassign [iterm_location $iterm] x y
    set best $net
    set best_cost inf
    foreach copy [dict get $copy_cache $id] {
        lassign $copy candidate level
        set driver [$candidate getFirstOutput]
        if {$driver ne "NULL"} {
            lassign [iterm_location $driver] dx dy
        } elseif {[llength [$candidate getBTerms]]} {
            set box [[lindex [$candidate getBTerms] 0] getBBox]
            set dx [$box xMin]
            set dy [$box yMin]
        } else {
            continue
        }
        # A port's own net stays with its port buffer where there is one.
        if {[lindex $edge 0] eq "port" && $level == 0 && [llength [dict get $copy_cache $id]] > 1} continue
        set cost [expr {abs($x - $dx) + abs($y - $dy) + $level * 20 * $::dbu}]
        if {$cost < $best_cost} {
            set best $candidate
            set best_cost $cost
        }
    }
    if {$best ne $net} {
        $iterm disconnect
        $iterm connect $best
        touch $best
        incr moved_loads
    }
}
puts "ECO boundary loads: [llength $boundary_loads], $moved_loads moved to a buffered copy"

# ----------------------------------------------------------------------
# Clocks and scan of the new registers
# ----------------------------------------------------------------------
# A new register takes the leaf clock net, among those of the frozen
# registers that share its clock in the new netlist, whose driver is
# nearest. Its scan enable is that of the nearest frozen scan flop.
proc nearest_net {inst nets} {
    lassign [$inst getLocation] x y
    set best ""
    set best_distance inf
    foreach net $nets {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        lassign [iterm_location $driver] dx dy
        set distance [expr {abs($x - $dx) + abs($y - $dy)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return $best
}

# Clock gates are left out of the peers: their clock input is the early
# net ahead of a gated branch, 120 ps before the registers' leaves at SS.
set group_nets {}
dict for {group names} $clock_peers {
    set nets {}
    foreach name $names {
        set peer [find_inst $name]
        if {[string match ICG* [[$peer getMaster] getName]]} continue
        set iterm [$peer findITerm CLK]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            dict set nets [$iterm getNet] 1
        }
    }
    dict set group_nets $group [dict keys $nets]
}

# A new clock gate on a register leaf put its flops a gate and a buffer
# below their peers (E5: 443 ps at SS against a register mean of 284, with
# a repeater on the gate's output). The gate takes the place of the two
# buffers above the leaf instead, fed from ECO_GATE_LEVELS levels of
# buffers higher, and gets a cell of ECO_GATE_CELL's drive for its buffers.
proc gate_clock_net {net} {
    for {set level 0} {$level < $::env(ECO_GATE_LEVELS)} {incr level} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set buffer [$driver getInst]
        if {![regexp {^BUF} [[$buffer getMaster] getName]]} break
        set net [[$buffer findITerm A] getNet]
    }
    return $net
}

# The gate is placed among its flops, so that its output wires stay short,
# and takes the nearest of those nets (E6: a gate placed 176 um from its
# 32 flops drove 31 fF at a slew of 110 ps, and they were clocked at
# 367 ps at SS).
proc move_to_loads {gate} {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$load getInst] eq $gate} continue
        lassign [[$load getInst] getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
    }
    if {$count} {
        $gate setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    }
}
# The wire from a tree net to a gate among its flops loaded that net
# (E10: a gate on clknet_4_0_0_core_clk put 20 ps on that buffer's stage
# and on the registers and five memories behind it, and 112 delay cells
# went in on the routed wires). The gate therefore takes its clock from a
# buffer of its own beside the net's nearest load, which drives the long
# wire (E11: those memories within 5 ps of the frozen tree, 12 delay cells).
set gate_taps 0
proc gate_tap {gate net} {
    set block [ord::get_db_block]
    lassign [$gate getLocation] x y
    set best ""
    set best_distance inf
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        lassign [iterm_location $load] lx ly
        set distance [expr {abs($x - $lx) + abs($y - $ly)}]
        if {$distance < $best_distance} {
            set best $load
            set best_distance $distance
        }
    }
    set master [[ord::get_db] findMaster $::env(ECO_GATE_TAP_CELL)]
    set tap [odb::dbInst_create $block $master ${::prefix}_clktap_$::gate_taps]
    set tap_net [odb::dbNet_create $block ${::prefix}_clktapnet_$::gate_taps]
    $tap_net setSigType CLOCK
    [$tap findITerm A] connect $net
    [$tap findITerm Y] connect $tap_net
    lassign [iterm_location $best] lx ly
    $tap setLocation $lx $ly
    $tap setPlacementStatus PLACED
    dict set ::movable $tap 1
    touch $net
    touch $tap_net
    puts [format "ECO gate tap %s on %s beside %s/%s, %.1f um from the gate" [$tap getName] [$net getName] \
        [[$best getInst] getName] [[$best getMTerm] getName] [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
    incr ::gate_taps
    return $tap_net
}

set gate_master [[ord::get_db] findMaster $::env(ECO_GATE_CELL)]
if {$gate_master eq "NULL"} {
    error "ECO: no cell $::env(ECO_GATE_CELL) for the new clock gates"
}

set new_clock_loads {}
set new_gated_loads {}
foreach line $clock_lines {
    lassign $line name pin kind value
    set iterm [find_iterm [find_inst $name] $pin]
    if {$kind eq "net"} {
        connect_pin $iterm $value
        # A new clock gate's output is a clock net, as the frozen gates' are
        [$iterm getNet] setSigType CLOCK
        dict lappend new_gated_loads [$iterm getNet] $iterm
        continue
    }
    set net [nearest_net [$iterm getInst] [dict get $group_nets $value]]
    if {$net eq ""} {
        error "ECO: no leaf clock net for $name"
    }
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        set gate [$iterm getInst]
        move_to_loads $gate
        set feeds [lsort -unique [lmap leaf [dict get $group_nets $value] { gate_clock_net $leaf }]]
        set net [nearest_net $gate $feeds]
        $gate swapMaster $gate_master
        set net [gate_tap $gate $net]
    }
    $iterm connect $net
    touch $net
    dict lappend new_clock_loads $net $iterm
}

# A leaf that takes many new flops would slow its edge past the clock slew
# limit (a whole register's worth of flops on one leaf gave 0.59 ns at SS).
# Such flops get leaf buffers of their own, of the leaf's cell and fed from
# the leaf's input, so that they are clocked at the leaf's depth, in groups
# of at most ECO_LEAF_LOADS. The flops behind a new clock gate get the same
# from the gate's output, with the tree's smallest buffer.
proc split_clock_loads {iterms master feed} {
    set block [ord::get_db_block]
    set sorted [lsort -command {apply {{a b} {
        expr {[lindex [iterm_location $a] 0] - [lindex [iterm_location $b] 0]}
    }}} $iterms]
    for {set first 0} {$first < [llength $sorted]} {incr first $::env(ECO_LEAF_LOADS)} {
        set group [lrange $sorted $first [expr {$first + $::env(ECO_LEAF_LOADS) - 1}]]
        set buffer [odb::dbInst_create $block $master ${::prefix}_clkbuf_$::leaf_buffers]
        set clock_net [odb::dbNet_create $block ${::prefix}_clknet_$::leaf_buffers]
        $clock_net setSigType CLOCK
        [$buffer findITerm A] connect $feed
        [$buffer findITerm Y] connect $clock_net
        set sum_x 0
        set sum_y 0
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $clock_net
            lassign [iterm_location $iterm] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $buffer setPlacementStatus PLACED
        dict set ::movable $buffer 1
        dict lappend ::leaf_feeds $feed $buffer
        touch $feed
        touch $clock_net
        incr ::leaf_buffers
    }
}

set leaf_buffers 0
set leaf_feeds {}
dict for {net iterms} $new_clock_loads {
    if {[llength $iterms] <= $::env(ECO_LEAF_LOADS)} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set leaf [$driver getInst]
    split_clock_loads $iterms [$leaf getMaster] [[$leaf findITerm A] getNet]
}
set gate_buffer [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
dict for {net iterms} $new_gated_loads {
    if {[llength $iterms] <= $::env(ECO_LEAF_LOADS)} continue
    split_clock_loads $iterms $gate_buffer $net
}
puts "ECO leaf buffers for new flops: $leaf_buffers"

# Many leaf buffers on one net ahead of the leaves slowed that net's own
# leaves (E7: 18 loads and 47 fF on clkbuf_4_3__f_core_clk, a slew of 75 ps
# at SS, and the new flops behind it clocked at 344 ps). Where a net takes
# more than ECO_FEED_LOADS of them, they hang on a branch buffer of their
# own, fed from the net one level higher, so that they stay at the depth
# of the leaves.
set branch_buffers 0
set branch_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 1]]
dict for {feed buffers} $leaf_feeds {
    if {[llength $buffers] <= $::env(ECO_FEED_LOADS)} continue
    set driver [$feed getFirstOutput]
    if {$driver eq "NULL"} continue
    set upper [$driver getInst]
    if {![regexp {^BUF} [[$upper getMaster] getName]]} continue
    set branch [odb::dbInst_create $block $branch_master ${::prefix}_clkbranch_$branch_buffers]
    set branch_net [odb::dbNet_create $block ${::prefix}_clkbranchnet_$branch_buffers]
    $branch_net setSigType CLOCK
    set upper_net [[$upper findITerm A] getNet]
    [$branch findITerm A] connect $upper_net
    [$branch findITerm Y] connect $branch_net
    set sum_x 0
    set sum_y 0
    foreach buffer $buffers {
        set input [$buffer findITerm A]
        $input disconnect
        $input connect $branch_net
        lassign [$buffer getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    $branch setLocation [expr {$sum_x / [llength $buffers]}] [expr {$sum_y / [llength $buffers]}]
    $branch setPlacementStatus PLACED
    dict set movable $branch 1
    touch $feed
    touch $upper_net
    touch $branch_net
    incr branch_buffers
}
puts "ECO branch buffers for the leaf buffers: $branch_buffers"

set scan_flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(SCAN_TWIN_CELL) && ![dict exists $movable $inst]} {
        lappend scan_flops $inst
    }
}
proc nearest_inst {inst candidates} {
    lassign [$inst getLocation] x y
    set best ""
    set best_distance inf
    foreach candidate $candidates {
        lassign [$candidate getLocation] cx cy
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$distance < $best_distance} {
            set best $candidate
            set best_distance $distance
        }
    }
    return $best
}

# The chain's domain follows the clock port behind the register.
proc clock_domain {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 40} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set source [$driver getInst]
        set input [expr {[regexp {^ICG} [[$source getMaster] getName]] ? "CLK" : "A"}]
        set iterm [$source findITerm $input]
        if {$iterm eq "NULL"} break
        set net [$iterm getNet]
    }
    error "ECO: [$inst getName] is clocked by no clock port"
}

set ring_chain [expr {$::env(SCAN_CHAINS) - 1}]
set lockup [$block findInst scan_lockup_$ring_chain]
proc ring_part {members} {
    lrange $members [expr {[lsearch -exact $members $::lockup] + 1}] end
}
proc core_part {members} {
    set position [lsearch -exact $members $::lockup]
    if {$position < 0} { return $members }
    lrange $members 0 [expr {$position - 1}]
}

# A flop goes in ahead of a member that shares its leaf clock net where
# the chains allow one, so that the scan hop sees no skew of the tree, and
# else ahead of the nearest member.
proc scan_place {inst chain_indices part} {
    set clock [[$inst findITerm CLK] getNet]
    set best ""
    foreach index $chain_indices {
        set members [$part [lindex $::chains $index]]
        set same [lmap member $members {
            expr {[[$member findITerm CLK] getNet] eq $clock ? $member : [continue]}
        }]
        if {![llength $same]} continue
        set member [nearest_inst $inst $same]
        lassign [$inst getLocation] x y
        lassign [$member getLocation] mx my
        set distance [expr {abs($x - $mx) + abs($y - $my)}]
        if {$best eq "" || $distance < [lindex $best 2]} {
            set best [list $index $member $distance]
        }
    }
    if {$best ne ""} {
        return [lrange $best 0 1]
    }
    set index [lindex $chain_indices 0]
    list $index [nearest_inst $inst [$part [lindex $::chains $index]]]
}

proc shortest_chains {} {
    set lengths [lmap members $::chains { flop_count $members }]
    set least [tcl::mathfunc::min {*}$lengths]
    lsearch -all -exact $lengths $least
}

set scan_added 0
set outside_scan {}
set new_enable_loads {}
foreach inst $new_registers {
    set cell [[$inst getMaster] getName]
    if {$cell ne $::env(SCAN_TWIN_CELL)} {
        if {![regexp {^ICG} $cell]} {
            lappend outside_scan [$inst getName]
        } elseif {[[$inst findITerm SE] getNet] ne "NULL"} {
            dict lappend new_enable_loads [[$inst findITerm SE] getNet] [$inst findITerm SE]
        }
        continue
    }
    set enable [[[nearest_inst $inst $scan_flops] findITerm SE] getNet]
    [$inst findITerm SE] connect $enable
    dict lappend new_enable_loads $enable [$inst findITerm SE]
    if {[clock_domain $inst] eq "ring_clk"} {
        lassign [scan_place $inst [list $ring_chain] ring_part] chain before
    } else {
        lassign [scan_place $inst [shortest_chains] core_part] chain before
    }
    scan_insert $chain $inst $before
    incr scan_added
}

# Core flops leave the end of the last chain's core part for the shortest
# chains until the lengths differ by one at most. The flop right before the
# lockup latch stays, so the core part ends where it was checked to end.
set moved_flops 0
set scan_sweep {}
while {1} {
    set lengths [lmap members $chains { flop_count $members }]
    set longest [lsearch -exact $lengths [tcl::mathfunc::max {*}$lengths]]
    if {[lindex $lengths $longest] - [tcl::mathfunc::min {*}$lengths] <= 1} break

    # Removed ring flops leave the last chain the shortest. A core flop of
    # the longest chain, the one nearest the last chain's final core flop
    # and never its own chain's last, then joins the last chain's core part.
    if {$longest != $ring_chain} {
        if {[lindex [shortest_chains] 0] != $ring_chain} {
            error "ECO: chain $longest is the longest, which only new core flops could have made so"
        }
        set members [lindex $chains $longest]
        set flop [nearest_inst [lindex [core_part [lindex $chains $ring_chain]] end] [lrange $members 0 end-1]]
        lappend scan_sweep [scan_bypass $longest $flop]
        lassign [scan_place $flop [list $ring_chain] core_part] chain before
        scan_insert $chain $flop $before
        incr moved_flops
        continue
    }
    set core [core_part [lindex $chains $ring_chain]]
    set flop [lindex $core end-1]
    lappend scan_sweep [scan_bypass $ring_chain $flop]
    lassign [scan_place $flop [shortest_chains] core_part] chain before
    scan_insert $chain $flop $before
    incr moved_flops
}
set chain_lengths [lmap members $chains { flop_count $members }]
puts "ECO scan: $scan_added new flops stitched, $moved_flops moved between the last chain and the others, chains of [join $chain_lengths {, }]"
if {[llength $outside_scan]} {
    puts "ECO scan: [llength $outside_scan] new registers without a scan twin stay off the chains: [join $outside_scan {, }]"
}

# The frozen scan-enable buffers were sized for their own flops, and case
# analysis holds the enable constant in every mode, so no repair sees the
# new load on them: E3's sign-off found 47 enable pins of new flops over
# the slew limit, 0.374 ns at SS, on nets that had gained up to 34 new
# flops. The new flops on a frozen enable net therefore get buffers of
# their own, fed from the input of the net's buffer so that they sit at
# its depth, in groups of at most ECO_ENABLE_LOADS sorted along x. A new
# clock gate's test enable is taken alike, since the gate now sits among
# its flops, away from the enable net that the cones gave it (E8: 0.328 ns
# at its SE pin at SS).
proc split_enable_loads {iterms master feed} {
    set block [ord::get_db_block]
    set sorted [lsort -command {apply {{a b} {
        expr {[lindex [iterm_location $a] 0] - [lindex [iterm_location $b] 0]}
    }}} $iterms]
    for {set first 0} {$first < [llength $sorted]} {incr first $::env(ECO_ENABLE_LOADS)} {
        set group [lrange $sorted $first [expr {$first + $::env(ECO_ENABLE_LOADS) - 1}]]
        set buffer [odb::dbInst_create $block $master ${::prefix}_sebuf_$::enable_buffers]
        set enable_net [odb::dbNet_create $block ${::prefix}_senet_$::enable_buffers]
        [$buffer findITerm A] connect $feed
        [$buffer findITerm Y] connect $enable_net
        set sum_x 0
        set sum_y 0
        foreach iterm $group {
            set old [$iterm getNet]
            $iterm disconnect
            $iterm connect $enable_net
            touch $old
            lassign [iterm_location $iterm] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $buffer setPlacementStatus PLACED
        dict set ::movable $buffer 1
        lappend ::new_insts $buffer
        touch $feed
        touch $enable_net
        incr ::enable_buffers
    }
}

set enable_buffers 0
set enable_master [[ord::get_db] findMaster $::env(ECO_ENABLE_BUFFER)]
if {$enable_master eq "NULL"} {
    error "ECO: no cell $::env(ECO_ENABLE_BUFFER) for the scan-enable buffers"
}
dict for {net iterms} $new_enable_loads {
    set driver [$net getFirstOutput]
    set feed $net
    if {$driver ne "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
        set feed [[[$driver getInst] findITerm A] getNet]
    }
    split_enable_loads $iterms $enable_master $feed
}
puts "ECO scan-enable buffers for new flops: $enable_buffers on [dict size $new_enable_loads] frozen enable nets"

# Scan paths that lost their flop leave hold buffers behind.
incr swept [sweep [lmap net $scan_sweep { $net getName }]]
global_connect

# Every input of a new cell must be driven and every new cell must drive
# something, or the cone file and the database did not fit together.
set faults {}
foreach inst $new_insts {
    set driving 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isSpecial]} continue
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && $net eq "NULL"} {
            lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is open"
        }
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
            foreach load [$net getITerms] {
                if {[$load isInputSignal]} { set driving 1 }
            }
            if {[llength [$net getBTerms]]} { set driving 1 }
        }
    }
    if {!$driving} {
        lappend faults "[$inst getName] drives nothing"
    }
}
if {[llength $faults]} {
    error "ECO: [llength $faults] faults in the new cells, first [lindex $faults 0]"
}

# ----------------------------------------------------------------------
# Legalisation
# ----------------------------------------------------------------------
# The channels between facing macro pins and their mouths stay as free as
# the frozen layout left them: where new cells land in one, the channels
# become hard blockages for one more legalisation of the new cells.
set channels {}
set stream [open $::env(FLOORPLAN_JSON)]
set floorplan_text [read $stream]
close $stream
foreach {- kind box} [regexp -all -inline {"kind": "([a-z]+)", "box": \[([^\]]*)\]} $floorplan_text] {
    if {$kind eq "channel"} {
        lappend channels [lmap value [split [string map {" " ""} $box] ,] { expr {round($value * $dbu)} }]
    }
}

proc channel_cells {} {
    set inside {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $::frozen_status $inst] || [$inst getPlacementStatus] ne "PLACED"} continue
        set box [$inst getBBox]
        foreach channel $::channels {
            lassign $channel x0 y0 x1 y1
            if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
                lappend inside $inst
                break
            }
        }
    }
    return $inside
}

proc clear_channels {label} {
    set block [ord::get_db_block]
    set cells {}
    foreach inst [channel_cells] { dict set cells $inst 1 }
    set inside [dict size $cells]
    if {$inside} {
        set blockages [lmap channel $::channels { odb::dbBlockage_create $block {*}$channel }]
        set held {}
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $cells $inst]} {
                $inst setPlacementStatus LOCKED
                lappend held $inst
            }
        }
        detailed_placement
        foreach inst $held {
            $inst setPlacementStatus PLACED
        }
        foreach blockage $blockages {
            odb::dbBlockage_destroy $blockage
        }
    }
    set left [llength [channel_cells]]
    puts "ECO cells moved out of the channels ($label): [expr {$inside - $left}], $left left"
    if {$left} { error "ECO: [[lindex [channel_cells] 0] getName] stays in a channel" }
}

# Two sites of padding on each side keep the new cells' pins reachable
# where they land among the frozen ones.
set padded [lmap inst $new_insts { $inst getName }]
set_placement_padding -instances [get_cells $padded] -left 2 -right 2
lock_frozen
detailed_placement
unlock_frozen
clear_channels "legalised"
set_placement_padding -instances [get_cells $padded] -left 0 -right 0

# ----------------------------------------------------------------------
# Timing repair of the new logic
# ----------------------------------------------------------------------
# Repair may change only the new cells and nets: every frozen cell and
# net is held under dont_touch meanwhile, so that estimates on untouched
# paths cannot move the frozen layout.
set frozen_nets {}
foreach net [$block getNets] {
    if {![dict exists $touched_nets [$net getName]] && ![$net isDoNotTouch] && ![$net isSpecial]} {
        lappend frozen_nets $net
        $net setDoNotTouch 1
    }
}
foreach inst [$block getInsts] {
    if {[dict exists $frozen_status $inst] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
    }
}

# The frozen cells stay locked as well, since sizing a new cell may push
# its neighbours aside. Setup is repaired to 30 ps on placement estimates,
# because the routed wires of the new cones took 15 to 20 ps more than
# estimated on the range invalidation change.
set setup_margin [expr {max($::env(SETUP_SLACK_MARGIN), 30)}]
estimate_parasitics -placement
lock_frozen
repair_design
repair_with_change_margin {
    repair_timing -setup -setup_margin $setup_margin -repair_tns $::env(TNS_END_PERCENT)
}
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent $::env(HOLD_MAX_BUFFER_PERCENT)
detailed_placement
unlock_frozen
clear_channels "repaired"
set slacks_repaired [scene_slacks]
report_scene_slacks "placed estimate" $slacks_repaired

foreach net $frozen_nets {
    $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
    if {[dict exists $frozen_status $inst] && ![dict exists $frozen_touch $inst]} {
        $inst setDoNotTouch 0
    }
}

# ----------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------
# Every net of a new or repaired cell, and every net that gained or lost
# a pin, loses its wires and is routed again, but for the frozen tree's
# clock nets: these keep their wires and the router adds the new pins, so
# that their frozen sinks keep their arrivals (E13: the tree net that took
# the new gate's tap, routed again whole, put 8 to 14 ps on 546 frozen
# registers and a memory behind it, and the SS skew went to 33.2 ps).
set added_cells 0
foreach inst [$block getInsts] {
    if {[dict exists $frozen_status $inst]} continue
    incr added_cells
    foreach iterm [$inst getITerms] {
        if {![$iterm isSpecial]} {
            touch [$iterm getNet]
        }
    }
}
set rerouted 0
dict for {name -} $touched_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire   [$net getWire]
    set driver [$net getFirstOutput]
    set frozen_clock [expr {[$net getSigType] eq "CLOCK" && $driver ne "NULL" \
        && [dict exists $frozen_status [$driver getInst]]}]
    if {$wire ne "NULL" && !$frozen_clock} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt

detailed_route \
    -output_drc $reports/drc_eco.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -droute_end_iter 64 \
    -droute_time_limit $::env(DROUTE_TIME_LIMIT) \
    -verbose 1

set latest $reports/drc_eco.rpt
set markers [count_markers $latest]
puts "ECO router violations after detailed route: $markers"

proc route_again {report} {
    detailed_route \
        -output_drc $report \
        -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
        -top_routing_layer $::env(MAX_ROUTING_LAYER) \
        -droute_end_iter 64 \
        -droute_time_limit $::env(DROUTE_TIME_LIMIT)
    return [count_markers $report]
}

# The router stops once its count no longer falls, and a further call
# goes on from its wires. Up to four more calls are made while the count
# is above that of the start.
for {set call 1} {$call <= 4 && $markers > $markers_before} {incr call} {
    set latest $reports/drc_eco_$call.rpt
    set markers [route_again $latest]
    puts "ECO router violations after call $call: $markers"
}

# Markers that the start did not have are then cleared by routing their
# nets again from scratch, with the nets of the cells under them.
proc read_markers {report} {
    set file [open $report]
    set text [read $file]
    close $file
    set markers {}
    foreach {match sources x0 y0 x1 y1} [regexp -all -inline \
            {srcs: ([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
        set nets [lmap source $sources {
            expr {[string match net:* $source] ? [string range $source 4 end] : [continue]}
        }]
        lappend markers [list $nets $x0 $y0 $x1 $y1]
    }
    return $markers
}

# A marker is new unless each of its nets had one at the start.
proc new_markers {report start} {
    set markers {}
    foreach marker [read_markers $report] {
        set nets [lindex $marker 0]
        set fresh [lmap net $nets { expr {[dict exists $start $net] ? [continue] : $net} }]
        if {[llength $nets] && ![llength $fresh]} continue
        lappend markers $marker
    }
    return $markers
}

proc marker_nets {report} {
    set nets {}
    foreach marker [read_markers $report] {
        foreach net [lindex $marker 0] {
            dict set nets $net 1
        }
    }
    return $nets
}

set start_nets [marker_nets $reports/drc_start.rpt]
for {set round 1} {$round <= 4} {incr round} {
    set fresh [new_markers $latest $start_nets]
    if {![llength $fresh]} break
    set clear {}
    foreach marker $fresh {
        lassign $marker nets x0 y0 x1 y1
        foreach name $nets {
            dict set clear $name 1
        }
        set x0 [expr {int($x0 * $dbu)}]
        set y0 [expr {int($y0 * $dbu)}]
        set x1 [expr {int($x1 * $dbu)}]
        set y1 [expr {int($y1 * $dbu)}]
        foreach inst [$block getInsts] {
            set box [$inst getBBox]
            if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1} continue
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$iterm isSpecial] && [$net getSigType] ne "CLOCK"} {
                    dict set clear [$net getName] 1
                }
            }
        }
    }
    set cleared 0
    dict for {name -} $clear {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        touch $net
        incr cleared
    }
    set latest $reports/drc_eco_cleared_$round.rpt
    set markers [route_again $latest]
    puts "ECO router violations after routing $cleared nets around new markers again: $markers"
}

# ----------------------------------------------------------------------
# Hold on the routed wires
# ----------------------------------------------------------------------
# Routing took 8 ps of hold at FF from scan hops into new flops that sit
# behind the ECO's leaf clock buffers (E5: +7.4 ps on placement estimates,
# -0.9 ps routed, u_bank0.install_data[110] to
# u_config_sync.cfg_range_end[26]/SI). Each endpoint under
# ECO_ROUTED_HOLD_MARGIN on the extracted wires gets a delay cell ahead of
# its pin, with every other cell held in place, and only the nets of
# those cells are routed again. A repair_timing -hold round at this point
# took 338 buffers for three endpoints. Routing those nets again moves
# other wires: in E10 two inputs of lane 2's symbol table that were above
# the margin fell to -7.3 ps, so the check runs again after each round.
#
# The hand-off models leave out the port drivers, which delay an input by
# about 10 ps at FF (C6: ring_in_frame +9.9 ps of hold with its driver and
# +0.4 ps in the model, E11: port0_araddr[1] +3.1 ps and -6.6 ps). Paths
# from the inputs therefore keep ECO_PORT_HOLD_MARGIN instead.
set port_inputs [get_ports -filter "direction == input" {port* flash_* ring_in_* scan_in*}]
set routed_hold_cells 0
for {set round 1} {$round <= 3} {incr round} {
    extracted_timing ${out}_routed_$round.spef
    set hold_endpoints {}
    foreach scene [lmap scene [sta::scenes] { $scene name }] {
        foreach path [find_timing_paths -scenes $scene -path_delay min -slack_max $::env(ECO_ROUTED_HOLD_MARGIN) \
                -group_path_count 1000 -endpoint_path_count 1] {
            dict set hold_endpoints [get_full_name [get_property $path endpoint]] [get_property $path slack]
        }
    }
    foreach scene [lmap scene [sta::scenes] { $scene name }] {
        foreach path [find_timing_paths -scenes $scene -from $port_inputs -path_delay min \
                -slack_max $::env(ECO_PORT_HOLD_MARGIN) -group_path_count 1000 -endpoint_path_count 1] {
            dict set hold_endpoints [get_full_name [get_property $path endpoint]] [get_property $path slack]
        }
    }
    puts "ECO hold endpoints under $::env(ECO_ROUTED_HOLD_MARGIN) ps, or $::env(ECO_PORT_HOLD_MARGIN) ps from inputs, on the routed wires, round $round: [dict size $hold_endpoints]"
    if {![dict size $hold_endpoints]} break

    set routed_insts {}
    foreach inst [$block getInsts] {
        dict set routed_insts $inst [$inst getPlacementStatus]
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    global_route -start_incremental
    set hold_cell [lindex $::env(HOLD_CELLS) 0]
    dict for {name slack} $hold_endpoints {
        puts [format "ECO hold cell %s ahead of %s (%.1f ps)" $hold_cell $name $slack]
        set pin [get_pins $name]
        set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
        set x [$box xMin]
        set y [$box yMin]
        insert_buffer -buffer_cell $hold_cell -load_pins $pin \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name ${::prefix}_hold_$routed_hold_cells -net_name ${::prefix}_holdnet_$routed_hold_cells
        incr routed_hold_cells
    }
    detailed_placement
    clear_channels "routed hold round $round"
    foreach inst [$block getInsts] {
        if {[dict exists $routed_insts $inst]} {
            if {[$inst getPlacementStatus] eq "LOCKED"} {
                $inst setPlacementStatus [dict get $routed_insts $inst]
            }
            continue
        }
        incr added_cells
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isSpecial] || $net eq "NULL"} continue
            if {![dict exists $touched_nets [$net getName]]} {
                incr rerouted
            }
            touch $net
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    global_route -end_incremental -congestion_report_file $reports/congestion_eco_hold_$round.rpt
    set latest $reports/drc_eco_hold_$round.rpt
    set markers [route_again $latest]
    for {set call 1} {$call <= 4 && $markers > $markers_before} {incr call} {
        set latest $reports/drc_eco_hold_${round}_$call.rpt
        set markers [route_again $latest]
    }
    puts "ECO hold cells on the routed wires after round $round: $routed_hold_cells, router violations after: $markers"
}

# ----------------------------------------------------------------------
# Clock tail trim on the routed wires
# ----------------------------------------------------------------------
# The ECO's new and rerouted wires couple onto the frozen trunk: on E25
# the trunk nets above bank 0's data memories and port 2's read data took
# 0.4 to 2.1 fF more, the same wires and loads, and those sinks came
# 4.7 ps later at SS, the earliest only 2.6 ps, so that core_clk's skew
# went from C18's 28.7 ps to 30.8 ps. No frozen clock cell may change, so
# the early tail is brought up instead: each frozen leaf net with a sink
# more than ECO_CLOCK_SKEW_TARGET below the latest sink at SS takes one
# load cell of ECO_CLOCK_LOAD_CELL a round (its input on the net, its
# output open), placed among the net's sinks, and only that connection
# is routed; the arrivals are measured again on the extracted wires after
# each round.
set clock_loads 0
set clock_load_master [[ord::get_db] findMaster $::env(ECO_CLOCK_LOAD_CELL)]
if {$clock_load_master eq "NULL"} {
    error "ECO: no cell $::env(ECO_CLOCK_LOAD_CELL) for the clock loads"
}
proc clock_tail {} {
    set latencies [dict get [::clock_arrival::sinks core_clk] func]
    set latest -inf
    dict for {pin latency} $latencies {
        set latest [expr {max($latest, $latency)}]
    }
    set threshold [expr {$latest - $::env(ECO_CLOCK_SKEW_TARGET)}]
    set early {}
    set earliest inf
    dict for {pin latency} $latencies {
        set earliest [expr {min($earliest, $latency)}]
        if {$latency >= $threshold} continue
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || $iterm eq ""} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        dict lappend early [$net getName] $iterm
    }
    return [list $latest $earliest $early]
}
for {set round 1} {$round <= $::env(ECO_CLOCK_TRIM_ROUNDS) + 1} {incr round} {
    extracted_timing ${out}_trim_$round.spef
    lassign [clock_tail] latest earliest early
    puts [format "ECO clock tail, round %d: latest sink %.1f ps, earliest %.1f ps, skew %.1f ps at SS, %d leaf nets below the target of %.1f ps" \
        $round $latest $earliest [expr {$latest - $earliest}] [dict size $early] $::env(ECO_CLOCK_SKEW_TARGET)]
    if {![dict size $early] || $round > $::env(ECO_CLOCK_TRIM_ROUNDS)} break

    set trim_insts {}
    foreach inst [$block getInsts] {
        dict set trim_insts $inst [$inst getPlacementStatus]
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    global_route -start_incremental
    dict for {name iterms} $early {
        set net [$block findNet $name]
        set sum_x 0
        set sum_y 0
        foreach iterm $iterms {
            lassign [iterm_location $iterm] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set load [odb::dbInst_create $block $clock_load_master ${::prefix}_clkload_$clock_loads]
        [$load findITerm A] connect $net
        $load setLocation [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
        $load setPlacementStatus PLACED
        puts "ECO clock load [$load getName] on $name, [llength $iterms] sinks below the target"
        if {![dict exists $touched_nets $name]} {
            incr rerouted
        }
        touch $net
        incr clock_loads
    }
    detailed_placement
    clear_channels "clock trim round $round"
    foreach inst [$block getInsts] {
        if {[dict exists $trim_insts $inst]} {
            if {[$inst getPlacementStatus] eq "LOCKED"} {
                $inst setPlacementStatus [dict get $trim_insts $inst]
            }
            continue
        }
        incr added_cells
    }
    global_route -end_incremental -congestion_report_file $reports/congestion_eco_trim_$round.rpt
    set latest_report $reports/drc_eco_trim_$round.rpt
    set markers [route_again $latest_report]
    for {set call 1} {$call <= 4 && $markers > $markers_before} {incr call} {
        set latest_report $reports/drc_eco_trim_${round}_$call.rpt
        set markers [route_again $latest_report]
    }
    puts "ECO clock loads after round $round: $clock_loads, router violations after: $markers"
}

set antennas [check_antennas -report_file $reports/antenna_eco.rpt]
puts "ECO antenna nets after detailed route: $antennas"
if {$antennas > 0} {
    repair_antennas -ratio_margin 30
    route_again $reports/drc_eco_antenna.rpt
    puts "ECO antenna nets after repair: [check_antennas -report_file $reports/antenna_eco_repaired.rpt]"
}
detailed_route -check_only -output_drc $reports/drc_eco_final.rpt
puts "ECO router violations: [count_markers $reports/drc_eco_final.rpt], $markers_before at the start,\
    [llength [new_markers $reports/drc_eco_final.rpt $start_nets]] of them new"

# ----------------------------------------------------------------------
# Fillers and checks
# ----------------------------------------------------------------------
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_supplies

# The extraction drops the router's patches, so the results are written
# first.
write_db      $out.odb
write_def     $out.def
write_verilog $out.v

# ----------------------------------------------------------------------
# Timing after the change
# ----------------------------------------------------------------------
extracted_timing $out.spef
set slacks_after [scene_slacks]
report_scene_slacks "after" $slacks_after

set new_pins [get_pins -quiet -of_objects [get_cells -quiet ${::prefix}_*]]
foreach inst $new_registers {
    lappend new_pins {*}[get_pins -quiet -of_objects [get_cells [$inst getName]]]
}
foreach scene [lmap scene [sta::scenes] { $scene name }] {
    report_checks -scenes $scene -path_delay max -through $new_pins -group_path_count 10 \
        -fields {fanout input_pin} > $reports/eco_setup_$scene.rpt
    report_checks -scenes $scene -path_delay min -through $new_pins -group_path_count 10 \
        > $reports/eco_hold_$scene.rpt
    puts [format "ECO worst path through the new cells (%s): setup %s, hold %s" $scene \
        [worst_slack_through $scene max $new_pins] [worst_slack_through $scene min $new_pins]]
}

# ----------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------
set removed_file [open ${out}_removed.txt w]
foreach name [lsort $removed_cells] {
    puts $removed_file $name
}
close $removed_file
puts "ECO cells added: $added_cells"
puts "ECO cells removed: [llength $removed_cells]"
puts "ECO nets rerouted: $rerouted"
puts "ECO scan chains: [join $chain_lengths {, }]"


set ::env(STAGE_DEF) $out.def
set ::env(STAGE_GDS) $out.gds
puts [exec $::env(PYTHON_EXE) flow/gds_merge.py 2>@1]
