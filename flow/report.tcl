source flow/common.tcl
set period $::env(CLK_PERIOD)
read_libraries slow
read_db $build/pnr/10_detail_place.odb
read_constraints
set_layers
estimate_parasitics -placement

# slow corner, ideal clocks, placement wires
set summary $build/reports/timing_$period.rpt
set stream [open $summary w]
puts $stream "$level placed, slow corner, ideal clocks, placement wire estimate, clk period $period ps"
puts $stream [format "setup WNS %.1f ps, TNS %.1f ps" [worst_slack -max] [total_negative_slack -max]]
puts $stream "\nworst 20 paths, one to an endpoint: slack, startpoint, endpoint"
foreach path [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
    if {[incr listed] > 20} {
        break
    }
    puts $stream [format "%8.1f  %-60s %s" [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $stream
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -fields {fanout capacitance} \
    -digits 1 > $build/reports/paths_$period.rpt

if {$period == 869.6} {
    report_design_area > $build/reports/utilization.rpt
    report_cell_usage -verbose > $build/reports/cells.rpt
    check_routability -report_file $build/reports/congestion.rpt > $build/reports/congestion_summary.rpt
}
