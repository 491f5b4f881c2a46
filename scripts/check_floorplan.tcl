set failures 0

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc report {verdict item measured target} {
    puts "$verdict $item: $measured vs $target"
    if {$verdict eq "FAIL"} {
        incr ::failures
    }
}

# An item whose measurement throws fails with the reason, because a figure that could not be taken is no pass.
proc check {item target body} {
    if {[catch {uplevel 1 $body} result]} {
        report FAIL $item "could not measure ([lindex [split $result \n] 0])" $target
        return
    }
    lassign $result passed measured
    report [expr {$passed ? "PASS" : "FAIL"}] $item $measured $target
}

proc skip {item reason} {
    puts "SKIP $item: $reason"
}

proc finish {} {
    puts [format "check_floorplan %s: %d failed" $::level $::failures]
    exit [expr {$::failures ? 1 : 0}]
}

# inputs
if {[catch {
    set level $::env(LEVEL)
    if {$level ni {tag_bank juliaca}} {
        error "LEVEL must be tag_bank or juliaca, not '$level'"
    }
    set settings_file [setting CHECK_SETTINGS flow/$level.cfg.tcl]
    set def_file [setting CHECK_DEF build/$level/pnr/${level}_placed.def]
    set before_stitch [setting CHECK_BEFORE_STITCH 0]
    foreach file [list $settings_file $def_file $::env(TECH_LEF)] {
        if {![file readable $file]} {
            error "cannot read $file"
        }
    }
    source $settings_file
    read_lef $::env(TECH_LEF)
    foreach lef $::env(CELL_LEFS) {
        read_lef $lef
    }
    foreach lef $macro_lefs {
        if {![file readable $lef]} {
            error "cannot read $lef"
        }
        read_lef $lef
    }
    read_def $def_file
    set block [ord::get_db_block]
    if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
        error "no placed instances in $def_file"
    }
} message]} {
    if {![info exists level]} {
        set level ?
    }
    report FAIL read $message "a placed database and its settings"
    finish
}
puts "check_floorplan: $level, $def_file, settings $settings_file"

proc um {value} {
    ord::dbu_to_microns $value
}

proc box_um {box} {
    list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

# cell classes by pins, so that no liberty is needed
proc pin_names {master} {
    lmap mterm [$master getMTerms] { $mterm getName }
}

proc cell_class {master} {
    if {[$master isBlock]} {
        return macro
    }
    if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW CORE_ANTENNACELL}} {
        return physical
    }
    set pins [pin_names $master]
    if {"CLK" ni $pins} {
        return logic
    }
    if {"GCLK" in $pins} {
        return clock_gate
    }
    if {"SI" in $pins} {
        return scan_flop
    }
    if {"RESETN" in $pins || "SETN" in $pins} {
        return asynchronous_flop
    }
    return flop
}

proc flavour {master} {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
        return $flavour
    }
    return ""
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc input_port {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [$bterm getName]
        }
    }
    return ""
}

proc signal_inputs {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs $iterm
        }
    }
    return $inputs
}

# clock root: the input port that a CLK pin reaches back through buffers, inverters and clock gates
proc clock_root {net} {
    set seen {}
    while {$net ne "NULL" && $net ni $seen} {
        lappend seen $net
        set port [input_port $net]
        if {$port ne ""} {
            return $port
        }
        set output [driver $net]
        if {$output eq ""} {
            return ""
        }
        set inst [$output getInst]
        set clock [$inst findITerm CLK]
        if {$clock ne "NULL"} {
            set net [$clock getNet]
            continue
        }
        set inputs [signal_inputs $inst]
        if {[llength $inputs] != 1} {
            return ""
        }
        set net [[lindex $inputs 0] getNet]
    }
    return ""
}

# side of an instance that its signal pins lie on, from the placed pin shapes
proc pin_side {inst} {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set sides {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        lassign [box_um [$iterm getBBox]] px0 py0 px1 py1
        set distances [list [expr {$px0 - $x0}] west [expr {$x1 - $px1}] east [expr {$py0 - $y0}] south [expr {$y1 - $py1}] north]
        set nearest [lindex [lsort -real -stride 2 -index 0 $distances] 1]
        if {$nearest ni $sides} {
            lappend sides $nearest
        }
    }
    if {[llength $sides] == 0} {
        return none
    }
    return [join [lsort $sides] +]
}

proc routing_level {layer_name} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    if {$layer eq "NULL"} {
        error "no layer $layer_name"
    }
    $layer getRoutingLevel
}

proc upper_layer {range} {
    if {![regexp {^(M\d+)-(M\d+)$} $range -> lower upper]} {
        error "layer range '$range' not understood"
    }
    return $upper
}

# edge of the die that a port's pin lies on
proc port_edge {bterm} {
    lassign [box_um [$::block getDieArea]] x0 y0 x1 y1
    set edges {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lassign [box_um $box] px0 py0 px1 py1
            set edge inside
            if {$px0 <= $x0} {
                set edge west
            } elseif {$px1 >= $x1} {
                set edge east
            } elseif {$py0 <= $y0} {
                set edge south
            } elseif {$py1 >= $y1} {
                set edge north
            }
            if {$edge ni $edges} {
                lappend edges $edge
            }
        }
    }
    if {[llength $edges] == 0} {
        return unplaced
    }
    return [join $edges +]
}

proc port_layers {bterm} {
    set layers {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set name [[$box getTechLayer] getName]
            if {$name ni $layers} {
                lappend layers $name
            }
        }
    }
    return $layers
}

proc signal_ports {} {
    set ports {}
    foreach bterm [$::block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} {
            lappend ports $bterm
        }
    }
    return $ports
}

proc sample {names} {
    set text [join [lrange $names 0 4] ", "]
    if {[llength $names] > 5} {
        append text ", ..."
    }
    return $text
}

proc percent {part whole} {
    format %.1f%% [expr {100.0 * $part / $whole}]
}

# instances by class
set classes [dict create]
foreach inst [$block getInsts] {
    dict lappend classes [cell_class [$inst getMaster]] $inst
}
proc members {class} {
    if {[dict exists $::classes $class]} {
        return [dict get $::classes $class]
    }
    return {}
}
set macros [members macro]

# targets of the specification
if {$level eq "tag_bank"} {
    set top_layer M6
    set scan_targets [dict create 0 clk 1 clk 2 clk 3 clk]
} else {
    set top_layer M7
    set scan_targets [dict create 16 clk 17 clk 18 clk 19 clk 20 clk 21 clk 22 clk 23 ring_clk]
}

# outline: the settings' die, and at the top the aspect of the specification
lassign $::die_area die_x0 die_y0 die_x1 die_y1
set die_target [format "%.2f x %.2f um" [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}]]
if {$level eq "juliaca"} {
    append die_target ", aspect 1.40 +/- 0.05"
}
check "die" $die_target {
    lassign [box_um [$block getDieArea]] x0 y0 x1 y1
    set width [expr {$x1 - $x0}]
    set height [expr {$y1 - $y0}]
    set aspect [expr {$width / $height}]
    set passed [expr {abs($width - ($die_x1 - $die_x0)) < 0.01 && abs($height - ($die_y1 - $die_y0)) < 0.01}]
    if {$level eq "juliaca"} {
        set passed [expr {$passed && abs($aspect - 1.40) <= 0.05}]
    }
    list $passed [format "%.2f x %.2f um, aspect %.3f" $width $height $aspect]
}

# utilization: standard cells, taps included, and macros over the core
if {$level eq "tag_bank"} {
    check "utilization" "53% +/- 2 points" {
        set core [$block getCoreArea]
        set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
        set cell_area 0.0
        set macro_area 0.0
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
            if {[$master isBlock]} {
                set macro_area [expr {$macro_area + $area}]
            } elseif {[$master isCore]} {
                set cell_area [expr {$cell_area + $area}]
            }
        }
        set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
        list [expr {abs($utilization - 53.0) <= 2.0}] [format "%.1f%% (cells %.0f um2 with taps, macros %.0f um2, core %.2f x %.2f um)" \
            $utilization $cell_area $macro_area [um [$core dx]] [um [$core dy]]]
    }
}

# signal pins by side
if {$level eq "tag_bank"} {
    set side_rules {{north *}}
} else {
    set side_rules {
        {west rx*}
        {east tx* tagres*}
        {north ring_* clk ring_clk rst_n ring_rst_n scan_* test_mode strap_*}
    }
}
proc wanted_edge {name} {
    regsub {\[\d+\]$} $name {} base
    foreach rule $::side_rules {
        foreach pattern [lrange $rule 1 end] {
            if {[string match $pattern $base]} {
                return [lindex $rule 0]
            }
        }
    }
    return ""
}
set by_edge [dict create]
set misplaced {}
foreach bterm [signal_ports] {
    set name [$bterm getName]
    set edge [port_edge $bterm]
    dict lappend by_edge $edge $name
    set wanted [wanted_edge $name]
    if {$edge ne $wanted} {
        lappend misplaced [list $name $edge $wanted]
    }
}
proc describe {entries} {
    sample [lmap entry $entries {
        lassign $entry name edge wanted
        string cat $name " on " $edge ", wanted " [expr {$wanted eq "" ? "nowhere" : $wanted}]
    }]
}
foreach edge {west east north} {
    if {$level eq "tag_bank" && $edge ne "north"} {
        continue
    }
    set count [expr {[dict exists $by_edge $edge] ? [llength [dict get $by_edge $edge]] : 0}]
    set wrong {}
    foreach entry $misplaced {
        if {$edge in [lrange $entry 1 2]} {
            lappend wrong $entry
        }
    }
    set target [expr {$level eq "tag_bank" ? "every signal pin" : [join [lrange [lsearch -inline -index 0 $side_rules $edge] 1 end] ", "]}]
    report [expr {[llength $wrong] == 0 && $count > 0 ? "PASS" : "FAIL"}] "pins $edge" \
        "$count pins, [llength $wrong] misplaced[expr {[llength $wrong] ? " ([describe $wrong])" : ""}]" $target
}
set count [expr {[dict exists $by_edge south] ? [llength [dict get $by_edge south]] : 0}]
report [expr {$count == 0 ? "PASS" : "FAIL"}] "pins south" \
    "$count[expr {$count ? " ([sample [dict get $by_edge south]])" : ""}]" "no pins"
set elsewhere {}
foreach entry $misplaced {
    if {[lindex $entry 1] ni {west east north south} || [lindex $entry 2] eq ""} {
        lappend elsewhere $entry
    }
}
report [expr {[llength $elsewhere] == 0 ? "PASS" : "FAIL"}] "pins without a side" \
    "[llength $elsewhere][expr {[llength $elsewhere] ? " ([describe $elsewhere])" : ""}]" "none off the edges, none without a planned side"

# routing layers: the flow's setting and the pins
check "routing layer setting" "signal top $top_layer, clock top at most $top_layer" {
    set signal [upper_layer $signal_layers]
    set clock [upper_layer $clock_layers]
    set passed [expr {[routing_level $signal] == [routing_level $top_layer] && [routing_level $clock] <= [routing_level $top_layer]}]
    list $passed "signal $signal_layers, clock $clock_layers"
}
check "pin layers" "no signal pin above $top_layer[expr {$level eq "tag_bank" ? ", no supply pin above M6" : ""}]" {
    set above {}
    set used {}
    foreach bterm [$block getBTerms] {
        set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
        if {$supply && $level eq "juliaca"} {
            continue
        }
        foreach layer [port_layers $bterm] {
            if {$layer ni $used} {
                lappend used $layer
            }
            if {[routing_level $layer] > [routing_level $top_layer]} {
                lappend above "[$bterm getName] on $layer"
            }
        }
    }
    list [expr {[llength $above] == 0}] "layers [join [lsort $used] ,], [llength $above] above[expr {[llength $above] ? " ([sample $above])" : ""}]"
}

# macros
if {$level eq "tag_bank"} {
    set srams {}
    foreach inst $macros {
        if {[[$inst getMaster] getName] eq $sram_master} {
            lappend srams $inst
        }
    }
    check "sram stacks" "6 SRAMs in 3 stacks of 2 on the core's south edge" {
        set core_y0 [um [[$block getCoreArea] yMin]]
        set columns [dict create]
        foreach inst $srams {
            lassign [box_um [$inst getBBox]] x0 y0 x1 y1
            dict lappend columns [format %.3f $x0] $inst
        }
        set stacked 1
        dict for {x stack} $columns {
            set bottom [lindex [lsort -real [lmap inst $stack { um [[$inst getBBox] yMin] }]] 0]
            if {[llength $stack] != 2 || abs($bottom - $core_y0) > 0.01} {
                set stacked 0
            }
        }
        list [expr {[llength $srams] == 6 && [dict size $columns] == 3 && $stacked}] \
            "[llength $srams] SRAMs in [dict size $columns] columns at x = [join [lsort -real [dict keys $columns]] {, }]"
    }

    # each pin edge must face a gap between two stacks, not the outline, and both gaps must be faced
    check "sram orientation" "pin edges face the two channels between the stacks" {
        set stack_x0 [lsort -real -unique [lmap inst $srams { um [[$inst getBBox] xMin] }]]
        set stack_x1 [lsort -real -unique [lmap inst $srams { um [[$inst getBBox] xMax] }]]
        set faced {}
        set wrong {}
        set described {}
        foreach inst $srams {
            lassign [box_um [$inst getBBox]] x0 y0 x1 y1
            set side [pin_side $inst]
            lappend described "[$inst getOrient] $side"
            set channel ""
            if {$side eq "east"} {
                set candidates [lmap value $stack_x0 { expr {$value > $x1 ? $value : 1e9} }]
                set nearest [lindex [lsort -real $candidates] 0]
                if {$nearest < 1e9} {
                    set channel [format "%.2f-%.2f" $x1 $nearest]
                }
            } elseif {$side eq "west"} {
                set candidates [lmap value $stack_x1 { expr {$value < $x0 ? $value : -1e9} }]
                set nearest [lindex [lsort -real $candidates] end]
                if {$nearest > -1e9} {
                    set channel [format "%.2f-%.2f" $nearest $x0]
                }
            }
            if {$channel eq ""} {
                lappend wrong "[$inst getName] [$inst getOrient] pins $side"
            } elseif {$channel ni $faced} {
                lappend faced $channel
            }
        }
        set counts [dict create]
        foreach entry $described {
            dict incr counts $entry
        }
        set summary [join [lmap {entry count} $counts { string cat "$count " $entry }] ", "]
        list [expr {[llength $wrong] == 0 && [llength $faced] == 2}] \
            "$summary, channels faced [join [lsort $faced] {, }][expr {[llength $wrong] ? ", facing no channel: [sample $wrong]" : ""}]"
    }
} else {
    set srams {}
    set partitions {}
    foreach inst $macros {
        switch [[$inst getMaster] getName] \
            $sram_master { lappend srams $inst } \
            $partition_master { lappend partitions $inst }
    }
    check "partitions" "4 in a row under the band, channels <= 12 um, pins facing the band" {
        set rows_y0 1e9
        foreach row [$block getRows] {
            set rows_y0 [expr {min($rows_y0, [um [[$row getBBox] yMin]])}]
        }
        set ordered [lsort -real -index 0 [lmap inst $partitions { list [um [[$inst getBBox] xMin]] $inst }]]
        set gaps {}
        set bottoms {}
        set tops {}
        set sides {}
        set previous ""
        foreach pair $ordered {
            set inst [lindex $pair 1]
            lassign [box_um [$inst getBBox]] x0 y0 x1 y1
            if {$previous ne ""} {
                lappend gaps [format %.2f [expr {$x0 - $previous}]]
            }
            set previous $x1
            lappend bottoms $y0
            lappend tops $y1
            lappend sides [pin_side $inst]
        }
        set row_ok [expr {[llength [lsort -unique $bottoms]] == 1}]
        set under [expr {[llength $tops] && [lindex [lsort -real $tops] end] <= $rows_y0}]
        set channels_ok [expr {[llength $gaps] == 3}]
        foreach gap $gaps {
            if {$gap < 0 || $gap > 12.0} {
                set channels_ok 0
            }
        }
        set facing [expr {[lsort -unique $sides] eq "north"}]
        set band [expr {[um [[$block getDieArea] yMax]] - [lindex [lsort -real $tops] end]}]
        list [expr {[llength $partitions] == 4 && $row_ok && $under && $channels_ok && $facing}] \
            [format "%d partitions, bottoms at %s um, channels %s um, band %.2f um tall above them, rows from %.2f um, pins %s" \
                [llength $partitions] [join [lsort -unique $bottoms] /] [join $gaps /] $band $rows_y0 [join [lsort -unique $sides] /]]
    }
    check "coalescer sram orientation" "2 SRAMs, pins facing west" {
        set sides [lmap inst $srams { pin_side $inst }]
        list [expr {[llength $srams] == 2 && [lsort -unique $sides] eq "west"}] \
            "[llength $srams] SRAMs, [join [lmap inst $srams { string cat [$inst getOrient] " pins " [pin_side $inst] }] {, }]"
    }
    check "partition abstract layers" "pins and blockages of the partition at most M6" {
        set master [[lindex $partitions 0] getMaster]
        set top 0
        foreach mterm [$master getMTerms] {
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    set top [expr {max($top, [[$box getTechLayer] getRoutingLevel])}]
                }
            }
        }
        foreach box [$master getObstructions] {
            set top [expr {max($top, [[$box getTechLayer] getRoutingLevel])}]
        }
        list [expr {$top > 0 && $top <= 6}] "M$top"
    }
}

# keep-out: no standard cell closer to a macro than the halo that the flow sets, taps and endcaps included
if {[llength $srams]} {
    check "sram keep-out" "no standard cell within $sram_halo um of an SRAM" {
        set halo [expr {round($sram_halo * [$block getDbUnitsPerMicron])}]
        set zones [lmap inst $srams {
            set box [$inst getBBox]
            list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
        }]
        set intruders {}
        set instance_halos 0
        foreach inst $srams {
            if {[$inst getHalo] ne "NULL"} {
                incr instance_halos
            }
        }
        foreach inst [$block getInsts] {
            if {![[$inst getMaster] isCore]} {
                continue
            }
            set box [$inst getBBox]
            foreach zone $zones {
                lassign $zone x0 y0 x1 y1
                if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
                    lappend intruders [$inst getName]
                    break
                }
            }
        }
        list [expr {[llength $intruders] == 0}] \
            "[llength $intruders] cells inside[expr {[llength $intruders] ? " ([sample $intruders])" : ""}], instance halos on $instance_halos of [llength $srams]"
    }
}

# threshold voltage mix of the level's own standard cells
check "slvt share" "at most 35% of standard cells" {
    set counts [dict create R 0 L 0 SL 0 unknown 0]
    set unknown {}
    foreach class {logic flop scan_flop asynchronous_flop clock_gate} {
        foreach inst [members $class] {
            set vt [flavour [$inst getMaster]]
            if {$vt eq ""} {
                dict incr counts unknown
                lappend unknown [[$inst getMaster] getName]
            } else {
                dict incr counts $vt
            }
        }
    }
    set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL] + [dict get $counts unknown]}]
    if {$total == 0} {
        error "no standard cells"
    }
    set share [expr {100.0 * [dict get $counts SL] / $total}]
    list [expr {$share <= 35.0 && [dict get $counts unknown] == 0}] \
        [format "%.1f%% of %d (RVT %d, LVT %d, SLVT %d, no flavour %d%s)" $share $total [dict get $counts R] \
            [dict get $counts L] [dict get $counts SL] [dict get $counts unknown] \
            [expr {[llength $unknown] ? ": [sample [lsort -unique $unknown]]" : ""}]]
}

# scan: flop types
set scan_flops [members scan_flop]
set reset_flops [members asynchronous_flop]
check "full scan" "every flop a scan flop but the reset synchronizers" {
    set plain [members flop]
    list [expr {[llength $plain] == 0 && [llength $scan_flops] > 0}] \
        "[llength $scan_flops] scan flops, [llength $plain] other flops[expr {[llength $plain] ? " ([sample [lmap inst $plain { $inst getName }]])" : ""}], [llength $reset_flops] with asynchronous reset"
}
check "reset synchronizers not scanned" "reset_sync flops are non-scan flops" {
    set scanned {}
    foreach inst $scan_flops {
        if {[regexp {stage[12]_n} [$inst getName]]} {
            lappend scanned [$inst getName]
        }
    }
    set synchronizers [lmap inst $reset_flops { $inst getName }]
    set expected [expr {$level eq "juliaca" ? 4 : 0}]
    list [expr {[llength $scanned] == 0 && [llength $synchronizers] == $expected}] \
        "[llength $synchronizers] asynchronous reset flops (expected $expected), [llength $scanned] reset_sync flops scanned[expr {[llength $scanned] ? " ([sample $scanned])" : ""}]"
}

if {$before_stitch} {
    set items {"scan chains" "scan coverage" "scan clocks" "scan chain ends"}
    if {$level eq "juliaca"} {
        lappend items "partition chains"
    }
    foreach item $items {
        skip $item "checked before stitching, CHECK_BEFORE_STITCH=$before_stitch"
    }
    finish
}

# clock domain of every flop
set domain [dict create]
foreach inst [concat $scan_flops $reset_flops [members flop]] {
    dict set domain $inst [clock_root [[$inst findITerm CLK] getNet]]
}

# chains traced from scan_out back to scan_in through SI and QN, and through buffers and inverters
proc trace_chain {index} {
    set output [$::block findBTerm "scan_out\[$index\]"]
    if {$output eq "NULL"} {
        return [list "no port scan_out\[$index\]" {} ""]
    }
    set net [$output getNet]
    set flops {}
    set seen {}
    while {1} {
        if {$net eq "NULL"} {
            return [list "open net" $flops ""]
        }
        if {$net in $seen} {
            return [list "loop" $flops ""]
        }
        lappend seen $net
        set port [input_port $net]
        if {$port ne ""} {
            return [list "" [lreverse $flops] $port]
        }
        set output [driver $net]
        if {$output eq ""} {
            return [list "undriven net [$net getName]" $flops ""]
        }
        set inst [$output getInst]
        set class [cell_class [$inst getMaster]]
        if {$class eq "scan_flop"} {
            lappend flops $inst
            set net [[$inst findITerm SI] getNet]
        } elseif {$class eq "macro"} {
            return [list "" [lreverse $flops] "[$inst getName]/[[$output getMTerm] getName]"]
        } elseif {$class eq "logic" && [llength [signal_inputs $inst]] == 1} {
            set net [[lindex [signal_inputs $inst] 0] getNet]
        } else {
            return [list "driven by [$inst getName] ([[$inst getMaster] getName])" $flops ""]
        }
    }
}

set chains [dict create]
set broken {}
dict for {index clock} $scan_targets {
    lassign [trace_chain $index] fault flops start
    dict set chains $index $flops
    if {$fault ne ""} {
        lappend broken "scan_out\[$index\]: $fault after [llength $flops] flops"
    } elseif {$start ne "scan_in\[$index\]"} {
        lappend broken "scan_out\[$index\] starts at $start"
    } elseif {[llength $flops] == 0} {
        lappend broken "scan_out\[$index\] holds no flop"
    }
}
set lengths [join [lmap {index flops} $chains { llength $flops }] /]
report [expr {[llength $broken] == 0 ? "PASS" : "FAIL"}] "scan chains" \
    "[dict size $chains] traced, lengths $lengths[expr {[llength $broken] ? ", broken: [sample $broken]" : ""}]" \
    "[dict size $scan_targets] chains, scan_in\[i\] to scan_out\[i\] for i in [join [dict keys $scan_targets] ,]"

# the top's bank chains end at the partitions
if {$level eq "juliaca"} {
    check "partition chains" "scan_out\[0-15\] from u_bankN/scan_out, scan_in\[0-15\] to u_bankN/scan_in" {
        set wrong {}
        for {set index 0} {$index < 16} {incr index} {
            set bank u_bank[expr {$index / 4}]
            set bit [expr {$index % 4}]
            lassign [trace_chain $index] fault flops start
            if {$fault ne "" || [llength $flops] || $start ne "$bank/scan_out\[$bit\]"} {
                lappend wrong "scan_out\[$index\] from '$start'$fault"
            }
            set reached 0
            set net [[$block findBTerm "scan_in\[$index\]"] getNet]
            set frontier [list $net]
            set seen {}
            while {[llength $frontier]} {
                set net [lindex $frontier 0]
                set frontier [lrange $frontier 1 end]
                if {$net eq "NULL" || $net in $seen} {
                    continue
                }
                lappend seen $net
                foreach iterm [$net getITerms] {
                    if {![$iterm isInputSignal]} {
                        continue
                    }
                    set inst [$iterm getInst]
                    if {[$inst getName] eq $bank && [[$iterm getMTerm] getName] eq "scan_in\[$bit\]"} {
                        set reached 1
                    } elseif {[cell_class [$inst getMaster]] eq "logic" && [llength [signal_inputs $inst]] == 1} {
                        foreach other [$inst getITerms] {
                            if {[$other isOutputSignal]} {
                                lappend frontier [$other getNet]
                            }
                        }
                    }
                }
            }
            if {!$reached} {
                lappend wrong "scan_in\[$index\] misses $bank/scan_in\[$bit\]"
            }
        }
        list [expr {[llength $wrong] == 0}] "[expr {16 - [llength $wrong]}] of 16 connected[expr {[llength $wrong] ? ", [sample $wrong]" : ""}]"
    }
}

check "scan coverage" "every scan flop on exactly one chain" {
    set count [dict create]
    dict for {index flops} $chains {
        foreach inst $flops {
            dict incr count $inst
        }
    }
    set missing {}
    set repeated {}
    foreach inst $scan_flops {
        if {![dict exists $count $inst]} {
            lappend missing [$inst getName]
        } elseif {[dict get $count $inst] > 1} {
            lappend repeated [$inst getName]
        }
    }
    list [expr {[llength $missing] == 0 && [llength $repeated] == 0}] \
        "[dict size $count] of [llength $scan_flops] on chains, [llength $missing] on none[expr {[llength $missing] ? " ([sample $missing])" : ""}], [llength $repeated] on two"
}

check "scan clocks" [join [lmap {index clock} $scan_targets { string cat "$index " $clock }] ", "] {
    set wrong {}
    set found {}
    dict for {index flops} $chains {
        set roots [lsort -unique [lmap inst $flops {
            set root [dict get $domain $inst]
            expr {$root eq "" ? "unknown" : $root}
        }]]
        if {[llength $roots] == 0} {
            set roots none
        }
        lappend found "$index [join $roots +]"
        if {$roots ne [list [dict get $scan_targets $index]]} {
            lappend wrong $index
        }
    }
    list [expr {[llength $wrong] == 0}] "[join $found {, }][expr {[llength $wrong] ? ", wrong on [join $wrong ,]" : ""}]"
}

# A flop captures another clock's data when its D pin is reached from a flop of another clock through
# combinational cells only. Such a flop is a synchronizer's first stage when everything it drives, but scan
# inputs, ends at the D pin of one other flop. The handshake's data registers capture across too, but they
# feed wider logic or hold their value, so they are not counted.
proc fanout_endpoints {inst limit} {
    set frontier {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend frontier [$iterm getNet]
        }
    }
    set endpoints {}
    set seen [dict create]
    while {[llength $frontier] && [llength $endpoints] <= $limit} {
        set net [lindex $frontier 0]
        set frontier [lrange $frontier 1 end]
        if {[dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        if {[llength [$net getBTerms]]} {
            lappend endpoints port
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set sink [$iterm getInst]
            set class [cell_class [$sink getMaster]]
            set pin [[$iterm getMTerm] getName]
            if {$class eq "logic"} {
                foreach other [$sink getITerms] {
                    if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                        lappend frontier [$other getNet]
                    }
                }
            } elseif {$pin ne "SI" && "$sink $pin" ni $endpoints} {
                lappend endpoints "$sink $pin"
            }
        }
    }
    return $endpoints
}

set crossing [dict create]
foreach clock [lsort -unique [dict values $domain]] {
    set frontier {}
    dict for {inst root} $domain {
        if {$root eq $clock} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend frontier [$iterm getNet]
                }
            }
        }
    }
    set seen [dict create]
    while {[llength $frontier]} {
        set next {}
        foreach net $frontier {
            if {[dict exists $seen $net]} {
                continue
            }
            dict set seen $net 1
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set class [cell_class [$inst getMaster]]
                if {$class eq "logic"} {
                    foreach other [$inst getITerms] {
                        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                            lappend next [$other getNet]
                        }
                    }
                } elseif {[[$iterm getMTerm] getName] eq "D" && [dict exists $domain $inst] && [dict get $domain $inst] ne $clock} {
                    dict set crossing $inst 1
                }
            }
        }
        set frontier $next
    }
}
set first_stages [dict create]
foreach inst [dict keys $crossing] {
    set endpoints [fanout_endpoints $inst 1]
    if {[llength $endpoints] == 1} {
        lassign [lindex $endpoints 0] sink pin
        if {$sink ne "port" && $sink ne $inst && $pin eq "D" && [dict exists $domain $sink] && [dict get $domain $sink] eq [dict get $domain $inst]} {
            dict set first_stages $inst 1
        }
    }
}
set named 0
foreach inst $scan_flops {
    if {[string match $scan_first_stage_pattern [$inst getName]]} {
        dict set first_stages $inst 1
        incr named
    }
}

check "scan chain ends" "no chain ends on a synchronizer first stage" {
    set ends {}
    set wrong {}
    dict for {index flops} $chains {
        set last [lindex $flops end]
        if {$last eq ""} {
            continue
        }
        if {[dict exists $first_stages $last]} {
            lappend wrong "$index ends on [$last getName]"
        }
    }
    list [expr {[llength $wrong] == 0 && [dict size $chains] > 0}] \
        "first stages [dict size $first_stages][expr {[dict size $first_stages] ? " ([sample [lsort [lmap inst [dict keys $first_stages] { $inst getName }]]])" : ""}] ($named matching $scan_first_stage_pattern, [dict size $crossing] flops capture another clock), [llength $wrong] chain ends on one[expr {[llength $wrong] ? " ([sample $wrong])" : ""}]"
}

finish
