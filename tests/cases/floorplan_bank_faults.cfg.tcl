source flow/tag_bank.cfg.tcl

# planted fault: the partition may route on M7
set signal_layers M2-M7
set die_area {0 0 102 226}
