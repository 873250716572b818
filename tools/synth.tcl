# ----------------------------------------------------------------------
# synth.tcl  Synthesis of peach_xip at the slow corner
# ----------------------------------------------------------------------
# Settings come from the environment, which tools.mk fills in from the
# Makefile: SYNTH_OUT, SYNTH_NETLIST, LANES, THREADS, RTL_FILES, SDC_FILE,
# LIB_DIR and LEF_DIR.

set out     $::env(SYNTH_OUT)
set lib_dir $::env(LIB_DIR)
set lef_dir $::env(LEF_DIR)
file mkdir $out
set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------
# LVT gives the flops and clock buffers. The RVT buffers are read only so
# that the constraints can name BUFx2_ASAP7_75t_R as the port driver. The
# macros come last because the first library sets the units.
foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_LVT_SS_nldm_*.lib.gz]
}
read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
read_liberty [glob $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_*.lib.gz]
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x32} {
    read_liberty $lib_dir/$macro.lib
}

read_lef -tech $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x32} {
    read_lef $lef_dir/$macro.lef
}

# ----------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------
# Every plain flop maps to DFFHQNx1, whose scan twin SDFHx1 is swapped in
# after the floorplan. The asynchronous flops of the reset synchronisers
# take DFFASRHQNx1, which has no twin. Scan cells and latches are added
# by the layout scripts, and the only clock gate is the instantiated one.
set_dont_use {
    *_ASAP7_75t_R *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQNx2_* DFFHQNx3_* DFFHQx4_* DFFLQ* SDF* DHL* DLL*
    ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
}

# A change that must land on spare cells is built from their kinds alone:
# SYNTH_ONLY_CELLS names them, and every other cell but the flops, ties and
# clock gate that the rest of the design needs is left out.
if {[info exists ::env(SYNTH_ONLY_CELLS)] && $::env(SYNTH_ONLY_CELLS) ne ""} {
    set keep [concat $::env(SYNTH_ONLY_CELLS) DFFHQNx1_ASAP7_75t_L DFFASRHQNx1_ASAP7_75t_L \
        TIEHIx1_ASAP7_75t_L TIELOx1_ASAP7_75t_L ICGx1_ASAP7_75t_L]
    set_dont_use [get_lib_cells *_ASAP7_75t_*]
    unset_dont_use $keep
    puts "Synthesis from [llength $::env(SYNTH_ONLY_CELLS)] spare kinds"
}

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------
# Registers keep their names and are not joined, even where they are
# constant or equal from reset, so that the register-level checks against
# the RTL can pair them. Registers hold the source polarity for the same
# reason.
# A change built for a layout may keep the modules where it is made
# (SYNTH_KEEP_MODULES), so that their outputs stand as nets of their own
if {[info exists ::env(SYNTH_KEEP_MODULES)] && $::env(SYNTH_KEEP_MODULES) ne ""} {
    set_keep_hierarchy -in_place {*}$::env(SYNTH_KEEP_MODULES)
}
set_reset_inputs {core_rst_n ring_rst_n}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
read_rtl -top peach_xip -parameter LANES=$::env(LANES) {*}$::env(RTL_FILES)

read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# ----------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------
synthesize -stages $out/stages

report_results                  > $out/results.rpt
report_cell_usage               > $out/cell_usage.rpt
report_design_area              > $out/area.rpt
report_checks -path_count 20    > $out/checks.rpt
if {[info exists ::env(SYNTH_KEEP_MODULES)] && $::env(SYNTH_KEEP_MODULES) ne ""} {
    write_netlist -flat -paths -noattr $::env(SYNTH_NETLIST)
} else {
    write_netlist $::env(SYNTH_NETLIST)
}
