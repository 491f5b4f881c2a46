source flow/common.tcl
open_stage

detailed_placement
check_placement -verbose -report_file_name $build/reports/check_placement.rpt
connect_supplies
check_constraints detail_place

report_design_area
save_stage
write_def $build/pnr/${level}_placed.def
write_verilog $build/pnr/${level}_placed.v
