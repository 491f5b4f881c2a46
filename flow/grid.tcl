source flow/common.tcl
open_stage

connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell grid
define_pdn_grid -name core -voltage_domains CORE -pins $grid_pins
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
dict for {layer strap} $grid_straps {
    add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] -pitch [dict get $strap pitch] \
        -offset [dict get $strap offset] -spacing [dict get $strap spacing]
}
foreach pair $grid_connections {
    lassign $pair lower upper cut_pitch
    if {$cut_pitch eq ""} {
        add_pdn_connect -grid core -layers [list $lower $upper]
    } else {
        add_pdn_connect -grid core -layers [list $lower $upper] -cut_pitch $cut_pitch
    }
}

# SRAMs: their M4 supply bars join the M5 straps above them
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_master \
    -halo [list $sram_halo $sram_halo $sram_halo $sram_halo]
add_pdn_connect -grid sram -layers {M4 M5}

if {[info exists partition_master]} {
    # partitions: their M6 supply pins join the top's M7 straps
    define_pdn_grid -name partition -voltage_domains CORE -macro -cells $partition_master
    add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch $partition_cut_pitch
}

pdngen
connect_supplies
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning -error_file $build/reports/grid_$net.rpt
}

save_stage
