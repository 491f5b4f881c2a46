source flow/common.tcl
open_stage

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]

# instances of a master, ordered by name, which follows the index in the RTL
proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [list [$inst getName] $inst]
        }
    }
    return [lmap pair [lsort -dictionary -index 0 $found] { lindex $pair 1 }]
}

proc snap {value grid} {
    expr {round($value / $grid) * $grid}
}

proc place {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    puts [format "macros: %-40s %-16s at %8.3f %8.3f %s" [$inst getName] [[$inst getMaster] getName] $x $y $orientation]
}

if {$level eq "tag_bank"} {
    # Three stacks of two SRAMs stand on the south edge. The west stack is mirrored so that it and the middle
    # stack face the west channel with four pin edges, and the east stack faces the east channel with two, so the
    # west channel is twice as wide. The decision and queue logic takes the region above the stacks.
    set srams [instances_of $sram_master]
    set master [[lindex $srams 0] getMaster]
    set width [ord::dbu_to_microns [$master getWidth]]
    set height [ord::dbu_to_microns [$master getHeight]]
    set stacks [expr {[llength $srams] / $sram_stack_height}]
    if {$stacks != 3 || [llength $srams] % $sram_stack_height} {
        error "macros: expected three stacks of $sram_stack_height, found [llength $srams] $sram_master"
    }
    set channels [expr {$core_x1 - $core_x0 - 3 * $width}]
    set west_channel [snap [expr {$channels * 2.0 / 3.0}] 0.432]
    set east_channel [expr {$channels - $west_channel}]
    puts [format "macros: channels %.3f um (west) and %.3f um (east), region above the stacks %.3f um" \
        $west_channel $east_channel [expr {$core_y1 - $core_y0 - $sram_stack_height * $height - ($sram_stack_height - 1) * $sram_stack_gap}]]
    set columns [list \
        [list $core_x0 MY] \
        [list [expr {$core_x0 + $width + $west_channel}] R0] \
        [list [expr {$core_x1 - $width}] R0]]
    set index 0
    foreach inst $srams {
        lassign [lindex $columns [expr {$index / $sram_stack_height}]] x orientation
        set y [expr {$core_y0 + ($index % $sram_stack_height) * ($height + $sram_stack_gap)}]
        place $inst $x $y $orientation
        incr index
    }
} else {
    # The partitions stand in a row under the band, bank 0 at the west, each with its pins facing the band.
    set banks [instances_of $partition_master]
    lassign $partition_origin x y
    foreach inst $banks {
        place $inst $x $y R0
        set x [expr {$x + [ord::dbu_to_microns [[$inst getMaster] getWidth]] + $partition_channel}]
    }

    # The coalescer's two SRAMs stand side by side in the north-east of the band, pins facing west, with the
    # egress links east of them and the east-west routes below them.
    set srams [instances_of $sram_master]
    set master [[lindex $srams 0] getMaster]
    set width [ord::dbu_to_microns [$master getWidth]]
    set height [ord::dbu_to_microns [$master getHeight]]
    set y [snap [expr {$core_y1 - $height}] 0.048]
    if {$y + $height > $core_y1} {
        set y [expr {$y - 0.048}]
    }
    set x [expr {$core_x1 - $sram_east_gap}]
    foreach inst [lreverse $srams] {
        set x [snap [expr {$x - $width}] 0.048]
        place $inst $x $y R0
        set x [expr {$x - $sram_pin_gap}]
    }
    puts [format "macros: %.3f um below the SRAMs for east-west routes" [expr {$y - $band_y0}]]
}

# legality: inside the core, on the manufacturing grid, no overlaps
set grid [[ord::get_db_tech] getManufacturingGrid]
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        error "macros: [$inst getName] is not placed"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "macros: [$inst getName] lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        error "macros: [$inst getName] is off the manufacturing grid"
    }
    foreach other $boxes {
        lassign $other name x0 y0 x1 y1
        if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
            error "macros: [$inst getName] overlaps $name"
        }
    }
    lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
puts "macros: [llength $boxes] placed legally"

save_stage
