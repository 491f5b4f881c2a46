source flow/common.tcl
set eco $::env(ECO_DIR)
file mkdir $eco/reports

# The top is timed with the ECO partition's views. The LEF is the base's, which the ECO keeps.
if {[info exists partition_master]} {
    set base_views build/$partition_master/views
    set eco_views $::env(ECO_VIEWS)
    set replaced 0
    foreach corner [dict keys $macro_libs] {
        set libs {}
        foreach lib [dict get $macro_libs $corner] {
            if {[file dirname $lib] eq $base_views} {
                set lib $eco_views/[file tail $lib]
                incr replaced
            }
            lappend libs $lib
        }
        dict set macro_libs $corner $libs
    }
    if {$replaced != [dict size $macro_libs]} {
        error "eco: $replaced partition views found in the configuration, not [dict size $macro_libs]"
    }
}

# A level's placed cells: every instance but macros, partitions, taps and fill.
proc placed_cell {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
        return 0
    }
    set name [$master getName]
    return [expr {$name ne $::tap_cell && $name ni $::fill_cells}]
}

# The threshold flavour of a kit cell, from the end of its name.
proc flavour {master_name} {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $master_name -> flavour]} {
        return $flavour
    }
    return ""
}

# One ECO database with its parasitics: slow and fast corners, functional mode, propagated clocks. Each corner's
# SPEF is read for that corner alone.
proc open_eco {odb spefs} {
    set ::clock_tree_built 1
    read_corners
    read_db $odb
    set_dont_use $::env(LAYOUT_DONT_USE)
    set ::MODE func
    source $::platform/setRC.tcl
    if {[info exists ::layer_resistance]} {
        dict for {layer resistance} $::layer_resistance {
            set_layer_rc -layer $layer -resistance $resistance
        }
    }
    set_wire_rc -clock -layer $::clock_wire_layer
    dict for {corner spef} $spefs {
        read_spef -corner $corner $spef
    }
    read_sdc constraints/$::level.sdc
    set_propagated_clock [all_clocks]
    set_layers
}

# Hold of the shift mode: the shift SDC differs from the functional one in the period and in scan_en held at 1,
# and a hold check does not depend on the period, so the functional session serves with the case turned over.
proc hold_figures {} {
    set figures {}
    foreach mode {func shift} value {0 1} {
        set_case_analysis $value [get_ports scan_en]
        foreach corner {fast slow} {
            dict set figures hold_${mode}_$corner [expr {[worst_slack -min -scene $corner]}]
            dict set figures hold_tns_${mode}_$corner [expr {[total_negative_slack -min -scene $corner]}]
        }
    }
    set_case_analysis 0 [get_ports scan_en]
    return $figures
}

# setup at both corners, hold in both modes, failing ends and cells by flavour
proc figures {} {
    set figures {}
    foreach corner {slow fast} {
        dict set figures setup_$corner [expr {[worst_slack -max -scene $corner]}]
        dict set figures setup_tns_$corner [expr {[total_negative_slack -max -scene $corner]}]
    }
    dict set figures failing [llength [failing_ends]]
    set figures [dict merge $figures [hold_figures]]
    set cells 0
    set flavours {R 0 L 0 SL 0}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[placed_cell $inst]} {
            incr cells
            set flavour [flavour [[$inst getMaster] getName]]
            if {$flavour ne ""} {
                dict incr flavours $flavour
            }
        }
    }
    dict set figures cells $cells
    dict for {flavour count} $flavours {
        dict set figures vt_$flavour $count
    }
    return $figures
}

# worst path of each end that misses setup at the slow corner, or comes within the margin (ps) of it
set setup_margin 0.0
proc failing_ends {} {
    sta::find_timing_paths -path_delay max -scenes slow -group_path_count 1000000 -endpoint_path_count 1 \
        -slack_max $::setup_margin
}

# figures of one step as a table of one row
proc write_figures {file figures} {
    set names [lsort [dict keys $figures]]
    set values {}
    foreach name $names {
        set value [dict get $figures $name]
        lappend values [expr {[string is integer $value] ? $value : [format %.2f $value]}]
    }
    set stream [open $file w]
    puts $stream [join $names \t]
    puts $stream [join $values \t]
    close $stream
}
