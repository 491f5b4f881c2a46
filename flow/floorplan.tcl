source flow/common.tcl

read_libraries slow
read_physical
read_verilog $netlist
link_design $level
read_constraints
check_constraints floorplan

# die and core
lassign $die_area die_x0 die_y0 die_x1 die_y1
set core_area [list [expr {$die_x0 + $core_margin}] [expr {$die_y0 + $core_margin}] \
    [expr {$die_x1 - $core_margin}] [expr {$die_y1 - $core_margin}]]
initialize_floorplan -die_area $die_area -core_area $core_area -site $site
source $platform/openRoad/make_tracks.tcl
set_layers

# rows only where standard cells may stand
if {[info exists row_band]} {
    lassign $row_band band_y0 band_y1
    set block [ord::get_db_block]
    set removed 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[ord::dbu_to_microns [$box yMin]] < $band_y0 || [ord::dbu_to_microns [$box yMax]] > $band_y1} {
            odb::dbRow_destroy $row
            incr removed
        }
    }
    puts "floorplan: [llength [$block getRows]] rows in the band, $removed removed"
}

report_design_area
save_stage
