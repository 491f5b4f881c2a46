set level $::env(LEVEL)
set sdc [expr {[info exists ::env(RESET_SDC)] ? $::env(RESET_SDC) : "constraints/$level.sdc"}]
set reports [expr {[info exists ::env(RESET_REPORTS)] ? $::env(RESET_REPORTS) : "build/check_resets/$level"}]
file mkdir $reports

# reset ports and their synchronizers
if {$level eq "juliaca"} {
    set domains {rst_n u_mesh_reset ring_rst_n u_ring_reset}
} else {
    set domains {rst_n ""}
}

set failures 0
proc verdict {pass item text} {
    puts "[expr {$pass ? "PASS" : "FAIL"}] $item: $text"
    if {!$pass} {
        incr ::failures
    }
}

# a count with the first few names
proc sample {names} {
    set text [llength $names]
    if {[llength $names]} {
        append text " ([join [lrange $names 0 4] {, }][expr {[llength $names] > 5 ? ", ..." : ""}])"
    }
    return $text
}

# The final database with its extraction, or the placed one with wires estimated from the placement where the
# final one is missing or older.
set final build/$level/final/$level.odb
set placed build/$level/pnr/10_detail_place.odb
set extracted [expr {[file exists $final] && (![file exists $placed] || [file mtime $final] >= [file mtime $placed])}]
source flow/$level.cfg.tcl
foreach lib [concat $::env(SLOW_LIBS) [dict get $macro_libs slow]] {
    read_liberty $lib
}
if {$extracted} {
    read_db $final
    read_spef build/$level/final/$level.spef
} else {
    read_db $placed
}
puts "reset timing of $level on [expr {$extracted ? "$final with its extraction" : "$placed with placement estimates"}]"

# Every driver with a load must be annotated, since a missing net reads as an ideal wire. A dead output has no
# entry in the extraction.
if {$extracted} {
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    set section ""
    set open {}
    set partial {}
    foreach line [split $annotation "\n"] {
        if {[regexp {^Found \d+ (\S+)} $line -> section]} {
            continue
        }
        set pin [get_pins -quiet [string trim $line]]
        if {$pin ne "" && [llength [get_pins -of_objects [get_nets -of_objects $pin]]] > 1} {
            lappend [expr {$section eq "partially" ? "partial" : "open"}] [get_full_name $pin]
        }
    }
    verdict [expr {$section ne "" && ![llength $open] && ![llength $partial]}] parasitics \
        "drivers with a load unannotated [sample $open], partially annotated [sample $partial]"
}

# functional constraints at the slow corner
set ::MODE func
set ::clock_tree_built $extracted
read_sdc $sdc
if {$extracted} {
    set_propagated_clock [all_clocks]
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
}

proc worst {paths} {
    set ranked [lsort -real -index 0 [lmap path $paths { list [get_property $path slack] [get_property $path endpoint] }]]
    if {![llength $ranked]} {
        return "no path"
    }
    format "worst slack %+.1f ps at %s" [lindex $ranked 0 0] [get_full_name [lindex $ranked 0 1]]
}

proc met {paths} {
    expr {[llength $paths] && [tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]] >= 0}
}

# The scan chains pass through the synchronizers' plain flops. The next flop's SI is unselected while scan_en is
# held at 0, so it is no load of the reset tree.
proc paths_from {source delay count} {
    set paths {}
    foreach path [find_timing_paths -path_delay $delay -from $source -group_path_count $count -endpoint_path_count 1 \
            -unique_paths_to_endpoint] {
        if {[get_property [get_property $path endpoint] name] ne "SI"} {
            lappend paths $path
        }
    }
    return $paths
}

# Setup and hold of every path from a source. A reset tree is an ordinary timed path, so none of them may end
# at a recovery or removal check.
proc judge {port source} {
    set setup [paths_from $source max 1000000]
    set hold [paths_from $source min 1000000]
    report_checks -path_delay max -from $source -group_path_count 10 -fields {fanout slew} -digits 1 > $::reports/${port}_setup.rpt
    report_checks -path_delay min -from $source -group_path_count 10 -fields {fanout slew} -digits 1 > $::reports/${port}_hold.rpt
    set asynchronous {}
    foreach path $setup {
        if {[string match {re[cm]*} [$path check_role]]} {
            lappend asynchronous [get_full_name [get_property $path endpoint]]
        }
    }
    verdict [expr {[llength $setup] && ![llength $asynchronous]}] synchronous/$port \
        "[llength $setup] endpoints, at a recovery or removal check [sample $asynchronous]"
    foreach check {setup hold} {
        verdict [met [set $check]] $check/$port "[worst [set $check]], [llength [set $check]] endpoints,\
            see $::reports/${port}_$check.rpt"
    }
    return [list $setup $hold]
}

foreach {port synchronizer} $domains {

    # the partition: the port is a synchronous input and the root of the tree
    if {$synchronizer eq ""} {
        judge $port [get_ports $port]
        continue
    }

    # the top: the port clears the synchronizer's first two flops within the constraints' maximum delay
    set entry [paths_from [get_ports $port] max 1000]
    report_checks -path_delay max -from [get_ports $port] -group_path_count 10 -fields {fanout slew} -digits 1 > $reports/${port}_entry.rpt
    verdict [met $entry] entry/$port "[worst $entry], endpoints [sample [lmap path $entry { get_full_name [get_property $path endpoint] }]], see $reports/${port}_entry.rpt"

    # the tree: assertion and release both leave the synchronizer's last flop on an edge of the domain's clock
    set last [get_cells -quiet $synchronizer.assert_n*]
    if {[llength $last] != 1} {
        foreach item {synchronous setup hold} {
            verdict 0 $item/$port "no flop $synchronizer.assert_n"
        }
        continue
    }
    dict set trees $port [judge $port [get_pins -of_objects $last -filter "is_register_clock == 1"]]
}

# The partitions' reset pins are synchronous inputs, timed by their views from the mesh domain's tree.
if {$level eq "juliaca"} {
    set pins [lmap pin [get_pins -of_objects [get_cells -filter "ref_name == tag_bank" *] -filter "name == rst_n"] { get_full_name $pin }]
    set setup {}
    set hold {}
    if {[info exists trees] && [dict exists $trees rst_n]} {
        foreach check {setup hold} paths [dict get $trees rst_n] {
            foreach path $paths {
                if {[get_full_name [get_property $path endpoint]] in $pins} {
                    lappend $check $path
                }
            }
        }
    }
    verdict [expr {[llength $pins] == 4 && [llength $setup] == 4 && [llength $hold] == 4 && [met $setup] && [met $hold]}] \
        partitions/rst_n "[llength $pins] partition reset pins, [llength $setup] with setup and [llength $hold] with hold\
        on the mesh tree, setup [worst $setup], hold [worst $hold]"
}

puts "reset timing of $level: [expr {$failures ? "FAILED, $failures items" : "passed"}]"
exit [expr {$failures ? 1 : 0}]
