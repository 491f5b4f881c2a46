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

# configuration handshake between the ring node and the registers
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_regs.hs_ack", "u_ring_node.hs_req"]
reason = "four-phase handshake of a ring access; the request enters the mesh domain and the acknowledge the ring domain, each through sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.hs_addr", "u_ring_node.hs_wdata", "u_ring_node.hs_write"]
reason = "held by the ring node while its request is high; the registers use them only once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_regs.hs_error", "u_cfg_regs.hs_rdata"]
reason = "held by the registers while the acknowledge is high; the ring node takes them when it sees the synchronized acknowledge"

# resets
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
to = ["u_mesh_reset.stage1_n", "u_mesh_reset.stage2_n"]
reason = "mesh reset, cleared asynchronously into the synchronizer's first two flops; two plain flops follow them so that assertion is timed by clk"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["ring_rst_n"]
to = ["u_ring_reset.stage1_n", "u_ring_reset.stage2_n"]
reason = "ring reset, cleared asynchronously into the synchronizer's first two flops; two plain flops follow them so that assertion is timed by ring_clk"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["u_mesh_reset.assert_n"]
reason = "the mesh domain's reset state enters the ring node through sync_2ff, so that ring accesses are refused while the mesh domain is in reset"

# static inputs
[[crossing]]
scheme = "static"
from = ["strap_hn_id"]
reason = "the node number is tied at the chip level and does not change while the block runs"

[[crossing]]
scheme = "static"
from = ["u_bank*.wb_tagres"]
to = ["u_result_merge.vic_data"]
reason = "bits of the partition's VICTIM_READ result that are tied inside it (kind, requester and grant fields), so they carry no clock"
