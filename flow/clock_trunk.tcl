# ----------------------------------------------------------------------
# clock_trunk.tcl  Clock gate copies, gate trees and trunks
# ----------------------------------------------------------------------
# Sourced by cts.tcl once the memories' clock pins are off the net. The
# built tree uses the gate copies, the trees behind the gates and the
# root beside the pin. The centre-fed trunk with its spine and taps
# (clock_trunk::build) is the structure of runs D1 to D3, kept for
# CLOCK_STRUCTURE = designed. Its cells are clktrunk_*, clkspine_<level>_<i>,
# clktap_<i> and clkgate_tap_<i>, each on a net of its name with clknet_
# in front.

namespace eval clock_trunk {
    variable block [ord::get_db_block]
    variable dbu   [[ord::get_db_block] getDbUnitsPerMicron]
    variable taps  {}
    variable gate_taps {}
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

# ----------------------------------------------------------------------
# Centre-fed trunk, spine and taps
# ----------------------------------------------------------------------
proc clock_trunk::build {clock_name} {
    variable block
    variable taps
    variable gate_taps
    set clock_net [$block findNet $clock_name]
    set levels    $::env(CLOCK_SPINE_LEVELS)
    set columns   [expr {1 << $levels}]

    copy_core_clk_gates $clock_name
    lassign [sinks $clock_net] gates registers

    # Register area: every register clock pin, gated ones included
    set xs {}
    set ys {}
    foreach register $registers {
        lassign [lindex $register 1] x y
        lappend xs $x
        lappend ys $y
    }
    foreach gate $gates {
        foreach point [lindex $gate 2] {
            lassign $point x y
            lappend xs $x
            lappend ys $y
        }
    }
    set x_low  [percentile $xs 0.005]
    set x_high [percentile $xs 0.995]
    set y_row  [percentile $ys 0.5]
    set width  [expr {($x_high - $x_low) / $columns}]
    set x_centre [expr {($x_low + $x_high) / 2}]
    puts [format "Clock trunk: %d registers and %d gates (%d registers behind them), area x %.1f to %.1f um, median y %.1f um" \
        [llength $registers] [llength $gates] [expr {[llength $xs] - [llength $registers]}] $x_low $x_high $y_row]
    puts [format "Clock trunk: %d columns of %.1f um, centre x %.1f um" $columns $width $x_centre]

    # Trunk: root buffer beside the pin, repeaters at equal steps of at most
    # CLOCK_TRUNK_STEP um to the centre. The trunk runs along the pin's y
    # and turns at the centre to the spine's row.
    set bterm [$block findBTerm $clock_name]
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    set pin_x [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
    set pin_y [um [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
    set core [$block getCoreArea]
    set root_x [expr {[um [$core xMin]] + 1.0}]
    set length [expr {abs($x_centre - $root_x) + abs($y_row - $pin_y)}]
    set steps  [expr {max(1, int(ceil($length / $::env(CLOCK_TRUNK_STEP))))}]
    set step   [expr {$length / $steps}]
    puts [format "Clock trunk: pin at %.2f %.2f um, %.1f um to the centre in %d steps of %.1f um" \
        $pin_x $pin_y $length $steps $step]

    set root [buffer clktrunk_root $::env(CLOCK_ROOT_CELL) $root_x $pin_y $clock_net]
    set feed [output $root]
    for {set i 1} {$i < $steps} {incr i} {
        # Along x at the pin's y first, then along y at the centre
        set along [expr {$i * $step}]
        set run_x [expr {abs($x_centre - $root_x)}]
        if {$along <= $run_x} {
            set x [expr {$root_x + $along * ($x_centre > $root_x ? 1 : -1)}]
            set y $pin_y
        } else {
            set x $x_centre
            set y [expr {$pin_y + ($along - $run_x) * ($y_row > $pin_y ? 1 : -1)}]
        }
        set feed [output [buffer clktrunk_$i $::env(CLOCK_TRUNK_CELL) $x $y $feed]]
        puts [format "Clock trunk: repeater %d at %.1f %.1f um" $i $x $y]
    }

    # Spine: level 0 is the centre; level l has 2^l nodes, each in the
    # middle of the columns it serves, and drives two children: the nodes
    # of the next level, or at the last level the taps of two columns.
    set spine_cells $::env(CLOCK_SPINE_CELLS)
    set nodes [list [list $feed $x_low $x_high]]
    for {set level 0} {$level < $levels} {incr level} {
        set cell [lindex $spine_cells [expr {min($level, [llength $spine_cells] - 1)}]]
        set next {}
        set index 0
        foreach node $nodes {
            lassign $node input low high
            set x [expr {($low + $high) / 2}]
            set inst [buffer clkspine_${level}_$index $cell $x $y_row $input]
            lappend next [list [output $inst] $low $x] [list [output $inst] $x $high]
            incr index
        }
        puts [format "Clock trunk: spine level %d, %d x %s, children %.1f um apart" \
            $level [llength $nodes] $cell [expr {($x_high - $x_low) / (1 << $level) / 2}]]
        set nodes $next
    }

    # Taps: per column a register tap at the column's centre on the
    # spine's row, and a gate tap beside it where the column has gates.
    proc column_of {x low width columns} {
        return [expr {max(0, min($columns - 1, int(floor(($x - $low) / $width))))}]
    }
    set column_gates [lrepeat $columns {}]
    foreach gate $gates {
        set column [column_of [lindex $gate 1 0] $x_low $width $columns]
        lset column_gates $column [concat [lindex $column_gates $column] [list [lindex $gate 0]]]
    }
    set taps {}
    set gate_taps {}
    set per_column [lrepeat $columns 0]
    set gates_per_column {}
    set index 0
    foreach node $nodes {
        lassign $node input low high
        set x [expr {($low + $high) / 2}]
        lappend taps [list [buffer clktap_$index $::env(CLOCK_TAP_CELL) $x $y_row $input] $low $high]
        set here [lindex $column_gates $index]
        lappend gates_per_column [llength $here]
        if {[llength $here] && $::env(CLOCK_GATE_TAP_CELL) eq ""} {
            # The gates share the register tap, so that the builder balances
            # them with the registers there.
            foreach iterm $here {
                $iterm disconnect
                $iterm connect [output [lindex $taps end 0]]
            }
        } elseif {[llength $here]} {
            set gate_tap [buffer clkgate_tap_$index $::env(CLOCK_GATE_TAP_CELL) $x $y_row $input]
            lappend gate_taps [list $gate_tap $low $high]
            foreach iterm $here {
                $iterm disconnect
                $iterm connect [output $gate_tap]
            }
        }
        incr index
    }

    # Free registers to their column's tap, by the x of the clock pin; the
    # outer columns take what lies beyond the area's span.
    foreach register $registers {
        lassign $register iterm point
        set column [column_of [lindex $point 0] $x_low $width $columns]
        $iterm disconnect
        $iterm connect [output [lindex $taps $column 0]]
        lset per_column $column [expr {[lindex $per_column $column] + 1}]
    }
    # Trunk and spine nets: double width and spacing from here on, so that
    # the estimates see the wire that the router will lay.
    if {[$block findNonDefaultRule clock_trunk] eq "NULL"} {
        create_ndr -name clock_trunk -width *2 -spacing *2
    }
    foreach inst [cells] {
        set input [[$inst findITerm A] getNet]
        if {[$input getName] ne $clock_name} {
            assign_ndr -ndr clock_trunk -net [$input getName]
        }
    }
    assign_ndr -ndr clock_trunk -net [[output $root] getName]

    puts "Clock trunk: free registers by column: $per_column"
    puts "Clock trunk: clock gates by column: $gates_per_column"
}

# Nets that the tree builder builds on, in two passes: first every clock
# gate's output, then the taps, whose trees are balanced against the
# gates' trees standing behind them.
proc clock_trunk::gate_nets {} {
    variable block
    set nets {}
    foreach inst [$block getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set net [[$inst findITerm GCLK] getNet]
            if {$net ne "NULL"} { lappend nets [$net getName] }
        }
    }
    return $nets
}

proc clock_trunk::tap_nets {} {
    variable taps
    variable gate_taps
    set nets {}
    foreach tap [concat $taps $gate_taps] {
        lappend nets [[output [lindex $tap 0]] getName]
    }
    return $nets
}

# Trunk and spine cells keep their places from here on.
proc clock_trunk::cells {} {
    variable block
    set cells {}
    foreach inst [$block getInsts] {
        if {[regexp {^(clktrunk_|clkspine_|clktap_|clkgate_tap_)} [$inst getName]]} {
            lappend cells $inst
        }
    }
    return $cells
}
