# ----------------------------------------------------------------------
# shift.sdc  Scan shift mode constraints
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# ----------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------
# Every flop takes SI, the clock gates are forced open and the reset
# synchronisers pass the reset pins straight through.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

source [file join [file dirname [info script]] common.sdc]

# ----------------------------------------------------------------------
# Every port, 4.5 ns outside
# ----------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# The ring-domain flops close the last chain, so scan_out[7] leaves on
# ring_clk. With the synchronisers bypassed, each reset is a plain
# synchronous input of its own domain.
set core_inputs  [get_ports -filter "direction == input" {port* flash_* scan_en scan_mode scan_in* core_rst_n}]
set core_outputs [get_ports -filter "direction == output" {port* flash_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set ring_inputs  [get_ports {ring_in_* ring_rst_n}]
set ring_outputs [get_ports {ring_out_* scan_out[7]}]

set_input_delay  {*}$core_outside -max 4500 $core_inputs
set_input_delay  {*}$core_outside -min 0    $core_inputs
set_output_delay {*}$core_outside -max 4500 $core_outputs
set_output_delay {*}$core_outside -min 0    $core_outputs
set_input_delay  {*}$ring_outside -max 4500 $ring_inputs
set_input_delay  {*}$ring_outside -min 0    $ring_inputs
set_output_delay {*}$ring_outside -max 4500 $ring_outputs
set_output_delay {*}$ring_outside -min 0    $ring_outputs
