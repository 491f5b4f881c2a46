source flow/common.tcl
open_stage

set block [ord::get_db_block]
set die [$block getDieArea]
set die_x0 [ord::dbu_to_microns [$die xMin]]
set die_y0 [ord::dbu_to_microns [$die yMin]]
set die_x1 [ord::dbu_to_microns [$die xMax]]
set die_y1 [ord::dbu_to_microns [$die yMax]]

# ports by name, buses in bit order
set ports [dict create]
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    if {![regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
        set base $name
        set bit 0
    }
    dict lappend ports $base [list $bit $name]
}
set unplaced [dict keys $ports]

# Each edge takes its interfaces in the order given, every bus in flit bit order, on evenly spaced slots that
# alternate between the edge's layers. A clock pin takes the middle slot of its edge.
dict for {edge groups} $pin_edges {
    set names {}
    foreach group $groups {
        if {![dict exists $ports $group]} {
            error "pins: no port $group on the $edge edge"
        }
        foreach pair [lsort -integer -index 0 [dict get $ports $group]] {
            lappend names [lindex $pair 1]
        }
        set unplaced [lsearch -all -inline -not -exact $unplaced $group]
    }
    set clock ""
    if {[dict exists $clock_pins $edge]} {
        set clock [dict get $clock_pins $edge]
        set unplaced [lsearch -all -inline -not -exact $unplaced $clock]
        set middle [expr {[llength $names] / 2}]
        set names [linsert $names $middle $clock]
    }
    lassign [dict get $pin_span $edge] from to
    set layers [dict get $pin_layers $edge]
    set step [expr {($to - $from) / ([llength $names] - 1)}]
    set slot 0
    foreach name $names {
        set along [expr {$from + $slot * $step}]
        set layer [lindex $layers [expr {$slot % [llength $layers]}]]
        switch $edge {
            north { set location [list $along $die_y1] }
            south { set location [list $along $die_y0] }
            west { set location [list $die_x0 $along] }
            east { set location [list $die_x1 $along] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        incr slot
    }
    puts [format "pins: %d on the %s edge from %.2f to %.2f um, %.3f um apart, on %s" \
        [llength $names] $edge $from $to $step $layers]
}
if {[llength $unplaced]} {
    error "pins: ports on no edge: $unplaced"
}

save_stage
