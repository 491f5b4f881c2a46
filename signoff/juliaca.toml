include = "signoff/juliaca.limits.toml"
design = "design.json"

[files]
synth = "build/juliaca/synth/juliaca.v"
def = "build/juliaca/final/juliaca.def"
gds = "build/juliaca/final/juliaca.gds"

[[mode]]
name = "func"
sdc = ["constraints/juliaca.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/juliaca.sdc"]
vars = { MODE = "shift" }

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "tag_bank"
lef = "build/tag_bank/views/tag_bank.lef"
gds = "build/tag_bank/final/tag_bank.gds"
lib = { slow = "build/tag_bank/views/tag_bank_ss.lib", typical = "build/tag_bank/views/tag_bank_tt.lib", fast = "build/tag_bank/views/tag_bank_ff.lib" }

# scan ports in the functional mode, where scan_en holds them off the flops
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 45]

# the node number is tied at the chip level and timed as a west input
[[timing.port]]
name = "strap_hn_id*"
modes = ["func", "shift"]
input_pct = [0, 40]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after placement"
