source flow/common.tcl
open_stage

# Scan flops are stitched by location, a set of chains to each clock. The clock of a flop is the port that its
# CLK pin reaches back through buffers, inverters and clock gates. Within a domain the flops are cut into as many
# vertical strips as chains, and each chain runs down the west half of its strip and up the east half, so that
# it starts and ends near the north edge. No chain ends on the first stage of a synchronizer.
set block [ord::get_db_block]

proc clock_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            return [[lindex $bterms 0] getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set next ""
        foreach input {CLK A} {
            set iterm [$inst findITerm $input]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                set next [$iterm getNet]
                break
            }
        }
        if {$next eq ""} {
            return ""
        }
        set net $next
    }
    return ""
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# flops by domain
set domains [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {![dict exists $scan_domains $root]} {
        error "scan_stitch: [$inst getName] is clocked from '$root', which has no chains"
    }
    lassign [centre $inst] x y
    dict lappend domains $root [list $x $y $inst]
}

# one chain through a list of {x y inst}: down the west half, up the east half
proc chain_order {flops} {
    set by_x [lsort -integer -index 0 $flops]
    set half [expr {[llength $by_x] / 2}]
    set west [lsort -integer -decreasing -index 1 [lrange $by_x 0 [expr {$half - 1}]]]
    set east [lsort -integer -index 1 [lrange $by_x $half end]]
    concat $west $east
}

proc first_stage {inst} {
    string match $::scan_first_stage_pattern [$inst getName]
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan_stitch: no port $name"
    }
    return $bterm
}

set report [open $build/reports/scan_chains.rpt w]
dict for {clock indices} $scan_domains {
    if {![dict exists $domains $clock]} {
        error "scan_stitch: no scan flops on $clock"
    }
    set flops [lsort -integer -index 0 [dict get $domains $clock]]
    set count [llength $indices]
    set length [expr {int(ceil([llength $flops] / double($count)))}]
    for {set chain 0} {$chain < $count} {incr chain} {
        set index [lindex $indices $chain]
        set members [chain_order [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]]
        set insts [lmap member $members { lindex $member 2 }]

        # the last flop may not be a synchronizer's first stage
        set last [expr {[llength $insts] - 1}]
        while {$last > 0 && [first_stage [lindex $insts $last]]} {
            incr last -1
        }
        if {[first_stage [lindex $insts $last]]} {
            error "scan_stitch: chain $index holds only first synchronizer stages"
        }
        set insts [concat [lrange $insts 0 [expr {$last - 1}]] [lrange $insts [expr {$last + 1}] end] [list [lindex $insts $last]]]

        # scan_in port, flop to flop from QN, last QN to the scan_out port
        set input [port_net "scan_in\[$index\]"]
        set previous [$input getNet]
        foreach inst $insts {
            [$inst findITerm SI] connect $previous
            set previous [[$inst findITerm QN] getNet]
        }
        # the port gets a buffer of its own beside the last flop
        set output [port_net "scan_out\[$index\]"]
        set tied [$output getNet]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer] scan_out_${index}_buffer]
        set buffered [odb::dbNet_create $block scan_out_${index}_buffered]
        [$buffer findITerm A] connect $previous
        [$buffer findITerm Y] connect $buffered
        $buffer setLocation {*}[[lindex $insts end] getLocation]
        $buffer setPlacementStatus PLACED
        $output disconnect
        $output connect $buffered

        # The port's old driver, a tie cell or a buffer of one, goes with its net once it drives nothing, so
        # that no net keeps the port's name beside the new one.
        set stale $tied
        while {$stale ne "NULL" && [llength [$stale getBTerms]] == 0 && [llength [$stale getITerms]] <= 1} {
            set upstream NULL
            foreach iterm [$stale getITerms] {
                if {![$iterm isOutputSignal]} {
                    error "scan_stitch: net [$stale getName] keeps a load"
                }
                set driver [$iterm getInst]
                foreach pin [$driver getITerms] {
                    if {[$pin isInputSignal]} {
                        set upstream [$pin getNet]
                    }
                }
                odb::dbInst_destroy $driver
            }
            odb::dbNet_destroy $stale
            set stale $upstream
        }
        puts $report [format "chain %2d  %-8s %5d flops  first %s  last %s" $index $clock [llength $insts] \
            [[lindex $insts 0] getName] [[lindex $insts end] getName]]
    }
}
close $report
connect_supplies

check_constraints scan_stitch
save_stage
