# libraries and views: the partition by its abstract and the timing view of each corner
set views build/tag_bank/views
set macro_libs [dict create \
    slow [list $::env(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib $views/tag_bank_ss.lib] \
    fast [list $::env(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib $views/tag_bank_ff.lib] \
    typical [list $::env(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib $views/tag_bank_tt.lib]]
set macro_lefs [list $::env(PLATFORM_DIR)/lef/fakeram7_64x256.lef $views/tag_bank.lef]
set netlist build/juliaca/synth/juliaca.v

# constraints and routing
set asynchronous_inputs {rst_n ring_rst_n}
set signal_layers M2-M7
set clock_layers M4-M7
set layer_adjustment 0.25

# Floorplan: the partitions (105.6 x 234.36 um) stand in a row with 6 um channels, 3.888 um in from the west edge
# and 4.032 um up from the south edge, so that their pins and supply straps fall on the top's M5 and M6 tracks.
# Standard cells stand only in the band above them, from 1.08 um over the partitions' north edge.
set die_area {0 0 448.176 318.4}
set core_margin 2.16
set site asap7sc7p5t
set partition_master tag_bank
set partition_origin {3.888 4.032}
set partition_channel 6.0
set band_y0 [expr {4.032 + 234.36}]
set row_band [list [expr {$band_y0 + 1.08}] 318.4]

# macros: the coalescer's SRAMs in the north-east of the band
set sram_master fakeram7_64x256
set sram_east_gap 10.8
set sram_pin_gap 10.8
set sram_halo 1.08

# pins: receive links on the west edge, transmit links and tag results on the east edge, ring, clocks,
# resets, straps and scan on the north edge above the ring node, the mesh clock at the middle
set pin_edges {
    west {
        rxlinkactivereq rxlinkactiveack
        rxreq_flitv rxreq_flit rxreq_lcrdv
        rxrsp_flitv rxrsp_flit rxrsp_lcrdv
        rxdat_flitv rxdat_flit rxdat_lcrdv
    }
    east {
        txlinkactivereq txlinkactiveack
        tagres_valid tagres_data
        txsnp_flitv txsnp_flit txsnp_lcrdv
        txreq_flitv txreq_flit txreq_lcrdv
        txdat_flitv txdat_flit txdat_lcrdv
    }
    north {
        scan_in scan_en test_mode
        ring_rst_n ring_clk ring_in_valid ring_in_data
        rst_n strap_hn_id
        ring_out_valid ring_out_data
        scan_out
    }
}
set pin_layers {west {M4 M6} east {M4 M6} north {M5}}
set pin_span [list west [list [expr {$band_y0 + 2.0}] 314.4] east [list [expr {$band_y0 + 2.0}] 314.4] north {157.0 291.0}]
set clock_pins {north clk}

# taps
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# Power grid: rails and M5 and M6 straps in the band, M7 straps over everything and joined to the partitions'
# M6 pins, M9 straps of each rail every 40 um under their bumps, and M8 straps of each rail every 20 um. With M8
# at 40 um the band's top 32 um had no VSS strap, and the static drop there came to 2.06% against 2.0%.
# M8 and M9 are as wide as the layers allow (2 um). Each M9 strap is two fingers 6 um apart under its bump's
# 16 um pad, because one 1.6 um strap left the drop at 2.24% against 2.0%. Fingers 3 um apart (1 um gaps) lose
# the middle one of three in the grid generator.
set grid_pins {M9}
set grid_straps {
    M5 {width 0.120 spacing 0.072 pitch 5.4 offset 0.3}
    M6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
    M7 {width 0.544 spacing 0.160 pitch 10.8 offset 1.0}
    M8 {width 2.000 spacing 8.000 pitch 20.0 offset 2.0}
    M9 {width 2.000 spacing 18.000 pitch 40.0 offset 2.0 fingers 2 finger_pitch 6.0}
}
set grid_connections {{M1 M2} {M2 M5} {M5 M6} {M6 M7 0.078} {M7 M8} {M8 M9 0.114}}
set partition_cut_pitch 0.078

# global placement: a buffer at every port, scan_en and test_mode by hand, then the placer
set case_ports {scan_en test_mode}
set port_buffer BUFx2_ASAP7_75t_R
set place_density 0.45

# scan: seven chains on clk and one on ring_clk, on scan_in and scan_out bits 16 to 23; bits 0 to 15 are the banks'
set scan_domains {clk {16 17 18 19 20 21 22} ring_clk {23}}
set scan_first_stage_pattern {*.meta*}

# repair; utilization counts the partitions
set repair_max_utilization 90
set repair_setup_margin 0

# Clock tree: SLVT buffers estimated on M5. The tree balances each partition's clock pin by the latency in its
# timing view, and the coalescer's SRAMs are balanced 55 ps ahead of the registers, which the tree builder meets
# less closely here than in the partition.
set clock_wire_layer M5
set clock_buffers {BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set sram_clock_pin clk
set sram_clock_lead 55
set partition_clock_pin clk

# repair after the tree, at the slow and fast corners
set tree_setup_margin 10
set tree_hold_margin 10

# global route: the layer adjustment above; repair on the routes' parasitics
set route_congestion_iterations 100
set route_setup_margin 5
set route_hold_margin 8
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

# The platform's RC script gives M8 and M9, which carry only the supply mesh, no resistance, so they take the
# extraction rules' values.
set layer_resistance {M8 8.4e-3 M9 8.9e-3}

# picture of the placed level, in pixels across
set picture_width 800
