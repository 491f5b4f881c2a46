source flow/common.tcl
open_stage

connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell grid
define_pdn_grid -name core -voltage_domains CORE -pins $grid_pins
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Straps: a strap of several fingers is one stripe set a finger, each shifted by the finger pitch, so that the
# fingers of both rails repeat at the strap pitch.
dict for {layer strap} $grid_straps {
    set strap [dict merge {fingers 1 finger_pitch 0} $strap]
    for {set finger 0} {$finger < [dict get $strap fingers]} {incr finger} {
        set offset [expr {[dict get $strap offset] + $finger * [dict get $strap finger_pitch]}]
        add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] -pitch [dict get $strap pitch] \
            -offset $offset -spacing [dict get $strap spacing]
    }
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

# Fingers: the grid generator drops a stripe that it finds too close to another without a message, so every
# finger that fits in the core must be there.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set supply_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        lappend supply_nets $net
    }
}
dict for {layer strap} $grid_straps {
    if {![dict exists $strap fingers] || [dict get $strap fingers] < 2} {
        continue
    }
    set vertical [expr {[[[ord::get_db_tech] findLayer $layer] getDirection] eq "VERTICAL"}]
    set low [expr {$vertical ? [$core xMin] : [$core yMin]}]
    set high [expr {$vertical ? [$core xMax] : [$core yMax]}]
    set width [expr {round([dict get $strap width] * $units)}]
    set pitch [expr {round([dict get $strap pitch] * $units)}]
    set rail_step [expr {$width + round([dict get $strap spacing] * $units)}]
    set finger_step [expr {round([dict get $strap finger_pitch] * $units)}]

    set expected {}
    for {set group [expr {$low + round([dict get $strap offset] * $units)}]} {$group < $high} {incr group $pitch} {
        for {set rail 0} {$rail < [llength $supply_nets]} {incr rail} {
            for {set finger 0} {$finger < [dict get $strap fingers]} {incr finger} {
                set centre [expr {$group + $rail * $rail_step + $finger * $finger_step}]
                if {$centre + $width / 2 <= $high} {
                    lappend expected $centre
                }
            }
        }
    }

    set found {}
    foreach net $supply_nets {
        foreach wire [$net getSWires] {
            foreach box [$wire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} {
                    continue
                }
                lappend found [expr {$vertical ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
            }
        }
    }
    set missing {}
    foreach centre [lsort -integer -unique $expected] {
        if {$centre ni $found} {
            lappend missing [format %.3f [expr {double($centre) / $units}]]
        }
    }
    if {[llength $missing]} {
        error "$layer: [llength $missing] of [llength $expected] fingers missing, centre lines at $missing um"
    }
    puts "$layer: [llength $expected] fingers of [dict get $strap fingers] a strap in place"
}

foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning -error_file $build/reports/grid_$net.rpt
}

save_stage
