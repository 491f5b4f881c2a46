R02: registered partition ports and the widened outline
=======================================================

The RTL of commit 2155c66 registers the partition's ready inputs and each ``wb_tagres`` bit, computes the ECC parity bit from the payload directly, registers presence counts from the raw word, returns unused ids from the decision registers, and registers the splitter's probe group ahead of the bank ports. The outline of commit abf012c widens the partition to 105.6 x 234.36 um and the die to 448.2 x 318.4 um (aspect 1.41), keeping the partitions on the top's M5 track grid and the row grid. The run was made with ``make bank-place bank-views top-place`` at 8 threads.

============================== ============== ==============
figure                         R01            R02
============================== ============== ==============
tag_bank WNS at 869.6 ps       +4.8 ps        +37.8 ps
tag_bank WNS at 833.3 ps       -17.5 ps       +18.3 ps
tag_bank TNS at 833.3 ps       -691 ps        0
tag_bank utilization           56.3%          52.6%
tag_bank cells at synthesis    22,433         23,251
juliaca WNS at 869.6 ps        +18.1 ps       +19.0 ps
juliaca WNS at 833.3 ps        -18.2 ps       -17.3 ps
juliaca cells at synthesis     42,320         42,878
============================== ============== ==============

The floorplan check passes on both levels. Lines from its output::

    PASS utilization: 52.6% (cells 3832 um2 with taps, macros 8427 um2, core 101.25 x 230.04 um) vs 53% +/- 2 points
    PASS die: 448.18 x 318.40 um, aspect 1.408 vs 448.18 x 318.40 um, aspect 1.40 +/- 0.05
    PASS slvt share: 15.6% of 50762 (RVT 36436, LVT 6387, SLVT 7939, no flavour 0) vs at most 35% of standard cells

The worst paths of the partition at 833.3 ps now end at the decision registers (``res_trk0_snoops``, +18.3 ps) and at the SRAM write data (+19.0 ps). The top misses 833.3 ps on these paths::

    -17.3  u_cfg_regs.range_limit[9]         u_range_splitter.state[3][1]
     -8.1  u_wb_coalescer.head[3]            u_wb_coalescer.next_page[34]
     -5.4  u_rxreq.g_fifo.u_fifo.read_ptr[1] u_req_decode.dec_bank_pass[3]
     -5.1  u_ring_node.hs_addr[4]            u_cfg_regs.hs_rdata[2]

The splitter's compare of its page pointer with the range limit, the coalescer's continuation compare of the next page, the decode's choice of bank port from the FIFO's read pointer and the handshake's read-data mux are the causes. They are left for the 1.2 GHz rounds. Both levels meet the frozen period, and the congestion estimate asks for at most 120% of the easy capacity in 1% of the partition and 103% at the top.

Not measured here: hold, the clock tree, global routing overflow, and any corner but the slow one.
