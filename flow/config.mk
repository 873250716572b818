# ----------------------------------------------------------------------
# config.mk  Flow settings by stage
# ----------------------------------------------------------------------
# OpenROAD flow variable names where one exists. Every stage script reads
# these from the environment.

export DESIGN_NAME               = peach_xip
export LANES                    ?= 4

# ----------------------------------------------------------------------
# Platform
# ----------------------------------------------------------------------
export PLATFORM                  = asap7
export PLATFORM_DIR              = $(FLOW_HOME)/platforms/asap7
export LIB_DIR                   = $(PLATFORM_DIR)/lib/NLDM
export LEF_DIR                   = $(PLATFORM_DIR)/lef
export TECH_LEF                  = $(LEF_DIR)/asap7_tech_1x_201209.lef
export SC_LEF                    = $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef
export ADDITIONAL_LEFS           = $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef \
                                   $(LEF_DIR)/fakeram_256x128.lef \
                                   $(LEF_DIR)/fakeram_256x64.lef \
                                   $(LEF_DIR)/fakeram7_256x32.lef
export SET_RC_TCL                = $(PLATFORM_DIR)/setRC.tcl
export MAKE_TRACKS               = $(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Slow corner only. LVT is the base threshold and gives every flop, latch
# and clock gate. SLVT is for timing repair of logic and for the clock
# tree buffers. The RVT buffers are read for the port driver of the
# constraints.
export VT_LIST                   = LVT SLVT
export DRIVER_VT                 = RVT
export CORNER                    = SS
export ADDITIONAL_LIBS           = $(LIB_DIR)/fakeram_256x128.lib \
                                   $(LIB_DIR)/fakeram_256x64.lib \
                                   $(LIB_DIR)/fakeram7_256x32.lib
export DONT_USE_CELLS            = *_ASAP7_75t_R *x1p*_ASAP7* *xp*_ASAP7* \
                                   DFFHQNx2_* DFFHQNx3_* DFFHQx4_* DFFLQ* \
                                   SDFHx2_* SDFHx3_* SDFHx4_* SDFL* \
                                   DHL* DLLx2_* DLLx3_* ICGx2* ICGx3* ICGx4* \
                                   ICGx5* ICGx6* ICGx8* \
                                   *DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL DLL*_ASAP7_75t_SL \
                                   ICG*_ASAP7_75t_SL
export TIEHI_CELL_AND_PORT       = TIEHIx1_ASAP7_75t_L H
export TIELO_CELL_AND_PORT       = TIELOx1_ASAP7_75t_L L

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------
export SDC_DIR                  ?= constraints
export SDC_MODES                 = func shift
export SDC_FILE                  = $(SDC_DIR)/func.sdc

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------
# Die 5:2, long side north; utilisation of cells and macros over the core.
export CORE_UTILIZATION          = 52
export DIE_ASPECT_RATIO          = 0.4
export CORE_MARGIN               = 2.16
export PLACE_SITE                = asap7sc7p5t

# Macro row on the south edge
export MACRO_PLACE_HALO          = 1.08 1.08
export MACRO_CHANNEL_TRACK_SHARE = 0.7
export MACRO_MOUTH_DEPTH         = 8.1
export MACRO_SPARE_DENSITY       = 30

# Clearance under the lowest pin of a stacked macro: the M4 spacing to
# wide metal (72 nm) and the end-of-line keep-out (25 nm) of the tech LEF
export MACRO_STACK_CLEARANCE     = 0.097
export ROW_MIN_WIDTH             = 14

# Taps
export TAP_CELL_NAME             = TAPCELL_ASAP7_75t_L
export TAP_DISTANCE              = 25

# ----------------------------------------------------------------------
# Pins and routing layers
# ----------------------------------------------------------------------
export PIN_ORDER_FILE            = flow/pin_order.txt
export IO_PLACER_V               = M5 M7
export MIN_ROUTING_LAYER         = M2
export MAX_ROUTING_LAYER         = M7
export PIN_EDGE_MARGIN           = 4.32

# ----------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------
export PDN_PIN_LAYER             = M9

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------
export SCAN_CHAINS               = 8
export SCAN_FLOP_CELL            = DFFHQNx1_ASAP7_75t_L
export SCAN_TWIN_CELL            = SDFHx1_ASAP7_75t_L
export SCAN_LOCKUP_CELL          = DLLx1_ASAP7_75t_L
export SCAN_GATE_CELL            = AND2x2_ASAP7_75t_L

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------
export PLACE_DENSITY             = 0.62
export GPL_TIMING_DRIVEN         = 1
export TNS_END_PERCENT           = 100
export SETUP_SLACK_MARGIN        = 0

# ----------------------------------------------------------------------
# Margin for a metal-only change
# ----------------------------------------------------------------------
# The repairs keep the paths through these nets this much (ps) inside the
# period of the clock named (flow/setup.tcl, repair_with_change_margin).
# The nets are the ports' lookup requests and the inverted bank bits of
# their beats as the crossbar reads them, named as synthesis of the frozen
# RTL names them; the patch stage of the display priority change binds its
# request module's inputs to these nets (build/peach_xip_metal/cones.log,
# lines "Input ... on frozen net"). The layout stops if one is missing.
export CHANGE_MARGIN_NETS        = _015486_ _015489_ _015492_ _015495_ _016093_ _016097_ _016099_ net336
export CHANGE_MARGIN_PS          = 250
export CHANGE_MARGIN_CLOCK       = core_clk

# ----------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------
# Mix from scripts/spare_plan.py. A cluster a grid point, at this pitch in
# x and y (um) over the logic rows and at half of it in the boxes where
# changes land. A cluster needs this width (um) clear of keep-outs.
export SPARE_PLAN                = flow/spare_plan.txt
export SPARE_PITCH               = 28 14
export SPARE_CLUSTER_WIDTH       = 6
# Place of the plan's at: rows: one cluster at the centre of the drivers
# of these nets (the ports' lookup requests, as CHANGE_MARGIN_NETS names
# them)
export SPARE_AT_NETS             = requests:_015486_,_015489_,_015492_,_015495_
export SPARE_HOT_REGIONS         = crossbar:u_crossbar.*,u_bank*.lookup_*,u_bank*.compare_* \
                                   ring:u_ring_node.*,u_config_sync.* \
                                   port0:u_port0.skid_*,u_port0.burst_*,u_port0.arready_q* \
                                   port1:u_port1.skid_*,u_port1.burst_*,u_port1.arready_q* \
                                   port2:u_port2.skid_*,u_port2.burst_*,u_port2.arready_q* \
                                   port3:u_port3.skid_*,u_port3.burst_*,u_port3.arready_q*

# ----------------------------------------------------------------------
# Corners after placement
# ----------------------------------------------------------------------
# Setup is repaired at SS, hold at FF and SS; TT is reported only.
export OTHER_CORNERS             = FF TT

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------
# SLVT buffers keep the insertion delay down at SS. BUFx4 is left out: as
# a leaf or a branch it took 48 to 54 ps a stage and made the late tail of
# the tree (run B2). A skew limit of 20 ps filled the fast branches with
# delay buffers, 13 stages deep, and put the mean insertion at 300 ps
# before routing (run C1); 30 ps gave 252 ps (trial B). The builder's own
# buffer distance and cluster size are kept: 150 um and 30 sinks gave a
# deeper tree (trial A).
export CTS_BUF_LIST              = BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
export CTS_ROOT_BUF              = BUFx24_ASAP7_75t_SL
export CTS_MAX_SKEW              = 30
export CTS_MAX_SINK_SLEW         = 70
export CTS_BUF_DISTANCE          =
export CTS_CLUSTER_SIZE          =
export MEMORY_CLOCK_BUFFER       = BUFx12f_ASAP7_75t_SL

# Gate copies, one a column of CLOCK_GATE_COLUMNS that holds at least
# CLOCK_GATE_COPY_MIN of the gate's registers, each driving its registers
# directly up to CLOCK_GATE_DIRECT, or else leaf buffers of
# CLOCK_GATE_LEAF_LOADS registers
export CLOCK_GATE_COLUMNS        = 8
export CLOCK_GATE_COPY_MIN       = 8
export CLOCK_GATE_CELL           = ICGx4_ASAP7_75t_L
export CLOCK_GATE_DIRECT         = 8
export CLOCK_GATE_LEAF_CELL      = BUFx12f_ASAP7_75t_SL
export CLOCK_GATE_LEAF_LOADS     = 16

# Memories further than this from the register mean are fed one level
# higher or lower (ps)
export CLOCK_MEMORY_TOLERANCE    = 12
# Clock gates and leaf cells further than this from the register mean are
# resized (ps), the gates among these sizes
export CLOCK_SIZE_TOLERANCE      = 5
export CLOCK_GATE_SIZES          = ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L

# Nets between tree cells are routed on M6 and M7
export CLOCK_TRUNK_LAYERS        = M6-M7

# Port buffers that buffer_ports leaves out
export PORT_BUFFER_CELL          = BUFx3_ASAP7_75t_SL

# Slew and load repair keeps a share of each limit in hand for the
# difference between estimated and extracted wires.
export SLEW_MARGIN               = 10
export CAP_MARGIN                = 10
export ROUTED_SLEW_MARGIN        = 5

# Ports that case analysis holds in every mode
export STATIC_PORTS              = scan_en scan_mode

# Hold repair at FF and SS, with the kit's delay cells
export HOLD_CELLS                = HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L \
                                   HB4xp67_ASAP7_75t_L
export HOLD_SLACK_MARGIN         = 5
export HOLD_MAX_BUFFER_PERCENT   = 30

# ----------------------------------------------------------------------
# Place and route runs
# ----------------------------------------------------------------------
# Eight threads on eight pinned cores from the clock tree on
export PNR_THREADS               = 8
export PNR_CORES                 = 0-7

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------
# Detailed routing starts only within these slacks (ps) at global route.
export ROUTING_LAYER_ADJUSTMENT  = 0.25
export GRT_SETUP_LIMIT           = 20
export GRT_HOLD_LIMIT            = 10
export DROUTE_TIME_LIMIT         = 3600

# ----------------------------------------------------------------------
# Finish
# ----------------------------------------------------------------------
export FILL_CELLS                = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L \
                                   FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL
export KLAYOUT_TECH_FILE         = $(PLATFORM_DIR)/KLayout/asap7.lyt
export GDS_FILES                 = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
                                   $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
export GDS_ALLOW_EMPTY           = fakeram
