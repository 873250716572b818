# ----------------------------------------------------------------------------
# peach_xip_eco.toml : sign-off configuration of the range invalidation ECO
# ----------------------------------------------------------------------------
# The design description differs from the frozen one only in its file
# paths: the RTL and bench are the patched copies that make eco-rtl writes.
name    = "peach_xip_eco"
include = ["signoff/peach_xip.limits.toml", "signoff/peach_xip_eco.except.toml"]
design  = "eco/design.json"

# A trial layout of the ECO can be judged from another folder with
# -D eco=FOLDER.
[vars]
eco = "build/peach_xip_eco"

[files]
synth = "$eco/1_synth.v"
def   = "$eco/6_final.def"
gds   = "$eco/6_final.gds"

# ----------------------------------------------------------------------------
# Frozen layout
# ----------------------------------------------------------------------------
# The start is release 1.4's frozen layout (run C18), built again from its
# commit. The ECO is release 1.4's (run E26, built again alike) with the
# symbol read change as an ECO on top. The cells of the old cones that the
# two stages remove are excepted from the placement by name, in the
# included list that make eco-except writes from both; the rebuilt check
# holds that list to the layout's.
[frozen]
start  = "build/release_1_4/build/peach_xip/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "the ECO stages remove the gates and repair buffers of the changed cones, which drive nothing once their endpoints take the new cones, and the read answer's synchronisers; no other frozen cell moves"

[[rebuilt]]
committed = "signoff/peach_xip_eco.except.toml"
built     = "$eco/frozen_except.toml"

# ----------------------------------------------------------------------------
# Bench with a bound checker
# ----------------------------------------------------------------------------
# The checker holds the symbol read answer stable under the acknowledge
# while core resets land around it. It is bound into config_sync, so it
# acts in the RTL runs. The fill path's corner cases run here too.
[[extra_bench]]
top      = "peach_xip_tb"
files    = ["build/peach_xip_eco/tb/axi_host.sv", "build/peach_xip_eco/tb/flash_model.sv", "build/peach_xip_eco/tb/ring_driver.sv",
            "build/peach_xip_eco/tb/peach_xip_tb.sv", "build/peach_xip_eco/tb/config_sync_bounds.sv"]
plusargs = ["+test=symbol_reset", "+test=corners"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.v"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, chains and the scan_out gates are added by the layout flow after the floorplan, and by the ECO script for its new flops"

# ----------------------------------------------------------------------------
# Allowed structures
# ----------------------------------------------------------------------------
[[allow]]
what   = "latch"
names  = ["scan_lockup_7"]
reason = "lockup latch where the last scan chain passes from core_clk to the ring_clk flops"

[[allow]]
what   = "constant_output"
names  = ["port0_rresp[0]", "port1_rresp[0]", "port2_rresp[0]", "port3_rresp[0]"]
reason = "the ports answer OKAY or SLVERR only, so bit 0 of RRESP is tied low"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_config_sync.request", "u_config_sync.reload_seen", "u_config_sync.acknowledge",
          "u_config_sync.reload_request", "u_config_sync.status_ready"]
reason = "two-flop bit_sync chains between core_clk and ring_clk, one a bit: request and reload echo into the core, acknowledge, reload request and status into the ring"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["core_rst_n"]
to     = ["u_core_reset_sync.stage1", "u_core_reset_sync.stage2"]
reason = "asynchronous core reset into its own two-flop reset synchroniser"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["ring_rst_n"]
to     = ["u_ring_reset_sync.stage1", "u_ring_reset_sync.stage2"]
reason = "asynchronous ring reset into its own two-flop reset synchroniser"

[[crossing]]
scheme = "qualified"
from   = ["u_config_sync.request_payload_kind", "u_config_sync.request_payload_index",
          "u_config_sync.request_payload_value"]
to     = ["u_config_sync.capture_kind", "u_config_sync.capture_index", "u_config_sync.capture_value"]
reason = "the ring holds the payload while request is high, and the core captures it only while request_synced is high; a ring reset clears payload and request at one edge, and the core then sees request_synced fall inside its hold window and drops the captured item unapplied"

[[crossing]]
scheme = "qualified"
from   = ["u_config_sync.response_payload_symbol"]
to     = ["u_config_sync.read_symbol"]
reason = "the core writes the read-back symbol a cycle before it raises acknowledge and keeps it, through a core reset too, until the next symbol read; the ring takes it as a word only while acknowledge_synced is high"

[[crossing]]
scheme = "other"
modes  = ["func"]
from   = ["core_rst_n", "ring_rst_n"]
reason = "assertion clears the reset synchroniser at once, and its output resets the synchronously reset registers of its domain within one period of that domain (the set_max_delay of the constraints); release is retimed by the synchroniser"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
[power]
workload = "test=workload"

# ----------------------------------------------------------------------------
# Size of the change
# ----------------------------------------------------------------------------
# The ECO is a patch of the routed netlist (specification, Section 12.6).
# Its estimate before the first layout run of the patch stage is 3,303
# cells: 2,633 of the patch as proved, 90 clock and scan-enable buffers, and
# 180 repair and 400 hold cells scaled from run E15. The margin of about 400
# cells is half of that repair and hold estimate, which is not measured, and
# the spread of the patch between planning runs on different pattern sets.
[[goal]]
figure = "cells_added"
max    = 3700

# Every net whose wiring differs from the frozen layout counts: the ECO's
# new and removed nets, the frozen nets whose pins it changes, and frozen
# neighbours that the router moves aside. The estimate is 6,346 nets: 3,303
# new, 413 of removed cells, 1,692 frozen nets that gain or lose a pin of
# the patch, 490 of the scan chains, clock and scan-enable nets, and 448
# neighbours at E15's rate (900 of 11,892 nets that the ECO touched, split by
# scripts/eco_rerouted.py). The margin of about 650 nets covers the same
# repair and hold estimate and the nets of its buffers.
[[goal]]
figure = "nets_rerouted"
max    = 7000
