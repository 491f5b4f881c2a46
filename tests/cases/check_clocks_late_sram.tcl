# The partition's final database with every SRAM clock pin moved onto the leaf net of a register, so that the
# SRAMs are clocked with the registers and not one stage ahead. The SRAMs' own leaf nets lose their wires, and
# the copy is extracted again with the new pins left open, since no router runs on it.
set output $::env(CASE_DIR)
file mkdir $output
read_db build/tag_bank/final/tag_bank.odb
set block [ord::get_db_block]

# one register's clock net, a leaf of the tree
set leaf ""
foreach inst [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} [$block getInsts]] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set leaf [[$inst findITerm CLK] getNet]
        break
    }
}
if {$leaf eq "" || $leaf eq "NULL"} {
    error "no register clock net found"
}

set moved 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
        continue
    }
    set pin [$inst findITerm clk]
    set old [$pin getNet]
    $pin disconnect
    if {[$old getWire] ne "NULL"} {
        odb::dbWire_destroy [$old getWire]
    }
    $pin connect $leaf
    incr moved
}
if {$moved != 6} {
    error "$moved SRAM clock pins moved, not 6"
}
puts "moved $moved SRAM clock pins onto [$leaf getName]"

write_db $output/tag_bank.odb
extract_parasitics -allow_connection_faults -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $output/tag_bank.spef
