# the functional constraints with test_mode held at 1, so that each reset port bypasses its synchronizer and
# reaches the domain's registers directly
source constraints/juliaca.sdc
set_case_analysis 1 [get_ports test_mode]
