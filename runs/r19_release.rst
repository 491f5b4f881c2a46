R19: release run of 1.0
=======================

The release run was made from a clean clone of commit 91171eb, with an empty build folder and an empty home::

    env -i PATH=... FLOW_HOME=... PDK_ROOT=... PDK=... PYTHON_EXE=... HOME=/tmp/release-home \
        SIGNOFF_FLAGS="--release" SIGNOFF_CONFIGS="tag_bank juliaca tag_bank_eco" make signoff

``make signoff`` built the base of both levels from the RTL (``make handoff-base``), then ran three chains side by
side: the sign-off command with the release bars on ``tag_bank`` and then ``juliaca``, ``make eco`` with the ECO
revision's own checks and the release sign-off of ``tag_bank_eco``, and the project's own checks. It took 154.6
minutes (9,274 s), started at 19:49 UTC, and ended::

    handoff-base           pass    686 s
    signoff-tag_bank       pass   2301 s
    signoff-juliaca        pass   6287 s
    eco                    pass   2234 s
    signoff-tag_bank_eco   pass   2720 s
    signoff-juliaca_eco    skipped
    ...                                      (19 own checks, each pass)
    1 sign-off runs skipped (SIGNOFF_CONFIGS: tag_bank juliaca tag_bank_eco)
    25 passed, 0 failed

A first attempt with ``--release --record`` stopped at once: the command refuses to record in a release, since a
release compares its figures with the record. The top ECO had no record yet, so it was left out of this run and
recorded by a whole run of its own (R18). Its release run followed in the same clone, advanced to commit b4c0923,
which adds only those rows of ``runs/signoff.csv`` (below).

Sign-off with the release bars
------------------------------

=============== ================ ========== ========= ======== ================================================
configuration   verdict          setup      hold      time     notes
=============== ================ ========== ========= ======== ================================================
tag_bank        SIGNOFF PASS     +10.5 ps   +11.6 ps  38 min   29 passed; record 16 of 16 within 2%
juliaca         SIGNOFF PASS     +17.9 ps   +8.6 ps   105 min  30 passed; record 17 of 17; DRC 104 min
tag_bank_eco    SIGNOFF PASS     +6.3 ps    +6.5 ps   45 min   30 passed; frozen 6 of 6; record 17 of 17
juliaca_eco     SIGNOFF PASS     +18.4 ps   +8.6 ps   107 min  31 passed; on b4c0923; record 18 of 18
=============== ================ ========== ========= ======== ================================================

The top ECO's release run (``signoff run signoff/juliaca_eco.toml -j 6 --release``) was made in the same clone
after ``make signoff`` had built its layouts, once the clone was advanced to commit b4c0923; it started at 22:01
UTC and ended after 106.5 minutes::

    PASS  frozen       7 of 7 items passed, 699 s
    PASS  slack        42 of 42 items passed, 1213 s
    PASS  drc          3 of 3 items passed, 6372 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS juliaca_eco: 31 passed; not applicable: antenna, rebuilt, faults

Each figure equals that of the run recorded before (R14, R15, R16 and R18), since the flow rebuilt the same
layouts: the ECO top's final DEF had the same checksum as the one signed off in R18. The GDS files differ only in
their time stamps.

Own checks
----------

All passed, on the layouts of this run: equivalence of the stitched partition, scan shift through all 24 chains of
the base's and the ECO's netlists, four-state reset simulation of the RTL and the netlists, flat timing of both
revisions (base setup +28.3 ps at SS and hold +9.9 ps at FF, 1.2 GHz +5.8 ps and +7.0 ps), clock budgets, reset
timing, floorplan and scan targets, the power grid of both ECO levels against the base, the bench's retry-credit
run and the unit testbenches, and every planted-fault case of these checks.

Machine
-------

The run shared the 15 cores with the top ECO's record run (R18), simulations of bench runs written after the release commit and, at its end, two partial sign-off runs of that later bench (``--only bench,mutants``), at a load of 16 to 30.
Memory in use peaked at 43.6 GB of 47 GB (20:57 UTC), while both top-level sign-off runs were in their DRC and
mutant checks. Two whole top-level runs side by side are therefore the most that this machine holds.
