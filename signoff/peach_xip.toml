# ----------------------------------------------------------------------------
# peach_xip.toml : sign-off configuration of the flat block
# ----------------------------------------------------------------------------
# The layout is release 1.4's frozen layout with the symbol read change
# built on it as an ECO (flow/fix.mk), from rtl/ as it stands.
include = ["signoff/peach_xip.limits.toml", "signoff/peach_xip.except.toml"]
design  = "design.json"

[files]
synth = "build/peach_xip_fix/1_synth.v"
def   = "build/peach_xip_fix/6_final.def"
gds   = "build/peach_xip_fix/6_final.gds"

# ----------------------------------------------------------------------------
# Release 1.4's layout
# ----------------------------------------------------------------------------
# The start is release 1.4's routed database as the change's stage copied
# it. The cells of the old cones that the change removes are excepted by
# name, in the included list that make fix-except copies from the stage;
# the rebuilt check holds that list to the layout's.
[frozen]
start  = "build/peach_xip_fix/frozen/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "the change removes the read answer's synchronisers and the gates of the changed cones, which drive nothing once their endpoints take the new cones; no other cell of release 1.4 moves"

[[rebuilt]]
committed = "signoff/peach_xip.except.toml"
built     = "build/peach_xip_fix/frozen_except.toml"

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
# Bench with bound checkers
# ----------------------------------------------------------------------------
# The checkers are bound into RTL modules to watch buffer numbers, build
# steps, state codes and the symbol read answer under its acknowledge, so
# they act in the coverage runs. The mutant runs
# flatten the design, which leaves the checkers nothing to bind to, and there
# these are plain bench runs.
[[extra_bench]]
top      = "peach_xip_tb"
files    = ["tb/axi_host.sv", "tb/flash_model.sv", "tb/ring_driver.sv", "tb/peach_xip_tb.sv",
            "tb/miss_unit_bounds.sv", "tb/code_table_bounds.sv", "tb/offset_cache_bounds.sv",
            "tb/ring_node_bounds.sv", "tb/config_sync_bounds.sv"]
plusargs = ["+test=fill", "+test=corrupt", "+test=protocol", "+test=symbol_reset", "+test=corners"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, chains and the scan_out gates are added by the layout flow after the floorplan"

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
