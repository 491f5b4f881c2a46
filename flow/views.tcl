source flow/common.tcl

# one corner in each session, so that no view takes another corner's delays
set view $::env(VIEW)
set final $build/final
if {$view eq "$level.lef"} {
    read_libraries slow
    read_db $final/$level.odb
    write_abstract_lef -bloat_occupied_layers $build/views/$view
} else {
    regexp "^${level}_(ss|ff|tt)\\.lib\$" $view -> corner
    read_libraries [dict get {ss slow ff fast tt typical} $corner]
    read_db $final/$level.odb
    read_spef $final/$level.spef
    set ::clock_tree_built 1
    set ::MODE func
    read_sdc constraints/${level}_views.sdc
    set_propagated_clock [all_clocks]
    write_timing_model -library_name ${level}_$corner -cell_name $level $build/views/$view
}
