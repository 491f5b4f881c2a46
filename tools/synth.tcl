# synthesis of one level; make passes the settings in the environment

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set_thread_count $::env(THREADS)

# libraries, macros last: the first library sets the units
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) { read_lef $lef }
foreach lef $::env(SYNTH_MACRO_LEFS) { read_lef $lef }
foreach lib $::env(SLOW_LIBS) { read_liberty $lib }
foreach lib $::env(SYNTH_MACRO_LIBS) { read_liberty $lib }

# flops map to DFFHQN only, whose SDFH twins replace them after the floorplan
set_dont_use $::env(SYNTH_DONT_USE)

# sources
set options [list -top $top -library_dir $::env(RTL_DIR)]
foreach box $::env(SYNTH_BLACKBOXES) { lappend options -blackbox $box }
foreach parameter $::env(SYNTH_PARAMETERS) { lappend options -parameter $parameter }
read_rtl {*}$options {*}$::env(SYNTH_FILES)

# registers keep the names and polarity of the RTL, so that the sign-off rtl check and the equivalence check pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs $::env(SYNTH_RESETS)

set MODE func
set CLK_PERIOD $::env(SYNTH_PERIOD)
read_sdc -read_dir $::env(SDC_HELPER_DIR) $::env(SYNTH_SDC)

# port budgets count from the registers' mean clock arrival, so the estimate adds no tree latency at the ports
set_clock_latency 0 [all_clocks]

synthesize -stages $out/stages

report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_checks -path_count 20 -format end > $out/paths.rpt
write_netlist $out/$top.v
