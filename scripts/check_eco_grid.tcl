# Power grid of an ECO level against its base: every wire, via and rectangle of each supply net, as the final
# database writes it into the DEF, must be there in both, as often and on the same layer and place. The frozen
# check of the sign-off command does not compare supply wiring.
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}
set level [setting LEVEL tag_bank]
set base_def [setting ECO_GRID_BASE build/$level/final/$level.def]
set eco_def [setting ECO_GRID_DEF build/eco/$level/final/$level.def]

set failures 0
proc verdict {pass item text} {
    puts [format "%s %s: %s" [expr {$pass ? "PASS" : "FAIL"}] $item $text]
    if {!$pass} {
        incr ::failures
    }
}

# The special nets of one DEF: net name to a dictionary of shapes and their counts. A shape is the routing
# status, layer, width, shape type and points with each '*' written out, and the via, as one string.
proc read_grid {file} {
    set stream [open $file]
    set text [read $stream]
    close $stream
    set start [string first "\nSPECIALNETS " $text]
    set end [string first "\nEND SPECIALNETS" $text]
    if {$start < 0 || $end < $start} {
        error "$file has no SPECIALNETS section"
    }
    set section [string range $text [string first ";" $text $start]+1 $end]
    set at [string first "\nUNITS DISTANCE MICRONS " $text]
    if {$at < 0 || ![regexp {^\nUNITS DISTANCE MICRONS (\d+)} [string range $text $at $at+40] -> units]} {
        error "$file gives no units"
    }
    set grid [dict create]
    foreach statement [split $section ";"] {
        set tokens [regexp -all -inline {\S+} $statement]
        if {[llength $tokens] < 2 || [lindex $tokens 0] ne "-"} {
            continue
        }
        set net [lindex $tokens 1]
        set shapes [dict create]
        set segment {}
        set status ""
        set last {}
        set skip 0
        set index 2
        while {$index < [llength $tokens]} {
            set token [lindex $tokens $index]
            if {$token eq "+" && [lindex $tokens $index+1] in {ROUTED FIXED COVER SHIELD NOSHIELD RECT POLYGON}} {
                add_shape shapes $segment
                set status [lindex $tokens $index+1]
                set segment [list $status]
                set last {}
                set skip 0
                incr index 2
                if {$status eq "SHIELD"} {
                    lappend segment [lindex $tokens $index]
                    incr index
                }
                continue
            }
            if {$token eq "+" } {
                # a property of the net (USE, SOURCE, WEIGHT) ends the wiring until the next routing keyword
                set next [lindex $tokens $index+1]
                if {$next in {SHAPE STYLE MASK}} {
                    lappend segment $next [lindex $tokens $index+2]
                    incr index 3
                    continue
                }
                add_shape shapes $segment
                set segment {}
                set skip 1
                incr index 2
                continue
            }
            if {$token eq "NEW"} {
                add_shape shapes $segment
                set segment [list $status]
                set last {}
                set skip 0
                incr index
                continue
            }
            if {$skip || $status eq ""} {
                incr index
                continue
            }
            if {$token eq "("} {
                set x [lindex $tokens $index+1]
                set y [lindex $tokens $index+2]
                set extension ""
                set close [expr {$index + 3}]
                if {[lindex $tokens $close] ne ")"} {
                    set extension [lindex $tokens $close]
                    incr close
                }
                if {$x eq "*"} {
                    set x [lindex $last 0]
                }
                if {$y eq "*"} {
                    set y [lindex $last 1]
                }
                set last [list $x $y]
                lappend segment "($x $y$extension)"
                set index [expr {$close + 1}]
                continue
            }
            lappend segment $token
            incr index
        }
        add_shape shapes $segment
        if {[dict size $shapes]} {
            dict set grid $net $shapes
        }
    }
    return [list $units $grid]
}

proc add_shape {variable segment} {
    upvar $variable shapes
    if {[llength $segment] > 1} {
        dict incr shapes [join $segment " "]
    }
}

# inputs
foreach {name file} [list base $base_def eco $eco_def] {
    if {![file readable $file]} {
        verdict 0 read "$file cannot be read"
        puts "power grid of $level: not judged"
        exit 1
    }
    if {[catch {read_grid $file} result]} {
        verdict 0 read $result
        puts "power grid of $level: not judged"
        exit 1
    }
    lassign $result units($name) grid($name)
}
set count 0
dict for {net shapes} $grid(base) {
    incr count [tcl::mathop::+ {*}[dict values $shapes]]
}
if {$count == 0 || $units(base) != $units(eco)} {
    verdict 0 read "base $base_def has $count supply shapes, units $units(base) and $units(eco)"
    puts "power grid of $level: not judged"
    exit 1
}
verdict 1 read "$count supply shapes in $base_def, units $units(base) a micron"

# the same supply nets, and on each the same shapes
set base_nets [lsort [dict keys $grid(base)]]
set eco_nets [lsort [dict keys $grid(eco)]]
verdict [expr {$base_nets eq $eco_nets}] nets "base [join $base_nets { }], ECO [join $eco_nets { }]"
foreach net $base_nets {
    set missing {}
    set extra {}
    set base_shapes [dict get $grid(base) $net]
    set eco_shapes [expr {[dict exists $grid(eco) $net] ? [dict get $grid(eco) $net] : {}}]
    dict for {shape times} $base_shapes {
        set found [expr {[dict exists $eco_shapes $shape] ? [dict get $eco_shapes $shape] : 0}]
        for {set i $found} {$i < $times} {incr i} {
            lappend missing $shape
        }
    }
    dict for {shape times} $eco_shapes {
        set found [expr {[dict exists $base_shapes $shape] ? [dict get $base_shapes $shape] : 0}]
        for {set i $found} {$i < $times} {incr i} {
            lappend extra $shape
        }
    }
    set total [tcl::mathop::+ {*}[dict values $base_shapes]]
    if {[llength $missing] == 0 && [llength $extra] == 0} {
        verdict 1 grid/$net "$total shapes, all in place"
    } else {
        set examples [lrange [concat [lmap shape $missing {list missing $shape}] [lmap shape $extra {list extra $shape}]] 0 2]
        verdict 0 grid/$net "[llength $missing] of $total shapes missing, [llength $extra] extra, such as [join $examples {; }]"
    }
}

puts "power grid of $level: [expr {$failures ? "$failures items failed" : "unchanged"}]"
exit [expr {$failures ? 1 : 0}]
