proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set corner [setting FLAT_CORNER slow]
set reports [setting FLAT_REPORTS build/flat_timing/$corner]
set top_netlist [setting FLAT_TOP_NETLIST build/juliaca/final/juliaca.v]
set top_spef [setting FLAT_TOP_SPEF build/juliaca/final/juliaca.spef]
set bank_netlist [setting FLAT_BANK_NETLIST build/tag_bank/final/tag_bank.v]
set bank_spef [setting FLAT_BANK_SPEF build/tag_bank/final/tag_bank.spef]
set sdc [setting FLAT_SDC constraints/juliaca.sdc]
set banks {u_bank0 u_bank1 u_bank2 u_bank3}
set unannotated_limit [setting FLAT_UNANNOTATED_LIMIT 0]
set path_count [setting FLAT_PATH_COUNT 20]
file mkdir $reports

set failures 0
proc verdict {pass item text} {
    puts [format "%s %s: %s" [expr {$pass ? "PASS" : "FAIL"}] $item $text]
    if {!$pass} {
        incr ::failures
    }
}

# Anything that cannot be read ends the check as a failure: no slack is judged on a partial design.
proc refuse {item text} {
    verdict 0 $item $text
    puts "flat timing at $::corner: not judged"
    exit 1
}

# inputs
if {$corner ni {slow fast}} {
    refuse read "FLAT_CORNER is slow or fast, not $corner"
}
set platform [setting PLATFORM_DIR ""]
set libraries [setting [dict get {slow SLOW_LIBS fast FAST_LIBS} $corner] ""]
if {$platform eq "" || $libraries eq ""} {
    refuse read "PLATFORM_DIR and the corner's Liberty list must be set"
}
set macro_libs [list $platform/lib/NLDM/fakeram_256x128.lib $platform/lib/NLDM/fakeram7_64x256.lib]
set lefs [concat [list $platform/lef/asap7_tech_1x_201209.lef] \
    [lmap flavour {R L SL} { string cat $platform/lef/asap7sc7p5t_28_ $flavour _1x_220121a.lef }] \
    [list $platform/lef/fakeram_256x128.lef $platform/lef/fakeram7_64x256.lef]]
set missing {}
foreach file [concat $libraries $macro_libs $lefs [list $top_netlist $top_spef $bank_netlist $bank_spef $sdc]] {
    if {![file readable $file] || [file size $file] == 0} {
        lappend missing $file
    }
}
if {[llength $missing]} {
    refuse read "missing or empty: [join $missing {, }]"
}

# libraries and the netlists, linked with the partition kept as a module
foreach lib [concat $libraries $macro_libs] {
    read_liberty $lib
}
foreach lef $lefs {
    read_lef $lef
}
read_verilog $bank_netlist
read_verilog $top_netlist
if {[catch {link_design -hier juliaca} message]} {
    refuse link $message
}

# every leaf instance has a cell model, and every partition copy holds the partition's cells
set leaves 0
set unlinked {}
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical]} {
        continue
    }
    incr leaves
    if {[get_property $cell liberty_cell] eq ""} {
        lappend unlinked [get_full_name $cell]
    }
}
set empty {}
foreach bank $banks {
    set inside [llength [get_cells -quiet $bank/*]]
    if {$inside < 1000} {
        lappend empty "$bank ($inside cells)"
    }
}
if {[llength $unlinked] || [llength $empty]} {
    refuse link "[llength $unlinked] instances without a cell model ([lrange $unlinked 0 4]), partitions not linked: $empty"
}
verdict 1 link "$leaves leaf instances, all with a cell model, [llength $banks] partition copies"

# Parasitics: the top's nets, then the partition's once for each copy. A driver whose net has no load (a dead
# output) gets no entry in the extraction and is not counted.
if {[catch {read_spef $top_spef} message]} {
    refuse parasitics "$top_spef: $message"
}
foreach bank $banks {
    if {[catch {read_spef -path $bank $bank_spef} message]} {
        refuse parasitics "$bank_spef for $bank: $message"
    }
}
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set stream [open $reports/annotation.rpt w]
puts $stream $annotation
close $stream
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated_total]
        || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    refuse parasitics "the annotation report could not be parsed, see $reports/annotation.rpt"
}
set dead 0
set open {}
set section ""
foreach line [split $annotation "\n"] {
    if {[regexp {^Found \d+ (partially )?unannotated} $line -> kind]} {
        set section [expr {$kind eq "" ? "none" : "partial"}]
        continue
    }
    if {$section ne "none" || ![regexp {^\s+(\S+)\s*$} $line -> name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {$pin ne "" && [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]]] <= 1} {
        incr dead
    } else {
        lappend open $name
    }
}
if {$dead + [llength $open] != $unannotated_total} {
    refuse parasitics "the annotation report lists $unannotated_total drivers and [expr {$dead + [llength $open]}] were read"
}
set count [expr {[llength $open] + $partial}]
verdict [expr {$count <= $unannotated_limit}] parasitics \
    "[llength $open] unannotated and $partial partially annotated drivers with loads (at most $unannotated_limit),\
    $dead without load, see $reports/annotation.rpt"
if {$count > $unannotated_limit} {
    puts "flat timing at $corner: not judged"
    exit 1
}

# Functional constraints of the top with the tree built, so that port delays refer to the registers' mean
# arrival, here over the partitions' registers as well.
set ::MODE func
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
    refuse constraints "$sdc: $message"
}
set_propagated_clock [all_clocks]

# The partition's SRAM has a typical view only, and the partition's own constraints derate it by 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# whole design
foreach side {max min} check {setup hold} {
    set worst [expr {[worst_slack -$side] * 1.0}]
    set total [expr {[total_negative_slack -$side] * 1.0}]
    verdict [expr {$worst >= 0}] $check/$corner [format "WNS %+.1f ps, TNS %.1f ps, see %s" $worst $total \
        $reports/${check}_paths.rpt]
    report_checks -path_delay $side -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack \
        -fields {fanout capacitance slew} -digits 1 > $reports/${check}_paths.rpt
}

# paths through the partitions' ports, in both directions
set boundary [get_pins [lmap bank $banks { string cat $bank /* }]]
foreach side {max min} check {setup hold} {
    set ends [find_timing_paths -path_delay $side -through $boundary -group_path_count $path_count \
        -endpoint_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
        verdict 0 boundary_$check/$corner "no path through the partitions' ports was found"
        continue
    }
    set ranked [lsort -real -index 0 [lmap end $ends {
        list [expr {[get_property $end slack] * 1.0}] [get_full_name [get_property $end startpoint]] \
            [get_full_name [get_property $end endpoint]]
    }]]
    set worst [lindex $ranked 0 0]
    verdict [expr {$worst >= 0}] boundary_$check/$corner [format "WNS %+.1f ps, see %s" $worst \
        $reports/boundary_${check}_paths.rpt]
    foreach path [lrange $ranked 0 4] {
        lassign $path slack from to
        puts [format "    %+8.1f ps  %s -> %s" $slack $from $to]
    }
    report_checks -path_delay $side -through $boundary -group_path_count $path_count -endpoint_path_count 1 \
        -sort_by_slack -fields {fanout capacitance slew} -digits 1 > $reports/boundary_${check}_paths.rpt
}

puts "flat timing at $corner: [expr {$failures ? "FAILED, $failures items" : "passed"}]"
exit [expr {$failures ? 1 : 0}]
