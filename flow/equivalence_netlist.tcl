source flow/common.tcl
read_libraries slow
read_db $build/pnr/8_scan_stitch.odb

# the copy for the equivalence check has no scan outputs, as the reference has none
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog -remove_cells [list $tap_cell] $::env(EQUIVALENCE_NETLIST)
