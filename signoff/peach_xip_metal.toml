# ----------------------------------------------------------------------------
# peach_xip_metal.toml : sign-off configuration of the display priority change
# ----------------------------------------------------------------------------
# The design description differs from the ECO's only in its file paths: the
# RTL and bench are the copies that make metal-rtl patches.
name    = "peach_xip_metal"
include = "signoff/peach_xip.limits.toml"
design  = "metal/design.json"

[vars]
metal = "build/peach_xip_metal"

[files]
synth = "$metal/1_synth.v"
def   = "$metal/6_final.def"
gds   = "$metal/6_final.gds"

# ----------------------------------------------------------------------------
# Frozen layout
# ----------------------------------------------------------------------------
# The start is the ECO's routed database as the metal stage copied it. No
# cell is added, moved, resized or removed, and the fillers stay: only the
# metal layers may differ.
[frozen]
start  = "$metal/frozen/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "base_layers"]
reason = "the change uses spare cells of the base layers and moves only their connections and those of the frozen pins it rewires"

# ----------------------------------------------------------------------------
# Bench with a bound checker
# ----------------------------------------------------------------------------
# The checker holds the symbol read answer stable under the acknowledge
# while core resets land around it. It is bound into config_sync, so it
# acts in the RTL runs. The fill path's corner cases run here too.
[[extra_bench]]
top      = "peach_xip_tb"
files    = ["build/peach_xip_metal/tb/axi_host.sv", "build/peach_xip_metal/tb/flash_model.sv", "build/peach_xip_metal/tb/ring_driver.sv",
            "build/peach_xip_metal/tb/peach_xip_tb.sv", "build/peach_xip_metal/tb/config_sync_bounds.sv"]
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
# Set from the change of the specification, Section 13.3, before any layout
# run of it. About 28 spares are used (4 flops and about 24 gates), each
# with a new output net and its inputs off its cluster's tie: 28 new nets
# and about 20 tie nets. The frozen nets whose pins change are those of the
# grants and request selects that the patch takes over, about 60, and the
# router's neighbours come at E17's rate of about 14% of the nets that the
# change connects. That gives about 125 nets; the margin covers a patch
# twice the change's size.
[[goal]]
figure = "nets_rerouted"
max    = 250
