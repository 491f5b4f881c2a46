set level $::env(LEVEL)
set settings [expr {[info exists ::env(CHECK_SETTINGS)] ? $::env(CHECK_SETTINGS) : "flow/$level.cfg.tcl"}]
set def [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "build/$level/pnr/${level}_placed.def"}]
puts "check_floorplan: $level, $def, settings $settings"

# placed design and the flow's settings
source $settings
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $macro_lefs] {
    read_lef $lef
}
read_def $def
set block [ord::get_db_block]

# targets of the plan
if {$level eq "tag_bank"} {
    set top_layer M6
    set pin_sides {north *}
    set chains {clk {0 1 2 3}}
    set reset_flops 0
    set banks 0
} else {
    set top_layer M7
    set pin_sides {west rx* east {tx* tagres*} north {ring_* clk rst_n scan_* test_mode strap_*}}
    set chains {clk {16 17 18 19 20 21 22} ring_clk 23}
    set reset_flops 4
    set banks 4
}

set failures 0
proc verdict {pass item measured target} {
    puts "[expr {$pass ? "PASS" : "FAIL"}] $item: $measured vs $target"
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

proc um {value} {
    ord::dbu_to_microns $value
}

# the edge of a macro that its signal pins lie on
proc pin_side {inst} {
    set box [$inst getBBox]
    set dx 0.0
    set dy 0.0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            set pin [$iterm getBBox]
            set dx [expr {$dx + ([$pin xCenter] - ([$box xMin] + [$box xMax]) / 2.0) / [$box getDX]}]
            set dy [expr {$dy + ([$pin yCenter] - ([$box yMin] + [$box yMax]) / 2.0) / [$box getDY]}]
        }
    }
    if {abs($dx) > abs($dy)} {
        return [expr {$dx < 0 ? "west" : "east"}]
    }
    return [expr {$dy < 0 ? "south" : "north"}]
}

# A net traced back through buffers and inverters, and through the given pin of other cells, to an input port or a
# block's pin: {start, scan flops passed}
proc trace {net pin} {
    set flops {}
    while {$net ne "NULL" && [llength $flops] < 100000} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list [$bterm getName] [lreverse $flops]]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return [list "undriven [$net getName]" {}]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock]} {
            return [list [$inst getName]/[[$driver getMTerm] getName] [lreverse $flops]]
        } elseif {[$inst findITerm SI] ne "NULL"} {
            lappend flops $inst
        }
        set input [$inst findITerm $pin]
        if {$input eq "NULL" && [regexp {^(BUF|INV)} $master]} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL"} {
            return [list "[$inst getName] ($master)" {}]
        }
        set net [$input getNet]
    }
    return [list "no start" {}]
}

# instances
set srams {}
set partitions {}
set cells {}
set flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq $sram_master} {
        lappend srams $inst
    } elseif {[$master isBlock]} {
        lappend partitions $inst
    } elseif {[$master isCore]} {
        lappend cells $inst
        if {[$inst findITerm CLK] ne "NULL" && [$inst findITerm GCLK] eq "NULL"} {
            lappend flops $inst
        }
    }
}

# outline of the top
set die [$block getDieArea]
if {$level eq "juliaca"} {
    set aspect [expr {double([$die dx]) / [$die dy]}]
    verdict [expr {abs($aspect - 1.4) <= 0.05}] outline [format "%.2f x %.2f um, %.3f wide to tall" \
        [um [$die dx]] [um [$die dy]] $aspect] "1.40 +/- 0.05 wide to tall"
}

# utilization of the partition: standard cells with taps, and macros, over the core
if {$level eq "tag_bank"} {
    set area 0.0
    foreach inst [concat $cells $srams] {
        set area [expr {$area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
    }
    set core [$block getCoreArea]
    set utilization [expr {100.0 * $area / ([um [$core dx]] * [um [$core dy]])}]
    verdict [expr {abs($utilization - 53.0) <= 2.0}] utilization \
        [format "%.1f%% (%.0f um2 of cells and macros)" $utilization $area] "53% +/- 2 points"
}

# signal pins: the edge of each, and the layers
set tech [ord::get_db_tech]
set top [[$tech findLayer $top_layer] getRoutingLevel]
set count 0
set misplaced {}
set above {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    incr count
    set name [$bterm getName]
    set box [$bterm getBBox]
    set edge [expr {[$box xMin] <= [$die xMin] ? "west" : [$box xMax] >= [$die xMax] ? "east"
        : [$box yMin] <= [$die yMin] ? "south" : [$box yMax] >= [$die yMax] ? "north" : "inside"}]
    set planned none
    foreach {side patterns} $pin_sides {
        foreach pattern $patterns {
            if {$planned eq "none" && [string match $pattern $name]} {
                set planned $side
            }
        }
    }
    if {$edge ne $planned} {
        lappend misplaced "$name on $edge, planned $planned"
    }
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            if {[[$shape getTechLayer] getRoutingLevel] > $top} {
                lappend above "$name on [[$shape getTechLayer] getName]"
            }
        }
    }
}
verdict [expr {$count && ![llength $misplaced]}] "pin sides" "$count signal pins, misplaced [sample $misplaced]" \
    [join [lmap {side patterns} $pin_sides { string cat $side " " [join $patterns] }] ", "]

# routing layers: the flow's settings and the signal pins
set clock_top [[$tech findLayer [lindex [split $clock_layers -] end]] getRoutingLevel]
verdict [expr {[lindex [split $signal_layers -] end] eq $top_layer && $clock_top <= $top && ![llength $above]}] "routing layers" \
    "signals $signal_layers, clocks $clock_layers, signal pins above $top_layer [sample $above]" \
    "signals up to $top_layer, clocks and pins no higher"

# keep-out: no standard cell within the SRAMs' halo
set halo [expr {round($sram_halo * [$block getDbUnitsPerMicron])}]
set inside {}
foreach inst $cells {
    set box [$inst getBBox]
    foreach sram $srams {
        set zone [$sram getBBox]
        if {[$box xMax] > [$zone xMin] - $halo && [$box xMin] < [$zone xMax] + $halo
                && [$box yMax] > [$zone yMin] - $halo && [$box yMin] < [$zone yMax] + $halo} {
            lappend inside [$inst getName]
        }
    }
}
verdict [expr {![llength $inside]}] "sram keep-out" "cells inside [sample $inside]" "no standard cell within $sram_halo um of an SRAM"

# the partition's SRAMs: three stacks of two on the core's south edge, their pins facing the two channels between
if {$level eq "tag_bank"} {
    set columns [lsort -integer -unique [lmap sram $srams { [$sram getBBox] xMin }]]
    set faced {}
    set wrong {}
    foreach sram $srams {
        set column [lsearch $columns [[$sram getBBox] xMin]]
        set side [pin_side $sram]
        if {$side eq "east" && $column < [llength $columns] - 1} {
            lappend faced $column
        } elseif {$side eq "west" && $column > 0} {
            lappend faced [expr {$column - 1}]
        } else {
            lappend wrong "[$sram getName] [$sram getOrient] pins $side"
        }
    }
    set bottom [tcl::mathfunc::min {*}[lmap sram $srams { [$sram getBBox] yMin }]]
    set faced [lsort -unique $faced]
    verdict [expr {[llength $srams] == 6 && [llength $columns] == 3 && $bottom == [[$block getCoreArea] yMin]
            && [llength $faced] == 2 && ![llength $wrong]}] "sram orientation" \
        "[llength $srams] SRAMs in [llength $columns] columns from y [um $bottom] um, channels faced [llength $faced],\
        facing none [sample $wrong]" "3 stacks of 2 on the core's south edge, pins facing both channels"
}

# the top: the coalescer's SRAMs face west, and the partitions stand in a row under the band with narrow channels
if {$level eq "juliaca"} {
    set sides [lmap sram $srams { pin_side $sram }]
    verdict [expr {[llength $srams] == 2 && [lsort -unique $sides] eq "west"}] "sram orientation" \
        "[llength $srams] SRAMs, pins [join $sides /]" "2 SRAMs, pins facing west"

    set boxes [lsort -integer -index 0 [lmap inst $partitions {
        set box [$inst getBBox]
        list [$box xMin] [$box xMax] [$box yMin] [$box yMax] [pin_side $inst]
    }]]
    set channels {}
    for {set index 1} {$index < [llength $boxes]} {incr index} {
        lappend channels [um [expr {[lindex $boxes $index 0] - [lindex $boxes $index-1 1]}]]
    }
    set band [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 3 }]]
    set below {}
    foreach inst $cells {
        if {[[$inst getBBox] yMin] < $band} {
            lappend below [$inst getName]
        }
    }
    set sides [lsort -unique [lmap box $boxes { lindex $box 4 }]]
    verdict [expr {[llength $boxes] == 4 && [llength [lsort -unique [lmap box $boxes { lindex $box 2 }]]] == 1
            && [tcl::mathfunc::min {*}$channels] > 0 && [tcl::mathfunc::max {*}$channels] <= 12.0
            && $sides eq "north" && ![llength $below]}] partitions \
        "[llength $boxes] in a row, channels [join $channels /] um, pins $sides, cells below the band [sample $below]" \
        "4 in a row, channels at most 12 um with no cell, pins facing the band"
}

# threshold voltage mix of the standard cells but taps
set counts {R 0 L 0 SL 0 other 0}
foreach inst $cells {
    if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} {
        dict incr counts [expr {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavour] ? $flavour : "other"}]
    }
}
set share [expr {100.0 * [dict get $counts SL] / max(1, [tcl::mathop::+ {*}[dict values $counts]])}]
verdict [expr {$share <= 35.0 && ![dict get $counts other]}] "slvt share" [format "%.1f%% (%s)" $share $counts] \
    "at most 35% of standard cells"

# full scan: every flop a scan flop but the reset synchronizers' two cleared flops
set wrong {}
set unscanned 0
foreach inst $flops {
    set scan [expr {[$inst findITerm SI] ne "NULL"}]
    if {$scan == [string match {*.stage[12]_n*} [$inst getName]]} {
        lappend wrong "[$inst getName] ([[$inst getMaster] getName])"
    }
    incr unscanned [expr {!$scan}]
}
verdict [expr {![llength $wrong] && $unscanned == $reset_flops}] "full scan" \
    "[llength $flops] flops, $unscanned not scanned, wrong [sample $wrong]" \
    "every flop scanned but the $reset_flops cleared flops of the reset synchronizers"

# scan chains: each from scan_in[i] to scan_out[i] on one clock, balanced within a clock, every scan flop on one
set on_chain [dict create]
set broken {}
set mixed {}
set lengths {}
set unbalanced {}
foreach {clock indices} $chains {
    set domain {}
    foreach index $indices {
        set port [$block findBTerm "scan_out\[$index\]"]
        lassign [expr {$port eq "NULL" ? {none {}} : [trace [$port getNet] SI]}] start members
        if {$start ne "scan_in\[$index\]" || ![llength $members]} {
            lappend broken "scan_out\[$index\] from $start after [llength $members] flops"
        }
        foreach inst $members {
            dict incr on_chain $inst
        }
        set roots [lsort -unique [lmap inst $members { lindex [trace [[$inst findITerm CLK] getNet] CLK] 0 }]]
        if {$roots ne $clock} {
            lappend mixed "$index on [expr {$roots eq "" ? "none" : [join $roots +]}]"
        }
        lappend domain [llength $members]
    }
    lappend lengths "$clock [join $domain /]"
    if {[tcl::mathfunc::max {*}$domain] > 1.05 * [tcl::mathfunc::min {*}$domain]} {
        lappend unbalanced $clock
    }
}

# the top passes each partition's four chains between its own ports, with no flop on the way
foreach inst $partitions {
    regexp {(\d+)$} [$inst getName] -> bank
    for {set bit 0} {$bit < 4} {incr bit} {
        set index [expr {4 * $bank + $bit}]
        set output [trace [[$block findBTerm "scan_out\[$index\]"] getNet] SI]
        set input [trace [[$inst findITerm "scan_in\[$bit\]"] getNet] SI]
        if {$output ne [list [$inst getName]/scan_out\[$bit\] {}] || $input ne [list scan_in\[$index\] {}]} {
            lappend broken "scan_out\[$index\] from [lindex $output 0], [$inst getName]/scan_in\[$bit\] from [lindex $input 0]"
        }
    }
}

set off {}
foreach inst $flops {
    if {[$inst findITerm SI] ne "NULL" && ![dict exists $on_chain $inst]} {
        lappend off [$inst getName]
    }
}
set twice [dict keys [dict filter $on_chain script {inst count} { expr {$count > 1} }]]
verdict [expr {![llength $broken] && ![llength $off] && ![llength $twice] && [llength $partitions] == $banks}] "scan chains" \
    "broken [sample $broken], scan flops on none [sample $off], on two [sample $twice], [llength $partitions] partitions" \
    "[join [lmap {clock indices} $chains { string cat [llength $indices] " on " $clock }] {, }] and $banks partitions' 4 each,\
    every scan flop on exactly one"
verdict [expr {![llength $mixed]}] "scan clocks" "on another clock or several [sample $mixed]" "each chain on its own clock alone"
verdict [expr {![llength $unbalanced]}] "scan balance" "lengths [join $lengths {, }]" \
    "the chains of a clock within 5% of each other"

puts "check_floorplan $level: $failures failed"
exit [expr {$failures ? 1 : 0}]
