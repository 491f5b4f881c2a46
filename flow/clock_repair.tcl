source flow/common.tcl
set ::clock_tree_built 1
open_stage placement

# setup once more after hold, whose buffers on the input ports' paths take setup slack
repair_timing -setup -setup_margin $tree_setup_margin -max_utilization $repair_max_utilization
repair_timing -hold -hold_margin $tree_hold_margin -max_utilization $repair_max_utilization
repair_timing -setup -setup_margin $tree_setup_margin -max_utilization $repair_max_utilization
detailed_placement
check_placement -verbose -report_file_name $build/reports/check_placement_tree.rpt
connect_supplies

estimate_parasitics -placement
report_design_area
report_corners clock_repair
save_stage
