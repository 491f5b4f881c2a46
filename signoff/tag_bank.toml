include = "signoff/tag_bank.limits.toml"
design = "designs/tag_bank.json"

[files]
synth = "build/tag_bank/synth/tag_bank.v"
def = "build/tag_bank/final/tag_bank.def"
gds = "build/tag_bank/final/tag_bank.gds"

[[mode]]
name = "func"
sdc = ["constraints/tag_bank.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/tag_bank.sdc"]
vars = { MODE = "shift" }

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after placement"

# partition ports: 70% of the period outside the partition, 30% inside
[[timing.port]]
name = "*"
input_pct = [0, 70]
output_pct = [0, 70]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5
