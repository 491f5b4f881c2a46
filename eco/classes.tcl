# Failing paths by class. The class is the pair of start and end kinds (input port, register, SRAM, partition,
# clock gate, output port). The cause within it is wire when one net takes over 25 ps or the nets over a third
# of the data path, fanout when a stage drives over 16 pins, otherwise logic. Skew is counted beside it: the
# capture clock over 30 ps ahead of the launch clock. A partition's pin has its clock inside the timing view, so
# skew is not counted there.
set skew_cause -30.0
set wire_cause 25.0
set wire_share_cause 0.33
set fanout_cause 16

proc pin_kind {pin} {
    if {[$pin is_top_level_port]} {
        return [expr {[sta::pin_direction $pin] eq "input" ? "input" : "output"}]
    }
    set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
    set name [$master getName]
    if {[info exists ::sram_master] && $name eq $::sram_master} {
        return sram
    }
    if {[info exists ::partition_master] && $name eq $::partition_master} {
        return partition
    }
    if {[string match ICG* $name]} {
        return gate
    }
    return register
}

proc net_name {pin} {
    if {[$pin is_top_level_port]} {
        return [get_full_name $pin]
    }
    return [get_full_name [$pin net]]
}

# delays along one path in ps: the stages' cells and nets, the clocks' latencies
proc path_profile {path_end} {
    set points [$path_end points]
    set cells 0.0
    set nets 0.0
    set worst_net 0.0
    set worst_net_name ""
    set fanout 0
    set depth 0
    set slower 0
    set previous ""
    foreach point $points {
        set pin [$point pin]
        set arrival [expr {[$point arrival] * 1e12}]
        if {$previous ne ""} {
            lassign $previous previous_pin previous_arrival
            set step [expr {$arrival - $previous_arrival}]
            if {[sta::pin_direction $pin] eq "input" && ![$pin is_top_level_port]} {
                set nets [expr {$nets + $step}]
                if {$step > $worst_net} {
                    set worst_net $step
                    set worst_net_name [net_name $previous_pin]
                }
            } else {
                set cells [expr {$cells + $step}]
                incr depth
            }
            if {[sta::pin_direction $previous_pin] eq "output"} {
                set fanout [expr {max($fanout, [llength [sta::net_load_pins [$previous_pin net]]])}]
            }
            if {[sta::pin_direction $pin] eq "output" && ![$pin is_top_level_port]} {
                set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
                if {[flavour [$master getName]] in {R L}} {
                    incr slower
                }
            }
        }
        set previous [list $pin $arrival]
    }

    # The path's pins run from the end back to the clock source, so the launching clock pin follows the data pins.
    set skew ""
    set pins [[$path_end path] pins]
    if {[pin_kind [$path_end startpoint]] ni {input partition} && [pin_kind [$path_end endpoint]] ni {output partition}
            && [llength $pins] > [llength $points]} {
        set clock_pin [lindex $pins [llength $points]]
        set launch [get_property $clock_pin arrival_max_rise]
        set skew [expr {[$path_end target_clk_delay] * 1e12 - $launch}]
    }
    return [dict create cells $cells nets $nets worst_net $worst_net worst_net_name $worst_net_name \
        fanout $fanout depth $depth slower $slower skew $skew]
}

proc path_cause {profile} {
    set data [expr {[dict get $profile cells] + [dict get $profile nets]}]
    if {[dict get $profile worst_net] > $::wire_cause || ($data > 0 && [dict get $profile nets] / $data > $::wire_share_cause)} {
        return wire
    }
    if {[dict get $profile fanout] > $::fanout_cause} {
        return fanout
    }
    return logic
}

proc path_class {path_end} {
    return "[pin_kind [$path_end startpoint]]>[pin_kind [$path_end endpoint]]"
}

# the failing ends by class and cause, with the worst path of each class, into a report; returns the table
proc report_classes {file title} {
    set table {}
    set examples {}
    foreach path_end [failing_ends] {
        set class [path_class $path_end]
        set profile [path_profile $path_end]
        set cause [path_cause $profile]
        set slack [expr {[$path_end slack] * 1e12}]
        set key [list $class $cause]
        if {![dict exists $table $key]} {
            dict set table $key [dict create count 0 worst $slack tns 0.0 skewed 0]
        }
        dict with table $key {
            incr count
            set worst [expr {min($worst, $slack)}]
            set tns [expr {$tns + $slack}]
            if {[dict get $profile skew] ne "" && [dict get $profile skew] < $::skew_cause} {
                incr skewed
            }
        }
        if {![dict exists $examples $key] || $slack < [lindex [dict get $examples $key] 0]} {
            dict set examples $key [list $slack [get_full_name [$path_end startpoint]] [get_full_name [$path_end endpoint]] $profile]
        }
    }

    set stream [open $file w]
    puts $stream $title
    puts $stream [format "%-22s %-7s %6s %9s %10s %7s" class cause ends "worst ps" "TNS ps" skewed]
    foreach key [lsort -command {apply {{a b} {
            expr {[dict get $::sort_table $a worst] < [dict get $::sort_table $b worst] ? -1 : 1}
        }}} [set ::sort_table $table; dict keys $table]] {
        lassign $key class cause
        dict with table $key {
            puts $stream [format "%-22s %-7s %6d %9.1f %10.1f %7d" $class $cause $count $worst $tns $skewed]
        }
    }
    puts $stream ""
    puts $stream "worst path of each class: slack, start, end; cells, nets, worst net, fanout, depth, RVT and LVT cells, skew (ps)"
    dict for {key example} $examples {
        lassign $example slack start end profile
        puts $stream [format "%-22s %-7s %7.1f  %s -> %s" {*}$key $slack $start $end]
        puts $stream [format "    cells %.1f nets %.1f worst net %.1f (%s) fanout %d depth %d slower %d skew %s" \
            [dict get $profile cells] [dict get $profile nets] [dict get $profile worst_net] \
            [dict get $profile worst_net_name] [dict get $profile fanout] [dict get $profile depth] [dict get $profile slower] \
            [expr {[dict get $profile skew] eq "" ? "n/a" : [format %.1f [dict get $profile skew]]}]]
    }
    close $stream
    return $table
}
