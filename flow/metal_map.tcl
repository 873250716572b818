# ----------------------------------------------------------------------
# metal_map.tcl  Patch connected onto mapped spare cells
# ----------------------------------------------------------------------
# No cell is added, moved, resized or removed: each cell and register of
# the patch is a spare that the map names, and only pins change nets. The
# result is proved against the RTL before any wire is drawn.
source flow/setup.tcl
source flow/scan.tcl

set block [ord::get_db_block]
set out   $::env(STAGE_OUT)

proc database_name {name} {
    string map {[ \\[ ] \\]} $name
}

proc strip {value} {
    string trim $value "{}"
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst [database_name $name]]
    if {$inst eq "NULL"} {
        set inst [[ord::get_db_block] findInst $name]
    }
    if {$inst eq "NULL"} { error "metal: no instance $name in the database" }
    return $inst
}

proc find_iterm {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "metal: no pin $pin on [$inst getName]" }
    return $iterm
}

# ----------------------------------------------------------------------
# Map and patch
# ----------------------------------------------------------------------
set spare_of {}
set kept_ties {}
set stream [open $::env(METAL_MAP)]
while {[gets $stream line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    switch -- [lindex $line 0] {
        map      { dict set spare_of [strip [lindex $line 1]] [lindex $line 2] }
        keep_tie { dict set kept_ties [list [lindex $line 1] [lindex $line 2]] 1 }
        default  { error "metal: cannot read the map line '$line'" }
    }
}
close $stream

set cells {}
set registers {}
set pins {}
set boundaries {}
set endpoints {}
set clock_groups {}
set clock_peers {}
set stream [open $::env(METAL_CONES)]
while {[gets $stream line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    set fields [lrange $line 1 end]
    switch -- [lindex $line 0] {
        summary          { puts "Metal patch: $fields" }
        register_added   { dict set registers [lindex $fields 0] [lindex $fields 1] }
        register_changed { }
        cell             { dict set cells [lindex $fields 0] [lindex $fields 1] }
        connect          { lappend pins $fields }
        boundary         { dict set boundaries [lindex $fields 0] [lrange $fields 1 end] }
        endpoint         { lappend endpoints $fields }
        clock            { dict set clock_groups [lindex $fields 0] [lrange $fields 2 end] }
        clock_peers      { dict set clock_peers [lindex $fields 0] [lrange $fields 1 end] }
        default          { error "metal: cannot read the line '$line'" }
    }
}
close $stream

# ----------------------------------------------------------------------
# Spares taken
# ----------------------------------------------------------------------
# A spare must be free and of the patch cell's kind, and a spare flop of
# the clock domain that the register's peers have.
proc spare_tie {inst} {
    regexp {^spare_([0-9]+)_} [$inst getName] - cluster
    return [[ord::get_db_block] findNet spare_low_$cluster]
}

proc is_flop_pin {inst iterm} {
    expr {[string match SDFH* [[$inst getMaster] getName]]
          && [[$iterm getMTerm] getName] in {CLK SE SI QN}}
}

set touched {}
proc touch {net} {
    if {$net ne "NULL" && $net ne ""} {
        dict set ::touched [$net getName] 1
    }
}

set taken {}
dict for {item spare} $spare_of {
    set inst [find_inst $spare]
    set wanted [expr {[dict exists $cells $item] ? [dict get $cells $item] : $::env(SCAN_TWIN_CELL)}]
    if {![dict exists $cells $item] && ![dict exists $registers $item]} {
        error "metal: the map names $item, which the patch does not hold"
    }
    # A spare of the same function at another drive or threshold serves
    set pattern {^([A-Z0-9]+?)(x[0-9]+p?[0-9]*f?|xp[0-9]+)_ASAP7_75t_(L|SL|R)$}
    set master [[$inst getMaster] getName]
    if {$master ne $wanted && !([regexp $pattern $master - function] && [regexp $pattern $wanted - wanted_function]
                                && $function eq $wanted_function)} {
        error "metal: $item is a $wanted and its spare $spare a $master"
    }
    if {[dict exists $taken $spare]} { error "metal: spare $spare is mapped twice" }
    dict set taken $spare $item
    $inst setDoNotTouch 0
    set tie [spare_tie $inst]
    foreach iterm [$inst getITerms] {
        if {[$iterm isSpecial] || [is_flop_pin $inst $iterm]} continue
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL"} { error "metal: spare $spare drives [$net getName]" }
        if {[$iterm isInputSignal] && $net ne $tie} { error "metal: spare $spare is not free" }
    }
    if {[dict exists $registers $item]} {
        lassign [dict get $clock_groups $item] kind group
        set peer [find_inst [strip [lindex [dict get $clock_peers $group] 0]]]
        set peer_clock [expr {[[$peer getMaster] isBlock] ? "" : [scan_clock $peer]}]
        if {$peer_clock eq ""} {
            set peer_net [[$peer findITerm clk] getNet]
            set peer_clock [lindex [scan_source $peer_net] 1]
        }
        if {[scan_clock $inst] ne $peer_clock} {
            error "metal: register $item takes spare $spare of [scan_clock $inst], its peers are on $peer_clock"
        }
    }
}
foreach item [dict keys $cells] {
    if {![dict exists $spare_of $item]} { error "metal: patch cell $item has no spare in the map" }
}
foreach item [dict keys $registers] {
    if {![dict exists $spare_of $item]} { error "metal: register $item has no spare in the map" }
}

proc item_inst {name} {
    if {[dict exists $::spare_of $name]} {
        return [find_inst [dict get $::spare_of $name]]
    }
    return [find_inst $name]
}

# ----------------------------------------------------------------------
# Nets
# ----------------------------------------------------------------------
set nets {}
proc boundary_net {id} {
    set block [ord::get_db_block]
    set edge [dict get $::boundaries $id]
    switch -- [lindex $edge 0] {
        register - macro - cell {
            set iterm [find_iterm [item_inst [strip [lindex $edge 1]]] [strip [lindex $edge 2]]]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block metal_$id]
                $iterm connect $net
            }
            return $net
        }
        port {
            return [[$block findBTerm [strip [lindex $edge 1]]] getNet]
        }
    }
    error "metal: boundary $id is '$edge'"
}

proc patch_net {id} {
    if {![dict exists $::nets $id]} {
        if {[dict exists $::boundaries $id]} {
            dict set ::nets $id [boundary_net $id]
        } else {
            dict set ::nets $id [odb::dbNet_create [ord::get_db_block] metal_$id]
        }
    }
    return [dict get $::nets $id]
}

# A constant 0 is the tie of the spare's own cluster
proc connect_pin {inst iterm id} {
    if {[dict exists $::boundaries $id] && [lindex [dict get $::boundaries $id] 0] eq "const"} {
        if {[lindex [dict get $::boundaries $id] 1] != 0 || ![string match spare_* [$inst getName]]} {
            error "metal: [$inst getName]/[[$iterm getMTerm] getName] needs constant [lindex [dict get $::boundaries $id] 1], which no mapped tie gives"
        }
        set net [spare_tie $inst]
    } else {
        set net [patch_net $id]
    }
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    touch $net
}

set rewired 0
foreach entry $pins {
    lassign $entry name pin id
    set name [strip $name]
    set pin [strip $pin]
    if {[dict exists $kept_ties [list $name $pin]]} {
        puts "Planted fault: [dict get $spare_of $name]/$pin of $name stays on its tie"
        continue
    }
    set inst [item_inst $name]
    connect_pin $inst [find_iterm $inst $pin] $id
}

# Endpoints: frozen pins onto patch nets, and the D pins of the registers.
# An output port is reached through its port buffer.
foreach entry $endpoints {
    if {[lindex $entry 0] eq "inst"} {
        lassign $entry kind name pin id
        set inst [item_inst [strip $name]]
        set iterm [find_iterm $inst [strip $pin]]
    } else {
        lassign $entry kind name id
        set driver [[[$block findBTerm [strip $name]] getNet] getFirstOutput]
        set inst [$driver getInst]
        set iterm [$inst findITerm A]
    }
    connect_pin $inst $iterm $id
    incr rewired
}

# Spare inputs that the patch leaves unused stay on their tie
foreach spare [dict keys $taken] {
    set inst [find_inst $spare]
    foreach iterm [$inst getITerms] {
        if {[$iterm isSpecial] || ![$iterm isInputSignal]} continue
        if {[$iterm getNet] eq "NULL"} {
            $iterm connect [spare_tie $inst]
        }
    }
}

# Nets left with no load or no driver
set dropped 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set loads 0
    set drivers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
        if {[$iterm isOutputSignal]} { incr drivers }
    }
    if {[llength [$net getBTerms]]} continue
    if {$loads == 0 && $drivers <= 1 && ![string match spare_low_* $name]} {
        if {$drivers == 1} {
            set driver [[$net getFirstOutput] getInst]
            if {![string match spare_* [$driver getName]]} {
                puts "Metal: net $name of [$driver getName] keeps no load"
                continue
            }
        }
        dict unset touched $name
        odb::dbNet_destroy $net
        incr dropped
    } elseif {$drivers == 0} {
        error "metal: net $name has loads and no driver"
    }
}

set clock_touched [lmap name [dict keys $touched] {
    set net [$block findNet $name]
    expr {$net ne "NULL" && [$net getSigType] eq "CLOCK" ? $name : [continue]}
}]
if {[llength $clock_touched]} {
    error "metal: the change touches the clock nets [join $clock_touched {, }]"
}

set report [open ${out}_touched.txt w]
foreach name [lsort [dict keys $touched]] {
    puts $report $name
}
close $report
puts "Metal map: [dict size $taken] spares taken ([dict size $cells] cells, [dict size $registers] registers), $rewired endpoint pins rewired, [dict size $touched] nets changed, $dropped nets dropped"

write_db      $out.odb
write_def     $out.def
write_verilog $out.v
