R23: sign-off runs of release 1.1 with --record
==============================================

The two tops of release 1.1 were signed off on the layouts of run R22 with ``--record``, so that the release run
(R24) has figures to compare with. The first runs of both started side by side on commit 495d1a0, from the working
tree, at six threads each; the 1.2 GHz top's record was made again later in the release run's clean clone (below).

1.15 GHz: juliaca_fix
---------------------

The whole run took 107 minutes and passed 23 checks::

    PASS  frozen       5 of 5 items passed, 568 s
    PASS  slack        42 of 42 items passed, 1009 s
    PASS  equiv        (and rtl, crossings, structure, electrical, clocks, sdc, constrained, exceptions)
    PASS  lvs
    PASS  drc          3 of 3 items passed, 6420 s
    PASS  levels       1 of 1 items passed, 0 s
    figures: ... setup_slack_ns=0.017859 hold_slack_ns=0.007958 ... eco_cells_pct=0.31385
    SIGNOFF FAIL juliaca_fix (not signed off): 23 passed; failed: bench, coverage, mutants, gatesim, power, ir, goals

Every check that runs the bench failed on one run, the workload, whose reference model gave up in cycle 10212
(``reference model: too many possible orders of probes and requests in one set``). Power and drop take their
activity from that run, and the goals check missed the bench's figures. The cause was in the bench, not the
design: with 1.1 a range ends about 70 cycles sooner, and the bench learned of it too late to prune the orders
of two ranges' probes in one set (160 views kept, 176 needed). The bench now applies the specification's rule
that an allocating request inside an active range follows every probe of that range in its set (commit
d7969aa), and its largest set then holds 14 views. All 12 runs of the copy's list pass, on 1.1 and on 1.0.

The checks that had failed were run again with ``--record --only design,bench,coverage,mutants,gatesim,power,ir``
on commit d7969aa, from a clone whose build folder named the same layouts, and all seven passed::

    PASS  bench        16 of 16 items passed, 1690 s
    PASS  coverage     3 of 3 items passed, 1781 s
    PASS  power        4 of 4 items passed, 1974 s
    PASS  gatesim      24 of 24 items passed, 2111 s
    PASS  ir           2 of 2 items passed, 2507 s
    PASS  mutants      2 of 2 items passed, 2774 s
          note: survivor 18 (all): build/fix/src/rtl/clock_gate.sv:8: ...
          note: survivor 104 (control): build/fix/src/rtl/tag_bank.sv:194: ...
    figures: bench_sweep_probes_per_kcycle=3997 bench_req_latency_cycles=8 power_mw=234.92

Coverage is 99.4% of lines and 98.6% of branches, mutants 29 of 30 and 19 of 20 (the two survivors are the ones
that ``make mutant-proofs`` proves equivalent), drop 1.72%. The two runs' rows make up the record of
``juliaca_fix`` in ``runs/signoff.csv`` (commit f0727a7). No single run of this configuration passed every check
here; the release run R24 is that run.

1.2 GHz: juliaca_eco_fix
------------------------

The first run was stopped by the kernel's out-of-memory killer 17 minutes in, when its own process held 10.5 GB
while the other top's run, two partial runs of the bench and two builds of the bench by the simulator were
running; about 39 of the 47 GB were in use. It was started again alone beside the other work, at four threads,
on commit f0727a7 with the fixed bench.

That run was lost with the machine, which was shut down while its DRC check ran; by then every other check had
passed. The record was made again in the clean clone of the release run (R24, commit 65ba2cd), once ``make fix-eco``
had built the layout there, at six threads and with its own output folder::

    signoff run signoff/juliaca_eco_fix.toml --record -j 6 --out build/signoff/juliaca_eco_fix_record

It started at 10:24 UTC and took 115 minutes::

    PASS  frozen       6 of 6 items passed, 521 s
          note: clock_tree: frozen.except allows 4 changes
    PASS  equiv        6 of 6 items passed, 936 s
    PASS  slack        42 of 42 items passed, 1014 s
    PASS  lvs          7 of 7 items passed, 1443 s
    PASS  bench        16 of 16 items passed, 1656 s
    PASS  coverage     3 of 3 items passed, 2000 s
    ERROR power        0 of 1 items passed, 2392 s
          error run: macro.report: there is no file build/signoff/tag_bank_eco/report.json
    ERROR ir           0 of 1 items passed, 2392 s
    PASS  gatesim      24 of 24 items passed, 2791 s
    PASS  mutants      2 of 2 items passed, 4915 s
    PASS  drc          3 of 3 items passed, 5949 s
    ERROR levels       0 of 1 items passed, 0 s
    figures: ... period_ns=0.8333 setup_slack_ns=0.018415 hold_slack_ns=0.007962 ... eco_cells_pct=0.38778
    SIGNOFF FAIL juliaca_eco_fix (not signed off): 27 passed; failed: power, ir, levels

Power, drop and the levels check read the partition's own sign-off report. The report was in place from 11:02 UTC,
before any of the three reported, so the run evidently looks for it when it starts. This run started while the release run of ``tag_bank_eco`` (R24) was running in the same build folder, and a
run empties its folder first, so the report was not there; the release run's chain signs off ``tag_bank_eco`` before
the 1.2 GHz top, and is not exposed to this. Once ``tag_bank_eco`` had passed, the three checks were run again in the
same layouts: power and drop with ``--record --only power,ir`` from a second clone of the same commit whose build
folder named the same layouts (so that the two runs did not write ``runs/signoff.csv`` at once), and the levels check
with ``--only levels``::

    PASS  power        4 of 4 items passed, 851 s
          note: each tag_bank counts with the 52.23 mW of its own run
    PASS  ir           2 of 2 items passed, 1241 s
    figures: power_mw=240.27
    SIGNOFF PARTIAL juliaca_eco_fix (not signed off): 2 passed; not applicable: record; ...

    PASS  levels       1 of 1 items passed, 14 s

Setup slack is +18.4 ps and hold +8.0 ps at 833.3 ps, the same setup slack as 1.0's 1.2 GHz top (R18); the fix and
the timing ECO together added, resized or moved 0.388% of the top's placed cells, counted from the 1.15 GHz base.
Power is 240.3 mW, drop 1.76% on VDD and 1.61% on VSS, coverage 99.4% of lines and 98.6% of branches, and mutants
29 of 30 and 19 of 20 (the same two survivors as in the 1.15 GHz run). The whole run's rows and the partial run's
power row make up the record of ``juliaca_eco_fix`` in ``runs/signoff.csv`` (commit 3d430f6). As with the 1.15 GHz
top, no single run here passed every check; the release run R24 is that run.
