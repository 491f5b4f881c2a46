source flow/common.tcl
set ::clock_tree_built 1
open_stage

# Filler and decap cells draw on M1 alone, which carries no signal wire here, so they go in after routing.
filler_placement $fill_cells
connect_supplies
check_placement -verbose -report_file_name $build/reports/check_placement_fill.rpt

save_stage
