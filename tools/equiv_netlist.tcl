# ----------------------------------------------------------------------
# equiv_netlist.tcl  Placed netlist without scan outputs or taps
# ----------------------------------------------------------------------
read_db $::env(EQUIV_DB)
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match "scan_out*" [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog -remove_cells [list $::env(TAP_CELL_NAME)] $::env(EQUIV_NETLIST)
