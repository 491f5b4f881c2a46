proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# clock budgets of the plan (Clocking), in ps at the slow corner
set insertion_range {170 230}
set skew_limit 30
set lead_range {25 55}
set balance_limit 30

set level [setting LEVEL tag_bank]
set odb [setting CLOCK_ODB build/$level/final/$level.odb]
set spef [setting CLOCK_SPEF build/$level/final/$level.spef]
set sdc [setting CLOCK_SDC constraints/$level.sdc]
set reports [setting CLOCK_REPORTS build/check_clocks/$level]
set partition_figures [setting CLOCK_PARTITION_FIGURES build/check_clocks/tag_bank/figures.txt]
file mkdir $reports

set failures 0
proc verdict {pass item text} {
    puts [format "%s %s: %s" [expr {$pass ? "PASS" : "FAIL"}] $item $text]
    if {!$pass} {
        incr ::failures
    }
}

proc refuse {item text} {
    verdict 0 $item $text
    puts "clock budgets of $::level: not judged"
    exit 1
}

proc within {value range} {
    expr {$value >= [lindex $range 0] && $value <= [lindex $range 1]}
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# inputs
set platform [setting PLATFORM_DIR ""]
set libraries [setting SLOW_LIBS ""]
if {$platform eq "" || $libraries eq ""} {
    refuse read "PLATFORM_DIR and SLOW_LIBS must be set"
}
switch $level {
    tag_bank {
        set sram_master fakeram_256x128
        set macro_libs [list $platform/lib/NLDM/fakeram_256x128.lib]
    }
    juliaca {
        set sram_master fakeram7_64x256
        set macro_libs [list $platform/lib/NLDM/fakeram7_64x256.lib build/tag_bank/views/tag_bank_ss.lib]
    }
    default {
        refuse read "LEVEL is tag_bank or juliaca, not $level"
    }
}
set inputs [concat $libraries $macro_libs [list $odb $spef $sdc]]
if {$level eq "juliaca"} {
    lappend inputs $partition_figures
}
set missing {}
foreach file $inputs {
    if {![file readable $file] || [file size $file] == 0} {
        lappend missing $file
    }
}
if {[llength $missing]} {
    refuse read "missing or empty: [join $missing {, }]"
}

# final database and parasitics at the slow corner
foreach lib [concat $libraries $macro_libs] {
    read_liberty $lib
}
if {[catch {read_db $odb} message]} {
    refuse read "$odb: $message"
}
if {[catch {read_spef $spef} message]} {
    refuse read "$spef: $message"
}
set block [ord::get_db_block]

# Every clock net that reaches a sink must be annotated, since a missing net reads as an ideal wire. A driver
# without a load has no entry in the extraction.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set stream [open $reports/annotation.rpt w]
puts $stream $annotation
close $stream
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
        || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    refuse read "the annotation report could not be parsed, see $reports/annotation.rpt"
}
set open_clock_nets {}
foreach line [split $annotation "\n"] {
    if {![regexp {^\s+(\S+)\s*$} $line -> name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
        refuse read "driver $name of the annotation report was not found"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] <= 1} {
        continue
    }
    if {[[$block findNet [get_full_name $net]] getSigType] eq "CLOCK"} {
        lappend open_clock_nets [get_full_name $net]
    }
}
if {[llength $open_clock_nets]} {
    refuse parasitics "clock nets without full parasitics: [lrange $open_clock_nets 0 9]"
}
verdict 1 parasitics "every clock net annotated, $unannotated other drivers unannotated and $partial partially\
    annotated, see $reports/annotation.rpt"

set ::MODE func
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
    refuse read "$sdc: $message"
}
set_propagated_clock [all_clocks]

# At the top, a leaf buffer of the top's tree drives each partition's clock pin. The constraints' weaker port
# driver would slow the partition's root buffer by about 10 ps, so the clock port gets the leaf's cell instead.
if {$level eq "tag_bank"} {
    set_driving_cell -lib_cell [setting CLOCK_PIN_DRIVER BUFx8_ASAP7_75t_SL] -pin Y [get_ports clk]
}

# Clock arrival of a pin, midway between its early and late arrival, as the port budgets count it.
proc arrival {pin} {
    with_output_to_variable text { report_arrival -digits 3 $pin }
    if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    return ""
}

# registers of clk without macros and clock gates, by instance
set registers {}
set unclocked {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set master [[$block findInst [get_full_name $cell]] getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} {
        continue
    }
    set at [arrival $pin]
    if {$at eq ""} {
        lappend unclocked [get_full_name $pin]
        continue
    }
    dict set registers [get_full_name $cell] $at
}
if {[llength $unclocked] || [dict size $registers] < 100} {
    refuse read "[dict size $registers] registers with a clock arrival, [llength $unclocked] without ([lrange $unclocked 0 4])"
}
set latencies [dict values $registers]
set register_mean [mean $latencies]
set stream [open $reports/register_arrivals.rpt w]
dict for {name at} $registers {
    puts $stream [format "%8.1f %s" $at $name]
}
close $stream
puts [format "%s: %d registers of clk, mean arrival %.1f ps, from %.1f to %.1f ps" $level [dict size $registers] \
    $register_mean [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies]]

# the SRAMs against the registers that drive their inputs
set srams [lsort [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    $inst getName
}]]
if {![llength $srams]} {
    refuse read "no $sram_master instance in $odb"
}
foreach sram $srams {
    set clock_at [arrival [get_pins $sram/clk]]
    set inputs [get_pins -quiet $sram/* -filter "direction == input"]
    set inputs [lsearch -all -inline -not -exact [lmap pin $inputs { get_full_name $pin }] $sram/clk]
    set feeding {}
    foreach start [get_fanin -to $inputs -startpoints_only -flat] {
        set name [get_full_name [get_cells -quiet -of_objects $start]]
        if {[dict exists $registers $name]} {
            dict set feeding $name [dict get $registers $name]
        }
    }
    set item sram_lead/[string map {\\ {}} $sram]
    if {$clock_at eq "" || ![dict size $feeding]} {
        verdict 0 $item "clock arrival '$clock_at', [dict size $feeding] feeding registers found"
        continue
    }
    set feeding_mean [mean [dict values $feeding]]
    set lead [expr {$feeding_mean - $clock_at}]
    verdict [within $lead $lead_range] $item [format "%.1f ps ahead of its %d feeding registers (mean %.1f ps,\
        from %.1f to %.1f), clock pin at %.1f ps, budget %d to %d ps" $lead [dict size $feeding] $feeding_mean \
        [tcl::mathfunc::min {*}[dict values $feeding]] [tcl::mathfunc::max {*}[dict values $feeding]] $clock_at \
        {*}$lead_range]
}

if {$level eq "tag_bank"} {
    verdict [within $register_mean $insertion_range] insertion [format "mean register arrival %.1f ps, budget %d to %d ps" \
        $register_mean {*}$insertion_range]
    set skew [expr {[tcl::mathfunc::max {*}$latencies] - [tcl::mathfunc::min {*}$latencies]}]
    verdict [expr {$skew <= $skew_limit}] skew [format "register arrivals spread over %.1f ps, at most %d ps" $skew $skew_limit]
    set stream [open $reports/figures.txt w]
    puts $stream [format "insertion_ps %.3f" $register_mean]
    close $stream
}

# At the top, each partition's registers see the clock at its pin plus the partition's own insertion delay from
# that pin, as measured on the partition's final database.
if {$level eq "juliaca"} {
    set stream [open $partition_figures]
    set text [read $stream]
    close $stream
    if {![regexp {insertion_ps ([0-9.]+)} $text -> insertion]} {
        refuse read "no insertion_ps in $partition_figures"
    }
    set banks [lsort [lmap inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "tag_bank"} continue
        $inst getName
    }]]
    if {[llength $banks] != 4} {
        refuse read "[llength $banks] partition instances, not 4"
    }
    foreach bank $banks {
        set pin_at [arrival [get_pins $bank/clk]]
        if {$pin_at eq ""} {
            verdict 0 balance/$bank "no clock arrival at $bank/clk"
            continue
        }
        set bank_mean [expr {$pin_at + $insertion}]
        set gap [expr {$register_mean - $bank_mean}]
        verdict [expr {abs($gap) <= $balance_limit}] balance/$bank [format "top registers %.1f ps, partition registers\
            %.1f ps (pin %.1f + insertion %.1f), %+.1f ps apart, at most %d ps" $register_mean $bank_mean $pin_at \
            $insertion $gap $balance_limit]
    }
}

report_clock_skew -digits 1 > $reports/clock_skew.rpt
puts "clock budgets of $level: [expr {$failures ? "FAILED, $failures items" : "passed"}]"
exit [expr {$failures ? 1 : 0}]
