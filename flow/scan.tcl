# ----------------------------------------------------------------------
# scan.tcl  Scan flop swap and chain stitching
# ----------------------------------------------------------------------
# The flops are swapped after the floorplan and stitched by location after
# a first global placement. Both are odb edits, because the platform's
# scan commands fail on this kit.

# ----------------------------------------------------------------------
# Netlist tracing
# ----------------------------------------------------------------------
proc scan_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} { return $iterm }
    }
    return ""
}

# Follows a net back through buffers and inverters to the cell or port
# that makes it.
proc scan_source {net} {
    while {1} {
        if {[llength [$net getBTerms]]} { return [list port [[lindex [$net getBTerms] 0] getName]] }
        set driver [scan_driver $net]
        if {$driver eq ""} { return [list none ""] }
        set inst [$driver getInst]
        if {![regexp {^(BUF|HB|INV|CKINV|CKBUF)} [[$inst getMaster] getName]]} {
            return [list inst $inst]
        }
        set net [[$inst findITerm A] getNet]
    }
}

# The clock port behind a register clock pin, through clock gates.
proc scan_clock {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {1} {
        lassign [scan_source $net] kind source
        if {$kind ne "inst"} { return $source }
        if {![string match ICG* [[$source getMaster] getName]]} { return "" }
        set net [[$source findITerm CLK] getNet]
    }
}

# Removes a net that nothing reads, and the cells that only drove it.
proc scan_prune {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "OUTPUT"} { return }
    }
    if {[llength [$net getBTerms]]} { return }
    set driver [scan_driver $net]
    odb::dbNet_destroy $net
    if {$driver eq ""} { return }
    set inst [$driver getInst]
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
            lappend inputs [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    foreach input [lsort -unique $inputs] { scan_prune $input }
}

proc scan_port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL" || $net eq ""} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# The lockup latch output gets a name apart from the latch's own, which
# would otherwise make the written netlist illegal.
proc scan_lockup_net {chain} {
    return [odb::dbNet_create [ord::get_db_block] "scan_lockup_${chain}_q"]
}

proc scan_crossing_receiver {inst domain} {
    set own   [dict get $domain $inst]
    set nets  [list [[$inst findITerm D] getNet]]
    set seen  {}
    for {set level 0} {$level < 4 && [llength $nets]} {incr level} {
        set next {}
        foreach net $nets {
            if {[dict exists $seen $net]} continue
            dict set seen $net 1
            set driver [scan_driver $net]
            if {$driver eq ""} continue
            set source [$driver getInst]
            set master [[$source getMaster] getName]
            if {[regexp {^(SDFH|DFF|DLL|DHL)} $master]} {
                set clock [expr {[dict exists $domain $source] ? [dict get $domain $source] : [scan_clock $source]}]
                if {$clock ne $own} { return 1 }
                continue
            }
            foreach iterm [$source getITerms] {
                if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
                    lappend next [$iterm getNet]
                }
            }
        }
        set nets $next
    }
    return 0
}

# ----------------------------------------------------------------------
# Flop swap
# ----------------------------------------------------------------------
# Every DFFHQNx1 becomes its scan twin under the same name, with SE on
# scan_en. SI stays open until the chains are stitched.
proc swap_scan_flops {} {
    set block   [ord::get_db_block]
    set twin    [[ord::get_db] findMaster $::env(SCAN_TWIN_CELL)]
    set scan_en [scan_port_net scan_en]
    set count 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $::env(SCAN_FLOP_CELL)} continue
        set name [$inst getName]
        set nets {}
        foreach pin {CLK D QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block $twin $name]
        dict for {pin net} $nets {
            [$scan findITerm $pin] connect $net
        }
        [$scan findITerm SE] connect $scan_en
        incr count
    }
    global_connect
    puts "Scan: $count flops swapped to $::env(SCAN_TWIN_CELL)"
}

# ----------------------------------------------------------------------
# Chain stitching
# ----------------------------------------------------------------------
# The last flop that is no first stage is moved to the end of the chain.
proc scan_settle_end {flops first_stage} {
    for {set index [expr {[llength $flops] - 1}]} {$index >= 0} {incr index -1} {
        set flop [lindex $flops $index]
        if {![dict exists $first_stage $flop]} {
            return [concat [lreplace $flops $index $index] [list $flop]]
        }
    }
    return $flops
}

# Core flops are ordered along a serpentine of horizontal bands and cut
# into equal chains. The ring-domain flops close the last chain behind a
# lockup latch. No chain, and no core part before the latch, ends on the
# first stage of a synchroniser, whose output must feed nothing else.
proc stitch_scan_chains {} {
    set block  [ord::get_db_block]
    set dbu    [$block getDbUnitsPerMicron]
    set chains $::env(SCAN_CHAINS)
    set band   [expr {10.0 * $dbu}]

    set core {}
    set ring {}
    set domain {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $::env(SCAN_TWIN_CELL)} continue
        set clock [scan_clock $inst]
        dict set domain $inst $clock
        switch -- $clock {
            core_clk { lappend core $inst }
            ring_clk { lappend ring $inst }
            default  { error "scan: [$inst getName] is clocked by no clock port" }
        }
    }

    # Flops that take a signal of the other clock within a few gates: the
    # first stages of synchronisers and the words they qualify. Only these
    # may not end a chain, so a shallow cone is enough.
    set first_stage {}
    foreach inst [concat $core $ring] {
        if {[scan_crossing_receiver $inst $domain]} {
            dict set first_stage $inst 1
        }
    }

    # Serpentine order, bands south to north
    set keyed {}
    foreach inst $core {
        lassign [$inst getLocation] x y
        set row [expr {int($y / $band)}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    set core [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]
    set ring [lmap item [lsort -integer -index 0 [lsort -integer -index 1 [lmap inst $ring {
        lassign [$inst getLocation] x y
        list [expr {int($y / $band)}] $x $inst
    }]]] { lindex $item 2 }]

    set total  [expr {[llength $core] + [llength $ring]}]
    set length [expr {$total / $chains}]
    set extra  [expr {$total % $chains}]
    if {[llength $ring] >= $length} {
        error "scan: [llength $ring] ring-domain flops do not fit at the end of one chain of $length"
    }

    set scan_mode [scan_port_net scan_mode]
    set gate      [[ord::get_db] findMaster $::env(SCAN_GATE_CELL)]
    set lockup    [[ord::get_db] findMaster $::env(SCAN_LOCKUP_CELL)]
    set start 0
    set lengths {}
    set held {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set size [expr {$length + ($chain < $extra)}]
        set last [expr {$chain == $chains - 1}]
        set core_size [expr {$last ? $size - [llength $ring] : $size}]
        set members [scan_settle_end [lrange $core $start [expr {$start + $core_size - 1}]] $first_stage]
        incr start $core_size

        set net [scan_port_net "scan_in\[$chain\]"]
        foreach inst $members {
            [$inst findITerm SI] connect $net
            set net [[$inst findITerm QN] getNet]
        }
        if {$last} {
            set latch [odb::dbInst_create $block $lockup "scan_lockup_$chain"]
            lappend held $latch
            [$latch findITerm D] connect $net
            [$latch findITerm CLK] connect [[[lindex $members end] findITerm CLK] getNet]
            set net [scan_lockup_net $chain]
            [$latch findITerm Q] connect $net
            set ring [scan_settle_end $ring $first_stage]
            foreach inst $ring {
                [$inst findITerm SI] connect $net
                set net [[$inst findITerm QN] getNet]
            }
            set members [concat $members $ring]
        }
        if {[dict exists $first_stage [lindex $members end]]} {
            error "scan: chain $chain can only end on a synchroniser's first stage"
        }

        # scan_out is tied low in the RTL: the tie-off gives way to the gate
        set bterm [$block findBTerm "scan_out\[$chain\]"]
        set tied [$bterm getNet]
        $bterm disconnect
        if {$tied ne "NULL"} { scan_prune $tied }
        set out [scan_port_net "scan_out\[$chain\]"]
        set and [odb::dbInst_create $block $gate "scan_out_gate_$chain"]
        lappend held $and
        [$and findITerm A] connect $net
        [$and findITerm B] connect $scan_mode
        [$and findITerm Y] connect $out
        lappend lengths [llength $members]
    }
    global_connect

    # The gates and the latch are held by name and cell. In function the
    # gate output is constant, which repair would otherwise fold away.
    foreach inst $held {
        $inst setDoNotTouch 1
    }
    puts "Scan: $chains chains of [join $lengths {, }] flops, [llength $ring] ring-domain flops behind the lockup latch"
    return $lengths
}
