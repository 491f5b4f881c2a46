include = "signoff/tag_bank.limits.toml"
design = "designs/tag_bank.json"

# The 1.2 GHz revision, made by timing ECO on the routed base (make eco). The rest follows signoff/tag_bank.toml,
# whose content is repeated here because an included file cannot be overridden.
[files]
synth = "build/tag_bank/synth/tag_bank.v"
def = "build/eco/tag_bank/final/tag_bank.def"
gds = "build/eco/tag_bank/final/tag_bank.gds"

[[mode]]
name = "func"
sdc = ["constraints/tag_bank.sdc"]
vars = { MODE = "func", CLK_PERIOD = "833.3" }

[[mode]]
name = "shift"
sdc = ["constraints/tag_bank.sdc"]
vars = { MODE = "shift", CLK_PERIOD = "833.3" }

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

# the bench of the top, where the partition is tested, needs the coalescer's SRAM model too
[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[allow]]
what = "constant_output"
names = ["wb_tagres[0]", "wb_tagres[1]", "wb_tagres[2]", "wb_tagres[3]", "wb_tagres[4]", "wb_tagres[5]", "wb_tagres[6]", "wb_tagres[7]", "wb_tagres[8]", "wb_tagres[9]", "wb_tagres[10]", "wb_tagres[11]", "wb_tagres[12]", "wb_tagres[13]", "wb_tagres[14]", "wb_tagres[15]", "wb_tagres[16]", "wb_tagres[17]", "wb_tagres[18]", "wb_tagres[19]", "wb_tagres[20]", "wb_tagres[21]", "wb_tagres[22]", "wb_tagres[36]", "wb_tagres[37]", "wb_tagres[38]", "wb_tagres[45]", "wb_tagres[46]", "wb_tagres[47]", "wb_tagres[48]", "wb_tagres[49]", "wb_tagres[50]", "wb_tagres[63]"]
reason = "a VICTIM_READ tag result always has kind 9, no requester, no grant, no victim flag and no DBID, so these bits are tied"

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

# The ECO starts from the base's final database, given as the DEF that it writes, since the sign-off command
# reads no database of the layout tool's. Only sizes, thresholds, buffers and cloned gates may change, and the
# clock tree, ports, pins and outline stay.
[frozen]
start = "build/tag_bank/final/tag_bank.def"
keep = ["logic", "ports", "pins", "pin_order", "outline", "clock_tree"]

# the bench's workload at the ECO period, so that power and drop are those of 1.2 GHz
[power]
workload = "test=workload +period_ns=0.8333"

[[goal]]
figure = "period_clk_ns"
max = 0.8334

# cells added, resized or moved, in percent of the base's placed cells, which are the ECO's less those added and
# with those removed
[[goal]]
figure = "eco_cells_pct"
value = "(cells_added + cells_resized + cells_moved) * 100.0 / (placed_cells - cells_added + cells_removed)"
max = 3.0
