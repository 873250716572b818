# Peach-XIP sign-off limits, from the requirements
kind = "block"
kit = "asap7"
cells = 96000                       # ceiling: twice the estimate of 48,000 cells

[limits]
ir_drop_pct = 3                     # static drop per rail

[routing]
top_layer = "M7"                    # signals on M1 to M7
top_supply_layer = "M9"             # M8 and M9 carry power only

[power.macro_mw]
fakeram_256x128 = 3.0               # estimated load of each data macro
fakeram_256x64 = 2.0                # tag copies and offset ways
fakeram7_256x32 = 1.2               # offset tags and symbol tables

# Core clock: 1.0 GHz in function, 100 MHz in scan shift
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# Ring clock: 100 MHz, asynchronous to the core
[[timing.clock]]
name = ["ring_clk"]
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# Host ports: 400 ps outside
[[timing.port]]
name = ["port*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# Flash port: 500 ps outside
[[timing.port]]
name = ["flash_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# Ring: 4.5 ns outside
[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# Scan ports in function: 45% of the core period, as the ring has of its own
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

# Scan shift: every port at 100 MHz, held to the ring's 4.5 ns
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# Drivers and loads in every mode, clocks included
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Hit latency from AR handshake to first R beat, without contention
[[goal]]
figure = "bench_hit_latency_cycles"
max = 6

# Peak fill expansion must cover the flash's 1.3 bytes per cycle
[[goal]]
figure = "bench_fill_peak_bytes_per_cycle"
min = 1.3

# Outline fixed at RTL freeze: 52% starting utilisation, 5:2, long side north
[[goal]]
figure = "die_area_um2"
min = 45900
max = 45930

[[goal]]
figure = "die_aspect_ratio"
value = "die_width_um / die_height_um"
min = 2.49
max = 2.51
