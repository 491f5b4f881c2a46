# libraries and views
set macro_libs [dict create \
    slow [list $::env(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib] \
    fast [list $::env(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib] \
    typical [list $::env(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib]]
set macro_lefs [list $::env(PLATFORM_DIR)/lef/fakeram_256x128.lef]
set netlist build/tag_bank/synth/tag_bank.v

# constraints and routing
set asynchronous_inputs {}
set signal_layers M2-M6
set clock_layers M4-M6
set layer_adjustment 0.25

# Floorplan: 105.6 um is a whole number of M5 tracks (0.048) and 234.36 um of rows (0.27), and 2.16 um is both.
# The outline was widened from 102 x 226 um after the first placement, which came to 56% utilization.
set die_area {0 0 105.6 234.36}
set core_margin 2.16
set site asap7sc7p5t

# macros: three stacks of two SRAMs along the south edge
set sram_master fakeram_256x128
set sram_stack_height 2
# The upper SRAM's lowest pin (rd_out[0]) lies 48 nm above its edge, too near the lower SRAM's M4 obstruction
# for the router when the two abut, so the SRAMs of a stack stand twelve M4 tracks apart.
set sram_stack_gap 0.576
set sram_halo 1.08

# pins: all on the north edge, west to east by interface, the clock at the middle
set pin_edges {
    north {
        scan_in scan_en rst_n bank_id
        req_valid req_probe req_empty req_last req_range req_opcode req_srcid req_txnid req_seq req_set req_tag req_noretry req_credit
        trk_free line_free
        inj_arm inj_way inj_bit0 inj_bit1 inj_double inj_fired init_done
        res_valid res_request res_seq res_tagres res_probe_range res_probe_last
        res_trk0_valid res_trk0_id res_trk0_set res_trk0_tag res_trk0_snoops res_trk0_compack res_trk0_wait res_trk0_line_valid res_trk0_line res_trk0_victim
        res_trk1_valid res_trk1_id res_trk1_set res_trk1_tag res_trk1_snoops res_trk1_line_valid res_trk1_line
        res_line_valid res_line_id res_line_set res_line_tag
        wb_valid wb_tagres wb_ready
        snp_valid snp_opcode snp_set snp_tag snp_targets snp_trk snp_line_valid snp_line snp_ready
        err_valid err_uncorrectable err_corrected err_set err_way
        scan_out
    }
}
set pin_layers {north {M5}}
set pin_span {north {4.0 101.6}}
set clock_pins {north clk}

# taps
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# power grid: rails on M1 and M2, straps on M3 and M5, M6 straps are the supply pins
set grid_pins {M6}
set grid_straps {
    M3 {width 0.090 spacing 0.072 pitch 10.8 offset 2.7}
    M5 {width 0.120 spacing 0.072 pitch 5.4 offset 0.3}
    M6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
}
set grid_connections {{M1 M2} {M2 M3} {M2 M5} {M5 M6}}

# global placement: a buffer at every port, scan_en by hand, then the placer
set case_ports {scan_en}
set port_buffer BUFx2_ASAP7_75t_R
set place_density 0.62

# scan: one clock, four chains on scan_in and scan_out bits 0 to 3
set scan_domains {clk {0 1 2 3}}
set scan_first_stage_pattern {*.meta*}

# repair
set repair_max_utilization 75
set repair_setup_margin 0

# Clock tree: SLVT buffers, whose tree comes nearest the planned 200 ps of insertion, estimated on M5 as the
# clock will be routed. The SRAM clock pins are balanced 45 ps ahead of the registers, which comes to about 40.
set clock_wire_layer M5
set clock_buffers {BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set sram_clock_pin clk
set sram_clock_lead 45

# repair after the tree, at the slow and fast corners
set tree_setup_margin 10
set tree_hold_margin 10

# global route: the layer adjustment above; repair on the routes' parasitics
set route_congestion_iterations 100
set route_setup_margin 5
set route_hold_margin 12
set route_slew_margin 10

# detailed route, repair on its extracted wires, and fill
set route_end_iteration 64
set route_repair_setup_margin 15
set route_repair_hold_margin 5
set fill_cells {}
foreach flavour {R L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$flavour
    }
}

# picture of the placed level, in pixels across
set picture_width 360
