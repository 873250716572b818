# ----------------------------------------------------------------------
# routed_repair.tcl  Repair hook of the router on extracted wires
# ----------------------------------------------------------------------
# Sourced by flow/route_repair.tcl, which sets rules to the extraction
# rules file. The router's own routine extracts, repairs setup, hold,
# slew and load, routes the changes and undoes a round that loses.

repair_routed_timing \
    -setup_margin $::env(SETUP_SLACK_MARGIN) \
    -hold_margin  $::env(HOLD_SLACK_MARGIN) \
    -extract_args [list -ext_model_file $rules] \
    -design_args  [list -slew_margin $::env(ROUTED_SLEW_MARGIN) -cap_margin $::env(ROUTED_SLEW_MARGIN)] \
    -route_args   [list -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
                       -top_routing_layer $::env(MAX_ROUTING_LAYER)]
puts "Router violations after repair: [finish_route]"
