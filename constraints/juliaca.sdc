if {[info exists ::MODE]} {
    set mode $::MODE
} elseif {[info exists ::env(MODE)]} {
    set mode $::env(MODE)
} else {
    set mode func
}
if {$mode ni {func shift}} {
    error "juliaca.sdc: MODE is func or shift, not $mode"
}

# periods in ps; CLK_PERIOD moves the mesh clock for the 1.2 GHz revision, and shift runs both clocks at 100 MHz
set clk_period 869.6
if {[info exists ::CLK_PERIOD]} {
    set clk_period $::CLK_PERIOD
} elseif {[info exists ::env(CLK_PERIOD)]} {
    set clk_period $::env(CLK_PERIOD)
}
set ring_period 4000.0
if {$mode eq "shift"} {
    set clk_period 10000.0
    set ring_period 10000.0
}

# mesh clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ring clock
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 25 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# Configuration writes and status reads cross by a four-phase handshake through sync_2ff, with address and
# data held stable by the sender; each reset state crosses through sync_2ff too. The bound keeps the held
# words ahead of the synchronized request, and hold does not apply between the unrelated clocks.
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk] $clk_period
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk] $clk_period
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# scan_en selects the scan input of every flop and opens every clock gate, so it is held per mode
set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]
# test_mode bypasses both reset synchronizers, so it is held per mode
set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports test_mode]

# port environment
# the timing views are written without the driving cell, which would be counted into every arc
if {![info exists ::NO_DRIVING_CELL] || !$::NO_DRIVING_CELL} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# on-chip variation; the coalescer's SRAM has a typical view only
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# port budgets from the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set mesh [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# clk: west edge, CHI receive links, 40%
set west_in [get_ports {rxlinkactivereq rxreq_flitv rxreq_flit rxrsp_flitv rxrsp_flit rxdat_flitv rxdat_flit}]
set_input_delay {*}$mesh -max [expr {0.40 * $clk_period}] $west_in
set_input_delay {*}$mesh -min 0 $west_in
set west_out [get_ports {rxlinkactiveack rxreq_lcrdv rxrsp_lcrdv rxdat_lcrdv}]
set_output_delay {*}$mesh -max [expr {0.40 * $clk_period}] $west_out
set_output_delay {*}$mesh -min 0 $west_out

# clk: east edge, tag results and CHI transmit links, 45%
set east_in [get_ports {txlinkactiveack txsnp_lcrdv txreq_lcrdv txdat_lcrdv}]
set_input_delay {*}$mesh -max [expr {0.45 * $clk_period}] $east_in
set_input_delay {*}$mesh -min 0 $east_in
set east_out [get_ports {txlinkactivereq tagres_valid tagres_data txsnp_flitv txsnp_flit txreq_flitv txreq_flit txdat_flitv txdat_flit}]
set_output_delay {*}$mesh -max [expr {0.45 * $clk_period}] $east_out
set_output_delay {*}$mesh -min 0 $east_out

# clk: the node number, a strap tied at the chip level, enters the decode with the receive links' 40%
set_input_delay {*}$mesh -max [expr {0.40 * $clk_period}] [get_ports strap_hn_id]
set_input_delay {*}$mesh -min 0 [get_ports strap_hn_id]

# clk: scan chains of the banks and the top, 40% in and 45% out
set mesh_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
    scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]
    scan_in[16] scan_in[17] scan_in[18] scan_in[19] scan_in[20] scan_in[21] scan_in[22]}]
set_input_delay {*}$mesh -max [expr {0.40 * $clk_period}] $mesh_scan_in
set_input_delay {*}$mesh -min 0 $mesh_scan_in
set mesh_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
    scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]
    scan_out[16] scan_out[17] scan_out[18] scan_out[19] scan_out[20] scan_out[21] scan_out[22]}]
set_output_delay {*}$mesh -max [expr {0.45 * $clk_period}] $mesh_scan_out
set_output_delay {*}$mesh -min 0 $mesh_scan_out

# ring_clk: register ring, 2.0 ns
set_input_delay {*}$ring -max 2000 [get_ports {ring_in_valid ring_in_data}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_valid ring_in_data}]
set_output_delay {*}$ring -max 2000 [get_ports {ring_out_valid ring_out_data}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out_valid ring_out_data}]

# ring_clk: the ring node's scan chain, 40% in and 45% out
set_input_delay {*}$ring -max [expr {0.40 * $ring_period}] [get_ports {scan_in[23]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[23]}]
set_output_delay {*}$ring -max [expr {0.45 * $ring_period}] [get_ports {scan_out[23]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[23]}]

# Each reset port enters reset_sync, where two flops cleared by the port are followed by two plain flops, so the
# domain's reset is asserted and released on edges of its clock after the four stages. The bound keeps the port's
# path into the first two stages within one period of the clock, and hold does not apply to that asynchronous
# input. In shift, test_mode bypasses the synchronizer and the same bound covers the whole reset tree.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $clk_period
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency -from [get_ports ring_rst_n] $ring_period
set_false_path -hold -from [get_ports ring_rst_n]

