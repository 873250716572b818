# ----------------------------------------------------------------------
# floorplan.tcl  Outline, macro row, rows, pins, grid, scan flops
# ----------------------------------------------------------------------
source flow/setup.tcl
check_constraints

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------
# The core holds the synthesised cells and the macros at the starting
# utilisation. The die is 5:2 with the long side north. Its height is a
# whole number of row pairs, which keeps the rails, the sites and the 5:2
# width on the grid together.
set cell_area  0.0
set macro_area 0.0
set macros     {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

set utilisation [expr {$::env(CORE_UTILIZATION) / 100.0}]
set ratio       $::env(DIE_ASPECT_RATIO)
set margin      $::env(CORE_MARGIN)
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} break
}
set site_width  [um [$site getWidth]]
set row_height  [um [$site getHeight]]
set core_needed [expr {($cell_area + $macro_area) / $utilisation}]

set row_pairs 1
while {1} {
    set core_height [expr {2 * $row_pairs * $row_height}]
    set die_height  [expr {$core_height + 2 * $margin}]
    set die_width   [expr {$die_height / $ratio}]
    set core_width  [expr {$die_width - 2 * $margin}]
    if {$core_width * $core_height >= $core_needed} break
    incr row_pairs
}
set core_area [expr {$core_width * $core_height}]

initialize_floorplan -site $::env(PLACE_SITE) \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $::env(MAKE_TRACKS)
set_signal_layers

puts [format "Outline: die %.3f x %.3f um, core %.3f x %.3f um (%.0f um2)" \
    $die_width $die_height $core_width $core_height $core_area]
puts [format "Outline: cells %.0f um2, macros %.0f um2, utilisation %.1f%%" \
    $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]

# ----------------------------------------------------------------------
# Macros by role
# ----------------------------------------------------------------------
# Every memory sits behind a wrapper whose instance name contains "ram".
# Roles come from the wrapper names and the kit cell, never from full
# paths, so that a change of hierarchy does not move a macro silently.
set data    {}
set tags    {}
set ways    {}
set symbols {}
set offset_tag {}
foreach inst $macros {
    set name [$inst getName]
    set cell [[$inst getMaster] getName]
    if {![string match -nocase "*ram*" $name]} {
        error "macro $name ($cell) has no wrapper named *ram*"
    }
    set bank ""
    regexp {bank(\d)} $name -> bank
    switch -glob -- "$cell:$name" {
        fakeram_256x128:*data_ram* {
            # The way is the last index in the name once the bank is taken out
            set way [lindex [regexp -all -inline {\d+} [regsub {bank\d} $name ""]] end]
            dict set data $bank $way $inst
        }
        fakeram_256x64:*tag_ram*   { dict set tags $bank $inst }
        fakeram_256x64:*way_ram*   { lappend ways $inst }
        fakeram7_256x32:*tag_ram*  { lappend offset_tag $inst }
        fakeram7_256x32:*symbol*   { lappend symbols $inst }
        default { error "macro $name ($cell) has no role in the macro row" }
    }
}
proc by_name {insts} {
    set named [lmap inst $insts { list [$inst getName] $inst }]
    return [lmap item [lsort -dictionary -index 0 $named] { lindex $item 1 }]
}
set ways    [by_name $ways]
set symbols [by_name $symbols]
if {[dict size $data] != 2 || [dict size [dict get $data 0]] != 4 || [dict size [dict get $data 1]] != 4
    || [dict size $tags] != 2 || [llength $ways] != 2 || [llength $offset_tag] != 1
    || [llength $symbols] != $::env(LANES)} {
    error "macro roles: expected 8 data, 2 tag, 2 offset way, 1 offset tag and $::env(LANES) symbol macros"
}

# ----------------------------------------------------------------------
# Channels from pin counts
# ----------------------------------------------------------------------
# Every signal pin is on the left edge in M4. A channel must carry each
# pin of the two macros that face it north on a vertical track of its own
# layers, M3 and M5, of which a share is left to the grid and to the
# logic that crosses. M7 stays free for the long routes between the north
# pins and the macro row.
set tech [ord::get_db_tech]
set tracks_per_um 0.0
foreach layer {M3 M5} {
    set tracks_per_um [expr {$tracks_per_um + 1.0 / [um [[$tech findLayer $layer] getPitch]]}]
}
set tracks_per_um [expr {$tracks_per_um * $::env(MACRO_CHANNEL_TRACK_SHARE)}]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y

proc signal_pins {insts} {
    set count 0
    foreach inst $insts {
        foreach mterm [[$inst getMaster] getMTerms] {
            if {[$mterm getSigType] eq "SIGNAL"} { incr count }
        }
    }
    return $count
}
proc snap {value} {
    return [expr {ceil($value / $::site_width - 1e-9) * $::site_width}]
}
proc channel_width {pins} {
    return [snap [expr {$pins / $::tracks_per_um + 2 * $::halo_x}]]
}

# A column is one macro or two of 42 um stacked to the 84 um of the data
# macros. Columns go in pairs that face a shared channel, the west one
# mirrored (pins east) and the east one unrotated (pins west).
proc column {args} {
    set width 0.0
    foreach inst $args { set width [expr {max($width, [um [[$inst getMaster] getWidth]])}] }
    return [dict create insts $args width [snap $width] pins [signal_pins $args]]
}
set stacks [list [column {*}$ways]]
set narrow [concat $symbols $offset_tag]
for {set i 0} {$i < [llength $narrow]} {incr i 2} {
    lappend stacks [column {*}[lrange $narrow $i [expr {$i + 1}]]]
}

set bank0 {}
set bank1 {}
foreach way {0 1 2 3} {
    lappend bank0 [column [dict get $data 0 $way]]
    lappend bank1 [column [dict get $data 1 [expr {3 - $way}]]]
}

# Each group is a list of items: {column orientation} or {gap width kind},
# where a gap is a channel between facing pins, the back-to-back space of
# two pairs, or the space beside a tag copy.
proc pair_up {columns} {
    set items {}
    for {set i 0} {$i + 1 < [llength $columns]} {incr i 2} {
        set west [lindex $columns $i]
        set east [lindex $columns [expr {$i + 1}]]
        if {[llength $items]} { lappend items [list gap [expr {2 * $::halo_x}] back] }
        lappend items [list $west MY]
        lappend items [list gap [channel_width [expr {[dict get $west pins] + [dict get $east pins]}]] channel]
        lappend items [list $east R0]
    }
    if {[llength $columns] % 2} {
        set last [lindex $columns end]
        lappend items [list gap [channel_width [dict get $last pins]] channel]
        lappend items [list $last R0]
    }
    return $items
}
proc group_width {items} {
    set width 0.0
    foreach item $items {
        lassign $item what value
        set width [expr {$width + ($what eq "gap" ? $value : [dict get $what width])}]
    }
    return $width
}

# Bank 0 west, its tag copy facing the middle; bank 1 its mirror image.
set tag0 [column [dict get $tags 0]]
set tag1 [column [dict get $tags 1]]
dict set tag0 tag 1
dict set tag1 tag 1
set back [list gap [expr {2 * $halo_x}] back]
set west_group [concat [pair_up $bank0] [list $back [list $tag0 MY]]]
set east_group [concat [list [list $tag1 R0] $back] [pair_up $bank1]]
set middle     [pair_up $stacks]

# The spare width of the row goes to the two gaps between the tag copies
# and the middle group, which the tag pins face.
set fixed   [expr {[group_width $west_group] + [group_width $east_group] + [group_width $middle]}]
set tag_gap [expr {floor(($core_width - $fixed) / 2 / $site_width) * $site_width}]
set tag_gap_needed [channel_width [dict get $tag0 pins]]
puts [format "Macro row: %.2f um of macros and channels, %.2f um beside each tag copy" $fixed $tag_gap]
if {$tag_gap < $tag_gap_needed} {
    error [format "macro row: the core is %.2f um too narrow" [expr {2 * ($tag_gap_needed - $tag_gap)}]]
}
set row [concat $west_group [list [list gap $tag_gap tag]] $middle [list [list gap $tag_gap tag]] $east_group]

# ----------------------------------------------------------------------
# Macro placement
# ----------------------------------------------------------------------
set core_y0   $margin
set macro_top $core_y0

# The upper macro of a stack has its lowest M4 pins a few tracks above its
# bottom edge, next to the lower macro's M4 obstruction. The gap between
# them keeps the wide-metal spacing of M4 plus its end-of-line keep-out
# clear of those pins, in whole M4 tracks.
set m4_pitch [um [[$tech findLayer M4] getPitch]]
proc stack_gap {inst} {
    set lowest inf
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} continue
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set lowest [expr {min($lowest, [um [$box yMin]])}]
            }
        }
    }
    set needed [expr {$::env(MACRO_STACK_CLEARANCE) - $lowest}]
    return [expr {max(0.0, ceil($needed / $::m4_pitch - 1e-9) * $::m4_pitch)}]
}
set x         $margin
set placed    {}
foreach item $row {
    lassign $item what value kind
    if {$what eq "gap"} {
        lappend placed [list $kind $x [expr {$x + $value}]]
        set x [expr {$x + $value}]
        continue
    }
    set y $core_y0
    foreach inst [dict get $what insts] {
        if {$y > $core_y0} {
            set gap [stack_gap $inst]
            set y [expr {$y + $gap}]
            puts [format "Macro row: %.3f um under %s" $gap [$inst getName]]
        }
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $value -exact
        $inst setPlacementStatus FIRM
        set y [expr {$y + [um [[$inst getMaster] getHeight]]}]
    }
    set macro_top [expr {max($macro_top, $y)}]
    lappend placed [list [expr {[dict exists $what tag] ? "tag_macro" : "macro"}] $x [expr {$x + [dict get $what width]}]]
    set x [expr {$x + [dict get $what width]}]
}
if {$x > $margin + $core_width + 1e-6} {
    error "macro row: runs past the east edge of the core"
}

# ----------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------
# Row pieces too short for a tap are dropped with the cut.
tapcell \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master  $::env(TAP_CELL_NAME) \
    -distance       $::env(TAP_DISTANCE) \
    -halo_width_x   $halo_x \
    -halo_width_y   $halo_y \
    -row_min_width  $::env(ROW_MIN_WIDTH)

# ----------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------
# Channels stay free for the macro pins. Soft blockages keep the placer
# out of them and of their mouths, while repair may still put buffers
# there.
set mouth_top [expr {$macro_top + $::env(MACRO_MOUTH_DEPTH)}]
set keepouts {}
foreach piece $placed {
    lassign $piece kind x0 x1
    if {$kind eq "channel"} {
        create_blockage -region [list [expr {$x0 + $halo_x}] $core_y0 [expr {$x1 - $halo_x}] $mouth_top] -soft
        lappend keepouts [list channel [expr {$x0 + $halo_x}] $core_y0 [expr {$x1 - $halo_x}] $mouth_top]
    }
}

# Rows over and beside the tag copies stay sparse, to leave room for a
# later change in the hit path.
foreach piece $placed {
    lassign $piece kind x0 x1
    if {$kind ne "tag_macro"} continue
    set near [lsearch -index 0 -all $placed tag]
    foreach gap $near {
        lassign [lindex $placed $gap] - gap_x0 gap_x1
        if {abs($gap_x0 - $x1) < 1e-6 || abs($gap_x1 - $x0) < 1e-6} {
            set region [list [expr {min($x0, $gap_x0)}] $core_y0 [expr {max($x1, $gap_x1)}] $macro_top]
            create_blockage -region $region -max_density $::env(MACRO_SPARE_DENSITY)
            lappend keepouts [list spare {*}$region]
        }
    }
}

# ----------------------------------------------------------------------
# Pins, grid and scan flops
# ----------------------------------------------------------------------
source flow/pins.tcl
source flow/power_grid.tcl
source flow/scan.tcl
swap_scan_flops

# ----------------------------------------------------------------------
# Checks and results
# ----------------------------------------------------------------------
# Only the macros, taps and endcaps are placed yet: the macros must lie in
# the core, on the site grid and clear of each other.
set core_box [$block getCoreArea]
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$core_box xMin] || [$box yMin] < [$core_box yMin]
        || [$box xMax] > [$core_box xMax] || [$box yMax] > [$core_box yMax]} {
        error "macro [$inst getName] lies outside the core"
    }
    if {([$box xMin] - [$core_box xMin]) % round($site_width * $dbu)} {
        error "macro [$inst getName] is off the site grid"
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set them [$other getBBox]
        if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax]
            && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
            error "macros [$inst getName] and [$other getName] overlap"
        }
    }
}
check_supplies -floorplanning

# The floorplan check reads the outline, the sizing and the keep-outs from
# this record.
proc numbers {values} {
    return "\[[join [lmap value $values { format %.3f $value }] {, }]\]"
}
set fields [list \
    "\"die\": [numbers [list $die_width $die_height]]" \
    "\"core\": [numbers [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]]" \
    "\"cell_area_um2\": [format %.3f $cell_area]" \
    "\"macro_area_um2\": [format %.3f $macro_area]" \
    "\"core_area_um2\": [format %.3f $core_area]" \
    "\"utilisation_target_pct\": $::env(CORE_UTILIZATION)" \
    "\"macro_top\": [format %.3f $macro_top]" \
    "\"halo\": [numbers [list $halo_x $halo_y]]" \
    "\"keepouts\": \[[join [lmap keepout $keepouts { format {{"kind": "%s", "box": %s}} [lindex $keepout 0] [numbers [lrange $keepout 1 end]] }] {, }]\]"]
set out $::env(STAGE_OUT)
set report [open $out.json w]
puts $report "\{[join $fields ",\n "]\}"
close $report

write_db  $out.odb
write_def $out.def
