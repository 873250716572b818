# ----------------------------------------------------------------------
# eco_arrivals.tcl  Clock arrivals of the ECO layout
# ----------------------------------------------------------------------
# The ECO stage times SS and FF alone, so the arrivals at the three
# corners are taken here from its database and parasitics, as the routing
# stage takes them for the frozen layout.
source flow/corners.tcl
source flow/setup.tcl

foreach corner {FF TT} {
    foreach mode $::env(SDC_MODES) {
        define_scene ${mode}_[string tolower $corner] -mode $mode -liberty [dict get $corner_libraries $corner]
    }
}
set_mode [lindex $::env(SDC_MODES) 0]

set spef $::env(STAGE_SPEF)
read_spef $spef
read_constraints_with_tree
read_spef $spef
report_stage_timing "ECO extracted"

file mkdir [file dirname $::env(STAGE_OUT)]
write_clock_arrivals $::env(STAGE_OUT)
