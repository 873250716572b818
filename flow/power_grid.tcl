# ----------------------------------------------------------------------
# power_grid.tcl  Supply nets, straps and macro grids
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------
# M1 and M2 rails under the rows, M5 and M6 straps every 5.4 um, M7
# straps under every M9 strap, and the power-only M8 and M9 straps above,
# with the block supply pins on M9. Each layer joins only the layer next
# to it. A via stack from M5 straight to M8 leaves M6 pads as tall as the
# M8 strap, past M6's maximum width of 640 nm, so M8 is reached through
# the M7 straps instead.
define_pdn_grid -name core -voltage_domains CORE -pins $::env(PDN_PIN_LAYER)
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072  -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096  -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 10.256 -pitch 21.6 -offset 5.528
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 9.200  -pitch 21.6 -offset 2.750
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 9.200  -pitch 21.6 -offset 5.000

# Above M6 the default via arrays break the cut spacing of the DRC deck,
# so their cut pitch is set.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------
# The memories have their supply stripes in M4 under an M1 to M4
# obstruction. M5 straps cross every macro and drop onto those stripes,
# and reach the core grid through M6.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
define_pdn_grid -name memories -voltage_domains CORE -macro -default -halo [list $halo_x $halo_y]
add_pdn_stripe -grid memories -layer M5 -width 0.120 -spacing 0.072 -pitch 2.7 -offset 1.000
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
add_pdn_connect -grid memories -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid memories -layers {M7 M8} -cut_pitch 0.078

pdngen
