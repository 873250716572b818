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
# The start is the frozen design's routed database as the ECO stage copied
# it. The cells of the old cones that the ECO removes are excepted from
# the placement by name, in the included list that make eco-except copies
# from the ECO stage; the rebuilt check holds that list to the layout's.
[frozen]
start  = "$eco/frozen/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "the ECO removes the gates and repair buffers of the changed cones, which drive nothing once their endpoints take the new cones; no other frozen cell moves"

[[rebuilt]]
committed = "signoff/peach_xip_eco.except.toml"
built     = "$eco/frozen_except.toml"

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
          "u_config_sync.reload_request", "u_config_sync.status_ready",
          "u_config_sync.response_payload_symbol"]
reason = "two-flop bit_sync chains between core_clk and ring_clk, one a bit: request and reload echo into the core, acknowledge, reload request, status and the read-back symbol into the ring"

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
reason = "the ring holds the payload while request is high, and the core captures it only in the cycle that request_synced rises"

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
# The ECO builds each changed cone again from the new netlist, reading
# frozen gates only where it can prove them equal, so it adds more than the
# specification's estimate of 1,560 cells. The bound is set by room, not by
# that estimate: 6,400 cells, about a tenth of the frozen layout's cells
# with its taps and fillers left out, take about 1,060 um2 at the average
# cell of 0.165 um2, or 2.4 points of the core's 43,897 um2, which leaves
# the rows beside the tag copies their room.
[[goal]]
figure = "cells_added"
max    = 6400

# Every net whose wiring differs from the frozen layout counts: the ECO's
# new and removed nets, the frozen nets whose pins it changes, and frozen
# neighbours that the router moves aside (830 of 13,208 in run E12 and 900
# of 12,792 in run E15, split by scripts/eco_rerouted.py). The bound is how
# much of the frozen wiring the ECO may disturb: a quarter of the 53,356
# signal nets of the frozen layout of run C5, so that three quarters keep
# the wires that were signed off.
[[goal]]
figure = "nets_rerouted"
max    = 13300
