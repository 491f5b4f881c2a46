source eco/session.tcl
source eco/classes.tcl

# one database and its parasitics, timed at the ECO period: figures, failing paths by class, worst paths
set step $::env(ECO_STEP)
open_eco $::env(ECO_ODB) $::env(ECO_SPEFS)

set figures [figures]
write_figures $eco/figures_$step.tsv $figures
report_classes $eco/reports/classes_$step.rpt "$level, $step: ends that miss setup at the slow corner, period $::env(CLK_PERIOD) ps"
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -fields {fanout capacitance slew} \
    -digits 1 > $eco/reports/paths_${step}_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 -digits 1 > $eco/reports/paths_${step}_hold.rpt
dict for {name value} $figures {
    puts [format "measure %s: %-18s %10.1f" $step $name $value]
}

# the cells of the start database, once, to count what later rounds touch
if {[info exists ::env(ECO_CELLS)] && ![file exists $::env(ECO_CELLS)]} {
    set stream [open $::env(ECO_CELLS) w]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[placed_cell $inst]} {
            lassign [$inst getLocation] x y
            puts $stream [join [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]] \t]
        }
    }
    close $stream
}
