source flow/common.tcl
set ::clock_tree_built 1
open_stage global_routing

detailed_route -output_drc $build/reports/route_drc.rpt -droute_end_iter $route_end_iteration -verbose 1
connect_supplies

# markers left by the router are counted here and judged at sign-off
set stream [open $build/reports/route_drc.rpt]
set markers [regexp -all -line {^violation type:} [read $stream]]
close $stream
puts "detail_route: $markers router violations left"

set antennas [check_antennas -report_file $build/reports/antenna_detail_route.rpt]
if {$antennas > 0} {
    error "detail_route: $antennas antenna violations, see $build/reports/antenna_detail_route.rpt"
}
save_stage
