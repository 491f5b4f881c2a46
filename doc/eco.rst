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


Functional ECO of release 1.1
-----------------------------

Release 1.1 changes the logic of both revisions: a SNOOPS_DONE or victim read that has waited 16 cycles in the result merge leaves ahead of request results of every bank, and the line tracker offers SNOOPS_DONE results in turn (interface specification, Tag result; design review, DR-36 and DR-37). The RTL of release 1.0 stays as it is, so that ``make`` still builds both 1.0 revisions. The change is ``eco/fix.patch``, which ``make fix-src`` applies to a copy of ``rtl/``, ``tb/`` and ``design.json`` in ``build/fix/src/``: the two RTL modules, and the design file's bench runs ``range_mark_edge`` and ``result_starve`` (1.0's RTL fails the second by its unbounded wait, run R21). The bench in ``tb/`` is the same for both releases, so 1.0's configurations run it without those two runs. The netlist change is a scripted stage on each revision's final database: the 1.15 GHz base's (``build/juliaca/final/juliaca.odb``) and the 1.2 GHz revision's after its timing ECO (``build/eco/juliaca/final/juliaca.odb``). The top is not synthesized again, and the partition is not touched, since both changed modules lie in the top.

The stage finds what it changes by query and simulation, not by name, since the layout's gate and net names are synthesis's own:

#. ``eco/fix_cut.py find`` simulates the revision's netlist on random register states, with the cells' functions from Liberty, and lists the nets whose values equal the merge's two old forced conditions, written out from the RTL's register names (valid, wait counter bit 4, and the pending results of the named bank). Each such net that is not only an inverter of another is driven anew by one gate from the valid register and bit 4 of its wait counter.
#. ``eco/fix_cut.py cone`` copies the fan-in cones of the tracker's changed registers (``done_entry``, the next SNOOPS_DONE, and ``held_entry``, the pointer) from the patched RTL's synthesized netlist, gate for gate, down to registers, which keep their RTL names, and to the cells that the RTL instantiates by name (the reset synchronizer's bypass), which the layout holds under the same names. The copies take the LVT flavour, which the specification leaves free, in place of RVT.
#. ``eco/fix.tcl`` makes the edits on the database: the new gates, the copied cells and their nets, and the changed registers' D pins. Each copied cell starts at the mean place of the cells that it connects to. Cells that no longer drive a load are removed, from the replaced drivers backwards (the old conditions' cone, with the pending-bank logic, and the old choice of the next SNOOPS_DONE). The fill is removed, every other cell is locked, the new cells are legalized, the nets whose pins changed are routed again (incremental global route, then detailed route), and the rows are filled again.
#. The timing rounds of ``eco/round.tcl`` follow, as in the timing ECO, at the revision's period and counted against the 1.15 GHz base's cells, and the best round gives the final files, the GDS and the top's views.

No register is added. The pointer of the round robin is the register that already held the number of the SNOOPS_DONE in the merge, and its D logic gains a reset. The merge's eight FIFO flags (``entry_full``) lose their only reader with the pending-bank logic. They stay in the layout, in their scan chains, since the chains are fixed, and the equivalence check compares the functional mode, where they drive nothing.

.. list-table::
   :header-rows: 1

   * - revision
     - on its 1.0 database
     - against the base, as sign-off counts
     - setup after the edits, own extraction
     - final, own extraction
   * - 1.15 GHz, 869.6 ps
     - 208 added, 95 removed
     - 208 (0.31% of 66,274)
     - +18.7 ps
     - setup +18.6 ps, hold +8.7 ps
   * - 1.2 GHz, 833.3 ps
     - 208 added, 95 removed
     - 257 (0.39%), with the timing ECO's 2 buffers and 47 of its sizes (one sized cell was removed)
     - +7.8 ps
     - setup +7.8 ps, hold +8.7 ps

No end failed after the edits in either revision, and the timing rounds found nothing to do. The figures come from the records ``eco/juliaca_fix_base.txt`` and ``eco/juliaca_fix_eco.txt``, written by ``eco/fix_record.py`` (make fix) and committed, which list each instance added, removed, resized or moved by name and kind, the threshold mix before and after, and each step's timing.

Four builds came first (run record R22). A rotating search over the 32 entries gave a cone of 372 cells, and its incremental route left 1,548 violations. A search by mask gave 156 cells and routed clean, but missed setup by 160 ps at 869.6 ps: the copy read the late ``done_take`` through the old logic and an inverter of the layout with 16 loads, and kept synthesis's RVT cells. The design then took the choice from the waiting flags alone (DR-42), and the copy read registers directly in the LVT flavour. Two more builds met timing but failed the sign-off command's equivalence on bits of the next entry, because the copy had stopped at nets of the layout that random simulation found equal to nets of the synthesized cone. Simulation cannot show two nets equal, so the copy now takes every gate down to registers.

Checks of the fix, besides those of the timing ECO:

.. list-table::
   :header-rows: 1

   * - what
     - how
   * - the changed logic
     - ``eco/fix_cut.py check`` (``make fix``) on each final netlist: the forced conditions are the valid register and wait bit 4 alone, no register input or output port depends on ``entry_full``, and the next SNOOPS_DONE entry is the first waiting entry after ``held_entry`` for every pointer with no, one or two waiting entries and 64 random sets (18,976 cases). It samples and proves nothing; the sign-off command's equivalence does. ``make fix-check-bad`` runs it on 1.0's netlist, where it must fail.
   * - equivalence
     - the sign-off command's ``equiv`` against the patched RTL's synthesized netlist (``build/fix/synth/juliaca.v``), and ``rtl`` against the patched copy
   * - ports, pins, pin order, outline, clock tree
     - ``[frozen]`` of ``signoff/juliaca_fix.toml`` and ``signoff/juliaca_eco_fix.toml``, both against the 1.15 GHz base's final DEF, so that the 1.2 GHz revision counts its timing ECO and the fix together; logic and placement are not kept, since the fix changes the netlist and removes cells
   * - power grid, scan, flat timing, reset
     - ``make check-fix-grid``, ``make scan-sim-fix``, ``make flat-timing-fix`` and ``make reset-sim-fix``, on both revisions
