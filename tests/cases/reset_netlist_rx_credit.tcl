# Takes the reset away from the register behind rxreq_lcrdv in a copy of the placed top netlist, in place:
# tclsh reset_netlist_rx_credit.tcl BANK.v TOP.v. Its D input is moved to its own QN, so the register only
# inverts its unknown start value and never loads the reset.
lassign $argv bank top

set file [open $top r]
set lines [split [read $file] "\n"]
close $file

set start [lsearch -regexp $lines {^ SDFH\S+ \\u_rxreq\.lcrdv\$\S*\s+\(}]
if {$start < 0} {
    error "reset_netlist_rx_credit: no scan flop u_rxreq.lcrdv"
}
set end $start
while {![string match {*);} [lindex $lines $end]]} {
    incr end
}
set pins [join [lrange $lines $start $end] "\n"]
if {![regexp {\.QN\(([^()]*)\)} $pins -> output] || [llength [lsearch -all -regexp [lrange $lines $start $end] {\.D\(}]] != 1} {
    error "reset_netlist_rx_credit: u_rxreq.lcrdv has no single D and QN"
}
for {set number $start} {$number <= $end} {incr number} {
    lset lines $number [regsub {\.D\([^()]*\)} [lindex $lines $number] ".D($output)"]
}

set file [open $top w]
puts -nonewline $file [join $lines "\n"]
close $file
