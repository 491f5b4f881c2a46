R24: release run of 1.1
=======================

The release run was made from a clean clone of commit 65ba2cd, with an empty build folder and an empty home::

    env -i PATH=... FLOW_HOME=... PDK_ROOT=... PDK=... PYTHON_EXE=... HOME=/tmp/release-home \
        SIGNOFF_FLAGS="--release" SIGNOFF_CONFIGS="tag_bank tag_bank_eco juliaca_fix" make signoff

``make signoff`` built the base of both 1.0 levels from the RTL (``make handoff-base``), then ran four chains side by
side: the sign-off command with the release bars on ``tag_bank`` and then ``juliaca_fix``; ``make eco`` (1.0's 1.2 GHz
revision) with its own checks and the release sign-off of ``tag_bank_eco``; ``make fix-src fix-base`` and ``make
fix-eco`` (release 1.1's patched copy and the functional ECO of both routed tops) with the own checks of both 1.1
layouts; and the project's own checks of 1.0. It started at 09:35 UTC and took 138.6 minutes (8,317 s)::

    handoff-base           pass    612 s
    signoff-tag_bank       pass   1775 s
    eco                    pass   1672 s
    signoff-tag_bank_eco   pass   2841 s
    fix-base               pass    528 s
    fix-eco                pass    603 s
    signoff-juliaca_fix    pass   5930 s
    signoff-juliaca_eco_fix skipped
    signoff-juliaca        skipped
    signoff-juliaca_eco    skipped
    ...                                      (29 own checks, each pass)
    total time 8317 s
    3 sign-off runs skipped (SIGNOFF_CONFIGS: tag_bank tag_bank_eco juliaca_fix)
    36 passed, 0 failed

The closing line's parenthesis names the configurations that were run; the three skipped are ``juliaca_eco_fix``,
which had no record yet when the run started (the command compares a release with the record and refuses to record
in a release), and 1.0's two tops, whose inputs are unchanged since their release run R19. The ECO records
``eco/juliaca_fix_base.txt`` and ``eco/juliaca_fix_eco.txt``, which ``make fix`` writes again from the rebuilt
layouts, came out equal to the committed ones, so the layouts of this run are those of R22 and R23.

``juliaca_eco_fix`` was recorded in the same clone once ``make fix-eco`` had built its layout (run R23), and its
release run followed in that clone, advanced to commit 3d430f6, which adds only that record's rows to
``runs/signoff.csv`` (below).

A first attempt at this run, in a clone of an earlier commit of release 1.1, was lost with the machine, which was shut down while it ran; this
run and the record of ``juliaca_eco_fix`` were made again from the start after it.

Sign-off with the release bars
------------------------------

=============== ================ ========== ========= ======== ================================================
configuration   verdict          setup      hold      time     notes
=============== ================ ========== ========= ======== ================================================
tag_bank        SIGNOFF PASS     +10.5 ps   +11.6 ps  30 min   29 passed; record 16 of 16 within 2%
tag_bank_eco    SIGNOFF PASS     +6.3 ps    +6.5 ps   47 min   30 passed; frozen 6 of 6; record 17 of 17
juliaca_fix     SIGNOFF PASS     +17.9 ps   +8.0 ps   99 min   31 passed; frozen 5 of 5; record 18 of 18; DRC 99 min
juliaca_eco_fix SIGNOFF PASS     +18.4 ps   +8.0 ps   70 min   31 passed; frozen 6 of 6; record 18 of 18; on 3d430f6
=============== ================ ========== ========= ======== ================================================

The figures of ``tag_bank`` and ``tag_bank_eco`` equal those of 1.0's release run R19, since the partition is the same
in both releases. ``juliaca_fix`` closed with::

    PASS  frozen       5 of 5 items passed, 574 s
    PASS  slack        42 of 42 items passed, 1286 s
    PASS  drc          3 of 3 items passed, 5912 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    figures: ... power_mw=234.92 period_ns=0.8696 setup_slack_ns=0.017859 hold_slack_ns=0.007958 ... eco_cells_pct=0.31385
    SIGNOFF PASS juliaca_fix: 31 passed; not applicable: antenna, rebuilt, faults

The 1.2 GHz top's release run (``signoff run signoff/juliaca_eco_fix.toml --release -j 8``) was made in the same
clone after its record, once the clone was advanced to commit 3d430f6; it started at 12:19 UTC, when nothing else was
running on the machine, and ended after 70 minutes::

    PASS  slack        42 of 42 items passed, 430 s
    PASS  frozen       6 of 6 items passed, 486 s
    PASS  drc          3 of 3 items passed, 4175 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    figures: ... power_mw=240.27 period_ns=0.8333 setup_slack_ns=0.018415 hold_slack_ns=0.007962 ... eco_cells_pct=0.38778
    SIGNOFF PASS juliaca_eco_fix: 31 passed; not applicable: antenna, rebuilt, faults

So all four configurations of release 1.1 are signed off under the release bars, each figure within 2% of its record,
and nothing in ``signoff/pending`` is open.

Own checks
----------

All passed, on the layouts of this run: for 1.1, the netlist check of the fix on 1.0's netlist (which must fail, and
did), scan shift through all 24 chains of both changed netlists, flat timing of both 1.1 hierarchies at SS and FF,
the power grid of both 1.1 tops against 1.0's, four-state reset simulation of the patched RTL and of both changed
netlists, and the unit test of the new SNOOPS_DONE order on the patched copy and on 1.0's RTL (where it must fail,
and did); for 1.0, every own check that R19 ran, with its planted-fault cases, and the equivalence proofs of the
mutants that no bench run can show, with their planted cases.

Machine
-------

The run shared the 15 cores with the record run of ``juliaca_eco_fix`` and, from 11:20 UTC, its partial run of power
and drop (R23). Memory in use peaked at 45.2 GB of 47 GB (10:44 UTC, sampled each minute), while both top-level
sign-off runs, the partition's ECO run and the mutant proofs' planted cases ran beside builds of the bench. A watchdog that would
have paused the partition's ECO run, and later the partial run, below 2.5 GB free never acted.
