# ----------------------------------------------------------------------
# clock_trunk.tcl  Clock gate copies, gate trees and tree root
# ----------------------------------------------------------------------
# Sourced by cts.tcl once the memories' clock pins are off the net. The
# built tree uses the gate copies, the trees behind the gates and the
# root beside the pin.

namespace eval clock_trunk {
    variable block [ord::get_db_block]
    variable dbu   [[ord::get_db_block] getDbUnitsPerMicron]
}

proc clock_trunk::um {value} {
    variable dbu
    return [expr {double($value) / $dbu}]
}

proc clock_trunk::dbu {value} {
    variable dbu
    return [expr {round($value * $dbu)}]
}

proc clock_trunk::pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc clock_trunk::percentile {values share} {
    set sorted [lsort -real $values]
    set index [expr {int(round($share * ([llength $sorted] - 1)))}]
    return [lindex $sorted $index]
}

# A buffer at x y (um), its input on net in; returns the instance.
proc clock_trunk::buffer {name cell x y input} {
    variable block
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL"} { error "clock_trunk: no cell $cell" }
    set inst [odb::dbInst_create $block $master $name]
    set net  [odb::dbNet_create $block clknet_$name]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $net
    set width [[$inst getMaster] getWidth]
    $inst setLocation [expr {[dbu $x] - $width / 2}] [dbu $y]
    $inst setPlacementStatus PLACED
    return $inst
}

proc clock_trunk::output {inst} {
    return [[$inst findITerm Y] getNet]
}

# ----------------------------------------------------------------------
# Sinks by query
# ----------------------------------------------------------------------
# Loads of the clock net: clock gates (with their registers behind them)
# and free registers. Memories are off the net by now.
proc clock_trunk::sinks {clock_net} {
    set gates {}
    set registers {}
    foreach iterm [$clock_net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set behind {}
            foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
                if {[$load isInputSignal]} { lappend behind [pin_centre $load] }
            }
            lappend gates [list $iterm [pin_centre $iterm] $behind]
        } else {
            lappend registers [list $iterm [pin_centre $iterm]]
        }
    }
    return [list $gates $registers]
}

# ----------------------------------------------------------------------
# Clock gate copies
# ----------------------------------------------------------------------
# A gate's registers can span most of the die (128 registers over 140 um),
# which gives its own tree three levels. Each gate is copied once for
# every column of CLOCK_GATE_COLUMNS that holds at least
# CLOCK_GATE_COPY_MIN of its registers; smaller groups join the nearest
# such column. Registers in the channels below the top of the macro row
# form groups of their own, so that a gate never sits halfway between a
# channel and the strip. The copies share the gate's enable, test enable
# and clock. Every gate, copied or not, is placed at the centre of its
# registers (C7: a gate 59 um from its registers took 51 ps at SS routed).
proc clock_trunk::copy_gates {clock_net x_low x_high} {
    variable block
    set columns $::env(CLOCK_GATE_COLUMNS)
    set width   [expr {($x_high - $x_low) / $columns}]
    set least   $::env(CLOCK_GATE_COPY_MIN)
    set macro_top 0.0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set macro_top [expr {max($macro_top, [um [[$inst getBBox] yMax]])}]
        }
    }
    set copies 0
    foreach iterm [$clock_net getITerms] {
        set gate [$iterm getInst]
        if {![string match ICG* [[$gate getMaster] getName]]} continue
        set gclk [[$gate findITerm GCLK] getNet]
        set groups {}
        foreach load [$gclk getITerms] {
            if {![$load isInputSignal] || [[$load getInst] isDoNotTouch]} continue
            lassign [pin_centre $load] x y
            set column [expr {max(0, min($columns - 1, int(floor(($x - $x_low) / $width))))}]
            dict lappend groups [list $column [expr {$y < $macro_top ? 0 : 1}]] $load
        }
        set kept [dict keys [dict filter $groups script {region loads} { expr {[llength $loads] >= $least} }]]
        if {[llength $kept] == 0} {
            set kept [dict keys $groups]
        }
        set merged {}
        dict for {region loads} $groups {
            lassign $region column band
            set best [lindex $kept 0]
            set best_distance inf
            foreach candidate $kept {
                lassign $candidate other_column other_band
                set distance [expr {abs($other_column - $column) + 2 * abs($other_band - $band)}]
                if {$distance < $best_distance} {
                    set best $candidate
                    set best_distance $distance
                }
            }
            dict lappend merged $best {*}$loads
        }
        set largest [lindex [lsort -integer -decreasing -index 1 \
            [lmap {region loads} $merged { list $region [llength $loads] }]] 0 0]
        dict for {region loads} $merged {
            set sum_x 0.0
            set sum_y 0.0
            foreach load $loads {
                lassign [pin_centre $load] x y
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
            }
            set x [expr {$sum_x / [llength $loads]}]
            set y [expr {$sum_y / [llength $loads]}]
            if {$region eq $largest} {
                set target $gate
            } else {
                lassign $region column band
                set suffix col$column[expr {$band ? "" : "s"}]
                set target [odb::dbInst_create $block [$gate getMaster] [$gate getName]_$suffix]
                foreach pin {ENA SE CLK} {
                    [$target findITerm $pin] connect [[$gate findITerm $pin] getNet]
                }
                set net [odb::dbNet_create $block [$gclk getName]_$suffix]
                [$target findITerm GCLK] connect $net
                foreach load $loads {
                    $load disconnect
                    $load connect $net
                }
                incr copies
            }
            $target setLocation [dbu $x] [dbu $y]
            $target setPlacementStatus PLACED
        }
    }
    puts [format "Clock trunk: %d clock gate copies over %d columns, channels below %.1f um apart" \
        $copies $columns $macro_top]
}

# Gate copies over the span of the clock's registers, gated ones included
proc clock_trunk::copy_core_clk_gates {clock_name} {
    variable block
    if {$::env(CLOCK_GATE_COLUMNS) < 2} return
    set clock_net [$block findNet $clock_name]
    lassign [sinks $clock_net] gates registers
    set xs {}
    foreach register $registers { lappend xs [lindex $register 1 0] }
    foreach gate $gates {
        foreach point [lindex $gate 2] { lappend xs [lindex $point 0] }
    }
    copy_gates $clock_net [percentile $xs 0.005] [percentile $xs 0.995]
}

# ----------------------------------------------------------------------
# Trees behind the clock gates
# ----------------------------------------------------------------------
# The builder gives every gate's net a root buffer of its own ahead of
# the leaves, a stage that most registers pay (run K2). Each gate is
# sized to CLOCK_GATE_CELL and drives its registers directly when they are
# CLOCK_GATE_DIRECT or fewer, or else leaf buffers of CLOCK_GATE_LEAF_CELL,
# one for every CLOCK_GATE_LEAF_LOADS registers, at the centres of groups
# found by k-means on the clock pins.
# Each round takes the points in the order of their distance to the
# nearest centre and gives each the nearest centre. Groups are left
# uneven: a cap of ceil(n / count) + 1 points moved the builder's root and
# put 15 ps on every register (run K7).
proc clock_trunk::kmeans {points count} {
    set capacity [llength $points]
    set centres {}
    set sorted [lsort -real -index 0 $points]
    for {set i 0} {$i < $count} {incr i} {
        lappend centres [lindex $sorted [expr {int(($i + 0.5) * [llength $sorted] / $count)}]]
    }
    for {set round 0} {$round < 12} {incr round} {
        set order {}
        set index 0
        foreach point $points {
            lassign $point x y
            set distances {}
            set k 0
            foreach centre $centres {
                lassign $centre cx cy
                lappend distances [list $k [expr {abs($x - $cx) + abs($y - $cy)}]]
                incr k
            }
            set distances [lsort -real -index 1 $distances]
            lappend order [list $index [lindex $distances 0 1] $distances]
            incr index
        }
        set groups [lrepeat $count {}]
        foreach entry [lsort -real -index 1 $order] {
            lassign $entry index nearest distances
            foreach choice $distances {
                set k [lindex $choice 0]
                if {[llength [lindex $groups $k]] < $capacity} {
                    lset groups $k [concat [lindex $groups $k] $index]
                    break
                }
            }
        }
        set centres {}
        foreach group $groups {
            set sum_x 0.0
            set sum_y 0.0
            foreach member $group {
                lassign [lindex $points $member] x y
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
            }
            lappend centres [list [expr {$sum_x / max(1, [llength $group])}] [expr {$sum_y / max(1, [llength $group])}]]
        }
    }
    set kept_centres {}
    set kept_groups {}
    foreach centre $centres group $groups {
        if {[llength $group]} {
            lappend kept_centres $centre
            lappend kept_groups $group
        }
    }
    return [list $kept_centres $kept_groups]
}

proc clock_trunk::gate_trees {clock_name} {
    variable block
    set clock_net  [$block findNet $clock_name]
    set gate_cell  [[ord::get_db] findMaster $::env(CLOCK_GATE_CELL)]
    set leaf_loads $::env(CLOCK_GATE_LEAF_LOADS)
    set gates  0
    set leaves 0
    foreach iterm [$clock_net getITerms] {
        set gate [$iterm getInst]
        if {![string match ICG* [[$gate getMaster] getName]]} continue
        $gate swapMaster $gate_cell
        incr gates
        set gclk [[$gate findITerm GCLK] getNet]
        set loads {}
        set points {}
        foreach load [$gclk getITerms] {
            if {![$load isInputSignal] || [[$load getInst] isDoNotTouch]} continue
            lappend loads $load
            lappend points [pin_centre $load]
        }
        if {[llength $loads] <= $::env(CLOCK_GATE_DIRECT)} continue
        set count [expr {int(ceil(double([llength $loads]) / $leaf_loads))}]
        lassign [kmeans $points $count] centres groups
        foreach centre $centres group $groups {
            lassign $centre x y
            set buffer [buffer clkgate_leaf_$leaves $::env(CLOCK_GATE_LEAF_CELL) $x $y $gclk]
            foreach member $group {
                set load [lindex $loads $member]
                $load disconnect
                $load connect [output $buffer]
            }
            incr leaves
        }
    }
    puts "Clock trunk: $gates clock gates as $::env(CLOCK_GATE_CELL), $leaves leaf buffers behind them"
}

# The first tree cell on the clock's port net, moved beside the pin
proc clock_trunk::root_to_pin {clock_name} {
    variable block
    set net   [$block findNet $clock_name]
    set bterm [$block findBTerm $clock_name]
    set box   [[lindex [$bterm getBPins] 0] getBBox]
    set core  [$block getCoreArea]
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set root [$load getInst]
        set x [expr {max([$core xMin] + [dbu 1.0], min([$core xMax] - [dbu 1.0], ([$box xMin] + [$box xMax]) / 2))}]
        set y [expr {max([$core yMin] + [dbu 1.0], min([$core yMax] - [dbu 1.0], ([$box yMin] + [$box yMax]) / 2))}]
        lassign [$root getLocation] old_x old_y
        $root setLocation $x $y
        $root setPlacementStatus PLACED
        puts [format "Clock trunk: root %s moved from %.1f %.1f to %.1f %.1f um" [$root getName] \
            [um $old_x] [um $old_y] [um $x] [um $y]]
    }
}
