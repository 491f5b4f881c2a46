source flow/common.tcl
set ::clock_tree_built 1
open_stage placement

# A route with overflow stops the stage: the congestion report names the gcells.
global_route -congestion_iterations $route_congestion_iterations -congestion_report_file $build/reports/congestion_route.rpt -verbose
estimate_parasitics -global_routing
report_corners global_route_first

# Repair on the routes' parasitics, then the routes again. A net held constant by case analysis carries no
# transition for the timer, but sign-off holds the scan_en tree to the slew limit, so that tree is repaired last
# with the case analysis lifted.
repair_timing -setup -setup_margin $route_setup_margin -max_utilization $repair_max_utilization
repair_timing -hold -hold_margin $route_hold_margin -max_utilization $repair_max_utilization
unset_case_analysis [get_ports $case_ports]
repair_design -case_ports -slew_margin $route_slew_margin -max_utilization $repair_max_utilization
set_case_analysis 0 [get_ports $case_ports]
detailed_placement
check_placement -verbose -report_file_name $build/reports/check_placement_route.rpt
connect_supplies
global_route -congestion_iterations $route_congestion_iterations -congestion_report_file $build/reports/congestion_route.rpt -verbose

estimate_parasitics -global_routing
report_design_area
report_corners global_route

# The technology LEF of the kit states no antenna rules, so the check has nothing to find and no diode cell
# exists; a violation would stop the stage.
set antennas [check_antennas -report_file $build/reports/antenna_global_route.rpt]
if {$antennas > 0} {
    error "global_route: $antennas antenna violations, see $build/reports/antenna_global_route.rpt"
}
save_stage
