# ----------------------------------------------------------------------
# place.tcl  Placement, scan stitching, repair and timing
# ----------------------------------------------------------------------
source flow/setup.tcl
source flow/scan.tcl

set block [ord::get_db_block]
set out   $::env(STAGE_OUT)
set density $::env(PLACE_DENSITY)

# ----------------------------------------------------------------------
# First placement and scan chains
# ----------------------------------------------------------------------
global_placement -density $density
set chain_lengths [stitch_scan_chains]

# SI pins are open until now, so the constraints are checked here.
check_constraints

# ----------------------------------------------------------------------
# Timing-driven placement
# ----------------------------------------------------------------------
global_placement -timing_driven -incremental -density $density

# The sparse rows beside the tag copies have done their work once the
# cells are spread. The legaliser reads such a blockage as a hard one, with
# taps under it, so it goes before legalisation.
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
        odb::dbBlockage_destroy $blockage
    }
}
estimate_parasitics -placement

# scan_en and scan_mode are held by case analysis, so their nets are
# buffered only when asked for.
repair_design -case_ports -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT)
detailed_placement
optimize_mirroring
global_connect

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------
check_placement -verbose
check_supplies
estimate_parasitics -placement
check_constraints

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------
set reports $::env(STAGE_OUT)_reports
file mkdir $reports
foreach mode $::env(SDC_MODES) {
    report_checks -scenes $mode -path_delay max -group_path_count 20 -fields {fanout input_pin} \
        > $reports/setup_$mode.rpt
    report_checks -scenes $mode -path_delay min -group_path_count 20 > $reports/hold_$mode.rpt
    report_checks -scenes $mode -path_delay max -group_path_count 100 -endpoint_path_count 1 \
        -sort_by_slack -format end > $reports/endpoints_$mode.rpt
    puts [format "Timing (%s): setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $mode \
        [worst_slack -max -scene $mode] [total_negative_slack -max -scene $mode] \
        [worst_slack -min -scene $mode] [total_negative_slack -min -scene $mode]]
}
report_design_area
report_design_area > $reports/area.rpt
report_cell_usage -verbose > $reports/cell_usage.rpt
puts "Scan chains: [join $chain_lengths {, }]"

# ----------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------
write_db      $out.odb
write_def     $out.def
write_verilog $out.v
