source eco/session.tcl

# The round that ends best, each timed on its own extraction: hold met in both modes first, then the worst and
# total setup slack; of equals the earliest. A round that did not converge is so dropped.
proc read_figures {file} {
    set stream [open $file]
    lassign [split [string trim [read $stream]] \n] header values
    close $stream
    set figures {}
    foreach name [split $header \t] value [split $values \t] {
        dict set figures $name $value
    }
    return $figures
}
set best ""
foreach round $::env(ECO_ROUNDS) {
    set figures [read_figures $eco/figures_round$round.tsv]
    set hold 0
    foreach name {hold_tns_func_fast hold_tns_func_slow hold_tns_shift_fast hold_tns_shift_slow} {
        if {[dict get $figures $name] >= 0} {
            incr hold
        }
    }
    set key [list $hold [dict get $figures setup_slow] [dict get $figures setup_tns_slow]]
    puts "final: round $round, hold met in $hold of 4, setup WNS [lindex $key 1] ps, TNS [lindex $key 2] ps"
    if {$best eq "" || [lindex $key 0] > [lindex $best 1 0] || ([lindex $key 0] == [lindex $best 1 0]
            && ([lindex $key 1] > [lindex $best 1 1] || ([lindex $key 1] == [lindex $best 1 1] && [lindex $key 2] > [lindex $best 1 2])))} {
        set best [list $round $key]
    }
}
set round [lindex $best 0]
puts "final: round $round is taken"
set stream [open $eco/reports/final_round.txt w]
puts $stream "round$round"
close $stream

# that round's database as the level's final files, written ahead of extraction, which drops the router's patches
set ::clock_tree_built 1
read_corners
read_db $eco/round$round.odb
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
