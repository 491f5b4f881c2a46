source flow/common.tcl
set ::clock_tree_built 1
read_corners
read_db $::env(PREVIOUS_ODB)
set final $build/final
file mkdir $final

# The database and the DEF are written ahead of extraction, which drops the router's patches.
save_stage
write_db $final/$level.odb
write_def $final/$level.def
write_verilog -remove_cells [concat $fill_cells [list $tap_cell]] $final/$level.v

# timing on extracted wires at both corners, one rule set for the kit
read_constraints extraction
report_design_area
report_corners final
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/electrical_final.rpt
write_sdc $final/$level.sdc
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final/$level.spef

# router's check on the final database, fill included
detailed_route -check_only -output_drc $build/reports/final_drc.rpt
