proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set level [setting LEVEL juliaca]
set sdc [setting RESET_SDC constraints/$level.sdc]
set views [setting RESET_VIEWS build/tag_bank/views]
set reports [setting RESET_REPORTS build/check_resets/$level]
set shown 5
file mkdir $reports

set failures 0
proc verdict {pass item text} {
    puts [format "%s %s: %s" [expr {$pass ? "PASS" : "FAIL"}] $item $text]
    if {!$pass} {
        incr ::failures
    }
}

# Anything that cannot be read ends the check as a failure: no reset is judged on a partial design.
proc refuse {item text} {
    verdict 0 $item $text
    puts "reset timing of $::level: not judged"
    exit 1
}

proc names {objects} {
    lmap object $objects { get_full_name $object }
}

# a count with the first few names
proc sample {names} {
    if {![llength $names]} {
        return 0
    }
    set sorted [lsort $names]
    set text "[llength $sorted] ([join [lrange $sorted 0 [expr {$::shown - 1}]] {, }]"
    if {[llength $sorted] > $::shown} {
        append text ", ..."
    }
    return "$text)"
}

proc write_list {file names} {
    set stream [open $file w]
    puts $stream [join [lsort $names] "\n"]
    close $stream
}

# reset ports with their clock and synchronizer
set platform [setting PLATFORM_DIR ""]
set libraries [setting SLOW_LIBS ""]
if {$platform eq "" || $libraries eq ""} {
    refuse read "PLATFORM_DIR and SLOW_LIBS must be set"
}
switch $level {
    juliaca {
        set domains {rst_n {clk u_mesh_reset} ring_rst_n {ring_clk u_ring_reset}}
        set macro_libs [list $platform/lib/NLDM/fakeram7_64x256.lib $views/tag_bank_ss.lib]
        set macro_lefs [list $platform/lef/fakeram7_64x256.lef $views/tag_bank.lef]
    }
    tag_bank {
        set domains {rst_n {clk ""}}
        set macro_libs [list $platform/lib/NLDM/fakeram_256x128.lib]
        set macro_lefs [list $platform/lef/fakeram_256x128.lef]
    }
    default {
        refuse read "LEVEL is tag_bank or juliaca, not $level"
    }
}

# The level's final netlist with its extraction, or else its placed netlist with wires estimated from the
# placement in its DEF. A final netlist older than the placed one belongs to an earlier layout and is passed over.
set netlist [setting RESET_NETLIST ""]
set spef [setting RESET_SPEF ""]
set def [setting RESET_DEF ""]
if {$netlist eq ""} {
    set final build/$level/final/$level.v
    set placed build/$level/pnr/${level}_placed.v
    if {[file exists $final] && (![file exists $placed] || [file mtime $final] >= [file mtime $placed])} {
        set netlist $final
        set spef build/$level/final/$level.spef
    } elseif {[file exists $placed]} {
        set netlist $placed
        set def build/$level/pnr/${level}_placed.def
    } else {
        refuse read "no netlist in build/$level/final or build/$level/pnr"
    }
}
if {($spef eq "") == ($def eq "")} {
    refuse read "the netlist needs either its SPEF (RESET_SPEF) or its placed DEF (RESET_DEF)"
}
set lefs {}
if {$def ne ""} {
    set lefs [concat [setting TECH_LEF ""] [setting CELL_LEFS ""] $macro_lefs]
    if {[llength $lefs] < [llength $macro_lefs] + 2} {
        refuse read "TECH_LEF and CELL_LEFS must be set for the placed netlist"
    }
}
set missing {}
foreach file [concat $libraries $macro_libs $lefs [list $netlist $sdc] [expr {$spef ne "" ? $spef : $def}]] {
    if {![file readable $file] || [file size $file] == 0} {
        lappend missing $file
    }
}
if {[llength $missing]} {
    refuse read "missing or empty: [join $missing {, }]"
}

# libraries and netlist
foreach lib [concat $libraries $macro_libs] {
    read_liberty $lib
}
foreach lef $lefs {
    read_lef $lef
}
if {[catch {read_verilog $netlist} message] || [catch {link_design $level} message]} {
    refuse link $message
}
set leaves 0
set unlinked {}
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical]} {
        continue
    }
    incr leaves
    if {[get_property $cell liberty_cell] eq ""} {
        lappend unlinked [get_full_name $cell]
    }
}
if {$leaves == 0 || [llength $unlinked]} {
    refuse link "$leaves leaf instances, without a cell model: [sample $unlinked]"
}
verdict 1 link "$netlist, $leaves leaf instances, all with a cell model"

# Paths through the set and clear arcs of flops are traced, so that a port reaching the domain's registers
# through an asynchronously cleared flop is seen.
set ::sta_preset_clear_arcs_enabled 1

# Parasitics. A driver whose net has no load (a dead output) gets no entry in the extraction and is not counted.
if {$spef ne ""} {
    if {[catch {read_spef $spef} message]} {
        refuse parasitics "$spef: $message"
    }
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    set stream [open $reports/annotation.rpt w]
    puts $stream $annotation
    close $stream
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
            || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
        refuse parasitics "the annotation report could not be parsed, see $reports/annotation.rpt"
    }
    set open {}
    set section ""
    foreach line [split $annotation "\n"] {
        if {[regexp {^Found \d+ (partially )?unannotated} $line -> kind]} {
            set section [expr {$kind eq "" ? "none" : "partial"}]
            continue
        }
        if {$section ne "none" || ![regexp {^\s+(\S+)\s*$} $line -> name]} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {$pin eq "" || [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]]] > 1} {
            lappend open $name
        }
    }
    if {[llength $open] || $partial} {
        refuse parasitics "[llength $open] unannotated and $partial partially annotated drivers with loads in $spef,\
            see $reports/annotation.rpt"
    }
    verdict 1 parasitics "$spef, every driver with a load annotated"
    set tree_built 1
} else {
    if {[catch {read_def -incremental $def} message]} {
        refuse parasitics "$def: $message"
    }
    set unplaced {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![$inst isPlaced]} {
            lappend unplaced [$inst getName]
        }
    }
    if {[llength $unplaced]} {
        refuse parasitics "instances not placed by $def: [sample $unplaced]"
    }
    verdict 1 parasitics "estimated from the placement in $def, every instance placed, ideal clocks"
    set tree_built 0
}

# functional constraints at the slow corner, as the layout flow reads them
set ::MODE func
set ::clock_tree_built $tree_built
if {[catch {read_sdc $sdc} message]} {
    refuse constraints "$sdc: $message"
}
if {$tree_built} {
    set_propagated_clock [all_clocks]
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
}

foreach {port domain} $domains {
    lassign $domain clock prefix
    if {[get_ports -quiet $port] eq ""} {
        refuse read "no port $port in $netlist"
    }
    if {[get_clocks -quiet $clock] eq ""} {
        refuse read "no clock $clock in $sdc"
    }
    if {$prefix ne ""} {
        set members [concat [get_cells -quiet $prefix.*] [get_cells -quiet $prefix/*]]
        set registers [lmap cell $members {
            if {![get_property $cell is_sequential]} continue
            set cell
        }]
        if {![llength $registers]} {
            refuse read "no register of the synchronizer $prefix in $netlist"
        }
        dict set synchronizer $port [names $members]
        dict set sync_registers $port $registers
    }
}

# Case analysis disables a cell arc only where a constant input decides the output alone. A mux built with its
# consensus term (the port and the synchronizer's flop on two inputs each) passes the port on an arc that the
# held test_mode makes false, so the output's function is evaluated with the constants and with inputs on one net
# taken together, and an arc on which the output never depends is disabled and listed.
proc depends {expression inputs constants key} {
    set others [lsearch -all -inline -not -exact [lsort -unique [dict values $inputs]] $key]
    for {set code 0} {$code < (1 << [llength $others])} {incr code} {
        set results {}
        foreach bit {0 1} {
            array unset value
            array set value $constants
            dict for {port net} $inputs {
                set value($port) [expr {$net eq $key ? $bit : ($code >> [lsearch -exact $others $net]) & 1}]
            }
            lappend results [expr $expression]
        }
        if {[lindex $results 0] != [lindex $results 1]} {
            return 1
        }
    }
    return 0
}

proc false_arcs {pins} {
    set arcs {}
    set seen {}
    foreach pin $pins {
        if {[$pin is_top_level_port]} {
            continue
        }
        set cell [get_cells -of_objects $pin]
        set name [get_full_name $cell]
        if {[dict exists $seen $name] || [get_property $cell is_sequential] || [get_property $cell is_macro]} {
            continue
        }
        dict set seen $name 1
        set inputs {}
        set input_pins {}
        set constants {}
        foreach input [get_pins -of_objects $cell -filter "direction == input"] {
            set port [get_property $input name]
            set value [sta::pin_sim_logic_value $input]
            if {$value in {0 1}} {
                dict set constants $port $value
                continue
            }
            set net [get_nets -quiet -of_objects $input]
            dict set inputs $port [expr {$net eq "" ? "open $port" : [get_full_name $net]}]
            dict set input_pins $port $input
        }
        if {![dict size $constants] && [llength [lsort -unique [dict values $inputs]]] == [dict size $inputs]} {
            continue
        }
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
            set function [[get_property $output liberty_port] function]
            if {$function eq ""} {
                continue
            }
            set expression [string map {* & + |} [regsub -all {[A-Za-z_][A-Za-z0-9_]*} $function {$value(&)}]]
            dict for {port net} $inputs {
                set next [names [get_fanout -from [dict get $input_pins $port] -trace_arcs enabled -pin_levels 1]]
                if {[get_full_name $output] in $next && ![depends $expression $inputs $constants $net]} {
                    lappend arcs [list $cell $port [get_property $output name]]
                }
            }
        }
    }
    return $arcs
}

sta::find_logic_constants
set reached [get_fanout -from [get_ports [dict keys $domains]] -trace_arcs enabled]
set disabled [false_arcs $reached]
set stream [open $reports/false_arcs.rpt w]
foreach arc $disabled {
    lassign $arc cell from to
    set_disable_timing -from $from -to $to $cell
    puts $stream "[get_full_name $cell] $from -> $to"
}
close $stream
puts "[llength $disabled] cell arcs from the reset ports left enabled by case analysis but false under the\
    constants, disabled, see $reports/false_arcs.rpt"

# A pin of a combinational cell is an endpoint only where every arc onward is disabled, by a constant or above.
proc dead_end {pin} {
    if {[$pin is_top_level_port]} {
        return 0
    }
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_sequential] || [get_property $cell is_macro]} {
        return 0
    }
    expr {[llength [get_fanout -from $pin -trace_arcs enabled -pin_levels 1]] == 1}
}

# The scan chains pass through the synchronizer's plain flops. A scan flop's serial input is unselected while
# scan_en holds its SE at 0, so the next flop of a chain is no load of the reset tree.
proc scan_input {pin} {
    if {[$pin is_top_level_port] || [get_property $pin name] ne "SI"} {
        return 0
    }
    set enable [get_pins -of_objects [get_cells -of_objects $pin] -filter "name == SE"]
    expr {[llength $enable] == 1 && [sta::pin_sim_logic_value $enable] eq "0"}
}

# endpoints that a pin reaches, by the timed paths and by the walk over enabled arcs: {name pin}
proc endpoints_from {from} {
    set found {}
    foreach end [find_timing_paths -path_delay max -from $from -group_path_count 1000000 -endpoint_path_count 1 \
            -unique_paths_to_endpoint] {
        set pin [get_property $end endpoint]
        dict set found [get_full_name $pin] $pin
    }
    foreach pin [get_fanout -from $from -endpoints_only -trace_arcs enabled] {
        dict set found [get_full_name $pin] $pin
    }
    return $found
}

proc instance_name {pin} {
    if {[$pin is_top_level_port]} {
        return ""
    }
    get_full_name [get_cells -of_objects $pin]
}

# Setup and hold of the paths from a source to the registers it resets. Where the port itself reaches the
# tree (blocker), the slack of the tree's paths is shown but not judged.
proc judge_paths {port source clock endpoints {blocker ""}} {
    set setup {}
    set roles {}
    set clocks {}
    foreach end [find_timing_paths -path_delay max -from $source -group_path_count 1000000 -endpoint_path_count 1] {
        set name [get_full_name [get_property $end endpoint]]
        dict set setup $name [expr {[get_property $end slack] * 1.0}]
        dict set roles $name [$end check_role]
        set capture [get_property $end endpoint_clock]
        dict set clocks $name [expr {$capture eq "" ? "" : [get_name $capture]}]
    }
    set hold {}
    foreach end [find_timing_paths -path_delay min -from $source -group_path_count 1000000 -endpoint_path_count 1] {
        dict set hold [get_full_name [get_property $end endpoint]] [expr {[get_property $end slack] * 1.0}]
    }
    report_checks -path_delay max -from $source -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
        -fields {fanout capacitance slew} -digits 1 > $::reports/${port}_setup.rpt
    report_checks -path_delay min -from $source -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
        -fields {fanout capacitance slew} -digits 1 > $::reports/${port}_hold.rpt

    # Hold is waived between the unrelated clocks, so it is asked only of registers of the domain's clock.
    set untimed {}
    set asynchronous {}
    set unheld {}
    foreach name $endpoints {
        if {![dict exists $setup $name]} {
            lappend untimed $name
            continue
        }
        if {[string match {re[cm]*} [dict get $roles $name]]} {
            lappend asynchronous "$name ([dict get $roles $name])"
        }
        if {[dict get $clocks $name] eq $clock && ![dict exists $hold $name]} {
            lappend unheld $name
        }
    }
    set other_clocks [lmap name $endpoints {
        if {![dict exists $clocks $name] || [dict get $clocks $name] eq $clock} continue
        set name
    }]
    set judged [expr {$blocker eq "" ? "" : ", not judged because $blocker"}]
    verdict [expr {![llength $asynchronous] && ![llength $untimed] && $blocker eq ""}] synchronous/$port \
        "[llength $endpoints] endpoints, without a setup check: [sample $untimed], at a recovery or removal\
        check: [sample $asynchronous]$judged"
    foreach check {setup hold} {
        set slacks [set $check]
        set checked [expr {$check eq "setup" ? [llength $endpoints] - [llength $untimed]
            : [llength $endpoints] - [llength $other_clocks] - [llength $unheld]}]
        if {![dict size $slacks]} {
            verdict 0 $check/$port "no $check path found, see $::reports/${port}_$check.rpt"
            continue
        }
        set ranked [lsort -real -stride 2 -index 1 [dict filter $slacks script {name slack} {
            expr {$name in $endpoints}
        }]]
        if {![llength $ranked]} {
            verdict 0 $check/$port "no $check path to the [llength $endpoints] endpoints, see $::reports/${port}_$check.rpt"
            continue
        }
        lassign $ranked worst_end worst
        set text [format "worst slack %+.1f ps at %s, %d endpoints checked" $worst $worst_end $checked]
        if {$check eq "hold"} {
            append text ", of another clock and waived: [sample $other_clocks], without a hold check: [sample $unheld]"
        }
        verdict [expr {$worst >= 0 && ($check eq "setup" || ![llength $unheld]) && $blocker eq ""}] $check/$port \
            "$text, see $::reports/${port}_$check.rpt$judged"
    }
    return [list $setup $hold]
}

set tree_pins {}
foreach {port domain} $domains {
    lassign $domain clock prefix
    set ends [endpoints_from [get_ports $port]]
    report_checks -path_delay max -from [get_ports $port] -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
        -fields {fanout capacitance slew} -digits 1 > $reports/${port}_entry.rpt
    if {![dict size $ends]} {
        verdict 0 entry/$port "the port reaches no endpoint, see $reports/${port}_entry.rpt"
        continue
    }

    # the partition: the port is timed by its input delays, as a synchronous input
    if {$prefix eq ""} {
        set endpoints {}
        dict for {name pin} $ends {
            if {![dead_end $pin]} {
                lappend endpoints $name
            }
        }
        write_list $reports/${port}_endpoints.txt $endpoints
        judge_paths $port [get_ports $port] $clock $endpoints
        continue
    }

    # the top: the port reaches the synchronizer's own flops alone
    set inside {}
    set stopped {}
    set outside {}
    dict for {name pin} $ends {
        if {[instance_name $pin] in [dict get $synchronizer $port]} {
            lappend inside $name
        } elseif {[dead_end $pin]} {
            lappend stopped $name
        } else {
            lappend outside $name
        }
    }
    write_list $reports/${port}_outside.txt $outside
    if {[llength $outside]} {
        verdict 0 entry/$port "endpoints outside $prefix reached from the port: [sample $outside], so the domain's\
            reset is asserted asynchronously, see $reports/${port}_outside.txt"
    } elseif {![llength $inside]} {
        verdict 0 entry/$port "the port reaches none of the pins of $prefix"
    } else {
        verdict 1 entry/$port "pins reached from the port: [sample $inside], all of $prefix, and\
            [llength $stopped] more stop at constants"
    }

    # the tree: the synchronizer's registers that reach any register beyond it
    set drivers {}
    set endpoints {}
    foreach register [dict get $sync_registers $port] {
        set outputs [get_pins -of_objects $register -filter "direction == output"]
        set beyond {}
        foreach pin [get_fanout -from $outputs -endpoints_only -trace_arcs enabled] {
            if {[instance_name $pin] ni [dict get $synchronizer $port] && ![dead_end $pin] && ![scan_input $pin]} {
                lappend beyond [get_full_name $pin]
            }
        }
        if {[llength $beyond]} {
            lappend drivers $register
            set endpoints [lsort -unique [concat $endpoints $beyond]]
        }
    }
    write_list $reports/${port}_endpoints.txt $endpoints
    if {![llength $drivers]} {
        verdict 0 driver/$port "no register of $prefix drives the reset tree"
        foreach check {synchronous setup hold} {
            verdict 0 $check/$port "no reset tree to judge"
        }
        continue
    }
    set clock_pins [get_pins -of_objects $drivers -filter "is_register_clock == 1"]
    set driver_clocks [lsort -unique [lmap pin $clock_pins {
        lmap found [get_property $pin clocks] { get_name $found }
    }]]
    set blocker [expr {[llength $outside] ? "the port reaches [llength $outside] endpoints beyond $prefix" : ""}]
    set clocked [expr {[llength $clock_pins] == [llength $drivers] && [join $driver_clocks] eq $clock}]
    verdict [expr {$clocked && $blocker eq ""}] driver/$port "[join [names $drivers] {, }] of $prefix, clocked by\
        [join [join $driver_clocks] {, }], drives [llength $endpoints] endpoints[expr {$blocker eq "" ? "" : ", and $blocker"}],\
        see $reports/${port}_endpoints.txt"
    lassign [judge_paths $port $clock_pins $clock $endpoints $blocker] setup hold
    if {$clocked && $blocker eq ""} {
        dict set tree_pins $port [list $setup $hold]
    }
}

# The partitions' own reset inputs are synchronous inputs timed by their views, from the mesh domain's tree.
if {$level eq "juliaca"} {
    set partition_pins [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == tag_bank" *] -filter "name == rst_n"]
    set faults {}
    set worst {}
    foreach pin [names $partition_pins] {
        foreach check {setup hold} index {0 1} {
            set slacks [expr {[dict exists $tree_pins rst_n] ? [lindex [dict get $tree_pins rst_n] $index] : {}}]
            if {[dict exists $slacks $pin]} {
                dict lappend worst $check [dict get $slacks $pin]
            } else {
                lappend faults "$pin without $check"
            }
        }
    }
    if {![dict exists $tree_pins rst_n]} {
        verdict 0 partitions/rst_n "[llength $partition_pins] partition reset pins, not judged because the mesh tree\
            is not driven by u_mesh_reset alone"
    } elseif {![llength $partition_pins] || [llength $faults]} {
        verdict 0 partitions/rst_n "[llength $partition_pins] partition reset pins, checks missing: [sample $faults]"
    } else {
        verdict 1 partitions/rst_n [format "%d partition reset pins timed from the mesh tree, worst setup %+.1f ps,\
            worst hold %+.1f ps" [llength $partition_pins] [tcl::mathfunc::min {*}[dict get $worst setup]] \
            [tcl::mathfunc::min {*}[dict get $worst hold]]]
    }
}

puts "reset timing of $level: [expr {$failures ? "FAILED, $failures items" : "passed"}]"
exit [expr {$failures ? 1 : 0}]
