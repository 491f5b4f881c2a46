source flow/common.tcl

# one corner in each session, so that no view takes another corner's delays
set view $::env(VIEW)
if {$view eq "$level.lef"} {
    read_libraries slow
    read_db $build/pnr/10_detail_place.odb
    write_abstract_lef -bloat_occupied_layers $build/views/$view
} else {
    regexp "^${level}_(ss|ff|tt)\\.lib\$" $view -> corner
    read_libraries [dict get {ss slow ff fast tt typical} $corner]
    read_db $build/pnr/10_detail_place.odb
    set ::MODE func
    read_sdc constraints/${level}_views.sdc
    source $platform/setRC.tcl
    estimate_parasitics -placement
    write_timing_model -library_name ${level}_$corner -cell_name $level $build/views/$view
}
