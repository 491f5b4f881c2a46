source eco/session.tcl

# the last round's database as the level's final files, written ahead of extraction, which drops the router's patches
set ::clock_tree_built 1
read_corners
read_db $::env(ECO_ODB)
set final $eco/final
file mkdir $final
write_db $final/$level.odb
write_def $final/$level.def
write_verilog -remove_cells [concat $fill_cells [list $tap_cell]] $final/$level.v

# timing on the final extraction at both corners, at the ECO period
read_constraints extraction
report_design_area
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -digits 1 > $eco/reports/paths_final_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 -digits 1 > $eco/reports/paths_final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $eco/reports/electrical_final.rpt
write_sdc $final/$level.sdc
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final/$level.spef

# router's check on the final database, fill included
detailed_route -check_only -output_drc $eco/reports/final_drc.rpt
