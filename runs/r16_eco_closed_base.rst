R16: the 1.2 GHz ECO on the closed base
=======================================

The ECO stage (``make eco-bank``, then ``make eco-top``, at 4 threads) ran on the routed levels of run R14, the base closed in this round. Each level's base was first timed at 833.3 ps on the sign-off command's own parasitics (``signoff run --only slack``), and each round on its own extraction.

Base at 833.3 ps
----------------

================ =================== ======== ============ ============================================================
level            WNS (TNS), ps       ends     class        worst path
================ =================== ======== ============ ============================================================
``tag_bank``     +2.5 (0)            0        \-           \-
``juliaca``      -18.6 (-25.9)       2        partition    ``u_bank3/wb_tagres[43]`` to ``u_result_merge.vic_data[6]``,
                                              to register  logic, 583 ps of cells and 55 ps of wire, 18 stages
================ =================== ======== ============ ============================================================

The sign-off command read the unchanged partition at 833.3 ps 2.9 ps worse than the ECO's measure on the same parasitics: its slack check failed by 0.4 ps at one end, the request input ``req_tag[8]`` through three hold buffers into the input queue (``signoff run signoff/tag_bank_eco.toml``, stopped after that check). The ECO had made no edit, since it stopped when no end missed. The rounds now aim 6 ps past the period and stop only when every end meets that aim (commit "ECO rounds: aim 6 ps past the period").

Rounds
------

============ ====== ======= ======== ========= ========== =========
level, step  WNS    TNS     failing  hold, FF  touched    SLVT
============ ====== ======= ======== ========= ========== =========
tag_bank     +2.5   0       0        +11.6     0          15.8%
round 1      +4.3   0       0        +9.0      94
round 2      +6.2   0       0        +7.0      129        16.4%
juliaca      -18.6  -25.9   2        +8.6      0          11.5%
round 1      -0.3   -0.4    2        +9.9      15
round 2      -0.0   -0.0    1        +9.9      49         11.6%
============ ====== ======= ======== ========= ========== =========

Hold is that of the fast corner, the same in ``func`` and ``shift``. Every touched cell was resized (threshold swaps and sizes), none added and none moved but one at the top, so the partition used 129 of its 734 cells (17.6% of its limit) and the top 49 of its 1,988 (2.5%). The power grids of both ECO levels equal the base's (``make check-eco-grid``).

The partition's round 2 is its final one. The top's rounds 3 and 4 made no edit, because round 2 had not cut the total negative slack by a tenth, and one end stays short by less than 0.05 ps: ``u_range_guard.reentry_slot[0]`` to ``u_req_decode.dec_retry``, the guard's verdict with the retry-credit room, 26 stages with every cell already SLVT and the capture clock 45 ps ahead of the launch. Neither a threshold swap nor a size reaches it. Useful skew on that capture register, or cloning of the stage that drives 22 pins, would, and is not in the script.

Sign-off
--------

The partition's 1.2 GHz revision passed its sign-off run (``signoff run signoff/tag_bank_eco.toml -j 4 --record``, 45 minutes)::

    PASS  frozen       6 of 6 items passed, 173 s
    PASS  slack        36 of 36 items passed
    PASS  goals        3 of 3 items passed (period_clk_ns 0.8333, eco_cells_pct 0.53, die_area_um2 24,748)
    SIGNOFF PASS tag_bank_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup is +6.3 ps at 833.3 ps (SS, ``rst_n`` into the initialization counter) and hold +6.5 ps at FF, against +10.5 ps and +11.6 ps of the base at 869.6 ps. The frozen check found no change of logic, ports, pins, pin order, outline or clock tree, and counted 129 cells resized and 117 nets rerouted. Power on the workload at 833.3 ps is 52.2 mW and the drop 0.30%. Flat timing of the ECO hierarchy was not run.

The top's ECO configuration (``signoff/juliaca_eco.toml``) was not run on this revision in this round.
