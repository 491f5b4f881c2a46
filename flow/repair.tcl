source flow/common.tcl
open_stage

estimate_parasitics -placement
repair_design -case_ports -max_utilization $repair_max_utilization

# the chains load every QN pin with a scan input and its wire, so setup is repaired once more after stitching
repair_timing -setup -setup_margin $repair_setup_margin -max_utilization $repair_max_utilization
connect_supplies

report_design_area
report_worst_slack -max
save_stage
