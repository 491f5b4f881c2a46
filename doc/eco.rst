Timing ECO for 1.2 GHz
======================

Juliaca-CMO is delivered in two revisions: the base, signed off at 869.6 ps, and the 1.2 GHz revision at 833.3 ps, which is made by a timing ECO on the base's routed databases. The base's RTL, constraints and flow scripts stay as they are, so that ``make`` rebuilds the base's databases. The ECO is a stage of its own in ``eco/`` that starts from the final database of each level (``build/LEVEL/final/LEVEL.odb``) and ends in a routed and filled database with its GDS under ``build/eco/LEVEL/``. The constraints take the new period through ``CLK_PERIOD`` and change in nothing else.

``make eco`` runs the partition first and then the top, which is timed with the ECO partition's views. The ECO sign-off configurations are ``signoff/tag_bank_eco.toml`` and ``signoff/juliaca_eco.toml``.

Limits
------

.. list-table::
   :header-rows: 1

   * - limit
     - rule
     - ``tag_bank``
     - ``juliaca``
   * - cells added, resized or moved
     - at most 3% of the level's placed cells
     - 734 of 24,497
     - 1,988 of 66,274
   * - SLVT cells
     - at most 35% of the level's placed cells
     - 8,573
     - 23,195
   * - fixed
     - macros, pins, outline, power grid, scan chains; the clock tree, but for a buffer that the useful-skew pass puts ahead of a register's clock pin
     -
     -
   * - hold
     - met at the slow and fast corners in both modes after every round
     -
     -

A placed cell is a standard cell other than a tap, filler or decap. The partition's limit applies once, to the partition that is placed four times, and the top's limit to the top's own cells. The counts in the table are those of the closed base of run R16 (placed cells as the sign-off command counts them, taps included) and follow the base.

Steps
-----

#. The base's sign-off parasitics: ``signoff run signoff/LEVEL.toml --only slack`` into ``build/signoff/LEVEL.base_slack``, whose ``parasitics/SS.spef`` and ``parasitics/FF.spef`` serve the slow and the fast corner.
#. The base timed at 833.3 ps on those parasitics (``eco/measure.tcl``): setup and hold figures, the failing ends by class, and the list of the base's placed cells against which every later step counts what it touched.
#. Up to four rounds (``eco/round.tcl``), each on the database and parasitics of the step before, each followed by a measure on its own extraction.
#. The round that ends best becomes the level's final files (``eco/final.tcl``) and GDS and, for the partition, its abstract and timing views (``eco/views.tcl``).
#. The record (``eco/record.py``) and the power grid check (``scripts/check_eco_grid.tcl``).

Every step is a ``make`` rule with a content stamp, as the flow's stages are, so that a step runs again only when its inputs or settings change.

Failing paths by class
----------------------

Each measure writes ``build/eco/LEVEL/reports/classes_STEP.rpt``. The class of a failing end is the pair of its start and end kinds: input port, register, SRAM, partition pin, clock gate or output port. The cause within a class is wire when one net takes over 25 ps or the nets take over a third of the data path, fanout when a stage drives over 16 pins, and logic otherwise. Skew is counted beside the cause, for a path whose capture clock arrives over 30 ps before its launch clock. It is not counted at a partition's pins, whose clock lies inside the timing view. The report also gives the number of RVT and LVT cells on the worst path of each class, which tells whether threshold swaps can close it.

A round
-------

A round stops at once when every end meets setup with 6 ps to spare and meets hold, when the round before cut the total negative slack by less than a tenth and the worst slack by less than 1 ps, or when the cell limit is reached. Otherwise it runs these passes in order, each only while ends still come within 6 ps of the period:

.. list-table::
   :header-rows: 1

   * - pass
     - change
     - kept when
   * - threshold swaps
     - each RVT or LVT cell that drives a stage of a failing path goes to SLVT
     - its output keeps 10 ps of hold slack, and the SLVT share stays under 35%
   * - sizing
     - each stage, worst path first, takes the next larger cell of the same function and flavour
     - the total negative slack falls and the worst slack does not
   * - repeaters
     - a wire of over 25 ps between a driver and a load over 40 um apart gets a ``BUFx4_ASAP7_75t_SL`` a quarter, half or three quarters of the way, driving that load alone
     - the total negative slack falls, judged with every wire estimated from the placement
   * - useful skew
     - a register that ends a failing path whose capture clock arrives over 30 ps before its launch clock gets one ``BUFx2_ASAP7_75t_SL`` ahead of its clock pin
     - the end gains over 1 ps, every path that the register launches still meets setup with the margin, and each of its data inputs keeps 8 ps of hold slack (beyond the clock's 8 ps of hold uncertainty) at both corners in both modes, judged with every wire estimated from the placement
   * - hold
     - the repair's delay cells at ends that miss hold in either mode
     - always
   * - hold check
     - threshold swaps are taken back, latest first, while an end misses hold
     -

The 6 ps margin allows for the round's own extraction of the wires of resized and new cells, and for the sign-off command reading a path a few ps worse than the round's measure on the same parasitics (2.9 ps on the partition's worst input path of the closed base, run R16). A swap keeps the cell's footprint and pins, so its wires stay as they are. After the passes the fill is removed, every untouched cell is locked, the changed cells are legalized, the touched nets are routed again (incremental global route, then detailed route), the rows are filled, and the database is extracted. The measure of the round runs in a session of its own on that extraction.

The final step takes the round that ends best: hold met in both modes first, then the worst and the total setup slack, the earliest of equals. A round that made things worse is so dropped.

Useful skew is used for one reason only: the clock tree is frozen, so an imbalance of the base's tree that makes a capture register's clock arrive early cannot be rebalanced, and a register whose own launched paths and data inputs have room can take a later clock instead. The pass runs after the threshold, sizing and repeater passes, so that it serves only ends that those could not close. The ``[frozen]`` clock tree comparison of the top's ECO configuration lists the added buffers, by name, under ``except``.

Not in the script: cloning and layer assignment of the buses between the partitions and the top. No class of runs R13, R16 or R17 called for them.

Checks of the result
--------------------

.. list-table::
   :header-rows: 1

   * - what
     - how
   * - logic, ports, pins, pin order, outline, clock tree unchanged
     - ``[frozen]`` of the ECO configuration, against the base's final DEF (the sign-off command reads no database of the layout tool)
   * - cells touched within 3%
     - the goal ``eco_cells_pct``, ``(cells_added + cells_resized + cells_moved) * 100.0 / (placed_cells - cells_added + cells_removed)``, at most 3.0, where the divisor is the base's placed cells; ``eco/record.py`` also fails over the limit
   * - period
     - the goal ``period_clk_ns`` at most 0.8334
   * - power and drop at 1.2 GHz
     - the ECO configurations run the bench's workload with ``+period_ns=0.8333``, since the sign-off command takes power only from a workload at the signed-off period
   * - power grid unchanged
     - ``scripts/check_eco_grid.tcl`` (``make check-eco-grid``) compares every supply wire, via and rectangle of each final DEF with the base's; ``make check-eco-grid-bad`` runs it on a copy of the partition's base with a strap moved and another removed, which must fail
   * - partition abstract unchanged
     - ``make eco`` compares the ECO partition's LEF with the base's byte for byte
   * - partition timing views
     - written at 833.3 ps from the ECO partition's final files, one corner in each session, from ``constraints/tag_bank_views.sdc``, which leaves out the driving cell

A level whose ECO changes nothing has a final DEF equal to the base's, and the sign-off command then refuses the ``[frozen]`` comparison as a layout compared with itself, as for the partition in run R13.

The generated files ``eco/LEVEL_touched.txt`` (each instance added, resized or moved, with its base and ECO cell) and ``eco/LEVEL_record.txt`` (counts, share of the limit, threshold mix before and after, and each step's setup and hold) are written by ``eco/record.py`` and committed.

Trial on the pre-closure base
-----------------------------

Run R13 tried the stage on the base as it stood before its closure, with the partition of commit 50dbb78 and the top with its new power grid. The scripts are to run on the closed base unchanged. Figures are from the ECO's own steps unless sign-off is named.

Failing ends of the top at 833.3 ps on the base's sign-off parasitics (the partition had none: its worst end kept 17.4 ps):

.. list-table::
   :header-rows: 1

   * - class
     - cause
     - ends
     - worst (ps)
     - TNS (ps)
     - capture clock over 30 ps early
   * - register to partition pin
     - fanout
     - 4
     - -19.9
     - -61.4
     - not counted
   * - register to register
     - fanout
     - 11
     - -10.7
     - -50.2
     - 11
   * - register to register
     - logic
     - 3
     - -8.4
     - -16.9
     - 3
   * - register to output
     - logic
     - 6
     - -4.1
     - -13.2
     - 0
   * - register to register
     - wire
     - 1
     - -2.1
     - -2.1
     - 1
   * - register to output
     - wire
     - 1
     - -1.9
     - -1.9
     - 0

The worst path of every class held RVT or LVT cells, so threshold swaps came first. The paths into the partitions have a stage on the top's side that drives 47 pins, and were closed at the top, where they fail: the partition's own paths from its input ports kept 18.8 ps inside its 30% share of the period.

Rounds of the top, each timed on its own extraction:

.. list-table::
   :header-rows: 1

   * - step
     - swapped
     - sized
     - repeaters
     - WNS (ps)
     - TNS (ps)
     - failing ends
     - hold, fast (ps)
     - cells touched
   * - base (sign-off parasitics)
     -
     -
     -
     - -19.9
     - -145.7
     - 26
     - 9.5
     - 0
   * - round 1
     - 139
     - 0
     - 0
     - -4.9
     - -14.6
     - 7
     - 6.2
     - 139
   * - round 2
     - 41
     - 4
     - 0
     - +1.1
     - 0
     - 0
     - 6.1
     - 184
   * - rounds 3 and 4
     - 0
     - 0
     - 0
     - +1.1
     - 0
     - 0
     - 6.1
     - 184

Hold in the shift mode equalled the functional mode's at every step. Round 2 is the final one. The 184 cells, all resized and none added, two of them also moved by the legalizer, are 0.29% of the top's cells (0.30% as sign-off counts them, once as resized and once as moved) and 9.7% of its limit, and the SLVT share rose from 15.3% to 15.6%. The partition's rounds made no change, since none of its ends failed.

What bounded each round was the difference between the parasitics that a round works on and its own extraction afterwards: round 1 closed every end on the base's sign-off parasitics and came out 4.9 ps short on its own extraction, and round 2 aimed 3 ps past the period and came out 1.1 ps past it. The flow's extraction reads slower than sign-off's: on the unchanged partition at 833.3 ps it gave 7.5 ps of worst slack where the sign-off parasitics gave 17.4. Of the 184 cells, 45 are registers, launching or capturing, whose flavour sets their clock-to-output and setup times. No repeater was inserted in either round.

The closed base
---------------

Run R16 ran the stage on the base closed in run R14. At 833.3 ps on the base's sign-off parasitics the partition kept +2.5 ps and the top missed by 18.6 ps at two ends, both from a partition's ``wb_tagres`` output into the merge's victim-read register. The partition's rounds resized 129 cells and its revision passed sign-off (setup +6.3 ps, hold +6.5 ps). The top's rounds resized 49 cells and left one end, the guard's verdict path, less than 0.05 ps short on its own extraction, with every cell on it already SLVT. That end needed useful skew or cloning, which the script did not then have.

Run R17 added the useful-skew pass and ran ``make eco`` again. The partition's rounds gave the same database as in R16, byte for byte, since none of its ends reached the pass. In the top's first round, after 15 threshold swaps, two registers of the request decoder (``dec_retry`` and ``dec_hold``) still ended paths from the guard's re-entry slots whose capture clock came 45 ps before the launch clock. Each took a ``BUFx2_ASAP7_75t_SL`` ahead of its clock pin: on estimated wires ``dec_retry`` went from -11.0 to +2.7 ps with its launched paths at +203.4 ps and 9.9 ps of hold at its scan input, and ``dec_hold`` from -12.4 to 0.0 ps with +43.5 ps and 23.3 ps. The second round swapped 33 more cells to SLVT, and the top ended at +7.8 ps of setup and 9.9 ps of hold in both modes on its own extraction, with 50 cells touched (2 added, 48 resized; 2.5% of the limit). Its sign-off (run R18) passed with setup +18.4 ps and hold +8.6 ps, the frozen clock tree allowing exactly the four changes of the pass, and flat timing of the ECO hierarchy read setup +5.8 ps at SS and hold +7.0 ps at FF (``make flat-timing-eco``).

