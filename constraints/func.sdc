# ----------------------------------------------------------------------
# func.sdc  Functional mode constraints
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------
create_clock -name core_clk -period 1000  [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# ----------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------
# Scan is off in function: the flops take D and the reset synchronisers
# drive the resets.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

source [file join [file dirname [info script]] common.sdc]

# ----------------------------------------------------------------------
# Host ports, 400 ps outside
# ----------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

set host_inputs  [get_ports -filter "direction == input"  port*]
set host_outputs [get_ports -filter "direction == output" port*]
set_input_delay  {*}$core_outside -max 400 $host_inputs
set_input_delay  {*}$core_outside -min 0   $host_inputs
set_output_delay {*}$core_outside -max 400 $host_outputs
set_output_delay {*}$core_outside -min 0   $host_outputs

# ----------------------------------------------------------------------
# Flash port, 500 ps outside
# ----------------------------------------------------------------------
set flash_inputs  [get_ports -filter "direction == input"  flash_*]
set flash_outputs [get_ports -filter "direction == output" flash_*]
set_input_delay  {*}$core_outside -max 500 $flash_inputs
set_input_delay  {*}$core_outside -min 0   $flash_inputs
set_output_delay {*}$core_outside -max 500 $flash_outputs
set_output_delay {*}$core_outside -min 0   $flash_outputs

# ----------------------------------------------------------------------
# Ring, 4.5 ns outside
# ----------------------------------------------------------------------
set ring_inputs  [get_ports ring_in_*]
set ring_outputs [get_ports ring_out_*]
set_input_delay  {*}$ring_outside -max 4500 $ring_inputs
set_input_delay  {*}$ring_outside -min 0    $ring_inputs
set_output_delay {*}$ring_outside -max 4500 $ring_outputs
set_output_delay {*}$ring_outside -min 0    $ring_outputs

# ----------------------------------------------------------------------
# Scan ports, 45% of the core period outside
# ----------------------------------------------------------------------
set scan_inputs  [get_ports {scan_en scan_mode scan_in*}]
set scan_outputs [get_ports scan_out*]
set_input_delay  {*}$core_outside -max 450 $scan_inputs
set_input_delay  {*}$core_outside -min 0   $scan_inputs
set_output_delay {*}$core_outside -max 450 $scan_outputs
set_output_delay {*}$core_outside -min 0   $scan_outputs

# ----------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------
# core_rst_n clears the core reset synchroniser at once, and its output
# takes arready and flash_rsp_ready low. One core period bounds the
# assertion, so that a reset that falls between edges closes the ports
# before the next edge. Release is retimed by the synchroniser, so hold has
# no meaning.
set_max_delay 1000 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# ring_rst_n reaches only the ring reset synchroniser, which retimes its
# release. One ring period bounds the assertion, and hold has no meaning.
set_max_delay 10000 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]
