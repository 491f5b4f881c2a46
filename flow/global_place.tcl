source flow/common.tcl
open_stage

# A buffer at every port that switches, placed with the rest. buffer_ports passes over inputs under case
# analysis, so scan_en gets its buffer by hand; repair_design later builds its tree.
buffer_ports
foreach port $case_ports {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    insert_buffer -buffer_cell $port_buffer -net [$net getName] -buffer_name ${port}_buffer -net_name ${port}_buffered
}

global_placement -timing_driven -routability_driven -density $place_density

estimate_parasitics -placement
report_design_area
report_worst_slack -max
save_stage
