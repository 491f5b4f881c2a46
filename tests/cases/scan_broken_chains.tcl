# Breaks the chains of copies of the placed netlists, in place: tclsh scan_broken_chains.tcl BANK.v TOP.v
# In the partition, the first two flops of chain 0 trade scan inputs, so the first flop loops on itself and the
# chain is one flop short in every bank. At the top, the first flops of chains 17 and 18 trade scan inputs, so
# each of those chains carries the other's pattern.

proc read_lines {path} {
    set file [open $path r]
    set lines [split [read $file] "\n"]
    close $file
    return $lines
}

proc write_lines {path lines} {
    set file [open $path w]
    puts -nonewline $file [join $lines "\n"]
    close $file
}

# scan flops as {SI line number, SI net, QN net}, and the output net of each buffer by its input net
proc scan_flops {lines} {
    set flops {}
    set flop {}
    set scan 0
    set number 0
    foreach line $lines {
        if {[regexp {^ \S} $line]} {
            if {[llength $flop] == 3} {
                lappend flops $flop
            }
            set flop {}
            set scan [regexp {^ SDFH\S+ } $line]
        }
        if {$scan && [regexp {\.SI\(([^()]*)\)} $line -> net]} {
            set flop [linsert $flop 0 $number $net]
        }
        if {$scan && [regexp {\.QN\(([^()]*)\)} $line -> net]} {
            lappend flop $net
        }
        incr number
    }
    set buffers [dict create]
    foreach {match input output} [regexp -all -inline {\n BUFx\S+ \S+ \(\.A\(([^()]*)\),\s+\.Y\(([^()]*)\)\);} \
            [join $lines "\n"]] {
        dict set buffers $input $output
    }
    list $flops $buffers
}

# the flop whose SI is on a net, through the buffers that repair may have put on the way
proc fed_by {design net} {
    lassign $design flops buffers
    set found [lsearch -all -inline -index 1 -exact $flops $net]
    while {[llength $found] == 0 && [dict exists $buffers $net]} {
        set net [dict get $buffers $net]
        set found [lsearch -all -inline -index 1 -exact $flops $net]
    }
    if {[llength $found] != 1} {
        error "scan_broken_chains: [llength $found] flops have SI on $net, wanted 1"
    }
    lindex $found 0
}

proc swap_inputs {lines first second} {
    lassign $first first_line first_net
    lassign $second second_line second_net
    lset lines $first_line [regsub {\.SI\([^()]*\)} [lindex $lines $first_line] ".SI($second_net)"]
    lset lines $second_line [regsub {\.SI\([^()]*\)} [lindex $lines $second_line] ".SI($first_net)"]
    return $lines
}

lassign $argv bank top

# partition: chain 0 one flop short
set lines [read_lines $bank]
set design [scan_flops $lines]
set first [fed_by $design {scan_in[0]}]
set second [fed_by $design [lindex $first 2]]
write_lines $bank [swap_inputs $lines $first $second]

# top: chains 17 and 18 crossed
set lines [read_lines $top]
set design [scan_flops $lines]
write_lines $top [swap_inputs $lines [fed_by $design {scan_in[17]}] [fed_by $design {scan_in[18]}]]
