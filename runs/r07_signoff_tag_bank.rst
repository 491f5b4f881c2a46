R07: whole sign-off run of the partition
========================================

The sign-off command ran every check on the partition of run R06 (``signoff run signoff/tag_bank.toml -j 4 --record``, 42 minutes), with the top's bench of commit 3baf851 in which the partition is tested where it stands. Every check of the design, layout, timing, decks, function and power passed except the mutants check, and four rows of ``signoff/pending`` (gate-level simulation, power, IR drop and the record) were left over from the time when the bench was being changed, so that the run ended in FAIL with nothing failing under them. Those rows were removed, and the mutants row now gives the figure::

    OPEN  mutants      1 of 2 items passed, 2498 s
            fail all: 66.667 % (at least 85), 20 of 30 caught (1 others proved equivalent)
    PASS  gatesim      from three random starts and all ones, on the synthesized and the final netlist
    PASS  drc          3 of 3 items passed, 2143 s
    figures: setup_slack_ns=0.028376 hold_slack_ns=0.008401 power_mw=50.979 ir_drop_pct=0.26

=============================== =================== ===========================
figure                          R04                 R07
=============================== =================== ===========================
setup WNS, SS                   +16.6 ps            +28.4 ps
hold WNS (FF)                   +10.5 ps            +8.4 ps
placed cells                    25,321              25,423
utilization                     52.6%               52.6%
clock insertion, skew           198 ps, 18 ps       193 ps, 20 ps
lines, branches covered         not measured        99.2%, 97.2%
mutants caught (control)        not measured        20 of 30 (16 of 20)
power (top's workload, TT)      not measured        51.0 mW, of which SRAMs 43.4 mW
static IR drop                  not measured        0.26% (partition's share 0.5%)
=============================== =================== ===========================

The survivors of the mutants check lie in the ECC check (syndrome decode, the stored error position, the written data of two SRAMs), the ages of the snoop-filter ways, the choice of a snoop-filter way and the writeback queue's valid update. A flipped bit that the next read corrects shows at the ports only as a count in ``ECC_CORRECTED``, which the bench read only in its ECC run. The static drop is fed over the partition's M6 supply pins, as the plan's share assumes.

Not judged here: flat timing across the hierarchy (run R06), the scan shift and the reset simulations (the project's own checks), and the levels check, which belongs to the top.
