set level $::env(LEVEL)
set build build/$level
set platform $::env(PLATFORM_DIR)
source flow/$level.cfg.tcl
file mkdir $build/reports

proc read_libraries {corner} {
    set variable [dict get {slow SLOW_LIBS fast FAST_LIBS typical TYPICAL_LIBS} $corner]
    foreach lib $::env($variable) {
        read_liberty $lib
    }
    foreach lib [dict get $::macro_libs $corner] {
        read_liberty $lib
    }
}

proc read_physical {} {
    read_lef $::env(TECH_LEF)
    foreach lef $::env(CELL_LEFS) {
        read_lef $lef
    }
    foreach lef $::macro_lefs {
        read_lef $lef
    }
}

# slow and fast corners in one session, from the clock tree on
proc read_corners {} {
    define_corners slow fast
    foreach corner {slow fast} {
        set variable [dict get {slow SLOW_LIBS fast FAST_LIBS} $corner]
        foreach lib [concat $::env($variable) [dict get $::macro_libs $corner]] {
            read_liberty -corner $corner $lib
        }
    }
}

proc tree_built {} {
    expr {[info exists ::clock_tree_built] && $::clock_tree_built}
}

# Constraints of the functional mode, wires as the platform estimates them. Once the tree is built, the port
# delays refer to the register nearest the mean clock arrival, so the wires are estimated before the SDC is read.
proc read_constraints {{parasitics ""}} {
    set_dont_use $::env(LAYOUT_DONT_USE)
    set ::MODE func
    if {[tree_built]} {
        source $::platform/setRC.tcl
        if {[info exists ::layer_resistance]} {
            dict for {layer resistance} $::layer_resistance {
                set_layer_rc -layer $layer -resistance $resistance
            }
        }
        set_wire_rc -clock -layer $::clock_wire_layer
        switch $parasitics {
            placement { estimate_parasitics -placement }
            global_routing { estimate_parasitics -global_routing }
            extraction { extract_parasitics -for_timing -ext_model_file $::platform/rcx_patterns.rules }
        }
        read_sdc constraints/$::level.sdc
        set_propagated_clock [all_clocks]
        return
    }
    read_sdc constraints/$::level.sdc
    source $::platform/setRC.tcl
}

proc set_layers {} {
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
    set_global_routing_layer_adjustment $::signal_layers $::layer_adjustment
}

proc open_stage {{parasitics placement}} {
    if {[tree_built]} {
        read_corners
    } else {
        read_libraries slow
    }
    read_db $::env(PREVIOUS_ODB)
    read_constraints $parasitics
    set_layers
}

proc save_stage {} {
    write_db $::env(OUTPUT_ODB)
}

# unconstrained endpoints, unclocked registers, loops and missing port delays, but for the listed asynchronous inputs
proc check_constraints {name} {
    set report $::build/reports/check_setup_$name.rpt
    check_setup -verbose > $report
    set stream [open $report]
    set lines [split [read $stream] "\n"]
    close $stream
    set faults {}
    set section ""
    set members -1
    foreach line [concat $lines {"Warning: There is an end"}] {
        if {[regexp {^Warning: (There (is|are) .*)} $line -> next]} {
            if {$members == 0} {
                lappend faults $section
            }
            set section $next
            set members 0
            continue
        }
        if {[regexp {^Warning: } $line]} {
            lappend faults $line
            continue
        }
        if {$section eq "" || ![regexp {^\s+(\S+)\s*$} $line -> object]} {
            continue
        }
        incr members
        regsub {\[\d+\]$} $object {} port
        if {[string match "*input ports missing*" $section] && $port in $::asynchronous_inputs} {
            continue
        }
        lappend faults "$section $object"
    }
    if {[llength $faults]} {
        error "check_setup: [llength $faults] faults, see $report:\n[join [lrange $faults 0 19] \n]"
    }
}

# every supply pin of every instance is on a supply net
proc connect_supplies {} {
    add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
    global_connect
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open]} {
        error "[llength $open] supply pins are not connected, such as [lrange $open 0 9]"
    }
}

# latency of every register clock pin at one corner, midway between early and late, without macros and clock gates
proc register_latencies {corner} {
    set found {}
    foreach pin [all_registers -clock_pins -edge_triggered] {
        set master [[[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]] getMaster]
        if {[$master isBlock] || [string match ICG* [$master getName]]} {
            continue
        }
        set latency [pin_latency $pin $corner]
        if {$latency ne ""} {
            dict set found [get_full_name $pin] $latency
        }
    }
    return $found
}

proc pin_latency {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return [expr {($early + $late) / 2}]
    }
    return ""
}

# setup and hold at both corners, and the worst paths of each
proc report_corners {name} {
    set stream [open $::build/reports/timing_$name.rpt w]
    puts $stream "$::level after $name, propagated clocks"
    foreach corner {slow fast} {
        foreach side {max min} check {setup hold} {
            set line [format "%-5s %-5s WNS %8.1f ps  TNS %10.1f ps" $corner $check \
                [worst_slack -$side -scene $corner] [total_negative_slack -$side -scene $corner]]
            puts $stream $line
            puts "$name: $line"
        }
    }
    close $stream
    foreach corner {slow fast} {
        report_checks -path_delay max -scenes $corner -group_path_count 10 -endpoint_path_count 1 -fields {fanout capacitance slew} \
            -digits 1 > $::build/reports/paths_${name}_${corner}_setup.rpt
        report_checks -path_delay min -scenes $corner -group_path_count 10 -endpoint_path_count 1 -fields {fanout capacitance slew} \
            -digits 1 > $::build/reports/paths_${name}_${corner}_hold.rpt
    }
}
