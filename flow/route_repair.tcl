source flow/common.tcl
set ::clock_tree_built 1
open_stage extraction
report_corners detail_route

# Repair on extracted wires, which differ most from the global routes' estimate on the long wires between the
# partitions and the east end; the router then redoes only the nets that changed.
global_route -start_incremental
repair_timing -setup -setup_margin $route_repair_setup_margin -max_utilization $repair_max_utilization
repair_timing -hold -hold_margin $route_repair_hold_margin -max_utilization $repair_max_utilization
detailed_placement
check_placement -verbose -report_file_name $build/reports/check_placement_route_repair.rpt
connect_supplies
global_route -end_incremental
detailed_route -output_drc $build/reports/route_repair_drc.rpt -droute_end_iter $route_end_iteration -verbose 1

set stream [open $build/reports/route_repair_drc.rpt]
set markers [regexp -all -line {^violation type:} [read $stream]]
close $stream
puts "route_repair: $markers router violations left"

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_corners route_repair
save_stage
