R12: long paths at 833.3 ps
===========================

The plan asks that every stage meets 1.2 GHz once placed. Both levels of the RTL of commit 50dbb78 were placed with ``make bank-place`` and ``make top-place`` at 4 threads, the top with the partition views of the same commit, and the placed reports at 833.3 ps were read. The placement at 4 threads gave the same top report as a build of the same commit at 8 threads. The partition met 833.3 ps by 2.9 ps and the top missed it by 1.6 ps::

    tag_bank   +2.9  u_decide.rewrite_payload0[5]             g_sram[4].u_sram.u_macro/wd_in[58]
    juliaca    -1.6  u_wb_coalescer.head_page[1]              u_wb_coalescer.bank_in_flight_q[1]
               -1.4  u_cfg_regs.range_limit[8]                u_range_splitter.state[3][0]
               +1.4  u_range_splitter.g_sweep[1].pointer[1]   u_range_splitter.state[1][0]
               +3.9  u_rxreq.g_fifo.u_fifo.read_ptr[0]        u_req_decode.dec_pass

Cause
-----

In the partition the rewrite encodes the new payload and fans the code word out to six SRAMs, and then passes it through the choice of the written word, the injected bits and the clear of the initialization before the write pins. The placed report times this stage with ideal clocks, while the tree taps each SRAM clock 30 to 39 ps early (run R06), so after the tree the +2.9 ps would become about 30 ps short.

At the top, the coalescer added one to the head page inside the compare with all 64 buffer lines, and it read the head line through a 64-way choice on the head pointer before the address lookup, the continuation compare and the next page. The splitter compared each range's pointer with its limit (34 bits) ahead of the state of the walk, and the base and the limit of the chosen range again (36 bits each) ahead of the empty flags of the probes. The decode chose the request buffer's head by a decoded read pointer before the guard's compares. The merge's victim-read path from ``wb_tagres`` met 833.3 ps by 21.5 ps and was left as it is.

Fix
---

All changes keep every register of the request path and the order of every result, so the latency and the port behaviour stay as they were.

* ``bank_check``: the new code word enters the write data at the final XOR, after the kept word, the injected bits and the clear have been settled (the clear moved into the channel from ``tag_bank``). The presence count of the raw word is registered as two 8-bit halves, which the decision stage adds with the correction's step, so the stage after the SRAM holds a shorter count.
* ``wb_coalescer``: the head slot's line is kept in a register of its own, written as the slot is, and the page group after the head's is registered with the head page from the increment that the next page uses, so the bank compare selects between two registers.
* ``range_splitter``: each range keeps flags for its first group, its last group and a group past the limit. The last-group flag is set when the next pointer equals the limit, a compare without carry chain, and the base is compared with the limit in two registered halves, which hold their result when the start pulse follows the command write. The empty flags of a probe need only the bank bits and the line offset.
* ``result_merge``: the count and tail updates are formed for a bypass, a sent head and neither, and the late forced results only select among them.
* ``fifo_gated``: the read pointer is one-hot, so the head is an AND-OR of the entries.

Result
------

Both levels were placed again the same way, the top with the partition views of commit 50dbb78, since the partition's ports did not change. Placed cells are standard cells without taps and macros, and utilization counts cells, taps and macros over the core.

=============================== ================ ================ ================ ================
figure                          tag_bank before  tag_bank after   juliaca before   juliaca after
=============================== ================ ================ ================ ================
WNS at 833.3 ps (TNS)           +2.9 (0)         +1.1 (0)         -1.6 (-3.6)      +17.8 (0)
WNS at 869.6 ps (TNS)           +32.5 (0)        +35.5 (0)        +34.7 (0)        +54.1 (0)
cells at synthesis              22,735           20,895           48,491           48,536
registers at synthesis          4,270            4,306            11,821           11,836
placed cells                    24,580           22,824           56,227           55,909
utilization                     52.2%            51.8%            79.6%            79.5%
=============================== ================ ================ ================ ================

Worst slack of each path class at 833.3 ps, in ps:

=============================================== ========== ==========
class                                           before     after
=============================================== ========== ==========
tag_bank rewrite into the SRAMs                 +2.9       +59.0
tag_bank presence count after the SRAMs         +28.4      +106.9
tag_bank decision (``res_trk0_snoops``)         +29.2      +1.1
juliaca coalescer bank compare                  -1.6       +21.8
juliaca coalescer lookup, next page             +12.2      +21.8
juliaca splitter state and last flag            -1.4       +134.7
juliaca splitter probe empty flags              +8.8       +48.8
juliaca decode from the request buffer          +3.9       +33.1
juliaca decode, all paths                       +3.9       +27.7
juliaca merge count                             +26.8      +83.3
juliaca merge victim read from ``wb_tagres``    +21.5      +44.8
=============================================== ========== ==========

The top now ends at the coalescer's credit take (``u_txreq.credits``, +17.8 ps), its next page and its bank compare (+21.8 ps). The partition ends in the decision stage, whose logic did not change except for the sum of the two count halves. Without wires its worst path lost 7 ps (112.7 ps to 105.8 ps on the synthesized netlists), and the rest of its fall from +29.2 ps is placement. The same logic moved by 30 to 60 ps between the intermediate runs of this change (the presence count read -20.9 ps and the decision -7.1 ps in two of them), so a class within about 30 ps of the period is not settled by one placement.

The changed modules were compared with those of commit 50dbb78 outside the repository, with Yosys and SymbiYosys. The equivalence passes prove the merge equal, since its registers did not change. Bounded model checks from reset, with the same inputs into the old and the new module, found no difference in the request buffer (24 cycles with 8 entries, 15 with 2), the check channel (8 cycles, channels 0 and 5, with the clear applied outside the old channel as before) and the splitter (9 cycles, with the register block's rules that an active range is neither written nor started again). Each of these checks reported a fault planted in the new module within its bound. The coalescer's check did not reach a burst in the time given and proves nothing, but its unit testbench reports a head line that ignores a push and a wrong page group, and the top testbench reports a splitter whose last-group compare ignores a gap in the run of differing bits.

The testbench passes at both levels on the changed RTL (``signoff run ... --only lock,design,bench``, 14 of 14 and 12 of 12 items, ``FIGURE req_latency_cycles 8``, ``FIGURE sweep_probes_per_kcycle 3997``), and so do ``tests/bank``, ``tests/top`` and the east unit benches but ``tb_ring``, which does not build on commit 50dbb78 either (it lacks the cell models of ``reset_sync``).

The reset simulation of the RTL (``make reset-sim``) passes. Not run: clock tree, routing and the sign-off timing of either level, hold, the fast corner, the scan simulation and the reset simulation of the placed netlists, and the equivalence check of the placed netlists. The partition's new views were not made, so the top was not placed against them. The decision stage of the partition keeps only 1.1 ps at 833.3 ps and is left for the 1.2 GHz rounds.
