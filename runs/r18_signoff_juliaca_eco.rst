R18: sign-off of the top's 1.2 GHz revision
============================================

The top's ECO of run R17 (layouts of ``make eco`` at commit 0401157, the same final DEF as the release run's) was
signed off with its first record: ``signoff run signoff/juliaca_eco.toml -j 6 --record``, 131 minutes beside the
release run, which had the machine's other cores. The partition's ECO views and its sign-off report were those of
run R16, whose layouts ``make eco`` had reproduced byte for byte.

::

    PASS  frozen       7 of 7 items passed, 484 s
            note: clock_tree: frozen.except allows 4 changes
    PASS  slack        42 of 42 items passed, 1110 s
    PASS  clocks       16 of 16 items passed, 4577 s
    PASS  mutants      2 of 2 items passed, 6719 s
    PASS  drc          3 of 3 items passed, 7858 s
            note: the deck ran on 288 of the die's 1440 windows; --seed draws others
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS juliaca_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

============================ =============== ===============
figure                       base (R15)      1.2 GHz (R18)
============================ =============== ===============
period                       869.6 ps        833.3 ps
setup WNS, SS                +17.9 ps        +18.4 ps
hold WNS, FF                 +8.6 ps         +8.6 ps
clock skew                   23.2 ps         30.6 ps
power, workload at TT        234.9 mW        240.3 mW
static drop                  1.72%           1.76%
cells added, resized, moved  \-              2, 48, 0 (0.075%)
nets rerouted                \-              104
============================ =============== ===============

The frozen check passed with the useful-skew buffers and their two registers listed under ``except``; logic, ports,
pins, pin order and outline were unchanged. The goals ``period_clk_ns`` (0.8333) and ``eco_cells_pct`` (0.075) were
met. The clock skew of 30.6 ps includes the two registers that the ECO clocks late on purpose, and the port registers' skew stayed at 13.1 ps against the 41.7 ps allowed. The sign-off command's slack is 10.6 ps better than the ECO round's own measure (+7.8 ps), as at the
partition, where its extraction reads faster than the flow's.

The mutant draw left the same four survivors as the base's run R15 (``result_merge.sv:359``, ``clock_gate.sv:8``,
``line_tracker.sv:177``, ``tag_bank.sv:194``), within the bars. Figures were written to ``runs/signoff.csv`` in
commit b4c0923, so that the release run can compare with them.
