# ----------------------------------------------------------------------
# common.sdc  Constraints shared by every mode
# ----------------------------------------------------------------------
# Sourced by each mode file after its clocks and case analysis. Times in
# ps, capacitance in fF.

# ----------------------------------------------------------------------
# Clock uncertainty
# ----------------------------------------------------------------------
set_clock_uncertainty -setup 30  [get_clocks core_clk]
set_clock_uncertainty -hold  10  [get_clocks core_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold  10  [get_clocks ring_clk]

# ----------------------------------------------------------------------
# Drivers and loads, clock ports included
# ----------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_inputs]
set_load 5.0 [all_outputs]

# ----------------------------------------------------------------------
# Design rules
# ----------------------------------------------------------------------
# The specification's slew limit of 0.32 ns equals the kit's cell limit.
# It is set on the design too, so that ports are held to it as well.
set_max_transition 320 [current_design]

# ----------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The memories have a typical view only, so they carry twice the derate.
set memories [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -early -cell_delay 0.90 $memories
set_timing_derate -late  -cell_delay 1.10 $memories

# ----------------------------------------------------------------------
# Crossings between core_clk and ring_clk
# ----------------------------------------------------------------------
# The ring side holds the payload of config_sync static while req is high,
# and the core samples it only after req has passed a two-flop
# synchroniser. One core period keeps the payload bits and req within one
# capture edge of each other, so the qualified crossing never sees a torn
# word. Hold is meaningless between unrelated clocks.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# Core to ring carries the acknowledge, reload request and core ready, each
# a level into a two-flop synchroniser, and the read-back symbol. One core
# period bounds the levels, and in shift mode it also bounds the lockup
# latch at the end of the last chain, whose half-cycle opening stands in
# for the hold check that the two unbalanced trees cannot give.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# The ring takes the read-back symbol as a word under the synchronised
# acknowledge, which rises one core period after the symbol is written.
# Half of that period bounds every bit, so the word has settled well before
# the acknowledge can reach the ring's first synchroniser stage.
set_max_delay 500 -ignore_clock_latency \
    -from [get_cells u_config_sync.response_payload_symbol*] \
    -to   [get_cells u_config_sync.read_symbol*]
