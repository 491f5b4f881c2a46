source eco/session.tcl

# Functional ECO of release 1.1 on a routed top: the merge's forced SNOOPS_DONE and victim read no longer wait for
# request results of their own bank. The nets that carry the two conditions were found in this database's netlist
# (eco/fix_cut.py), and each is driven anew from the valid register and bit 4 of its wait counter. The cone that
# computed the old conditions is then swept, the new gates are legalized with every other cell locked, and the
# nets whose pins changed are routed again.
set ::clock_tree_built 1
read_corners
read_db $::env(ECO_ODB)
set_dont_use $::env(LAYOUT_DONT_USE)
set_layers
set block [ord::get_db_block]
set report $eco/reports
set rerouted {}
global_route -start_incremental

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        error "fix: no net $name"
    }
    return $net
}

proc output_iterm {inst net} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getName] eq [$net getName]} {
            return $iterm
        }
    }
    error "fix: [$inst getName] does not drive [$net getName]"
}

proc note_net {net} {
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set ::rerouted [$net getName] 1
    }
}

# new drivers: both inputs are register QN outputs, so the condition is their NOR and its complement their OR
set edits {}
set stream [open $::env(FIX_EDITS)]
while {[gets $stream line] >= 0} {
    if {[string trim $line] ne ""} {
        lappend edits [split $line \t]
    }
}
close $stream
if {[llength $edits] == 0} {
    error "fix: no edits in $::env(FIX_EDITS)"
}

set added {}
set index 0
foreach edit $edits {
    lassign $edit condition net_name polarity valid_name wait_name driver_name
    set net [find_net $net_name]
    set driver [$block findInst $driver_name]
    if {$driver eq "NULL"} {
        error "fix: no cell $driver_name"
    }
    regexp {_ASAP7_75t_(R|L|SL)$} [[$driver getMaster] getName] -> flavour
    set function [dict get {true NOR2x2 inverted OR2x2} $polarity]
    set master [[ord::get_db] findMaster ${function}_ASAP7_75t_$flavour]
    if {$master eq "NULL"} {
        error "fix: no cell ${function}_ASAP7_75t_$flavour"
    }
    set name fix_${condition}_$index
    incr index
    set inst [odb::dbInst_create $block $master $name]
    lassign [$driver getLocation] x y
    $inst setLocation $x $y
    $inst setOrient [$driver getOrient]
    $inst setPlacementStatus PLACED

    [output_iterm $driver $net] disconnect
    [$inst findITerm Y] connect $net
    [$inst findITerm A] connect [find_net $valid_name]
    [$inst findITerm B] connect [find_net $wait_name]
    foreach touched [list $net_name $valid_name $wait_name] {
        note_net [find_net $touched]
    }
    lappend added [list $name [$master getName] $net_name $driver_name]
    puts "fix: $name ([$master getName]) drives $net_name ($condition, $polarity) in place of $driver_name"
}

# The tracker's new SNOOPS_DONE choice: the fan-in cones of the changed registers' D pins, copied from the patched
# RTL's synthesized netlist (eco/fix_cut.py cone). Each new cell starts at the mean place of the cells that it
# connects to, found by a few rounds of averaging with the copied cells between them.
set cone {}
set stream [open $::env(FIX_CONE)]
while {[gets $stream line] >= 0} {
    if {[string trim $line] ne ""} {
        lappend cone [split $line \t]
    }
}
close $stream

proc cone_net {name} {
    if {[string match fix_net_* $name]} {
        set net [$::block findNet $name]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $::block $name]
        }
        return $net
    }
    return [find_net $name]
}

set cone_cells {}
set redriven {}
foreach item $cone {
    set fields [lassign $item kind]
    switch $kind {
        cell {
            lassign $fields name master_name
            set master [[ord::get_db] findMaster $master_name]
            if {$master eq "NULL"} {
                error "fix: no cell $master_name"
            }
            set inst [odb::dbInst_create $block $master $name]
            lappend cone_cells $inst
            lappend added [list $name $master_name - -]
        }
        connect {
            lassign $fields name pin net_name
            set net [cone_net $net_name]
            [[$block findInst $name] findITerm $pin] connect $net
            note_net $net
        }
        redrive {
            lassign $fields register pin net_name
            set iterm [[$block findInst $register] findITerm $pin]
            set old [$iterm getNet]
            $iterm disconnect
            $iterm connect [cone_net $net_name]
            note_net $old
            foreach other [$old getITerms] {
                if {[$other isOutputSignal]} {
                    lappend redriven [[$other getInst] getName]
                }
            }
            puts "fix: $register/$pin now from the copied cone ($net_name), was [$old getName]"
        }
        default {
            error "fix: unknown cone line $item"
        }
    }
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set places {}
foreach inst $cone_cells {
    dict set places [$inst getName] {}
}
for {set round 0} {$round < 20} {incr round} {
    foreach inst $cone_cells {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} {
                    continue
                }
                set name [$neighbour getName]
                if {[dict exists $places $name]} {
                    set place [dict get $places $name]
                    if {$place eq ""} {
                        continue
                    }
                } else {
                    set place [centre $neighbour]
                }
                lappend xs [lindex $place 0]
                lappend ys [lindex $place 1]
            }
        }
        if {[llength $xs]} {
            dict set places [$inst getName] [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
                [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
        }
    }
}
foreach inst $cone_cells {
    set place [dict get $places [$inst getName]]
    if {$place eq ""} {
        error "fix: [$inst getName] is connected to nothing placed"
    }
    $inst setLocation [lindex $place 0] [lindex $place 1]
    $inst setPlacementStatus PLACED
}

# Sweep: starting from the replaced drivers, a logic cell none of whose outputs has a load is removed, and the
# drivers of its inputs are looked at in turn. Registers, clock gates, macros and partitions stay; a register left
# without readers keeps its place in its scan chain.
proc has_load {net} {
    if {$net eq "NULL"} {
        return 0
    }
    if {[llength [$net getBTerms]]} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return 1
        }
    }
    return 0
}

proc kept {inst} {
    set master [$inst getMaster]
    expr {![placed_cell $inst] || [regexp {^(S?DFF|SDF|DHL|DLL|ICG)} [$master getName]] || [$inst isDoNotTouch]}
}

set removed {}
set candidates $redriven
foreach edit $edits {
    lappend candidates [lindex $edit 5]
}
while {[llength $candidates]} {
    set candidates [lassign $candidates name]
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [kept $inst]} {
        continue
    }
    set outputs 0
    set loaded 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            incr outputs
            if {[has_load [$iterm getNet]]} {
                set loaded 1
            }
        }
    }
    if {$outputs == 0 || $loaded} {
        continue
    }
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
            lappend nets [$iterm getNet]
        }
    }
    lappend removed [list $name [[$inst getMaster] getName]]
    odb::dbInst_destroy $inst
    foreach net $nets {
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            dict unset rerouted [$net getName]
            odb::dbNet_destroy $net
            continue
        }
        note_net $net
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend candidates [[$iterm getInst] getName]
            }
        }
    }
}
puts "fix: [llength $added] cells added, [llength $removed] removed"

# the new cells legalized alone, every other cell locked
remove_fillers
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match fix_* [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose -report_file_name $report/check_placement_fix.rpt
connect_supplies

# the nets whose pins changed, routed again from scratch
foreach name [dict keys $rerouted] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
detailed_route -output_drc $report/route_drc_fix.rpt -droute_end_iter $route_end_iteration -verbose 1
set stream [open $report/route_drc_fix.rpt]
set markers [regexp -all -line {^violation type:} [read $stream]]
close $stream
puts "fix: [dict size $rerouted] nets routed again, $markers router violations left"

filler_placement $fill_cells
connect_supplies
check_placement -verbose -report_file_name $report/check_placement_fix_fill.rpt

# the edit list
set stream [open $report/edits_fix.txt w]
foreach item $added {
    puts $stream "added\t[join $item \t]"
}
foreach item $removed {
    puts $stream "removed\t[join $item \t]"
}
foreach name [lsort [dict keys $rerouted]] {
    puts $stream "rerouted\t$name"
}
close $stream

# The database is written ahead of extraction, which drops the router's patches; the timing rounds
# (eco/round.tcl) start from it and its extraction.
write_db $eco/fixed.odb
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco/fixed.spef
