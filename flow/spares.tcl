# ----------------------------------------------------------------------
# spares.tcl  Spare cells on a grid over the logic rows
# ----------------------------------------------------------------------
# Every spare input is tied low and outputs stay open. The spare flops
# hang on the nearest leaf of their clock's tree and join the chains.

# ----------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------
proc spare_plan {file} {
    set rows {}
    set stream [open $file]
    while {[gets $stream line] >= 0} {
        set line [string trim [regsub {#.*} $line ""]]
        if {$line eq ""} continue
        lassign $line master count domain place
        lappend rows [list $master $count $domain $place]
    }
    close $stream
    return $rows
}

# Boxes of the regions where changes land: the middle half of the named
# registers in x and y, widened by half a dense pitch
proc spare_hot_boxes {regions pitch} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set boxes {}
    foreach region $regions {
        lassign [split $region :] name patterns
        set xs {}
        set ys {}
        foreach inst [$block getInsts] {
            set inst_name [$inst getName]
            foreach pattern [split $patterns ,] {
                if {[string match $pattern $inst_name]} {
                    lassign [$inst getLocation] x y
                    lappend xs [expr {$x / double($dbu)}]
                    lappend ys [expr {$y / double($dbu)}]
                    break
                }
            }
        }
        if {[llength $xs] < 4} { error "spares: region $name matches [llength $xs] cells" }
        set xs [lsort -real $xs]
        set ys [lsort -real $ys]
        set low  [expr {int(0.25 * [llength $xs])}]
        set high [expr {int(0.75 * [llength $xs])}]
        lappend boxes [list $name \
            [expr {[lindex $xs $low] - $pitch}] [expr {[lindex $ys $low] - $pitch}] \
            [expr {[lindex $xs $high] + $pitch}] [expr {[lindex $ys $high] + $pitch}]]
    }
    return $boxes
}

proc spare_inside {x y box} {
    lassign $box x0 y0 x1 y1
    return [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
}

# ----------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------
# Points of the base grid, and of a grid twice as dense in x and y inside
# the hot boxes. A point must leave room for a cluster clear of the macros
# with their halos, the channels between facing macro pins and the sparse
# rows held beside the tag copies.
proc spare_points {floorplan_json pitch_x pitch_y hot_boxes reach} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set core  [$block getCoreArea]
    set cx0 [expr {[$core xMin] / double($dbu)}]
    set cy0 [expr {[$core yMin] / double($dbu)}]
    set cx1 [expr {[$core xMax] / double($dbu)}]
    set cy1 [expr {[$core yMax] / double($dbu)}]

    set keepouts {}
    set stream [open $floorplan_json]
    set text [read $stream]
    close $stream
    foreach {- box} [regexp -all -inline {"box": \[([^\]]*)\]} $text] {
        lappend keepouts [split [string map {" " ""} $box] ,]
    }
    regexp {"halo": \[([0-9.]+), ([0-9.]+)\]} $text - halo_x halo_y
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend keepouts [list [expr {[$box xMin] / double($dbu) - $halo_x}] [expr {[$box yMin] / double($dbu) - $halo_y}] \
            [expr {[$box xMax] / double($dbu) + $halo_x}] [expr {[$box yMax] / double($dbu) + $halo_y}]]
    }

    set points {}
    foreach scale {1 2} {
        set step_x [expr {$pitch_x / $scale}]
        set step_y [expr {$pitch_y / $scale}]
        for {set y [expr {$cy0 + $step_y / 2}]} {$y < $cy1 - 1.0} {set y [expr {$y + $step_y}]} {
            for {set x [expr {$cx0 + $step_x / 2}]} {$x < $cx1 - $reach} {set x [expr {$x + $step_x}]} {
                set hot ""
                foreach box $hot_boxes {
                    if {[spare_inside $x $y [lrange $box 1 end]]} { set hot [lindex $box 0]; break }
                }
                if {($scale == 2) != ($hot ne "")} continue
                set clear 1
                foreach box $keepouts {
                    lassign $box x0 y0 x1 y1
                    if {$x + $reach > $x0 && $x < $x1 && $y + 1.0 > $y0 && $y - 1.0 < $y1} { set clear 0; break }
                }
                if {$clear} { lappend points [list $x $y $hot] }
            }
        }
    }

    # Logic farther than a pitch from every point, such as the columns
    # beside the macros, gets a point of its own where a cluster fits
    set cells {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE" || [string match spare_* [$inst getName]]} continue
        lassign [$inst getLocation] x y
        lappend cells [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
    set added 0
    foreach cell [lsort -real -index 0 $cells] {
        lassign $cell x y
        set near 0
        foreach point $points {
            if {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y) <= $pitch_x} { set near 1; break }
        }
        if {$near} continue
        set clear [expr {$x + $reach < $cx1 && $y + 1.0 < $cy1}]
        foreach box $keepouts {
            lassign $box x0 y0 x1 y1
            if {$x + $reach > $x0 && $x < $x1 && $y + 1.0 > $y0 && $y - 1.0 < $y1} { set clear 0; break }
        }
        if {$clear} {
            lappend points [list $x $y ""]
            incr added
        }
    }
    puts "Spares: $added grid points added where logic lies beyond a pitch of every point"
    return $points
}

# ----------------------------------------------------------------------
# Insertion
# ----------------------------------------------------------------------
# Each plan row is spread evenly over the points in serpentine order,
# starting at a different offset for each row. Ring-domain flops go to
# the points of the ring's box only.
proc insert_spare_cells {plan_file floorplan_json leaves} {
    set block [ord::get_db_block]
    set db    [ord::get_db]
    set dbu   [$block getDbUnitsPerMicron]
    lassign $::env(SPARE_PITCH) pitch_x pitch_y
    set reach $::env(SPARE_CLUSTER_WIDTH)
    set hot_boxes [spare_hot_boxes $::env(SPARE_HOT_REGIONS) [expr {$pitch_x / 4.0}]]
    set points [spare_points $floorplan_json $pitch_x $pitch_y $hot_boxes $reach]

    set keyed {}
    foreach point $points {
        lassign $point x y
        set band [expr {int($y / ($pitch_y / 2.0))}]
        lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $point]
    }
    set points [lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $item 2 }]
    set ring_points [lsearch -all -inline -index 2 $points ring]
    if {![llength $ring_points]} { error "spares: no grid point in the ring's box" }

    # Delay cells and buffers go beside the spare flops of a domain, so
    # that a short path into a used flop can be lengthened in metal
    set members [dict create]
    set flop_points [dict create]
    set offset 0
    foreach row [spare_plan $plan_file] {
        lassign $row master count domain place
        if {[$db findMaster $master] eq "NULL"} { error "spares: no cell $master" }
        if {[string match beside:* $place]} {
            set key [string range $place 7 end]
            if {![dict exists $flop_points $key]} { error "spares: $master beside $key, which has no flops yet" }
            set pool [dict get $flop_points $key]
        } elseif {[string match at:* $place]} {
            set pool [spare_at_points [string range $place 3 end]]
        } else {
            set pool [expr {$domain eq "ring_clk" ? $ring_points : $points}]
        }
        set size [llength $pool]
        set taken {}
        for {set index 0} {$index < $count} {incr index} {
            set slot [expr {(int(($index + 0.5) * $size / double($count)) + $offset) % $size}]
            dict lappend members [lindex $pool $slot] [list $master $domain]
            lappend taken [lindex $pool $slot]
        }
        if {$domain ne "-" && ![string match at:* $place]} { dict set flop_points $domain $taken }
        incr offset 7
    }

    # One tie cell for each cluster, then its cells, each on the free
    # sites nearest the point
    set tie_master [$db findMaster [lindex $::env(TIELO_CELL_AND_PORT) 0]]
    set tie_pin    [lindex $::env(TIELO_CELL_AND_PORT) 1]
    spare_free_sites $floorplan_json
    set count 0
    set cluster 0
    set spares {}
    dict for {point cells} $members {
        lassign $point x y
        set x [expr {round($x * $dbu)}]
        set y [expr {round($y * $dbu)}]
        set tie [odb::dbInst_create $block $tie_master "spare_tie_$cluster"]
        set tie_net [odb::dbNet_create $block "spare_low_$cluster"]
        [$tie findITerm $tie_pin] connect $tie_net
        spare_put $tie $x $y
        lappend spares $tie
        set member 0
        foreach cell $cells {
            lassign $cell master domain
            set inst [odb::dbInst_create $block [$db findMaster $master] "spare_${cluster}_$member"]
            foreach iterm [$inst getITerms] {
                if {[$iterm isSpecial] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
                if {[$iterm getIoType] ne "INPUT"} continue
                switch -- [[$iterm getMTerm] getName] {
                    CLK { $iterm connect [spare_leaf $leaves $domain $x $y] }
                    SE  { }
                    SI  { }
                    default { $iterm connect $tie_net }
                }
            }
            if {$domain ne "-"} {
                [$inst findITerm QN] connect [odb::dbNet_create $block "spare_${cluster}_${member}_qn"]
            }
            spare_put $inst $x $y
            lappend spares $inst
            incr member
            incr count
        }
        incr cluster
    }
    global_connect
    puts [format "Spares: %d cells in %d clusters (%d grid points, %d in hot boxes), farthest %.1f um from its point" \
        $count $cluster [llength $points] [llength [lsearch -all -index 2 -not $points ""]] \
        [expr {$::spare_farthest / double($dbu)}]]
    foreach box $hot_boxes {
        puts [format "Spares: hot box %s %.1f %.1f %.1f %.1f" {*}$box]
    }
    return $spares
}

# The point of a place named in SPARE_AT_NETS (name:net,net,...), where
# the stronger spares of the plan's at: rows go: one cluster at the centre
# of the nets' drivers, so that the wires between the change's gates stay
# short (four clusters, one at each driver, left 30 um and more between
# gates of one path on ML9)
proc spare_at_points {name} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    foreach item $::env(SPARE_AT_NETS) {
        lassign [split $item :] place nets
        if {$place ne $name} continue
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach net_name [split $nets ,] {
            set net [$block findNet $net_name]
            if {$net eq "NULL"} { error "spares: no net $net_name at $name" }
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
            }
            if {$driver eq ""} { error "spares: net $net_name at $name has no driving cell" }
            lassign [$driver getLocation] x y
            set sum_x [expr {$sum_x + $x / double($dbu)}]
            set sum_y [expr {$sum_y + $y / double($dbu)}]
            incr count
        }
        puts [format "Spares: place %s at %.1f %.1f, the centre of %d drivers" $name \
            [expr {$sum_x / $count}] [expr {$sum_y / $count}] $count]
        return [list [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $name]]
    }
    error "spares: no place $name in SPARE_AT_NETS"
}

# The leaf net of a clock nearest a point
proc spare_leaf {leaves root x y} {
    if {![dict exists $leaves $root]} { error "spares: $root has no leaves" }
    set best_distance inf
    foreach leaf [dict get $leaves $root] {
        lassign $leaf inst leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best_distance} {
            set nearest $inst
            set best_distance $distance
        }
    }
    return [[$nearest findITerm Y] getNet]
}

# ----------------------------------------------------------------------
# Free sites
# ----------------------------------------------------------------------
# The rows' taken spans, from every placed cell and the keep-outs. The
# spares go on free sites alone, so that no placed cell moves.
proc spare_free_sites {floorplan_json} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set ::spare_rows {}
    set ::spare_taken {}
    set ::spare_farthest 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        lappend ::spare_rows [list [$box yMin] [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
    }
    set ::spare_rows [lsort -integer -index 0 $::spare_rows]
    set spans {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} continue
        set box [$inst getBBox]
        dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
        if {[[$inst getMaster] isBlock]} {
            foreach row $::spare_rows {
                if {[lindex $row 0] >= [$box yMin] && [lindex $row 0] < [$box yMax]} {
                    dict lappend spans [lindex $row 0] [list [$box xMin] [$box xMax]]
                }
            }
        }
    }
    set stream [open $floorplan_json]
    set text [read $stream]
    close $stream
    foreach {- box} [regexp -all -inline {"box": \[([^\]]*)\]} $text] {
        lassign [split [string map {" " ""} $box] ,] x0 y0 x1 y1
        foreach row $::spare_rows {
            set row_y [lindex $row 0]
            if {$row_y + 1 > round($y0 * $dbu) && $row_y < round($y1 * $dbu)} {
                dict lappend spans $row_y [list [expr {round($x0 * $dbu)}] [expr {round($x1 * $dbu)}]]
            }
        }
    }
    dict for {y list} $spans {
        dict set ::spare_taken $y [lsort -integer -index 0 $list]
    }
}

# Puts a cell on the free sites nearest x y, rows nearest first
proc spare_put {inst x y} {
    set width [[$inst getMaster] getWidth]
    set best ""
    set best_cost inf
    set rows [lsort -integer -index 1 [lmap row $::spare_rows { list $row [expr {abs([lindex $row 0] - $y)}] }]]
    foreach item $rows {
        lassign $item row row_cost
        if {$row_cost >= $best_cost} break
        lassign $row row_y row_x0 row_x1 site orient
        set taken [expr {[dict exists $::spare_taken $row_y] ? [dict get $::spare_taken $row_y] : {}}]
        set gap_start $row_x0
        foreach span [lsort -integer -index 0 [concat $taken [list [list $row_x1 $row_x1]]]] {
            lassign $span span_x0 span_x1
            set low  [expr {$row_x0 + (($gap_start - $row_x0 + $site - 1) / $site) * $site}]
            set high [expr {min($span_x0, $row_x1) - $width}]
            if {$high >= $low} {
                set want [expr {$row_x0 + round(double($x - $row_x0) / $site) * $site}]
                set place [expr {min(max($want, $low), $row_x0 + (($high - $row_x0) / $site) * $site)}]
                if {$place >= $low} {
                    set cost [expr {abs($place - $x) + $row_cost}]
                    if {$cost < $best_cost} {
                        set best_cost $cost
                        set best [list $place $row_y $orient]
                    }
                }
            }
            set gap_start [expr {max($gap_start, $span_x1)}]
        }
    }
    if {$best eq ""} { error "spares: no free site for [$inst getName]" }
    lassign $best place row_y orient
    $inst setOrient $orient
    $inst setLocation $place $row_y
    $inst setPlacementStatus FIRM
    set taken [expr {[dict exists $::spare_taken $row_y] ? [dict get $::spare_taken $row_y] : {}}]
    lappend taken [list $place [expr {$place + $width}]]
    dict set ::spare_taken $row_y [lsort -integer -index 0 $taken]
    set ::spare_farthest [expr {max($::spare_farthest, $best_cost)}]
}

# Gates and ties are held against repair, while the flops stay open to
# the scan stitching and the clock tree.
proc hold_spares {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match spare_* [$inst getName]]} continue
        if {[[$inst getMaster] getName] ne $::env(SCAN_TWIN_CELL)} {
            $inst setDoNotTouch 1
        }
    }
}

# ----------------------------------------------------------------------
# Spare flops into the chains
# ----------------------------------------------------------------------
# The chain loads of a net: scan inputs, the lockup latch and the
# scan_out gates, found through hop buffers
proc spare_chain_loads {net} {
    set found {}
    set nets [list $net]
    for {set depth 0} {$depth < 12 && [llength $nets]} {incr depth} {
        set next {}
        foreach current $nets {
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set pin  [[$iterm getMTerm] getName]
                set name [$inst getName]
                if {($pin eq "SI" && [[$inst getMaster] getName] eq $::env(SCAN_TWIN_CELL))
                        || [string match scan_lockup_* $name] || [string match scan_out_gate_* $name]} {
                    lappend found $inst
                } elseif {$pin eq "A" && [regexp {^(BUF|HB|INV|CKINV|CKBUF)} [[$inst getMaster] getName]]} {
                    lappend next [[$inst findITerm Y] getNet]
                }
            }
        }
        set nets $next
    }
    return $found
}

# Each spare flop goes into the order of the chains beside its nearest
# flop of the same domain, and the chains are cut again into equal
# lengths, as the stitching by location cut them. Only the links whose
# ends change are made again, each on the hop net that its new source
# drove before, so that the buffers that repair put on the hops stay.
proc stitch_spare_flops {} {
    set block  [ord::get_db_block]
    set chains $::env(SCAN_CHAINS)
    set core {}
    set ring {}
    set latch ""
    set pred {}
    set in_net {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set previous "head$chain"
        set after_latch 0
        while {1} {
            set loads [spare_chain_loads $net]
            if {[llength $loads] != 1} {
                error "spares: chain $chain forks or stops at [$net getName] ([llength $loads] chain loads)"
            }
            set inst [lindex $loads 0]
            set name [$inst getName]
            set pin [expr {[string match scan_out_gate_* $name] ? "A" : [string match scan_lockup_* $name] ? "D" : "SI"}]
            dict set pred $inst $previous
            dict set in_net $inst [[$inst findITerm $pin] getNet]
            if {$previous eq "head$chain"} { dict set in_net head$chain [[$inst findITerm $pin] getNet] }
            set previous $inst
            if {$pin eq "A"} break
            if {$pin eq "D"} {
                set latch $inst
                set after_latch 1
                set net [[$inst findITerm Q] getNet]
                continue
            }
            if {$after_latch} { lappend ring $inst } else { lappend core $inst }
            set net [[$inst findITerm QN] getNet]
        }
    }
    if {$latch eq ""} { error "spares: no lockup latch on the chains" }
    set successor {}
    dict for {inst previous} $pred {
        dict set successor $previous $inst
    }

    set domain {}
    foreach inst $core { dict set domain $inst core_clk }
    foreach inst $ring { dict set domain $inst ring_clk }
    set spares {}
    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]] && [[$inst getMaster] getName] eq $::env(SCAN_TWIN_CELL)} {
            dict set domain $inst [scan_clock $inst]
            lappend spares $inst
        }
    }
    foreach spare $spares {
        lassign [$spare getLocation] x y
        set order [expr {[dict get $domain $spare] eq "ring_clk" ? $ring : $core}]
        set best 0
        set best_distance inf
        set index 0
        foreach inst $order {
            lassign [$inst getLocation] fx fy
            set distance [expr {abs($fx - $x) + abs($fy - $y)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best $index
            }
            incr index
        }
        set order [linsert $order [expr {$best + 1}] $spare]
        if {[dict get $domain $spare] eq "ring_clk"} { set ring $order } else { set core $order }

        # Scan enable from the nearest flop's own enable net, so that the
        # port's net keeps the loads that it had
        [$spare findITerm SE] connect [[[lindex $order $best] findITerm SE] getNet]
    }
    set first_stage {}
    foreach inst [concat $core $ring] {
        if {[scan_crossing_receiver $inst $domain]} {
            dict set first_stage $inst 1
        }
    }

    # The new links, chain by chain
    set total  [expr {[llength $core] + [llength $ring]}]
    set length [expr {$total / $chains}]
    set extra  [expr {$total % $chains}]
    set start  0
    set lengths {}
    set links {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set size [expr {$length + ($chain < $extra)}]
        set last [expr {$chain == $chains - 1}]
        set core_size [expr {$last ? $size - [llength $ring] : $size}]
        set members [scan_settle_end [lrange $core $start [expr {$start + $core_size - 1}]] $first_stage]
        incr start $core_size
        set sequence $members
        if {$last} {
            set ring [scan_settle_end $ring $first_stage]
            set sequence [concat $members [list $latch] $ring]
            set members [concat $members $ring]
        }
        if {[dict exists $first_stage [lindex $members end]]} {
            error "spares: chain $chain can only end on a synchroniser's first stage"
        }
        lappend sequence [$block findInst "scan_out_gate_$chain"]
        set previous "head$chain"
        foreach inst $sequence {
            dict set links $inst $previous
            set previous $inst
        }
        lappend lengths [llength $members]
    }

    # Inputs whose source changes come off their hop nets first
    set changed {}
    dict for {inst source} $links {
        if {[dict exists $pred $inst] && [dict get $pred $inst] eq $source} continue
        dict set changed $inst $source
        $inst setDoNotTouch 0
        [spare_in_pin $inst] disconnect
    }
    set released {}
    dict for {inst source} $changed {
        if {[dict exists $successor $source] && [dict get $in_net [dict get $successor $source]] ne "NULL"} {
            set net [dict get $in_net [dict get $successor $source]]
        } elseif {[string match head* $source]} {
            set net [dict get $in_net $source]
        } elseif {$source eq $latch} {
            set net [[$latch findITerm Q] getNet]
        } else {
            set net [[$source findITerm QN] getNet]
        }
        [spare_in_pin $inst] connect $net
    }
    if {[dict exists $changed $latch]} {
        [$latch findITerm CLK] disconnect
        [$latch findITerm CLK] connect [[[dict get $links $latch] findITerm CLK] getNet]
    }
    foreach inst [dict keys $pred] {
        if {[dict exists $pred $inst] && ![dict exists $links $inst]} { error "spares: [$inst getName] fell off the chains" }
    }
    foreach inst [dict keys $changed] {
        if {[string match scan_* [$inst getName]]} { $inst setDoNotTouch 1 }
    }

    # Hop nets that lost every load go, with their buffers
    dict for {inst net} $in_net {
        if {$net ne "NULL" && [$block findNet [$net getName]] ne "NULL"} { spare_prune $net }
    }
    global_connect
    puts "Spares: [llength $spares] spare flops in the chains, [dict size $changed] links made again, now [join $lengths {, }] flops"
    return $lengths
}

proc spare_in_pin {inst} {
    set name [$inst getName]
    $inst findITerm [expr {[string match scan_out_gate_* $name] ? "A" : [string match scan_lockup_* $name] ? "D" : "SI"}]
}

# A hop net that nothing reads goes, with the buffers that only drove it
proc spare_prune {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
    }
    if {[llength [$net getBTerms]]} return
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        odb::dbNet_destroy $net
        return
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB|INV|CKINV|CKBUF)} [[$inst getMaster] getName]]} return
    set input [[$inst findITerm A] getNet]
    odb::dbNet_destroy $net
    odb::dbInst_destroy $inst
    if {$input ne "NULL"} { spare_prune $input }
}
