# Juliaca-CMO

Juliaca-CMO is the tag pipeline of one home node of a 64-node coherent mesh, built in ASAP7. It looks up and updates the LLC and snoop-filter tags of every coherent request in four hardened tag banks, issues the snoops that the directory calls for, gathers dirty lines into memory bursts, and runs up to four address-range clean or invalidate operations in the background. The top level `juliaca` holds the links, the range guard and splitter, the merge, the coalescing buffer and the register ring node, and places four copies of the partition `tag_bank`. It is delivered in two revisions: the base at 1.15 GHz (869.6 ps), and a 1.2 GHz (833.3 ps) revision made by timing ECO on the base's routed databases. Release 1.1 changes the logic of both revisions by a functional ECO on their routed tops, so that every result waiting in the merge leaves within a bound.

![juliaca routed](doc/images/juliaca_final.png)

The picture is the routed top of run R14, drawn from the final DEFs by `make pictures` (flow/layout_picture.py): standard cells in grey, SRAMs in orange, partitions outlined in blue, wires and power straps left out. The band of top-level logic runs along the north edge with the coalescer's two SRAMs at its east end, and the four partitions stand below it, each with three stacks of two SRAMs. `doc/images/tag_bank_final.png` is the partition. The 1.2 GHz revision has the same floorplan, and release 1.1's tops differ from 1.0's only in the functional ECO's cells near the merge (208 added and 95 removed).

## Release 1.1

Release 1.1 removes the one fault that release 1.0 listed without analysis: under a guard RETRY of one bank in every cycle, such as many requesters contending for one line inside an active clean or invalidate range, a SNOOPS_DONE or victim read of that bank could wait in the result merge without bound, and a range whose marked entry it was could never be done (run R21, design review DR-36). A result that has waited 16 cycles in the merge now leaves ahead of request results of every bank, and the line tracker offers SNOOPS_DONE results in turn (DR-37), so every SNOOPS_DONE, CREDIT and victim read leaves within a bound stated in the interface specification (Tag result). The change was reviewed twice, before and after its design was revised, model-checked (`model/merge.m`), tested by the bench run `result_starve`, which fails on 1.0, and by the unit test `make unit-fix`, and built as a functional ECO on the routed tops of both 1.0 revisions (`make fix`, doc/eco.rst, run R22): 208 cells added and 95 removed in each, with no new synthesis of the top, no change to the partition, and pins, outline, grid, macros and scan chains kept. The specification now also states the range-marking rule that the RTL keeps (DR-40).

Release 1.1 is commit 3d430f6. Its release run (R24) was made from a clean clone of commit 65ba2cd, which differs from 3d430f6 only in the 1.2 GHz top's rows of `runs/signoff.csv`: `make signoff` with `SIGNOFF_FLAGS=--release` rebuilt both revisions of 1.0 from the RTL and both 1.1 tops by the functional ECO, ran the sign-off command with the release bars on `tag_bank`, `tag_bank_eco` and `juliaca_fix`, and ran every own check of 1.0 and 1.1 with its planted-fault cases. It ended `36 passed, 0 failed` (three sign-off runs skipped) in 138.6 minutes, with SIGNOFF PASS under the release bars for the three, each figure within 2% of its record. The 1.2 GHz top `juliaca_eco_fix` had no record when the run started, and the command records in no release run, so it was recorded in the same clone (R23) and its release run followed there, advanced to 3d430f6: SIGNOFF PASS, 31 checks, in 70 minutes. So all four configurations of release 1.1 are signed off under the release bars. 1.0's two tops, whose inputs are unchanged, were rebuilt by the same run but not signed off again (their release run is R19).

## Release 1.0

Release 1.0 is commit b4c0923. Its release run (R19) was made from a clean clone of commit 91171eb, which differs from b4c0923 only in the top ECO's rows of `runs/signoff.csv`: `make signoff` with `SIGNOFF_FLAGS=--release` rebuilt both levels of both revisions from the RTL, ran the sign-off command with the release bars on `tag_bank`, `juliaca` and `tag_bank_eco`, and ran every own check with its planted-fault cases. A release run compares its figures with the record and the command refuses to write a first record in a release, so the top ECO's record came from its own whole run (R18, SIGNOFF PASS), and its release run followed in the same clone advanced to b4c0923. `make signoff` ended `25 passed, 0 failed` (one sign-off run skipped, as above) in 154.6 minutes, with SIGNOFF PASS under the release bars for `tag_bank`, `juliaca` and `tag_bank_eco`, each figure within 2% of its record. The top ECO's release run then gave SIGNOFF PASS as well (106.5 minutes, 31 checks passed, its figures within 2% of the R18 record). So all four configurations are signed off under the release bars, and nothing in `signoff/pending` is open.

Commits after 1.0 add bench scenarios and equivalence proofs for the mutants that survived the release's draw (run R20), a sentence of the interface specification on the order of victim reads, and the proofs to `make signoff`. They change no design, constraint or layout file, and are not part of the release run (see Status).

## RTL freeze

The RTL (the files under `rtl/`) is frozen at commit 67b85cb. It was opened after the first freeze (commit 3baf851) for three reasons: review case DR-22 with its failing run `make retry-credit` (retry credits), the long paths at 833.3 ps of runs R01 and R02, and the tracker fault DR-35 that a traced bench run showed. After freeze an RTL change needs a reason from a report, a review or a failing test. The retry-credit fix costs about 1,700 cells at the top's synthesis (48,536 to 50,253, against the sign-off ceiling of 51,000) and six registers in the partition.

## Targets and results

Figures of 1.0 are from its release run R19 (commit 91171eb, layouts rebuilt from a clean clone) and the runs named. Figures of 1.1 are from its sign-off runs R23 (the 1.15 GHz top on commits 495d1a0 and d7969aa, the 1.2 GHz top on 65ba2cd), its release run R24 (commit 65ba2cd; the 1.2 GHz top on 3d430f6) and the own checks of runs R22 and R24. R24 rebuilt every layout from a clean clone, and the ECO records that it wrote again equal those of R22, so these runs judged the same layouts. Run R25 (commit c3cd625) signed off all six configurations again on those layouts with `--record`, and every recorded figure came out equal to these. The partition is the same in both releases. See [runs/index.rst](runs/index.rst).

| target | specification | 1.0 | run | 1.1 | run |
|---|---|---|---|---|---|
| mesh clock, base | 869.6 ps, slow corner, 5% OCV, 25 ps setup uncertainty | setup WNS tag_bank +10.5 ps, juliaca +17.9 ps (sign-off); flat +28.3 ps | R19 | juliaca +17.9 ps (sign-off); flat +28.4 ps | R23, R22 |
| mesh clock, 1.2 GHz revision | 833.3 ps by ECO, at most 3% of each level's cells | setup WNS tag_bank +6.3 ps, juliaca +18.4 ps (sign-off); flat +5.8 ps | R18, R19 | juliaca +18.4 ps (sign-off); flat +7.8 ps | R23, R22 |
| hold | 8 ps uncertainty, every corner | base tag_bank +11.6 ps, juliaca +8.6 ps; 1.2 GHz tag_bank +6.5 ps, juliaca +8.6 ps (sign-off); flat +9.9 ps (base), +7.0 ps (1.2 GHz), at FF | R18, R19 | base juliaca +8.0 ps, 1.2 GHz juliaca +8.0 ps (sign-off); flat +8.7 ps (base), +7.0 ps (1.2 GHz), at FF | R23, R22 |
| ECO size | at most 3% of the level's placed cells added, resized or moved; SLVT at most 35% | partition 129 resized (0.53%); top 2 added and 48 resized (0.075%); SLVT 16.4% and 11.6% of the placed cells | R16, R17 | top, counted from the 1.15 GHz base: base revision 208 added (0.31%), 1.2 GHz revision 210 added and 47 resized (0.39%), 95 removed in each; SLVT 11.5% and 11.6% | R22, R23 |
| results waiting in the merge | every SNOOPS_DONE, CREDIT and victim read leaves within a bound (Tag result) | unbounded: SNOOPS_DONE out after 177 cycles and victim read after 185 (bounds 23 and 17), only when the RETRY stream stopped | R21 | within 17, 18 and 19 cycles in the merge and 576 cycles for a waiting SNOOPS_DONE; `result_starve` 23 and 15 cycles | R21, R23 |
| every stage meets 833.3 ps when placed | plan | tag_bank -1.7 ps, juliaca -10.3 ps at placement (ideal clocks) | R14 | not placed again (ECO of the routed tops) | |
| port budgets | west 40%, east 45%, ring 2 ns, partition 70/30 | in the SDC; sign-off sdc and constrained checks pass | R18, R19 | unchanged; sdc and constrained pass | R23 |
| fixed latency | at most 8 cycles | 8 cycles | R19 | 8 cycles | R23 |
| sweep rate | at least 3,900 probes per 1,000 cycles | 3,997 | R19 | 3,997 | R23 |
| SLVT share | at most 35% of cells | tag_bank 9.8%, juliaca 8.1% of the standard cells without taps (floorplan check); 15.8% and 11.5% of the placed cells as the ECO record counts them, 16.4% and 11.6% after the ECO | R19, R17 | juliaca 11.5% (base) and 11.6% (1.2 GHz) of the placed cells | R22 |
| die area | tag_bank at most 24,800 um2, juliaca at most 143,000 um2 | 24,748 um2 (105.6 x 234.36 um), 142,699 um2 (448.2 x 318.4 um) | R19 | the same | R23 |
| partition utilization | 53% | 52.0% | R14 | the same partition | |
| clock tree | partition insertion near 200 ps, skew within 30 ps, SRAMs 25 to 55 ps early | 184.7 ps, 15.9 ps, SRAMs 38 to 49 ps early; partition registers 5 to 17 ps after the top's | R19 (check-clocks) | kept by the frozen check; sign-off clock skew 23.2 ps (base) | R23 |
| static IR drop | 0.5% in a partition, 2.0% at the top | partition 0.29% (base), 0.30% (1.2 GHz); top 1.72% (base), 1.76% (1.2 GHz) | R18, R19 | top 1.72% (base), 1.76% (1.2 GHz); grid unchanged (check-fix-grid) | R23, R22 |
| power | none | partition 51.1 mW, 52.2 mW at 1.2 GHz; block 234.9 mW, 240.3 mW at 1.2 GHz (bench workload, TT) | R18, R19 | block 234.9 mW, 240.3 mW at 1.2 GHz | R23 |
| coverage | 90% of lines and branches | partition 99.7%, 98.4%; top 99.3%, 98.3% | R18, R19 | top 99.4%, 98.6% | R23 |
| mutants | 85% of all, 70% of control | partition 28 of 30, 20 of 20; top 28 of 30, 18 of 20 (survivors and their answers under Status) | R18, R19 | top 29 of 30, 19 of 20 (the two survivors proved equivalent, as for 1.0) | R23 |
| DRC, LVS | no class of error beyond a stock block's | pass at both levels of both revisions (the top's DRC on the 288 windows that the command samples) | R18, R19 | pass on both tops | R23 |
| size | about 113,000 placed cells and 26 SRAMs (plan's corrected figure about 164,000) | 150,962 placed cells (4 x 23,310 + 57,722), 26 SRAMs; synthesis 21,234 and 50,253 | R14 | 151,075 placed cells (4 x 23,310 + 57,835); the top not synthesized again | R22 |

The top is far above its first estimate of 17,000 cells, mainly in the coalescing buffer's line addresses, the range guard's compares, the hold buffers on the west inputs and one inverter for each flop (runs R01 and R02).

## Status

Closed: sign-off of both levels of both revisions of 1.0 (release run R19 and run R18); in 1.1, the unbounded wait of a result in the merge (DR-36, DR-37, runs R21 and R22), the range-marking rule stated as the RTL keeps it (DR-40), the functional ECO of both routed tops within the ECO limits, and sign-off of both 1.1 tops and both partitions under the release bars, from a clean clone that also rebuilt 1.0 (release run R24). At commit c3cd625 all six configurations were signed off again with `--record` in one `make signoff` from a clean clone (run R25, `39 passed, 0 failed`): each gave SIGNOFF PASS in one whole run and every recorded figure equalled the one before. In that run the static crossing entry of each top on the partitions' victim-read result names only the 33 bits that the partition ties, so the crossings check now sees the other 31 bits and finds each on `clk`. `tb/` holds release 1.1's bench, which is the locked one; 1.0's design file runs it without the two runs that 1.1 adds. Before it, the retry credits (review case DR-22 and its review DR-24 to DR-34), the tracker fault DR-35, the long paths of runs R01 and R02 (run R12), the top's static drop (run R11), the 1.2 GHz timing ECO of both levels (runs R16 and R17), the hand-off views of both revisions (`make handoff`, and `make fix` for 1.1), `make signoff` from a clean clone, and the project's own checks listed below, each with its planted-fault cases. `signoff/pending` is empty.

A bench of the STATUS counters at the top's ports (`tests/status/juliaca_status_tb.sv`) checks the dropped-flit and requester-protocol-error counts: every unused RSP and DAT opcode counted, two drops in one cycle, credit returns not counted, saturation at 255, and clearing by a mesh reset. The four top configurations run it as an extra bench of the coverage and mutants checks, and their faults check plants a dropped-flit count that is cleared in every cycle out of reset (`cfg_regs.sv:127`, which every earlier CI test passed) and sees that bench fail (run R26: both tops' function checks pass on commit feb6573 and in CI on commit 1a80d04, with the fault caught, and 29 of 30 and 19 of 20 mutants caught as before). No whole sign-off run has been completed since the bench was added to the four top configurations.

Open: nothing in `signoff/pending`. The release runs of R24 were made on commits 65ba2cd and 3d430f6, before the crossing entry was narrowed and the bench moved into `tb/`; R25 is a record run, not a release run. The weaknesses below stay open.

Mutant survivors of the 1.0 release's draw were answered after release 1.0 (bench and proofs only; no design file changed). Four new bench scenarios catch the catchable ones, each run after an existing scenario in the same simulation, since the sign-off command allows 12 bench runs: `victim_order` the merge's round-robin pick (`result_merge.sv:359`, with a sentence added to the interface specification on the order of victim reads), `ecc_codes` a lost bit of the code word that a rewrite writes into SRAM 3 (`bank_check.sv:248`), and `range_mark` and `range_late_entry` a tracker entry's range mark (`line_tracker.sv:177`, which marks entry 7 when a back-invalidation writes it in the marking cycle). The other three survivors, a snoop-filter way choice that only an uncorrectable way 8 changes (`bank_decide.sv:206`), a clock gate's enable held on (`clock_gate.sv:8`) and a lost reset of bank 3's probe-queue valid flag (`tag_bank.sv:194`), are proved equivalent at the partition's ports by `make mutant-proofs` (Yosys and ABC, about 27 minutes; `make mutant-proofs-bad` finds all six planted cases different in about 38 minutes). Two of these proofs compare some outputs only while their valid is high, and four further proofs show that the top's readers ignore those outputs otherwise. The clock-gate and valid4 proofs start from the first cycle in reset, not from power-up; the two power-up cycles before the reset synchronizer settles are argued, not proved. The draw of 1.1's sign-off runs left exactly the clock-gate and valid4 survivors (29 of 30, 19 of 20).

Known weaknesses:
- At placement with ideal clocks, neither level meets 833.3 ps after the retry credits joined the long-path fixes (partition -1.7 ps in its decision stage, top -10.3 ps in the coalescer's bank compare and -2.0 ps in the guard's verdict), against +1.1 ps and +17.8 ps with the long-path fixes alone (run R12). The ECO recovers it by threshold swaps, sizing and, at the top, useful skew on two registers of the request decoder (run R17).
- The partition's 1.2 GHz revision keeps 6.5 ps of hold slack at FF alone and the flat 1.2 GHz hierarchy 7.0 ps, on top of the 8 ps hold uncertainty; the base kept 11.6 and 9.9 ps. In 1.1 the base top's own hold slack is 8.0 ps (8.6 in 1.0).
- Release 1.0 keeps the unbounded wait of a SNOOPS_DONE or victim read under a RETRY of its bank in every cycle (run R21); only 1.1 removes it.
- In 1.1, eight flops of the merge (`entry_full`) have no functional reader, since the fixed scan chains keep them; the chip's test patterns must be generated again for 1.1.
- `eco/fix_cut.py` finds the nets that the functional ECO drives anew by random simulation, which shows no equality; the sign-off command's equivalence check is what proves the changed netlists (run R22 records two builds that the simulation passed and equivalence failed).
- The bench's `range_mark_edge` infers the last probe's decision cycle from its snoop's SNP flit (5 cycles after the decision, as measured on a ReadUnique); the specification does not state that latency for probes, and the range's done latency (two cycles after the last completion, no earlier than L + 5) is checked only as 12 cycles from the CompAck to the held read's answer. `result_starve` has one SNOOPS_DONE waiting at a time, so the round-robin order is checked by the unit test only.
- The protocol models leave out the round-robin order of credits, the owed-count limit, PCrdReturn and a mesh reset with credits outstanding; the bench covers them. The merge model leaves out the tracker's choice of SNOOPS_DONE (the unit test covers it), banks 2 and 3, and queues deeper than one.
- A top's sign-off reads its partition's sign-off report from the build folder when it starts, so a top started while its partition is being signed off in the same folder fails power, drop and levels (run R23). `make signoff` signs off each partition before its top; a run of a top by hand must wait for its partition.
- The locked bench does not read the dropped-flit count of STATUS after a drop, and an extra bench does not count at a release, so under the release bars the coverage and mutants figures come from a bench that would pass a count that never counts. The faults check, which runs that bench on the planted fault, has not yet been part of a release run.
- The SRAMs have typical timing views only, so timing, power and drop figures through them are estimates.
- The four-state reset simulation of the RTL holds the reset synchronizers' two plain stages at their reset value until two edges have passed under reset, because the simulator takes `if (!rst_n)` with an unknown reset as false; the synchronizers' start from unknown is exercised by the netlist runs only.

CI passed on a clean clone of commit 1a80d04 (`10 passed, 0 failed`, 17 minutes 58 seconds, alone; the faults check took 75 and 74 s of the two function steps, and the mutants check 807 and 997 s); the commits after it change only the run records and this file.

## Building and testing

The test command is `make ci` (which `.ci/run` calls). It runs the sign-off command's lock, design, bench, coverage, mutants and faults checks on the top, for 1.0 and for 1.1's patched copy, beside the layout steps, the flow of `tag_bank` through scan stitching and placement, the equivalence check of the stitched netlist against the RTL, the sign-off command's early run on both levels, and the floorplan check with its planted-fault case, and ends with a line `N passed, N failed`.

| target | what |
|---|---|
| `make bank-place`, `make top-place` | synthesis through detailed placement of one level, with reports at 869.6 and 833.3 ps and a picture |
| `make bank-views` | the partition's abstract and timing views for the top |
| `make bank-final`, `make top-final`, `make handoff` | clock tree, routing, GDS, abstracts and timing views (SS, TT, FF) of both levels; `make handoff` builds the base (`make handoff-base`) and the 1.2 GHz revision (`make eco`) |
| `make eco` | the 1.2 GHz revision: timing ECO of both routed levels, with GDS, views and the ECO record |
| `make fix` | release 1.1: the patched copy of the RTL and of the design file's bench runs (`make fix-src`, from `eco/fix.patch`), its synthesis, and the functional ECO of both routed tops with their timing rounds, GDS, views and ECO records |
| `make pictures` | pictures of both routed levels |
| `make equivalence` | the stitched partition against its RTL |
| `make scan-sim`, `make scan-sim-eco`, `make reset-sim`, `make reset-sim-netlist` | scan shift through all 24 chains of the placed netlists and of the 1.2 GHz revision's routed netlists; four-state reset simulation of the RTL and of the netlists |
| `make scan-sim-fix`, `make flat-timing-fix`, `make check-fix-grid`, `make reset-sim-fix`, `make fix-check-bad` | the own checks of both 1.1 layouts: scan shift, flat timing at SS and FF, the power grid against 1.0's, four-state reset of the patched RTL and of the changed netlists, and the netlist check of the fix on 1.0's netlist, where it must fail |
| `make flat-timing`, `make flat-timing-eco`, `make check-clocks`, `make check-resets` | flat timing across the hierarchy of each revision; clock tree against the plan's budgets; reset entry and reset-tree timing |
| `make check-floorplan` | floorplan and scan targets of the placed levels |
| `make unit` | unit testbenches of the partition, the east units and the top |
| `make unit-fix`, `make unit-fix-bad` | unit test of 1.1's SNOOPS_DONE order and merge bounds on the patched copy, and on 1.0's RTL, where it must fail |
| `make retry-credit` | the bench's retry-credit run alone |
| `make status-bench` | the bench of the STATUS counters at the top's ports (`tests/status`), which the sign-off's coverage and mutants checks run as an extra bench; `STATUS_RTL=build/fix/src/rtl` runs it on 1.1's patched copy |
| `make mutant-proofs`, `make mutant-proofs-bad` | equivalence proofs of the three mutants that no bench run can show, and the same flow on planted cases that must differ, outside CI |
| `make model` | the protocol models, outside CI (Debian package `rumur`) |
| `make signoff` | every level rebuilt to GDS, both revisions of 1.0 and of 1.1, the sign-off command on the levels of 1.1 (`tag_bank`, `tag_bank_eco`, `juliaca_fix`, `juliaca_eco_fix`; 1.0's tops when `SIGNOFF_CONFIGS` names them) and the project's own checks, each with its planted-fault case, outside CI; `SIGNOFF_FLAGS` passes options to the sign-off runs (`--release` for a release) |

The sign-off command `signoff` must be installed; it is the project's sign-off and is configured in `signoff/` (base and ECO configuration of each level, and the two 1.1 tops), with open items in `signoff/pending`. The synthesis, layout, simulation and equivalence tools, their versions and which step each runs are in [tools/README.rst](tools/README.rst). The build folder `build/` may be a link to a cache folder. `signoff/juliaca.bumps.toml` is generated by `scripts/bump_sources.py` (`make signoff/juliaca.bumps.toml`) and committed.

## Documents

- [doc/plan.rst](doc/plan.rst): the plan, with the pipeline, budgets, floorplan, clocking, power and DFT, and measured figures beside the planned ones
- [doc/interface.rst](doc/interface.rst): ports, flits, directory rules, tag results, retries and protocol credits, ranges and registers
- [doc/design_review.rst](doc/design_review.rst): the review findings and what covers each
- [doc/models.rst](doc/models.rst): the protocol models
- [doc/eco.rst](doc/eco.rst): the timing ECO of the 1.2 GHz revision and the functional ECO of release 1.1
- [doc/integration.rst](doc/integration.rst): notes for chip integration
- [runs/index.rst](runs/index.rst): the table of runs and their records
