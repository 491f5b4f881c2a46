R25: records of all six configurations, with the victim-read crossing entry narrowed
====================================================================================

Each top's configuration (``juliaca``, ``juliaca_eco``, ``juliaca_fix``, ``juliaca_eco_fix``) held a static
``[[crossing]]`` entry whose ``from`` named every bit of each partition's ``wb_tagres``, although only 33 bits of
that bus are tied inside the partition: 22:0, 36 to 38, 45 to 50 and 63, the constant outputs of the partition's
configuration. The other 31 (bank, set, way, line and tag) leave the partition's writeback-queue head register on
``clk``. The command takes a static entry on its reason alone, so a live bit that reached the merge without a
clock, through an arc lost from a partition's timing view for instance, would have gone unreported. Commit 7b21030
lists the 33 tied bits of each bank (``u_bank*.wb_tagres[N]``) and names their fields in the reason.

Every configuration was then signed off again with ``--record`` in one ``make signoff``, from a clean clone of commit
c3cd625::

    env -i PATH=... FLOW_HOME=... PDK_ROOT=... PDK=... PYTHON_EXE=... HOME=/tmp/... SIGNOFF_FLAGS="--record" \
        SIGNOFF_CONFIGS="tag_bank tag_bank_eco juliaca_fix juliaca_eco_fix juliaca juliaca_eco" make signoff

A first attempt, on commit 7b21030 in the same clone, built every layout from an empty build folder (``make
handoff-base`` in 304 s) and was stopped after 43 minutes: both partitions' runs had ended SIGNOFF FAIL on the lock
check alone (``tb/juliaca_ref.sv`` and ``tb/juliaca_tb.sv`` changed), because the locked bench is now release 1.1's,
with every other check passing. Commit c3cd625 puts the locked bench in ``tb/`` and takes the bench out of
``eco/fix.patch``, which keeps the RTL and the design file's two added runs. The second run found every layout's
inputs unchanged (it made only the patched copy and its synthesis again, since the bench is among their inputs, and
the ECO records it wrote equal the committed ones); by those records and by every recorded figure (below), its
layouts are those that runs R19, R23 and R24 judged. It started at 22:49 UTC and took 97.2 minutes (5,833 s)::

    signoff-tag_bank       pass    920 s
    signoff-tag_bank_eco   pass    901 s
    signoff-juliaca_fix    pass   2393 s
    signoff-juliaca_eco_fix pass   2459 s
    signoff-juliaca        pass   2344 s
    signoff-juliaca_eco    pass   2393 s
    ...                                      (33 builds and own checks, each pass)
    total time 5833 s
    39 passed, 0 failed

Verdicts
--------

=============== ============= ========== ========= ======== ==============================================
configuration   verdict       setup      hold      time     notes
=============== ============= ========== ========= ======== ==============================================
tag_bank        SIGNOFF PASS  +10.5 ps   +11.6 ps  15 min   28 passed; 14 figures recorded
tag_bank_eco    SIGNOFF PASS  +6.3 ps    +6.5 ps   15 min   29 passed; frozen 6 of 6; 15 figures recorded
juliaca_fix     SIGNOFF PASS  +17.9 ps   +8.0 ps   40 min   30 passed; frozen 5 of 5; 16 figures recorded
juliaca_eco_fix SIGNOFF PASS  +18.4 ps   +8.0 ps   41 min   30 passed; frozen 6 of 6; 16 figures recorded
juliaca         SIGNOFF PASS  +17.9 ps   +8.6 ps   39 min   29 passed; 15 figures recorded
juliaca_eco     SIGNOFF PASS  +18.4 ps   +8.6 ps   40 min   30 passed; frozen 7 of 7; 16 figures recorded
=============== ============= ========== ========= ======== ==============================================

Every figure written to ``runs/signoff.csv`` equals the row that was there, so the file is unchanged. Each
configuration's record now comes from one whole run that passed every check; before, each 1.1 top's record joined a
whole run with partial runs (R23). The 1.15 GHz top of 1.1 closed with::

    PASS  crossings    10 of 10 items passed, 517 s
    PASS  drc          3 of 3 items passed, 2376 s
    PASS  levels       1 of 1 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: ... power_mw=234.92 period_ns=0.8696 setup_slack_ns=0.017859 hold_slack_ns=0.007958 ... eco_cells_pct=0.31385
    SIGNOFF PASS juliaca_fix: 30 passed; not applicable: antenna, rebuilt, faults, record

The mutants check of each top left the two survivors that run R20 proves equivalent at the partition's ports (the
clock gate's enable in ``clock_gate.sv:8`` and bank 3's ``valid4`` reset in ``tag_bank.sv:194``).

Crossings
---------

In each of the four tops the crossings check gave the same items::

    pass unlisted/func: 0 crossings with no [[crossing]] entry
    pass static/strap_hn_id: 30 crossings
    pass static/u_bank*.wb_tagres[0]: 132 crossings
    note: listed with a reason, and not verified: static/strap_hn_id, static/u_bank*.wb_tagres[0]

The 132 crossings in ``crossings/crossings.tsv`` run from the 33 tied bits of each of the four banks into
``u_result_merge.vic_data``, and no other bit of ``wb_tagres`` is among the crossings, listed or not, so the 31
live bits of every bank reach the merge on ``clk`` through the partition's timing view. A run of the crossings
check alone on the 1.15 GHz top of 1.0 (``--only crossings``, on the same layout), with the configuration as it was
before commit 7b21030, also gave 132 crossings under the old entry: on these layouts the old entry covered no live
bit, but it would not have shown one.

Own checks
----------

The 33 other steps of the run (the builds, which made only the patched copy and its synthesis again, and the
project's own checks of 1.0 and 1.1 with their planted-fault cases) passed. Among them, ``make mutant-proofs`` took 855 s and ``make
mutant-proofs-bad`` 1,120 s, on a machine that ran the six sign-off runs beside them.
