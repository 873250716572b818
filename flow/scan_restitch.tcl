# ----------------------------------------------------------------------
# scan_restitch.tcl  Scan chains stitched again along the clock leaves
# ----------------------------------------------------------------------
# Chains stitched by location before the tree join flops on different
# branches, and each such hop took hold buffers at FF. They are cut again
# here so that a hop stays on one clock net where it can, and a hop between
# leaves joins two close branches.
source flow/scan.tcl

set block  [ord::get_db_block]
set chains $::env(SCAN_CHAINS)

# ----------------------------------------------------------------------
# Clock tree walk
# ----------------------------------------------------------------------
# The clock net one level up, through tree buffers and clock gates
proc restitch_parent {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {[regexp {^(BUF|CKBUF|INV|CKINV)} $cell]} {
        set input [[$inst findITerm A] getNet]
    } elseif {[string match ICG* $cell]} {
        set input [[$inst findITerm CLK] getNet]
    } else {
        return ""
    }
    return [expr {$input eq "NULL" ? "" : $input}]
}

proc restitch_distance {x0 y0 x1 y1} {
    return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

# Flops of one clock net, nearest first from x y
proc restitch_path {flops x y} {
    set left  $flops
    set order {}
    while {[llength $left]} {
        set best_index 0
        set best_distance inf
        set index 0
        foreach inst $left {
            lassign [$inst getLocation] fx fy
            set distance [restitch_distance $x $y $fx $fy]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best_index $index
            }
            incr index
        }
        set inst [lindex $left $best_index]
        lappend order $inst
        set left [lreplace $left $best_index $best_index]
        lassign [$inst getLocation] x y
    }
    return [list $order $x $y]
}

# Centre and size of the flops under a clock net
proc restitch_centre {net} {
    if {[dict exists $::restitch_centres $net]} {
        return [dict get $::restitch_centres $net]
    }
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    if {[dict exists $::restitch_sinks $net]} {
        foreach inst [dict get $::restitch_sinks $net] {
            lassign [$inst getLocation] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
        }
    }
    if {[dict exists $::restitch_children $net]} {
        foreach child [dict get $::restitch_children $net] {
            lassign [restitch_centre $child] x y size
            set sum_x [expr {$sum_x + $x * $size}]
            set sum_y [expr {$sum_y + $y * $size}]
            incr count $size
        }
    }
    set centre [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $count]
    dict set ::restitch_centres $net $centre
    return $centre
}

# Depth first through the tree: the flops on a net and the branches below
# it are taken nearest first, so that one branch is finished before the
# walk moves on.
proc restitch_walk {items x y} {
    set order {}
    while {[llength $items]} {
        set best_index 0
        set best_distance inf
        set index 0
        foreach item $items {
            lassign $item kind net
            if {$kind eq "flops"} {
                set flops [dict get $::restitch_sinks $net]
                set sum_x 0.0
                set sum_y 0.0
                foreach inst $flops {
                    lassign [$inst getLocation] fx fy
                    set sum_x [expr {$sum_x + $fx}]
                    set sum_y [expr {$sum_y + $fy}]
                }
                set cx [expr {$sum_x / [llength $flops]}]
                set cy [expr {$sum_y / [llength $flops]}]
            } else {
                lassign [restitch_centre $net] cx cy
            }
            set distance [restitch_distance $x $y $cx $cy]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best_index $index
            }
            incr index
        }
        lassign [lindex $items $best_index] kind net
        set items [lreplace $items $best_index $best_index]
        if {$kind eq "flops"} {
            lassign [restitch_path [dict get $::restitch_sinks $net] $x $y] part x y
        } else {
            set below {}
            if {[dict exists $::restitch_sinks $net]} { lappend below [list flops $net] }
            if {[dict exists $::restitch_children $net]} {
                foreach child [dict get $::restitch_children $net] { lappend below [list net $child] }
            }
            lassign [restitch_walk $below $x $y] part x y
        }
        lappend order {*}$part
    }
    return [list $order $x $y]
}

# Removes a net that nothing reads any more, with the buffers that only
# drove it. A net driven by anything else is left alone.
proc restitch_prune {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "OUTPUT"} return
    }
    if {[llength [$net getBTerms]]} return
    set driver [scan_driver $net]
    if {$driver eq ""} {
        odb::dbNet_destroy $net
        incr ::restitch_removed_nets
        return
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB|INV|CKINV|CKBUF)} [[$inst getMaster] getName]]} return
    set input [[$inst findITerm A] getNet]
    odb::dbNet_destroy $net
    odb::dbInst_destroy $inst
    incr ::restitch_removed_nets
    incr ::restitch_removed_cells
    if {$input ne "NULL"} { restitch_prune $input }
}

# Threads flops onto a chain behind net and counts the hops that stay on
# one clock net. Returns the output net of the last flop.
proc restitch_thread {net flops} {
    set clock_net ""
    foreach inst $flops {
        [$inst findITerm SI] connect $net
        set inst_clock [[$inst findITerm CLK] getNet]
        if {$clock_net ne ""} {
            incr ::restitch_hops
            incr ::restitch_local [expr {$inst_clock eq $clock_net}]
        }
        set clock_net $inst_clock
        set net [[$inst findITerm QN] getNet]
    }
    return $net
}

proc restitch_unread_nets {} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [llength [$net getBTerms]]} continue
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "OUTPUT"} { incr loads }
        }
        if {$loads == 0} { incr count }
    }
    return $count
}

# ----------------------------------------------------------------------
# Flops by clock net
# ----------------------------------------------------------------------
set ::restitch_sinks    {}
set ::restitch_children {}
set ::restitch_centres  {}
set domain {}
set roots  {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(SCAN_TWIN_CELL)} continue
    set clock [scan_clock $inst]
    if {$clock ni {core_clk ring_clk}} {
        error "scan restitch: [$inst getName] is clocked by no clock port"
    }
    dict set domain $inst $clock
    set net [[$inst findITerm CLK] getNet]
    dict lappend ::restitch_sinks $net $inst

    # Branches up to the root, each entered once
    set child $net
    set root  1
    while {[set parent [restitch_parent $child]] ne ""} {
        if {[dict exists $::restitch_children $parent] && $child in [dict get $::restitch_children $parent]} {
            set root 0
            break
        }
        dict lappend ::restitch_children $parent $child
        set child $parent
    }
    if {$root && (![dict exists $roots $clock] || $child ni [dict get $roots $clock])} {
        dict lappend roots $clock $child
    }
}

set first_stage {}
dict for {inst clock} $domain {
    if {[scan_crossing_receiver $inst $domain]} {
        dict set first_stage $inst 1
    }
}

# ----------------------------------------------------------------------
# Chain ports, gates and lockup latch
# ----------------------------------------------------------------------
# Each chain keeps the net behind its scan_in buffer, its scan_out gate
# and, on the last chain, the lockup latch.
set unread_before [restitch_unread_nets]
set heads {}
set old_nets {}
foreach inst [dict keys $domain] {
    set si  [$inst findITerm SI]
    set net [$si getNet]
    if {$net eq "NULL"} continue
    lassign [scan_source $net] kind source
    if {$kind eq "port" && [regexp {^scan_in\[(\d+)\]$} $source -> chain]} {
        dict set heads $chain $net
    } else {
        dict set old_nets [$net getName] 1
    }
    $si disconnect
}

set gates {}
for {set chain 0} {$chain < $chains} {incr chain} {
    if {![dict exists $heads $chain]} {
        error "scan restitch: no flop is fed from scan_in\[$chain\]"
    }
    set gate [$block findInst "scan_out_gate_$chain"]
    if {$gate eq "NULL"} {
        error "scan restitch: scan_out_gate_$chain is missing"
    }
    $gate setDoNotTouch 0
    set pin [$gate findITerm A]
    dict set old_nets [[$pin getNet] getName] 1
    $pin disconnect
    dict set gates $chain $gate
}

set last_chain [expr {$chains - 1}]
set latch [$block findInst "scan_lockup_$last_chain"]
if {$latch eq "NULL"} {
    error "scan restitch: scan_lockup_$last_chain is missing"
}
$latch setDoNotTouch 0
foreach pin {D CLK Q} {
    set iterm [$latch findITerm $pin]
    dict set old_nets [[$iterm getNet] getName] 1
    $iterm disconnect
}

# ----------------------------------------------------------------------
# Old hops
# ----------------------------------------------------------------------
# Hop nets and the buffers that placement put on them go before the new
# chains are made, so the latch output name is free again. Flop outputs
# keep their functional loads. The latch follows the last core flop of its
# chain onto that flop's clock net, and a leaf buffer that clocked the latch
# alone goes too.
set ::restitch_removed_nets  0
set ::restitch_removed_cells 0
foreach name [dict keys $old_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL"} { restitch_prune $net }
}

# ----------------------------------------------------------------------
# Order along the tree
# ----------------------------------------------------------------------
# The core walk starts at the lockup latch and is taken backwards, so that
# the core part of the last chain ends beside the latch and the latch's
# clock and data wires stay short. The ring walk starts there too.
lassign [$latch getLocation] latch_x latch_y
lassign [restitch_walk [lmap net [dict get $roots core_clk] { list net $net }] $latch_x $latch_y] core
set core [lreverse $core]
set ring {}
if {[dict exists $roots ring_clk]} {
    lassign [restitch_walk [lmap net [dict get $roots ring_clk] { list net $net }] $latch_x $latch_y] ring
}

set total [expr {[llength $core] + [llength $ring]}]
if {$total != [dict size $domain] || [llength [lsort -unique [concat $core $ring]]] != $total} {
    error "scan restitch: the walk found $total of [dict size $domain] flops"
}
set length [expr {$total / $chains}]
set extra  [expr {$total % $chains}]
if {[llength $ring] >= $length} {
    error "scan restitch: [llength $ring] ring-domain flops do not fit at the end of one chain of $length"
}

# ----------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------
set start   0
set lengths {}
set ::restitch_hops  0
set ::restitch_local 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set size [expr {$length + ($chain < $extra)}]
    set last [expr {$chain == $last_chain}]
    set core_size [expr {$last ? $size - [llength $ring] : $size}]
    set members [scan_settle_end [lrange $core $start [expr {$start + $core_size - 1}]] $first_stage]
    incr start $core_size

    set net [restitch_thread [dict get $heads $chain] $members]
    if {$last} {
        set last_core [lindex $members end]
        [$latch findITerm D] connect $net
        [$latch findITerm CLK] connect [[$last_core findITerm CLK] getNet]
        set net [scan_lockup_net $chain]
        [$latch findITerm Q] connect $net
        set ring [scan_settle_end $ring $first_stage]
        set net [restitch_thread $net $ring]
        set members [concat $members $ring]
    }
    if {[dict exists $first_stage [lindex $members end]]} {
        error "scan restitch: chain $chain can only end on a synchroniser's first stage"
    }
    [[dict get $gates $chain] findITerm A] connect $net
    lappend lengths [llength $members]
}

$latch setDoNotTouch 1
dict for {chain gate} $gates {
    $gate setDoNotTouch 1
}

# No scan pin is left open and no net is left without loads
set open {}
foreach inst [concat [dict keys $domain] [list $latch] [dict values $gates]] {
    foreach iterm [$inst getITerms] {
        if {[$iterm isSpecial] || [$iterm getSigType] in {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} { lappend open [$inst getName]/[[$iterm getMTerm] getName] }
    }
}
if {[llength $open]} {
    error "scan restitch: [llength $open] pins open, first [lindex $open 0]"
}
set unread_after [restitch_unread_nets]
if {$unread_after > $unread_before} {
    error "scan restitch: [expr {$unread_after - $unread_before}] nets left without loads"
}

lassign [$last_core getLocation] core_x core_y
set dbu [$block getDbUnitsPerMicron]
puts "Scan restitch: $chains chains of [join $lengths {, }] flops, [llength $ring] ring-domain flops behind the lockup latch"
puts [format "Scan restitch: %d of %d hops on one clock net (%.1f%%), %d hop nets and %d buffers removed" \
    $::restitch_local $::restitch_hops [expr {100.0 * $::restitch_local / $::restitch_hops}] \
    $::restitch_removed_nets $::restitch_removed_cells]
puts [format "Scan restitch: lockup latch %.1f um from the last core flop of its chain" \
    [expr {double([restitch_distance $latch_x $latch_y $core_x $core_y]) / $dbu}]]
