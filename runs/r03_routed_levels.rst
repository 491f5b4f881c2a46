R03: clock trees, routing and GDS of both levels
================================================

Both levels were taken from detailed placement through the clock tree, repair at the slow and fast corners, global and detailed routing, repair on extracted wires, fill, the final database and GDS, with ``make bank-final bank-views top-final`` at 8 threads. The RTL is that of commit 2a788b0 and the flow that of commit 421f70c. Figures marked "flow" come from the flow's own extraction, the others from the sign-off command.

Clock trees
-----------

The tree builder balances every sink, SRAM clock pins included, and gives each SRAM its own leaf. Re-hanging the SRAM pins by script after the tree gave leads from 13 to 136 ps, because their 25 fF loads disturbed the upper nets. What served was a run-time copy of the SRAM Liberty, used only in the tree session, with a clock-tree path of 45 ps on the clock pin, so that the builder sets each SRAM pin about 45 ps ahead of the registers. The later stages time the kit's own view.

The partition's tree figures come from an earlier build with the same flow (at 01:36, before commit 2a788b0 of the RTL), and may differ by a few picoseconds from the final layout's.

================================= ==================== =====================
figure                            tag_bank             juliaca
================================= ==================== =====================
register insertion delay, SS      197.9 ps             304.2 ps (flow)
register insertion delay, FF      131.0 ps             \-
clock skew at the registers       18.3 ps              \-
SRAM clock lead, SS               35.8 to 39.5 ps      47.1 and 44.8 ps
hold buffers                      about 520            about 4,700
================================= ==================== =====================

The partition's registers sit 0.3 to 14.3 ps after the top's own registers in flat timing, within the plan's 30 ps. At the first try the top's coalescer SRAM 0 led by only 24.4 ps against the plan's 25 ps, and the lead setting of the top's tree was raised from 45 to 55 ps.

Routing
-------

Global routing found no overflow at either level. In the partition 55 gcell edges were over the capacity left after the 0.25 adjustment, all with free tracks, the tightest at 106% in the west channel at the gap between two SRAMs of a stack. At the top 2,195 edges were over the adjusted capacity, all with free tracks, the tightest at 110% around the merge and the snoop issue. Beside the coalescer SRAMs (DR-10) four gcells in the 23 um below them and 109 over them were one or two tracks over the adjusted capacity, and none over the real one.

Abutting SRAMs in a stack left three M4 spacing markers at the upper SRAM's ``rd_out[0]`` pin, 48 nm above its edge, which the router could not clear. A gap of 0.54 um put the pins off the M4 track grid, and the stacks now stand 0.576 um apart (12 M4 tracks), which routes clean.

The top's global-route estimate read the long wires from the partitions to the east end about 80 ps worse than extraction (-81 ps at global route against +1.6 ps extracted on the same paths), so detailed routing was started at -29.6 ps. The first top sign-off run then failed setup by 9.9 ps (``u_bank3/wb_tagres[39]`` to ``u_result_merge.vic_data[21]``) and fast hold by 4.3 ps on west inputs (``rxdat_flit[265]`` to ``u_rxdat.ingress_flit[265]``). A repair stage on the extracted wires, with 15 ps of setup and 5 ps of hold margin and incremental routing, was added for both levels.

================================= ==================== =====================
figure                            tag_bank             juliaca
================================= ==================== =====================
setup WNS, SS                     +16.6 ps             +16.8 ps (flow)
hold WNS, all corners             +10.5 ps (run R04)   +10.4 ps at FF (flow)
router violations                 0                    0 (flow)
wire length                       234,240 um           1,087,434 um
placed cells                      25,321               62,806
utilization                       52.6%                80%, partitions counted
================================= ==================== =====================

Flat timing of the whole block (``make flat-timing``, four copies of the partition with their parasitics) gave +16.8 ps setup at SS and +10.4 ps hold at FF, with +36.1 ps setup and +34.0 ps hold on the paths that cross a partition's boundary. The clock budget check (``make check-clocks``) passes at both levels.

Not run here: antenna rules (the kit has none), and the static IR drop, which the sign-off command measures (run R04).
