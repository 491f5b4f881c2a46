# The partition's base DEF with one VDD strap on M5 moved one track east and one VSS strap on M6 taken out, as
# an ECO that disturbed the grid would leave it.
set output $::env(CASE_DIR)
file mkdir $output
set stream [open build/tag_bank/final/tag_bank.def]
set text [read $stream]
close $stream

set specials [string first "\nSPECIALNETS " $text]
set vdd [string first "\n    - VDD " $text $specials]
set vss [string first "\n    - VSS " $text $specials]
if {$specials < 0 || $vdd < 0 || $vss < 0} {
    error "no VDD or VSS special net in the base DEF"
}

set strap [string first "\n      NEW M5 " $text $vdd]
set end [string first "\n" $text $strap+1]
set line [string range $text $strap+1 $end-1]
set found [regexp {^\s+NEW M5 \d+ \+ SHAPE STRIPE \( (\d+) \d+ \) \( (\d+) \d+ \)$} $line -> x other]
if {$strap < 0 || $strap > $vss || !$found || $x != $other} {
    error "no upright M5 strap of VDD to move: $line"
}
set text [string replace $text $strap+1 $end-1 [string map [list "( $x " "( [expr {$x + 48}] "] $line]]
puts "moved: $line"

set vss [string first "\n    - VSS " $text $specials]
set strap [string first "\n      NEW M6 " $text $vss]
set end [string first "\n" $text $strap+1]
if {$strap < 0} {
    error "no M6 strap of VSS to remove"
}
puts "removed: [string range $text $strap+1 $end-1]"
set text [string replace $text $strap+1 $end]

set stream [open $output/tag_bank.def w]
puts -nonewline $stream $text
close $stream
