source flow/common.tcl

# The tree builder balances a macro's clock pin by the insertion delay that its model states. In this session the
# SRAM model states the lead as a clock tree path, so the tree clocks each SRAM that much ahead of the registers,
# one buffer stage, and the macros' hold is met by skew and not by delay cells. Later stages time the kit's model.
set lead [format %.4f [expr {$sram_clock_lead / 1000.0}]]
set arcs ""
foreach type {max_clock_tree_path min_clock_tree_path} {
    append arcs "        timing() \{\n            timing_type : $type;\n            timing_sense : positive_unate;\n"
    append arcs "            cell_rise(scalar) \{ values (\"$lead\"); \}\n            cell_fall(scalar) \{ values (\"$lead\"); \}\n        \}\n"
}
file mkdir $build/clock_tree
dict for {corner libs} $macro_libs {
    set views {}
    foreach lib $libs {
        set name [file tail $lib]
        set stream [open $lib]
        set text [read $stream]
        close $stream
        if {[file rootname $name] eq $sram_master} {
            set changed [regsub "(pin\\($sram_clock_pin\\)\\s*\\{\[^\\}\]*?clock : true;\n)" $text "\\1$arcs" text]
        } else {
            set changed 0
        }
        if {$changed} {
            set lib $build/clock_tree/$name
            set stream [open $lib w]
            puts -nonewline $stream $text
            close $stream
        }
        lappend views $lib
    }
    dict set macro_libs $corner $views
}
read_corners
read_db $::env(PREVIOUS_ODB)
read_constraints
set_layers
set block [ord::get_db_block]

# tree
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer
report_cts -out_file $build/reports/clock_tree.rpt

# propagated clocks, port delays from the registers' mean arrival
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc constraints/$level.sdc
set_propagated_clock [all_clocks]

# tree figures at each corner: the registers' latencies, the lead of each SRAM, the partitions' clock pins
set stream [open $build/reports/clock_latency.rpt w]
foreach corner {slow fast} {
    set latencies [dict values [register_latencies $corner]]
    set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    set line [format "%-5s %d registers, latency mean %.1f ps, from %.1f to %.1f ps" $corner [llength $latencies] $mean \
        [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies]]
    puts $stream $line
    puts "clock_tree: $line"
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $sram_master} {
            continue
        }
        set name [$inst getName]
        set line [format "%-5s %-32s clock %.1f ps, %.1f ps ahead of the mean" $corner $name \
            [set at [pin_latency [get_pins $name/$sram_clock_pin] $corner]] [expr {$mean - $at}]]
        puts $stream $line
    }
    if {[info exists partition_master]} {
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] eq $partition_master} {
                puts $stream [format "%-5s %-32s clock pin %.1f ps" $corner [$inst getName] \
                    [pin_latency [get_pins [$inst getName]/$partition_clock_pin] $corner]]
            }
        }
    }
}
close $stream
report_clock_skew -digits 1 > $build/reports/clock_skew.rpt
report_clock_skew -hold -digits 1 >> $build/reports/clock_skew.rpt

save_stage
