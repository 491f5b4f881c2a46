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

# constraints of the functional mode, wires as the platform estimates them
proc read_constraints {} {
    set_dont_use $::env(LAYOUT_DONT_USE)
    set ::MODE func
    read_sdc constraints/$::level.sdc
    source $::platform/setRC.tcl
}

proc set_layers {} {
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
    set_global_routing_layer_adjustment $::signal_layers $::layer_adjustment
}

proc open_stage {} {
    read_libraries slow
    read_db $::env(PREVIOUS_ODB)
    read_constraints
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
