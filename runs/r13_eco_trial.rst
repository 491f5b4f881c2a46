R13: trial of the 1.2 GHz timing ECO on the pre-closure base
=============================================================

This run is a trial on the base as it stood before its closure, not the 1.2 GHz revision itself. The base's RTL changes in this round, so the figures below will not hold for the closed base; the ECO stage (``make eco``, doc/eco.rst) is meant to run on that base unchanged. The base was a routed build of both levels made from commit 50dbb78, the top with a new power grid that was not yet committed (grid script and top settings changed, the partition's layout the same as with the committed scripts). Its databases were copied into the ECO's build folder, and the top's base was taken as built (``make eco -o build/juliaca/pnr/17_final.odb``), because the committed grid script would have rebuilt it. The ECO scripts are those of commit e861087, run with ``THREADS=4``.

Cause and fix
-------------

At 833.3 ps on its sign-off parasitics the partition kept 17.4 ps of setup slack and 8.9 ps of hold, so its four rounds made no change and its views were written again at the new period, with the same abstract. The top missed by 19.9 ps at 26 ends::

    class                  cause     ends  worst ps     TNS ps  skewed
    register>partition     fanout       4     -19.9      -61.4       0
    register>register      fanout      11     -10.7      -50.2      11
    register>register      logic        3      -8.4      -16.9       3
    register>output        logic        6      -4.1      -13.2       0
    register>register      wire         1      -2.1       -2.1       1
    register>output        wire         1      -1.9       -1.9       0

Every worst path held RVT or LVT cells, and the paths into the partitions fail on the top's side (the partition's own input paths kept 18.8 ps), so the top was fixed at its own cells. Round 1 swapped 139 cells to SLVT; round 2 swapped 41 more, among them capturing registers, and sized 4. Rounds 3 and 4 found every end met and changed nothing::

    step          WNS       TNS  failing  hold func  hold shift  touched    edits
    base        -19.9    -145.7       26        9.5         9.5        0        -
    round1       -4.9     -14.6        7        6.2         6.2      139      yes
    round2        1.1       0.0        0        6.1         6.1      184      yes

The base's row is on the sign-off parasitics and each round's on its own extraction. A first version of the script inserted a repeater on the wire path without judging it, and that round came out 53 ps worse. Repeaters are now tried at three places on placement estimates and kept only if they gain, and the final step takes the best round, so that a round that makes things worse is dropped.

Results
-------

======================================== ======================= =======================
figure                                   ``tag_bank``            ``juliaca``
======================================== ======================= =======================
cells touched (limit)                    0 (762)                 184 resized (1,888), 0.29%
SLVT share, base and ECO                 15.0%, 15.0%            15.3%, 15.6%
setup WNS at 833.3 ps, SS, sign-off      +17.5 ps                +4.1 ps
hold WNS, FF, both modes, sign-off       +8.4 ps                 +5.6 ps
setup WNS, own extraction of the ECO     +7.5 ps                 +1.1 ps
power grid against the base              unchanged               unchanged
======================================== ======================= =======================

The power grid check passed at both levels (VDD and VSS, 27,263 and 27,547 shapes in the partition, 49,643 and 49,306 at the top), and ``make check-eco-grid-bad`` failed as planted (2 items failed, 2 passed). The ECO partition's abstract equals the base's byte for byte, and the router's check of each final database found no violation.

The whole sign-off run of ``signoff/tag_bank_eco.toml`` (``-j 4``, 112 minutes, DRC the longest) ended in SIGNOFF FAIL with 25 checks passed, among them slack, hold in both modes, DRC, LVS, equivalence, gate simulation and mutants. It failed on:

- frozen: ``frozen.start is the final layout itself``, because the partition's ECO changed nothing and its final DEF is the base's;
- goals: ``eco_cells_pct`` has no ``cells_added`` figure without the frozen check; ``period_clk_ns`` passed;
- power and ir: ``the workload test=workload runs clk at 0.87 ns, and the mode func signs it off at 0.8333 ns``. The ECO configurations now run the workload with ``+period_ns=0.8333`` (commit e861087);
- record: runs/signoff.csv has no row for ``tag_bank_eco``. No row was recorded from this trial, since its figures are not those of the closed base.

The whole run of ``signoff/juliaca_eco.toml`` (``-j 4``) started before commit e861087, from the configuration without the workload's period. Of its checks, these passed: lock, design, size, placement, structure, grid, equiv, rtl, crossings, frozen (logic, ports, pins, pin order, outline and clock tree unchanged), lvs, macros, electrical, parasitics, slack (42 items, both modes, all corners), corners, clocks, sdc, constrained, exceptions, bench, coverage, routing, gatesim and mutants. Power and ir failed on the workload's period as in the partition's run. After about three hours the run stopped with no verdict, no report and no message in its log, when its DRC had checked 232 of its 288 windows of 10 um; the machine had killed another process for want of memory some 20 minutes before. The rest of DRC, levels, goals and record were not judged in that run.

Run again with the corrected configurations, ``--only power,ir`` passed at both levels: the partition at 52.1 mW with 0.27% of drop, and the top at 31.2 mW, without the partitions' current, because the partition's whole run holds no power figure for the top to take. ``--only slack,frozen,placement,goals,levels,record -v`` on the top passed slack, frozen and placement, and gave::

    pass period_clk_ns: 0.8333 (at most 0.8334)
    pass eco_cells_pct: 0.29544 (at most 3)
    fail tag_bank: build/signoff/tag_bank_eco/report.json says FAIL
    error run: runs/signoff.csv has no row for juliaca_eco: run once with --record, and commit it
    figures: cells_added=0 cells_removed=0 cells_resized=184 cells_moved=2 nets_rerouted=292

Two of the four sized cells were moved by the legalizer and count twice in ``eco_cells_pct``. The bench's goals of the locked limits need the bench, which that run left out.

======================================== ======================= =======================
setup and hold at sign-off, 833.3 ps     ``tag_bank``            ``juliaca``
======================================== ======================= =======================
setup SS, func                           +17.5 ps                +4.1 ps
setup TT, FF                             +72.7, +102.3 ps        +153.7, +220.4 ps
hold FF, SS, func and shift              +8.4, +26.7 ps          +5.6, +11.3 ps
base at 869.6 ps, setup and hold         +28.4, +8.4 ps          +16.8, +9.5 ps
======================================== ======================= =======================

Not checked or not done
-----------------------

- Neither ECO configuration passed a whole run: the partition's frozen check cannot compare a layout with itself, neither configuration has a row in runs/signoff.csv, and the top's levels check needs the partition's whole run to pass.
- The top's DRC had run on 232 of its 288 windows when the run stopped, and gave no result; only the router's own check of the final database, which found no violation, stands for it.
- The top's drop was judged without the partitions' current, and with the committed bump file, which follows the committed grid and not the uncommitted grid of this base.
- Cloning, layer assignment of the cross-block buses and useful skew are not in the script, and no class of this trial called for them. In the make runs of the final script no repeater was tried; a test of the pass on the top's round 1 database rejected the one candidate at all three places.
- The flat timing, clock budget and reset checks of ``make`` were not run on the ECO levels, and the ECO has no target for them yet.
