if {[info exists ::MODE]} {
    set mode $::MODE
} elseif {[info exists ::env(MODE)]} {
    set mode $::env(MODE)
} else {
    set mode func
}
if {$mode ni {func shift}} {
    error "tag_bank.sdc: MODE is func or shift, not $mode"
}

# period in ps; CLK_PERIOD moves the functional clock for the 1.2 GHz revision
set clk_period 869.6
if {[info exists ::CLK_PERIOD]} {
    set clk_period $::CLK_PERIOD
} elseif {[info exists ::env(CLK_PERIOD)]} {
    set clk_period $::env(CLK_PERIOD)
}
if {$mode eq "shift"} {
    set clk_period 10000.0
}

# mesh clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# scan_en selects the scan input of every flop and opens every clock gate, so it is held per mode
set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]

# port environment
# the timing views are written without the driving cell, which would be counted into every arc
if {![info exists ::NO_DRIVING_CELL] || !$::NO_DRIVING_CELL} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# on-chip variation; the SRAM has a typical view only
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# partition ports: 70% of the period outside, 30% inside
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set port_budget [expr {0.70 * $clk_period}]

# clk: reset and static inputs from the top
set control_in [get_ports {rst_n bank_id}]
set_input_delay {*}$outside -max $port_budget $control_in
set_input_delay {*}$outside -min 0 $control_in

# clk: operations from the bank port
set request_in [get_ports {req_valid req_probe req_empty req_last req_range req_opcode req_srcid req_txnid req_seq req_set req_tag req_noretry}]
set_input_delay {*}$outside -max $port_budget $request_in
set_input_delay {*}$outside -min 0 $request_in
set_output_delay {*}$outside -max $port_budget [get_ports req_credit]
set_output_delay {*}$outside -min 0 [get_ports req_credit]

# clk: completions from the line tracker and the coalescer
set completion_in [get_ports {trk_free line_free}]
set_input_delay {*}$outside -max $port_budget $completion_in
set_input_delay {*}$outside -min 0 $completion_in

# clk: error injection and initialization
set injection_in [get_ports {inj_arm inj_way inj_bit0 inj_bit1 inj_double}]
set_input_delay {*}$outside -max $port_budget $injection_in
set_input_delay {*}$outside -min 0 $injection_in
set status_out [get_ports {inj_fired init_done}]
set_output_delay {*}$outside -max $port_budget $status_out
set_output_delay {*}$outside -min 0 $status_out

# clk: decision to the merge, the line tracker and the coalescer
set decision_out [get_ports {res_*}]
set_output_delay {*}$outside -max $port_budget $decision_out
set_output_delay {*}$outside -min 0 $decision_out

# clk: writeback queue
set_input_delay {*}$outside -max $port_budget [get_ports wb_ready]
set_input_delay {*}$outside -min 0 [get_ports wb_ready]
set writeback_out [get_ports {wb_valid wb_tagres}]
set_output_delay {*}$outside -max $port_budget $writeback_out
set_output_delay {*}$outside -min 0 $writeback_out

# clk: snoop queue
set_input_delay {*}$outside -max $port_budget [get_ports snp_ready]
set_input_delay {*}$outside -min 0 [get_ports snp_ready]
set snoop_out [get_ports {snp_valid snp_opcode snp_set snp_tag snp_targets snp_trk snp_line_valid snp_line}]
set_output_delay {*}$outside -max $port_budget $snoop_out
set_output_delay {*}$outside -min 0 $snoop_out

# clk: ECC events
set error_out [get_ports {err_*}]
set_output_delay {*}$outside -max $port_budget $error_out
set_output_delay {*}$outside -min 0 $error_out

# clk: scan chains, timed in both modes
set_input_delay {*}$outside -max $port_budget [get_ports scan_in]
set_input_delay {*}$outside -min 0 [get_ports scan_in]
set_output_delay {*}$outside -max $port_budget [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]
