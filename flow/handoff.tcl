# ----------------------------------------------------------------------
# handoff.tcl  Hand-off views of a final layout
# ----------------------------------------------------------------------
# Each corner gets a session of its own (HANDOFF_STEP corner), because
# with several corners loaded the fast timing view takes the slow clock to
# output and hides hold.

source flow/setup.tcl

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set design $::env(DESIGN_NAME)
set views  $::env(HANDOFF_DIR)
set step   $::env(HANDOFF_STEP)
set corner $::env(CORNER)

proc um {value} {
    format %.3f [expr {double($value) / $::dbu}]
}

# The port budgets count from the tree's mean arrival once it is built.
proc read_constraints_with_tree {} {
    set ::clock_tree_built 1
    foreach mode $::env(SDC_MODES) {
        with_output_to_variable sdc_messages {
            read_sdc -mode $mode $::env(SDC_DIR)/$mode.sdc
        }
        puts $sdc_messages
        if {[regexp -line {^\[?(WARNING|ERROR)(?! STA-1556)} $sdc_messages]} {
            error "$::env(SDC_DIR)/$mode.sdc: the timer warned while reading it again"
        }
        set_mode $mode
        set_propagated_clock [all_clocks]
    }
    set_mode [lindex $::env(SDC_MODES) 0]
}

proc report_view_timing {} {
    foreach mode $::env(SDC_MODES) {
        puts [format "Hand-off timing %s %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" \
            $mode $::corner \
            [worst_slack -max -scene $mode] [total_negative_slack -max -scene $mode] \
            [worst_slack -min -scene $mode] [total_negative_slack -min -scene $mode]]
    }
}

# ----------------------------------------------------------------------
# Parasitics and timing models of one corner
# ----------------------------------------------------------------------
if {$step eq "corner"} {
    set spef $views/${design}_${corner}.spef
    define_process_corner -ext_model_index $::env(HANDOFF_RC_MODEL) $::env(HANDOFF_RC_RULES)
    extract_parasitics -ext_model_file $::env(HANDOFF_RC_RULES)
    write_spef $spef
    puts "Hand-off: $spef"

    # The constraints set loads that the timer takes right only once the
    # parasitics are read again after them.
    read_spef $spef
    read_constraints_with_tree
    read_spef $spef
    report_view_timing
    foreach mode $::env(SDC_MODES) {
        report_checks -scenes $mode -path_delay min -group_path_count 5 > $views/run/hold_${mode}_${corner}.rpt
        report_checks -scenes $mode -path_delay max -group_path_count 5 > $views/run/setup_${mode}_${corner}.rpt
    }

    # The models state the nominal conditions of the memories' typical
    # view (0.7 V, 25 C) at every corner. The corner's own are put in from
    # its flop library.
    set file [open [glob $::env(LIB_DIR)/asap7sc7p5t_SEQ_[lindex $::env(VT_LIST) 0]_${corner}_nldm_2*.lib]]
    set cells [read $file]
    close $file
    regexp {nom_voltage\s*:\s*([0-9.]+)} $cells -> voltage
    regexp {nom_temperature\s*:\s*(-?[0-9.]+)} $cells -> temperature

    foreach mode $::env(HANDOFF_MODEL_MODES) {
        set model $views/${design}_${mode}_${corner}.lib
        write_timing_model -scene $mode -cell_name $design \
            -library_name ${design}_${mode}_[string tolower $corner] $model

        set file [open $model]
        set text [read $file]
        close $file
        set changes [regsub {nom_voltage : [0-9.]+;} $text "nom_voltage : $voltage;" text]
        incr changes [regsub {nom_temperature : [0-9.-]+;} $text "nom_temperature : $temperature;" text]
        incr changes [regsub {voltage_map\("VDD", [0-9.]+\);} $text "voltage_map(\"VDD\", $voltage);" text]
        if {$changes != 3} {
            error "$model: nominal conditions not found"
        }
        set file [open $model w]
        puts -nonewline $file $text
        close $file
        puts "Hand-off: $model, nominal $voltage V, $temperature C"
    }
    exit
}

# ----------------------------------------------------------------------
# Constraints as timed
# ----------------------------------------------------------------------
set spef $views/${design}_${corner}.spef
read_spef $spef
read_constraints_with_tree
read_spef $spef
report_view_timing

foreach mode $::env(SDC_MODES) {
    write_sdc -mode $mode -map_hpins $views/${design}_${mode}.sdc
    puts "Hand-off: $views/${design}_${mode}.sdc"
}

# ----------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------
write_abstract_lef -bloat_occupied_layers $views/$design.lef
puts "Hand-off: $views/$design.lef"

# ----------------------------------------------------------------------
# Macro placement
# ----------------------------------------------------------------------
set database $::env(HANDOFF_SOURCE)
set digest   [lindex [exec sha256sum $::env(STAGE_INPUT)] 0]
set def_orient {R0 N R90 W R180 S R270 E MY FN MYR90 FW MX FS MXR90 FE}
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    lassign [$inst getLocation] x y
    lappend macros [list [string map {\\ ""} [$inst getName]] [$master getName] \
        [um $x] [um $y] [dict get $def_orient [$inst getOrient]]]
}
set macros [lsort -real -index 3 [lsort -real -index 2 [lsort -index 0 $macros]]]

set file [open $views/macro_placement.txt w]
puts $file "# Macro placement of $::env(HANDOFF_NAME), written by flow/handoff.tcl (make handoff)"
puts $file "# from $database, sha256 [string range $digest 0 15]."
puts $file "# Lower left corner of each macro in um from the die origin, DEF orientation."
puts $file [format "%-62s %-16s %9s %9s %s" "# instance" master x y orient]
foreach macro $macros {
    puts $file [format "%-62s %-16s %9s %9s %s" {*}$macro]
}
close $file
puts "Hand-off: $views/macro_placement.txt, [llength $macros] macros"

# ----------------------------------------------------------------------
# Pin placement
# ----------------------------------------------------------------------
# One line a pin shape, with its edge, so that the order along each edge
# can be held against the pin order file.
set die [$block getDieArea]
set pins {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {[$box yMax] == [$die yMax]} {
                set edge north
                set along $x
            } elseif {[$box xMin] == [$die xMin]} {
                set edge west
                set along [expr {-$y}]
            } elseif {[$box yMin] == [$die yMin]} {
                set edge south
                set along $x
            } elseif {[$box xMax] == [$die xMax]} {
                set edge east
                set along [expr {-$y}]
            } else {
                set edge area
                set along $x
            }
            lappend pins [list $edge [$bterm getName] [$bterm getIoType] [$bterm getSigType] \
                [[$box getTechLayer] getName] [um $x] [um $y] $along]
        }
    }
}
set file [open $views/pin_placement.txt w]
puts $file "# Pin placement of $::env(HANDOFF_NAME), written by flow/handoff.tcl (make handoff)"
puts $file "# from $database, sha256 [string range $digest 0 15]."
puts $file "# Centre of each pin shape in um from the die origin."
puts $file [format "%-6s %-24s %-7s %-7s %-5s %9s %9s" "# edge" pin direction use layer x y]
foreach pin [lsort -index 0 [lsort -integer -index 7 $pins]] {
    puts $file [format "%-6s %-24s %-7s %-7s %-5s %9s %9s" {*}[lrange $pin 0 6]]
}
close $file
puts "Hand-off: $views/pin_placement.txt, [llength $pins] pin shapes"
