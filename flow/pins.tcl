# ----------------------------------------------------------------------
# pins.tcl  Boundary pins from the generated pin order
# ----------------------------------------------------------------------
# Pins alternate between M5 and M7 along each edge. Both layers run
# north, so the west-edge pins are short shapes on the edge that the
# router reaches by vias.

set pin_length 0.192
set pin_layers $::env(IO_PLACER_V)
set edge_margin $::env(PIN_EDGE_MARGIN)
set die [$block getDieArea]
set die_x1 [um [$die xMax]]
set die_y1 [um [$die yMax]]

# ----------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------
set order [dict create north {} west {}]
set file [open $::env(PIN_ORDER_FILE)]
foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*(#|$)} $line]} continue
    lassign $line edge pin
    dict lappend order $edge $pin
}
close $file

set listed [concat [dict get $order north] [dict get $order west]]
set ports  [lmap bterm [$block getBTerms] { $bterm getName }]
foreach port $ports {
    if {$port ni $listed} { error "pin order: port $port is not listed" }
}
foreach pin $listed {
    if {$pin ni $ports} { error "pin order: $pin is no port of the design" }
}

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------
# Each pin goes on the nearest track of its layer.
proc on_track {layer value} {
    set tracks [[$::block findTrackGrid [[ord::get_db_tech] findLayer $layer]] getGridX]
    set origin [um [lindex $tracks 0]]
    set pitch  [um [expr {[lindex $tracks 1] - [lindex $tracks 0]}]]
    return [expr {$origin + round(($value - $origin) / $pitch) * $pitch}]
}

# North edge, west to east
set pins [dict get $order north]
set step [expr {($die_x1 - 2 * $edge_margin) / ([llength $pins] - 1)}]
set index 0
foreach pin $pins {
    set layer [lindex $pin_layers [expr {$index % 2}]]
    set width [um [[[ord::get_db_tech] findLayer $layer] getWidth]]
    set x [on_track $layer [expr {$edge_margin + $index * $step}]]
    place_pin -pin_name $pin -layer $layer -location [list $x [expr {$die_y1 - $pin_length / 2}]] \
        -pin_size [list $width $pin_length]
    incr index
}

# West edge, north to south, above the macro row. A pin of minimum width
# on the first track lets the router's via enclosure stick out past the
# die edge, so each pin is five minimum widths wide (a width that both
# layers' width tables allow) and centred on the second track, which puts
# its west side on the edge.
set pins [dict get $order west]
set y_top    [expr {$die_y1 - $edge_margin}]
set y_bottom [expr {$macro_top + $edge_margin}]
set step [expr {($y_top - $y_bottom) / ([llength $pins] - 1)}]
set index 0
foreach pin $pins {
    set layer [lindex $pin_layers [expr {$index % 2}]]
    set width [expr {5 * [um [[[ord::get_db_tech] findLayer $layer] getWidth]]}]
    set x [on_track $layer [expr {$width / 2}]]
    if {abs($x - $width / 2) > 1e-6} {
        error "west pin $pin on $layer: no track at half its width from the edge"
    }
    set y [expr {round(($y_top - $index * $step) * 1000) / 1000.0}]
    place_pin -pin_name $pin -layer $layer -location [list $x $y] -pin_size [list $width $pin_length]
    incr index
}
