# the block's timing views are written without a driving cell, which would be counted into every arc
set ::NO_DRIVING_CELL 1
source [file join [file dirname [info script]] juliaca.sdc]
