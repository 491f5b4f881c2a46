# the functional constraints with the mesh reset's bound into its synchronizer cut to 50 ps, shorter than the
# port's wire and buffer, so that the entry misses it
source constraints/juliaca.sdc
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 50
