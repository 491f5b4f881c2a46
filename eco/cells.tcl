source eco/session.tcl

# the placed cells of a database, as the rounds count what they touch against it
read_db $::env(ECO_ODB)
set stream [open $::env(ECO_CELLS) w]
foreach inst [[ord::get_db_block] getInsts] {
    if {[placed_cell $inst]} {
        lassign [$inst getLocation] x y
        puts $stream [join [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]] \t]
    }
}
close $stream
