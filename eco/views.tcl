source eco/session.tcl

# The ECO partition's views, one corner in each session, from its final files; the abstract is written too, and
# must equal the base's.
set view $::env(VIEW)
set final $eco/final
file mkdir $eco/views
if {$view eq "$level.lef"} {
    read_libraries slow
    read_db $final/$level.odb
    write_abstract_lef -bloat_occupied_layers $eco/views/$view
} else {
    regexp "^${level}_(ss|ff|tt)\\.lib\$" $view -> corner
    read_libraries [dict get {ss slow ff fast tt typical} $corner]
    read_db $final/$level.odb
    read_spef $final/$level.spef
    set ::clock_tree_built 1
    set ::MODE func
    read_sdc constraints/${level}_views.sdc
    set_propagated_clock [all_clocks]
    write_timing_model -library_name ${level}_$corner -cell_name $level $eco/views/$view
}
