# A copy of the partition's final netlist in which every logic cell of the low and super-low threshold flavours
# takes its regular-threshold twin. The twins share pins and outline, so the parasitics still fit, and only the
# partition's paths are slower. Clock buffers keep their flavour.
set output $::env(CASE_DIR)
file mkdir $output
set stream [open build/tag_bank/final/tag_bank.v]
set lines [split [read $stream] "\n"]
close $stream

set swapped 0
set result {}
foreach line $lines {
    if {![string match "*clkbuf*" $line] && [regsub {^(\s*\S+_ASAP7_75t_)(L|SL)(\s)} $line {\1R\3} line]} {
        incr swapped
    }
    lappend result $line
}
if {$swapped < 1000} {
    error "only $swapped cells swapped"
}
puts "$swapped cells take the regular threshold"

set stream [open $output/tag_bank.v w]
puts -nonewline $stream [join $result "\n"]
close $stream
