source eco/session.tcl
source eco/classes.tcl

set step $::env(ECO_STEP)
open_eco $::env(ECO_ODB) $::env(ECO_SPEFS)
set block [ord::get_db_block]
set start_figures [figures]

# The passes aim 6 ps past the period: the round's own extraction of resized and new cells' wires moves slack by a
# few ps either way, and the sign-off command read a partition input path 2.9 ps worse than this script's measure
# on the same parasitics. A faster cell must leave 10 ps of hold slack at its output.
set setup_margin 6.0
set hold_guard 10.0
set cell_share 0.03
set slvt_share 0.35

# the start database's cells
set base {}
set stream [open $::env(ECO_CELLS)]
while {[gets $stream line] >= 0} {
    lassign [split $line \t] name master x y orient
    dict set base $name [list $master $x $y $orient]
}
close $stream
set limit [expr {int(floor($cell_share * [dict size $base]))}]

# cells that differ from the start database: added, resized (master) or moved (place or orientation)
proc touched_cells {} {
    set touched {}
    foreach inst [$::block getInsts] {
        if {![placed_cell $inst]} {
            continue
        }
        set name [$inst getName]
        if {![dict exists $::base $name]} {
            dict set touched $name added
            continue
        }
        lassign [dict get $::base $name] master x y orient
        lassign [$inst getLocation] at_x at_y
        if {[[$inst getMaster] getName] ne $master} {
            dict set touched $name resized
        } elseif {$at_x != $x || $at_y != $y || [$inst getOrient] ne $orient} {
            dict set touched $name moved
        }
    }
    return $touched
}
set touched [touched_cells]
set edits {}
puts "$step: [dict size $touched] cells touched before this round, limit $limit"

proc room {} {
    expr {$::limit - [dict size $::touched]}
}

proc touch {inst kind} {
    set name [$inst getName]
    if {![dict exists $::touched $name]} {
        dict set ::touched $name $kind
    }
    lappend ::edits [list $kind $name [[$inst getMaster] getName]]
}

proc slvt_room {} {
    set cells 0
    set slvt 0
    foreach inst [$::block getInsts] {
        if {[placed_cell $inst]} {
            incr cells
            if {[flavour [[$inst getMaster] getName]] eq "SL"} {
                incr slvt
            }
        }
    }
    expr {int(floor($::slvt_share * $cells)) - $slvt}
}

proc usable {name} {
    foreach pattern $::env(LAYOUT_DONT_USE) {
        if {[string match $pattern $name]} {
            return 0
        }
    }
    expr {[[ord::get_db] findMaster $name] ne "NULL"}
}

proc slow_setup {} {
    list [total_negative_slack -max -scene slow] [worst_slack -max -scene slow]
}

proc hold_met {} {
    dict for {name value} [hold_figures] {
        if {[string match hold_tns_* $name] && $value < 0} {
            return 0
        }
    }
    return 1
}

# Cells that drive a stage of the failing paths, and the registers that end them, whose setup time follows
# their flavour and size, with the sum of their paths' misses. Macros and partitions are left out.
proc path_cells {} {
    set weights {}
    foreach path_end [failing_ends] {
        set miss [expr {$::setup_margin - [$path_end slack] * 1e12}]
        foreach point [$path_end points] {
            set pin [$point pin]
            if {[$pin is_top_level_port] || ([sta::pin_direction $pin] ne "output" && $pin ne [$path_end endpoint])} {
                continue
            }
            set inst [sta::sta_to_db_inst [$pin instance]]
            if {![placed_cell $inst] || [$inst isDoNotTouch]} {
                continue
            }
            dict incr weights [$inst getName] [expr {int(ceil($miss * 10))}]
        }
    }
    lsort -stride 2 -index 1 -integer -decreasing $weights
}

proc hold_room {inst} {
    set least 1e9
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            set least [expr {min($least, [get_property $pin slack_min])}]
        }
    }
    return $least
}

# Threshold swaps: each cell on a failing path goes to SLVT, where the limit on SLVT cells allows. The pass
# repeats on the new failing paths until none is left or no cell can change.
proc swap_pass {} {
    set swapped {}
    while {[room] > 0} {
        set changed 0
        set slvt [slvt_room]
        foreach {name weight} [path_cells] {
            if {[room] <= 0 || $slvt <= 0} {
                break
            }
            set inst [$::block findInst $name]
            set master [[$inst getMaster] getName]
            if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> stem]} {
                continue
            }
            set faster ${stem}_ASAP7_75t_SL
            if {![usable $faster] || [hold_room $inst] < $::hold_guard} {
                continue
            }
            replace_cell $name $faster
            touch $inst resized
            dict set swapped $name $master
            incr slvt -1
            incr changed
        }
        if {$changed == 0 || [llength [failing_ends]] == 0} {
            break
        }
    }
    # Swaps on paths that now miss hold go back, latest first.
    if {![hold_met]} {
        foreach name [lreverse [dict keys $swapped]] {
            replace_cell $name [dict get $swapped $name]
            dict unset ::touched $name
            lappend ::edits [list restored $name [dict get $swapped $name]]
            if {[hold_met]} {
                break
            }
        }
    }
    return [dict size $swapped]
}

# the next larger cell of the same function and flavour
proc larger_master {master} {
    set flavour [flavour $master]
    set lib_cell [lindex [get_lib_cells */$master] 0]
    set area [get_property $lib_cell area]
    set best ""
    foreach cell [sta::find_equiv_cells $lib_cell] {
        set name [get_name $cell]
        set cell_area [get_property $cell area]
        if {[flavour $name] ne $flavour || $cell_area <= $area || ![usable $name]} {
            continue
        }
        if {$best eq "" || $cell_area < [lindex $best 1]} {
            set best [list $name $cell_area]
        }
    }
    lindex $best 0
}

# Sizing: each stage of the failing paths, worst path first, takes its next larger size if that lowers the
# total miss without a worse worst slack; otherwise it stays.
proc size_pass {} {
    set sized 0
    set tried {}
    while {[room] > 0} {
        set gained 0
        foreach {name weight} [path_cells] {
            if {[room] <= 0} {
                break
            }
            if {[dict exists $tried $name]} {
                continue
            }
            dict set tried $name 1
            set inst [$::block findInst $name]
            set master [[$inst getMaster] getName]
            set larger [larger_master $master]
            if {$larger eq "" || [hold_room $inst] < $::hold_guard} {
                continue
            }
            lassign [slow_setup] tns wns
            replace_cell $name $larger
            lassign [slow_setup] new_tns new_wns
            if {$new_tns > $tns + 0.1 && $new_wns >= $wns} {
                touch $inst resized
                incr sized
                incr gained
            } else {
                replace_cell $name $master
            }
        }
        if {$gained == 0 || [llength [failing_ends]] == 0} {
            break
        }
    }
    if {![hold_met]} {
        puts "$::step: hold missed after sizing"
    }
    return $sized
}

# Repeaters: a net of a failing path whose wire alone takes over the wire cause, driver and load more than
# 40 um apart, gets a buffer that drives the failing load alone, a quarter, half or three quarters of the way to
# it. New nets have no extracted parasitics in this session, so each try is judged with all wires estimated from
# the placement, and the best one stays if it lowers the total miss.
set repeater BUFx4_ASAP7_75t_SL
set repeater_distance 40.0
proc long_wires {} {
    set wires {}
    set units [$::block getDbUnitsPerMicron]
    foreach path_end [failing_ends] {
        set previous ""
        foreach point [$path_end points] {
            set pin [$point pin]
            set arrival [expr {[$point arrival] * 1e12}]
            if {$previous ne "" && [sta::pin_direction $pin] eq "input" && ![$pin is_top_level_port]
                    && ![[lindex $previous 0] is_top_level_port] && $arrival - [lindex $previous 1] > $::wire_cause} {
                lassign [[sta::sta_to_db_pin [lindex $previous 0]] getAvgXY] - driver_x driver_y
                lassign [[sta::sta_to_db_pin $pin] getAvgXY] - load_x load_y
                set distance [expr {(abs($driver_x - $load_x) + abs($driver_y - $load_y)) / double($units)}]
                set load [get_full_name $pin]
                if {$distance > $::repeater_distance && ![dict exists $wires $load]} {
                    dict set wires $load [list $driver_x $driver_y $load_x $load_y]
                }
            }
            set previous [list $pin $arrival]
        }
    }
    return $wires
}

proc buffer_pass {} {
    set added 0
    set units [$::block getDbUnitsPerMicron]
    set wires [long_wires]
    if {[dict size $wires] == 0} {
        return 0
    }
    estimate_parasitics -placement
    dict for {load points} $wires {
        if {[room] <= 0} {
            break
        }
        lassign $points driver_x driver_y load_x load_y
        lassign [slow_setup] tns wns
        set best ""
        foreach share {0.25 0.5 0.75} {
            set x [expr {($driver_x + $share * ($load_x - $driver_x)) / $units}]
            set y [expr {($driver_y + $share * ($load_y - $driver_y)) / $units}]
            set buffer [get_full_name [insert_buffer -buffer_cell $::repeater -load_pins [list $load] \
                -location [list $x $y] -buffer_name eco_repeater -net_name eco_wire]]
            lassign [slow_setup] new_tns new_wns
            remove_buffers [list $buffer]
            if {$new_tns > $tns + 0.1 && $new_wns >= $wns && ($best eq "" || $new_tns > [lindex $best 1])} {
                set best [list $share $new_tns]
            }
        }
        if {$best ne ""} {
            set share [lindex $best 0]
            set x [expr {($driver_x + $share * ($load_x - $driver_x)) / $units}]
            set y [expr {($driver_y + $share * ($load_y - $driver_y)) / $units}]
            set buffer [insert_buffer -buffer_cell $::repeater -load_pins [list $load] \
                -location [list $x $y] -buffer_name eco_repeater -net_name eco_wire]
            touch [$::block findInst [get_full_name $buffer]] added
            incr added
        }
    }
    return $added
}

# Useful skew: an end that still misses after the passes above, whose capture clock arrives over 30 ps ahead of
# its launch clock, gets one small buffer ahead of its register's clock pin. The reason is the tree's imbalance,
# which the frozen clock tree keeps: the ECO may not rebuild or rebalance it, and the register's paths elsewhere
# have the room that this end lacks. The buffer stays only if the end gains, every path that the register launches
# still meets setup with the margin, and each of its data inputs keeps 8 ps of hold slack, beyond the clock's 8 ps of
# hold uncertainty, at both corners in both modes. Each try is judged with all wires estimated from the placement, as for repeaters.
set skew_buffer BUFx2_ASAP7_75t_SL
set skew_hold_aim 8.0
proc path_slack {args} {
    set path_end [lindex [sta::find_timing_paths {*}$args -endpoint_path_count 1 -group_path_count 1] 0]
    if {$path_end eq ""} {
        return 1e9
    }
    expr {[$path_end slack] * 1e12}
}

proc register_hold {register} {
    set least 1e9
    foreach iterm [$register getITerms] {
        if {![$iterm isInputSignal] || [$iterm isClocked] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set pin [get_pins [$register getName]/[[$iterm getMTerm] getName]]
        foreach value {0 1} {
            set_case_analysis $value [get_ports scan_en]
            foreach corner {fast slow} {
                set least [expr {min($least, [path_slack -path_delay min -scenes $corner -to $pin])}]
            }
        }
    }
    set_case_analysis 0 [get_ports scan_en]
    return $least
}

proc skew_pass {} {
    set added 0
    set units [$::block getDbUnitsPerMicron]
    set ends {}
    foreach path_end [failing_ends] {
        set profile [path_profile $path_end]
        if {[dict get $profile skew] ne "" && [dict get $profile skew] < $::skew_cause
                && [pin_kind [$path_end endpoint]] eq "register"} {
            lappend ends [get_full_name [$path_end endpoint]]
        }
    }
    if {[llength $ends] == 0} {
        return 0
    }
    estimate_parasitics -placement
    foreach end $ends {
        if {[room] <= 0} {
            break
        }
        set register [sta::sta_to_db_inst [[get_pins $end] instance]]
        set clock_pin ""
        foreach iterm [$register getITerms] {
            if {[$iterm isClocked]} {
                set clock_pin [$register getName]/[[$iterm getMTerm] getName]
            }
        }
        set clock_net [[$register findITerm [lindex [split $clock_pin /] end]] getNet]
        if {$clock_pin eq "" || [string match eco_skew* [[[$clock_net getFirstOutput] getInst] getName]]} {
            continue
        }
        set before [path_slack -path_delay max -scenes slow -to [get_pins $end]]
        lassign [$register getLocation] x y
        set buffer [get_full_name [insert_buffer -buffer_cell $::skew_buffer -load_pins [list $clock_pin] \
            -location [list [expr {$x / double($units)}] [expr {$y / double($units)}]] \
            -buffer_name eco_skew -net_name eco_clock]]
        estimate_parasitics -placement
        set after [path_slack -path_delay max -scenes slow -to [get_pins $end]]
        set launched [path_slack -path_delay max -scenes slow -from [get_pins $clock_pin]]
        set hold [register_hold $register]
        puts [format "%s: skew buffer at %s: end %.1f to %.1f ps, launched paths %.1f ps, hold at its inputs %.1f ps" \
            $::step $clock_pin $before $after $launched $hold]
        if {$after > $before + 1.0 && $launched >= $::setup_margin && $hold >= $::skew_hold_aim} {
            touch [$::block findInst $buffer] added
            incr added
        } else {
            remove_buffers [list $buffer]
            estimate_parasitics -placement
        }
    }
    return $added
}

# Hold: ends that miss hold in either mode get delay cells from the repair, the shift mode's with scan_en held at 1.
proc hold_pass {} {
    set before [llength [dict keys [touched_cells]]]
    foreach value {0 1} {
        set_case_analysis $value [get_ports scan_en]
        if {[worst_slack -min -scene fast] < 0 || [worst_slack -min -scene slow] < 0} {
            repair_timing -hold -hold_margin 0 -max_utilization $::repair_max_utilization
        }
    }
    set_case_analysis 0 [get_ports scan_en]
    set ::touched [touched_cells]
    expr {[dict size $::touched] - $before}
}

# whether the rounds before this one still gain: the last must have cut the miss by a tenth or the worst slack by
# a picosecond
proc converging {} {
    set history $::env(ECO_HISTORY)
    if {[llength $history] < 2} {
        return 1
    }
    lassign [lrange $history end-1 end] earlier later
    set before [read_figures $earlier]
    set after [read_figures $later]
    set tns_gain [expr {[dict get $after setup_tns_slow] - [dict get $before setup_tns_slow]}]
    set wns_gain [expr {[dict get $after setup_slow] - [dict get $before setup_slow]}]
    expr {$tns_gain >= -0.1 * [dict get $before setup_tns_slow] || $wns_gain >= 1.0}
}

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

# the passes, cheapest first, each only while ends still miss
set counts {swapped 0 sized 0 buffered 0 skewed 0 hold 0}
set stop ""
if {[llength [failing_ends]] == 0 && [hold_met]} {
    set stop "every end meets setup with the margin, and hold"
} elseif {![converging]} {
    set stop "the last round did not converge"
} elseif {[room] <= 0} {
    set stop "the cell limit is reached"
}
if {$stop eq ""} {
    global_route -start_incremental
    if {[llength [failing_ends]]} {
        dict set counts swapped [swap_pass]
    }
    if {[llength [failing_ends]]} {
        dict set counts sized [size_pass]
    }
    if {[llength [failing_ends]]} {
        dict set counts buffered [buffer_pass]
    }
    if {[llength [failing_ends]]} {
        dict set counts skewed [skew_pass]
    }
    if {![hold_met]} {
        dict set counts hold [hold_pass]
    }

    # Legalize the changed cells alone: all others are locked for the placer and placed again after it.
    remove_fillers
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $touched [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose -report_file_name $eco/reports/check_placement_$step.rpt
    connect_supplies

    # the touched nets routed again
    global_route -end_incremental
    detailed_route -output_drc $eco/reports/route_drc_$step.rpt -droute_end_iter $route_end_iteration -verbose 1
    set stream [open $eco/reports/route_drc_$step.rpt]
    set markers [regexp -all -line {^violation type:} [read $stream]]
    close $stream
    puts "$step: $markers router violations left"

    filler_placement $fill_cells
    connect_supplies
    check_placement -verbose -report_file_name $eco/reports/check_placement_fill_$step.rpt
} else {
    puts "$step: no edits, $stop"
}

# The database is written ahead of extraction, which drops the router's patches.
set touched [touched_cells]
write_db $::env(ECO_OUT).odb
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(ECO_OUT).spef

# the round's edits and counts
set stream [open $eco/reports/edits_$step.txt w]
puts $stream "$step: [expr {$stop eq "" ? "edits" : "no edits, $stop"}]"
dict for {name count} $counts {
    puts $stream "$name $count"
}
puts $stream "touched [dict size $touched] of $limit"
foreach edit $edits {
    puts $stream [join $edit \t]
}
close $stream
puts "$step: [dict size $touched] cells touched of $limit ($counts)"
