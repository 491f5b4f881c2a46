include = ["signoff/juliaca.limits.toml", "signoff/juliaca.bumps.toml"]
design = "design.json"

# The 1.2 GHz revision, made by timing ECO on the routed base (make eco), with the ECO partition in its four
# places. The rest follows signoff/juliaca.toml, whose content is repeated here because an included file cannot
# be overridden.
[files]
synth = "build/juliaca/synth/juliaca.v"
def = "build/eco/juliaca/final/juliaca.def"
gds = "build/eco/juliaca/final/juliaca.gds"

[[mode]]
name = "func"
sdc = ["constraints/juliaca.sdc"]
vars = { MODE = "func", CLK_PERIOD = "833.3" }

[[mode]]
name = "shift"
sdc = ["constraints/juliaca.sdc"]
vars = { MODE = "shift", CLK_PERIOD = "833.3" }

# the STATUS counters seen at the ports: drops, saturation, protocol errors and their clearing by a mesh reset
[[extra_bench]]
top = "juliaca_status_tb"
files = ["tests/status/juliaca_status_tb.sv"]

[[fault]]
name = "status_dropped_reset"
patch = "tests/cases/status_dropped_reset.patch"
command = "make status-bench"
says = "RSP opcode 3 dropped: STATUS 00000007, expected 00010007"

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "tag_bank"
lef = "build/eco/tag_bank/views/tag_bank.lef"
gds = "build/eco/tag_bank/final/tag_bank.gds"
lib = { slow = "build/eco/tag_bank/views/tag_bank_ss.lib", typical = "build/eco/tag_bank/views/tag_bank_tt.lib", fast = "build/eco/tag_bank/views/tag_bank_ff.lib" }
report = "build/signoff/tag_bank_eco/report.json"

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
from = ["u_bank*.wb_tagres[0]", "u_bank*.wb_tagres[1]", "u_bank*.wb_tagres[2]", "u_bank*.wb_tagres[3]", "u_bank*.wb_tagres[4]", "u_bank*.wb_tagres[5]", "u_bank*.wb_tagres[6]", "u_bank*.wb_tagres[7]", "u_bank*.wb_tagres[8]", "u_bank*.wb_tagres[9]", "u_bank*.wb_tagres[10]", "u_bank*.wb_tagres[11]", "u_bank*.wb_tagres[12]", "u_bank*.wb_tagres[13]", "u_bank*.wb_tagres[14]", "u_bank*.wb_tagres[15]", "u_bank*.wb_tagres[16]", "u_bank*.wb_tagres[17]", "u_bank*.wb_tagres[18]", "u_bank*.wb_tagres[19]", "u_bank*.wb_tagres[20]", "u_bank*.wb_tagres[21]", "u_bank*.wb_tagres[22]", "u_bank*.wb_tagres[36]", "u_bank*.wb_tagres[37]", "u_bank*.wb_tagres[38]", "u_bank*.wb_tagres[45]", "u_bank*.wb_tagres[46]", "u_bank*.wb_tagres[47]", "u_bank*.wb_tagres[48]", "u_bank*.wb_tagres[49]", "u_bank*.wb_tagres[50]", "u_bank*.wb_tagres[63]"]
to = ["u_result_merge.vic_data"]
reason = "the 33 bits of each partition's VICTIM_READ result that the partition ties and its configuration lists as constant outputs (kind 3:0, SrcID 10:4, TxnID 22:11, unique 36, PassDirty 37, victim flag 38, DBID 49:45, DBID valid 50, wait 63), so they carry no clock; the other 31 bits leave registers on clk and need no entry"

# flit fields that the specification ignores
[[allow]]
what = "unread_input"
names = ["rxreq_flit[0]", "rxreq_flit[1]", "rxreq_flit[2]", "rxreq_flit[3]", "rxreq_flit[4]", "rxreq_flit[5]", "rxreq_flit[6]", "rxreq_flit[7]", "rxreq_flit[8]", "rxreq_flit[9]", "rxreq_flit[10]", "rxreq_flit[37]", "rxreq_flit[38]", "rxreq_flit[39]", "rxreq_flit[40]", "rxreq_flit[41]", "rxreq_flit[42]", "rxreq_flit[43]", "rxreq_flit[44]", "rxreq_flit[45]", "rxreq_flit[88]", "rxreq_flit[90]", "rxreq_flit[91]", "rxreq_flit[92]", "rxreq_flit[93]", "rxreq_flit[94]", "rxreq_flit[95]", "rxreq_flit[96]", "rxreq_flit[97]", "rxreq_flit[98]", "rxreq_flit[99]", "rxreq_flit[100]", "rxreq_flit[101]", "rxreq_flit[102]", "rxreq_flit[103]", "rxreq_flit[104]", "rxreq_flit[105]", "rxreq_flit[106]", "rxreq_flit[107]", "rxreq_flit[108]", "rxreq_flit[109]", "rxreq_flit[110]", "rxreq_flit[111]", "rxreq_flit[112]", "rxreq_flit[113]", "rxreq_flit[114]", "rxreq_flit[115]", "rxreq_flit[116]", "rxreq_flit[117]", "rxreq_flit[118]", "rxreq_flit[119]", "rxreq_flit[120]", "rxreq_flit[121]", "rxreq_flit[122]", "rxreq_flit[123]", "rxreq_flit[124]", "rxreq_flit[125]", "rxreq_flit[126]", "rxreq_flit[127]"]
reason = "REQ fields that the block ignores: QoS, TgtID, Size, address bits 5:0, NS, Order, MemAttr, Count and the reserved bits"

[[allow]]
what = "unread_input"
names = ["rxrsp_flit[0]", "rxrsp_flit[1]", "rxrsp_flit[2]", "rxrsp_flit[3]", "rxrsp_flit[4]", "rxrsp_flit[5]", "rxrsp_flit[6]", "rxrsp_flit[7]", "rxrsp_flit[8]", "rxrsp_flit[9]", "rxrsp_flit[10]", "rxrsp_flit[11]", "rxrsp_flit[12]", "rxrsp_flit[13]", "rxrsp_flit[14]", "rxrsp_flit[15]", "rxrsp_flit[16]", "rxrsp_flit[17]", "rxrsp_flit[29]", "rxrsp_flit[35]", "rxrsp_flit[36]", "rxrsp_flit[37]", "rxrsp_flit[38]", "rxrsp_flit[39]", "rxrsp_flit[40]", "rxrsp_flit[41]", "rxrsp_flit[42]", "rxrsp_flit[43]", "rxrsp_flit[44]", "rxrsp_flit[45]", "rxrsp_flit[46]", "rxrsp_flit[47]", "rxrsp_flit[48]", "rxrsp_flit[49]", "rxrsp_flit[50]", "rxrsp_flit[51]", "rxrsp_flit[52]", "rxrsp_flit[53]", "rxrsp_flit[54]", "rxrsp_flit[55]", "rxrsp_flit[56]", "rxrsp_flit[57]", "rxrsp_flit[58]", "rxrsp_flit[59]", "rxrsp_flit[60]", "rxrsp_flit[61]", "rxrsp_flit[62]", "rxrsp_flit[63]"]
reason = "RSP fields that the block ignores: QoS, TgtID, SrcID, TxnID bit 11 (zero in every TxnID the block sends), RespErr, Resp, FwdState, DBID and the rest"

[[allow]]
what = "unread_input"
names = ["rxdat_flit[0]", "rxdat_flit[1]", "rxdat_flit[2]", "rxdat_flit[3]", "rxdat_flit[4]", "rxdat_flit[5]", "rxdat_flit[6]", "rxdat_flit[7]", "rxdat_flit[8]", "rxdat_flit[9]", "rxdat_flit[10]", "rxdat_flit[11]", "rxdat_flit[12]", "rxdat_flit[13]", "rxdat_flit[14]", "rxdat_flit[15]", "rxdat_flit[16]", "rxdat_flit[17]", "rxdat_flit[29]", "rxdat_flit[30]", "rxdat_flit[31]", "rxdat_flit[32]", "rxdat_flit[33]", "rxdat_flit[34]", "rxdat_flit[35]", "rxdat_flit[36]", "rxdat_flit[41]", "rxdat_flit[42]", "rxdat_flit[43]", "rxdat_flit[44]", "rxdat_flit[45]", "rxdat_flit[46]", "rxdat_flit[47]", "rxdat_flit[48]", "rxdat_flit[49]", "rxdat_flit[50]", "rxdat_flit[51]", "rxdat_flit[52]", "rxdat_flit[53]", "rxdat_flit[54]", "rxdat_flit[55]", "rxdat_flit[56]", "rxdat_flit[57]", "rxdat_flit[58]", "rxdat_flit[59]", "rxdat_flit[60]", "rxdat_flit[61]", "rxdat_flit[62]", "rxdat_flit[63]", "rxdat_flit[64]", "rxdat_flit[65]", "rxdat_flit[66]", "rxdat_flit[67]", "rxdat_flit[68]", "rxdat_flit[69]", "rxdat_flit[70]", "rxdat_flit[71]", "rxdat_flit[72]", "rxdat_flit[73]", "rxdat_flit[74]", "rxdat_flit[75]", "rxdat_flit[76]", "rxdat_flit[77]", "rxdat_flit[78]", "rxdat_flit[79]", "rxdat_flit[80]", "rxdat_flit[81]", "rxdat_flit[82]", "rxdat_flit[83]", "rxdat_flit[84]", "rxdat_flit[85]", "rxdat_flit[86]", "rxdat_flit[87]", "rxdat_flit[88]", "rxdat_flit[89]", "rxdat_flit[90]", "rxdat_flit[91]", "rxdat_flit[92]", "rxdat_flit[93]", "rxdat_flit[94]", "rxdat_flit[95]", "rxdat_flit[96]", "rxdat_flit[97]", "rxdat_flit[98]", "rxdat_flit[99]", "rxdat_flit[100]", "rxdat_flit[101]", "rxdat_flit[102]", "rxdat_flit[103]", "rxdat_flit[104]", "rxdat_flit[105]", "rxdat_flit[106]", "rxdat_flit[107]", "rxdat_flit[108]", "rxdat_flit[109]", "rxdat_flit[110]", "rxdat_flit[111]", "rxdat_flit[112]", "rxdat_flit[113]", "rxdat_flit[114]", "rxdat_flit[115]", "rxdat_flit[116]", "rxdat_flit[117]", "rxdat_flit[118]", "rxdat_flit[119]", "rxdat_flit[120]", "rxdat_flit[121]", "rxdat_flit[122]", "rxdat_flit[123]", "rxdat_flit[124]", "rxdat_flit[125]", "rxdat_flit[126]", "rxdat_flit[127]"]
reason = "DAT header fields that the block ignores: QoS, TgtID, SrcID, TxnID bit 11, HomeNID, RespErr, Resp, DBID, DataID and the rest of the header below the data"

# The ECO starts from the base's final database, given as the DEF that it writes, since the sign-off command
# reads no database of the layout tool's. Only sizes, thresholds, buffers and cloned gates may change, and the
# clock tree, ports, pins and outline stay, but for the useful-skew buffers of the ECO's rounds (eco/round.tcl,
# doc/eco.rst) and the two registers that they clock.
[frozen]
start = "build/juliaca/final/juliaca.def"
keep = ["logic", "ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["eco_skew*", "u_req_decode.dec_hold*", "u_req_decode.dec_retry*"]
reason = "useful skew: the base's tree clocks the request decoder's dec_retry and dec_hold registers 45 ps before the guard's re-entry slots that launch their worst paths; the frozen tree cannot be rebalanced, so each takes one BUFx2 ahead of its clock pin, which its launched paths and the hold of its inputs allow"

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
