# ----------------------------------------------------------------------
# clock_balance.tcl  Clock gates and leaves sized to the register mean
# ----------------------------------------------------------------------

proc clock_arrival {pin} {
    with_output_to_variable text { report_arrival -scene func -digits 3 $pin }
    if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no core_clk arrival at $pin"
    }
    return [expr {($early + $late) / 2}]
}

proc tree_buffer {inst} {
    set cell [[$inst getMaster] getName]
    return [expr {[lsearch -exact $::env(CTS_BUF_LIST) $cell] >= 0 || $cell eq $::env(CTS_ROOT_BUF)}]
}

# Mean of early and late core_clk latency at SS by sink pin
proc sink_arrivals {} {
    set arrivals {}
    dict for {pin latency} [dict get [::clock_arrival::sinks core_clk] func] {
        dict set arrivals [get_full_name $pin] $latency
    }
    return $arrivals
}

proc register_mean {} {
    set latencies {}
    dict for {name latency} [sink_arrivals] {
        if {[string match */CLK $name]} { lappend latencies $latency }
    }
    return [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
}

# Sinks behind a net, through the tree buffers of up to depth levels
proc net_sinks {net depth} {
    set pins {}
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set inst [$load getInst]
        if {[tree_buffer $inst]} {
            if {$depth > 1} {
                lappend pins {*}[net_sinks [[$inst findITerm Y] getNet] [expr {$depth - 1}]]
            }
        } elseif {![string match ICG* [[$inst getMaster] getName]]} {
            lappend pins [string map {\\ ""} [$inst getName]]/[[$load getMTerm] getName]
        }
    }
    return $pins
}

# Offset from the register mean of the sinks behind each clock gate and
# each tree buffer that drives sinks
proc leaf_offsets {reference} {
    set arrivals [sink_arrivals]
    set offsets {}
    foreach net [[ord::get_db_block] getNets] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        set gate [string match ICG* [[$inst getMaster] getName]]
        if {![tree_buffer $inst] && !$gate} continue
        set latencies {}
        foreach name [net_sinks $net [expr {$gate ? 2 : 1}]] {
            if {[dict exists $arrivals $name]} { lappend latencies [dict get $arrivals $name] }
        }
        if {[llength $latencies]} {
            dict set offsets $inst [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies] - $reference}]
        }
    }
    return $offsets
}

proc next_size {inst step} {
    set cell [[$inst getMaster] getName]
    if {[string match ICG* $cell]} {
        set sizes $::env(CLOCK_GATE_SIZES)
    } else {
        set sizes [concat $::env(CTS_BUF_LIST) $::env(CTS_ROOT_BUF)]
    }
    set index [lsearch -exact $sizes $cell]
    if {$index < 0} { return "" }
    return [lindex $sizes [expr {$index + $step}]]
}

# Gates whose sinks lie more than CLOCK_SIZE_TOLERANCE from the register
# mean take the next larger size when late and the next smaller when
# early, for gate_rounds rounds, then the leaf buffers for leaf_rounds.
# A round tries all its cells at once; a change that leaves its own sinks
# further from the mean is taken back.
proc size_clock_cells {estimate gate_rounds leaf_rounds} {
    set tolerance $::env(CLOCK_SIZE_TOLERANCE)
    for {set round 1} {$round <= $gate_rounds + $leaf_rounds} {incr round} {
        estimate_parasitics $estimate
        set reference [register_mean]
        set before    [leaf_offsets $reference]
        set changed   {}
        dict for {inst offset} $before {
            if {abs($offset) <= $tolerance} continue
            set gate [string match ICG* [[$inst getMaster] getName]]
            if {$gate != ($round <= $gate_rounds)} continue
            set cell [next_size $inst [expr {$offset > 0 ? 1 : -1}]]
            if {$cell eq ""} continue
            dict set changed $inst [[$inst getMaster] getName]
            $inst swapMaster [[ord::get_db] findMaster $cell]
        }
        estimate_parasitics $estimate
        set after [leaf_offsets $reference]
        set kept 0
        dict for {inst cell} $changed {
            if {abs([dict get $after $inst]) >= abs([dict get $before $inst])} {
                $inst swapMaster [[ord::get_db] findMaster $cell]
            } else {
                incr kept
            }
        }
        puts [format "Clock sizing (%s), round %d: register mean %.1f ps, %d cells tried, %d kept" \
            [string trimleft $estimate -] $round $reference [dict size $changed] $kept]
    }
    estimate_parasitics $estimate
}
