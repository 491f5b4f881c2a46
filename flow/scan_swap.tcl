source flow/common.tcl
open_stage

# Every DFFHQNxN becomes SDFHxN of the same flavour. Both store D and drive only QN (the inverse of the stored
# bit), so D, QN and CLK keep their nets and the function is unchanged. The scan input stays open until the
# chains are stitched after global placement. Reset synchronizer flops (DFFASRHQN) have no twin and stay.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$} $master_name -> drive flavour]} {
        continue
    }
    set scan_master [[ord::get_db] findMaster "SDFHx${drive}_ASAP7_75t_$flavour"]
    if {$scan_master eq "NULL"} {
        error "scan_swap: no scan twin for $master_name"
    }
    set name [$inst getName]
    set nets [dict create]
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $scan_enable
    incr swapped
}

# flops that no chain can hold
set left {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match SDFH* [$master getName]] && ![string match DFFASRHQN* [$master getName]] \
            && ![string match ICG* [$master getName]]} {
        lappend left "[$inst getName] ([$master getName])"
    }
}
if {[llength $left]} {
    error "scan_swap: [llength $left] flops have no scan twin, such as [lrange $left 0 4]"
}
puts "scan_swap: $swapped flops now SDFH"
connect_supplies

save_stage
