# Juliaca-CMO

Juliaca-CMO is the tag pipeline of one home node of a 64-node coherent mesh, built in ASAP7. It looks up and updates the LLC and snoop-filter tags of every coherent request in four hardened tag banks, issues the snoops that the directory calls for, gathers dirty lines into memory bursts, and runs up to four address-range clean or invalidate operations in the background. The top level `juliaca` holds the links, the range guard and splitter, the merge, the coalescing buffer and the register ring node, and places four copies of the partition `tag_bank`. It is delivered in two revisions: the base at 1.15 GHz (869.6 ps), and a 1.2 GHz (833.3 ps) revision made by timing ECO on the base's routed databases. Both revisions are signed off at both levels.

![juliaca routed](doc/images/juliaca_final.png)

The picture is the routed top of run R14, drawn from the final DEFs by `make pictures` (flow/layout_picture.py): standard cells in grey, SRAMs in orange, partitions outlined in blue, wires and power straps left out. The band of top-level logic runs along the north edge with the coalescer's two SRAMs at its east end, and the four partitions stand below it, each with three stacks of two SRAMs. `doc/images/tag_bank_final.png` is the partition. The 1.2 GHz revision has the same floorplan.

## Release 1.0

Release 1.0 is commit b4c0923. Its release run (R19) was made from a clean clone of commit 91171eb, which differs from b4c0923 only in the top ECO's rows of `runs/signoff.csv`: `make signoff` with `SIGNOFF_FLAGS=--release` rebuilt both levels of both revisions from the RTL, ran the sign-off command with the release bars on `tag_bank`, `juliaca` and `tag_bank_eco`, and ran every own check with its planted-fault cases. A release run compares its figures with the record and the command refuses to write a first record in a release, so the top ECO's record came from its own whole run (R18, SIGNOFF PASS), and its release run followed in the same clone advanced to b4c0923. `make signoff` ended `25 passed, 0 failed` (one sign-off run skipped, as above) in 154.6 minutes, with SIGNOFF PASS under the release bars for `tag_bank`, `juliaca` and `tag_bank_eco`, each figure within 2% of its record. The top ECO's release run then gave SIGNOFF PASS as well (106.5 minutes, 31 checks passed, its figures within 2% of the R18 record). So all four configurations are signed off under the release bars, and nothing in `signoff/pending` is open.

Commits after 1.0 add bench scenarios and equivalence proofs for the mutants that survived the release's draw (run R20), a sentence of the interface specification on the order of victim reads, and the proofs to `make signoff`. They change no design, constraint or layout file, and are not part of the release run (see Status).

## RTL freeze

The RTL (the files under `rtl/`) is frozen at commit 67b85cb. It was opened after the first freeze (commit 3baf851) for three reasons: review case DR-22 with its failing run `make retry-credit` (retry credits), the long paths at 833.3 ps of runs R01 and R02, and the tracker fault DR-35 that a traced bench run showed. After freeze an RTL change needs a reason from a report, a review or a failing test. The retry-credit fix costs about 1,700 cells at the top's synthesis (48,536 to 50,253, against the sign-off ceiling of 51,000) and six registers in the partition.

## Targets and results

Figures are from the release run R19 (commit 91171eb, layouts rebuilt from a clean clone), whose layouts equal those of runs R14 to R18: the same DEF, content stamps and figures. Where R19 gives no figure, the run named is used. See [runs/index.rst](runs/index.rst).

| target | specification | measured | run |
|---|---|---|---|
| mesh clock, base | 869.6 ps, slow corner, 5% OCV, 25 ps setup uncertainty | setup WNS tag_bank +10.5 ps, juliaca +17.9 ps (sign-off); flat +28.3 ps | R19 |
| mesh clock, 1.2 GHz revision | 833.3 ps by ECO, at most 3% of each level's cells | setup WNS tag_bank +6.3 ps, juliaca +18.4 ps (sign-off); flat +5.8 ps | R18, R19 |
| hold | 8 ps uncertainty, every corner | base tag_bank +11.6 ps, juliaca +8.6 ps; 1.2 GHz tag_bank +6.5 ps, juliaca +8.6 ps (sign-off); flat +9.9 ps (base), +7.0 ps (1.2 GHz), at FF | R18, R19 |
| ECO size | at most 3% of the level's placed cells added, resized or moved; SLVT at most 35% | partition 129 resized (0.53%); top 2 added and 48 resized (0.075%); SLVT 16.4% and 11.6% of the placed cells | R16, R17 |
| every stage meets 833.3 ps when placed | plan | tag_bank -1.7 ps, juliaca -10.3 ps at placement (ideal clocks) | R14 |
| port budgets | west 40%, east 45%, ring 2 ns, partition 70/30 | in the SDC; sign-off sdc and constrained checks pass | R18, R19 |
| fixed latency | at most 8 cycles | 8 cycles | R19 |
| sweep rate | at least 3,900 probes per 1,000 cycles | 3,997 | R19 |
| SLVT share | at most 35% of cells | tag_bank 9.8%, juliaca 8.1% of the standard cells without taps (floorplan check); 15.8% and 11.5% of the placed cells as the ECO record counts them, 16.4% and 11.6% after the ECO | R19, R17 |
| die area | tag_bank at most 24,800 um2, juliaca at most 143,000 um2 | 24,748 um2 (105.6 x 234.36 um), 142,699 um2 (448.2 x 318.4 um) | R19 |
| partition utilization | 53% | 52.0% | R14 |
| clock tree | partition insertion near 200 ps, skew within 30 ps, SRAMs 25 to 55 ps early | 184.7 ps, 15.9 ps, SRAMs 38 to 49 ps early; partition registers 5 to 17 ps after the top's | R19 (check-clocks) |
| static IR drop | 0.5% in a partition, 2.0% at the top | partition 0.29% (base), 0.30% (1.2 GHz); top 1.72% (base), 1.76% (1.2 GHz) | R18, R19 |
| power | none | partition 51.1 mW, 52.2 mW at 1.2 GHz; block 234.9 mW, 240.3 mW at 1.2 GHz (bench workload, TT) | R18, R19 |
| coverage | 90% of lines and branches | partition 99.7%, 98.4%; top 99.3%, 98.3% | R18, R19 |
| mutants | 85% of all, 70% of control | partition 28 of 30, 20 of 20; top 28 of 30, 18 of 20 (survivors and their answers under Status) | R18, R19 |
| DRC, LVS | no class of error beyond a stock block's | pass at both levels of both revisions (the top's DRC on the 288 windows that the command samples) | R18, R19 |
| size | about 113,000 placed cells and 26 SRAMs (plan's corrected figure about 164,000) | 150,962 placed cells (4 x 23,310 + 57,722), 26 SRAMs; synthesis 21,234 and 50,253 | R14 |

The top is far above its first estimate of 17,000 cells, mainly in the coalescing buffer's line addresses, the range guard's compares, the hold buffers on the west inputs and one inverter for each flop (runs R01 and R02).

## Status

Closed: sign-off of both levels of both revisions (release run R19 and run R18), the retry credits (review case DR-22 and its review DR-24 to DR-34, with the protocol models extended and the bench runs `retry_credit`, `retry_rounds` and `retry_bank` among the sign-off runs), the tracker fault DR-35, the long paths of runs R01 and R02 (run R12), the top's static drop with M9 fingers under each bump (run R11), the 1.2 GHz ECO of both levels within its limits (runs R16 and R17, the top with two useful-skew buffers), the hand-off views of both revisions (`make handoff`), `make signoff` from a clean clone, and the project's own checks listed below, each with its planted-fault cases. `signoff/pending` is empty.

Open: no sign-off item. A whole sign-off run with the bench as it stands after 1.0 was not made; the partial runs and the CI run named below stand for it.

Mutant survivors of the release's draw were answered after release 1.0 (bench and proofs only; no design file changed). Four new bench scenarios catch the catchable ones, each run after an existing scenario in the same simulation, since the sign-off command allows 12 bench runs: `victim_order` the merge's round-robin pick (`result_merge.sv:359`, with a sentence added to the interface specification on the order of victim reads), `ecc_codes` a lost bit of the code word that a rewrite writes into SRAM 3 (`bank_check.sv:248`), and `range_mark` and `range_late_entry` a tracker entry's range mark (`line_tracker.sv:177`, which marks entry 7 when a back-invalidation writes it in the marking cycle). Partial sign-off runs (`--only design,bench,mutants`) of the bench before `range_late_entry` gave partition 29 of 30 and 20 of 20, top 29 of 30 and 18 of 20. With `range_late_entry` in the bench, the top's draw in the CI run of commit 43aa659 left only the two proved survivors below (29 of 30, 19 of 20). The other three survivors, a snoop-filter way choice that only an uncorrectable way 8 changes (`bank_decide.sv:206`), a clock gate's enable held on (`clock_gate.sv:8`) and a lost reset of bank 3's probe-queue valid flag (`tag_bank.sv:194`), are proved equivalent at the partition's ports by `make mutant-proofs` (Yosys and ABC, about 27 minutes; `make mutant-proofs-bad` finds all six planted cases different in about 38 minutes). Two of these proofs compare some outputs only while their valid is high, and four further proofs show that the top's readers ignore those outputs otherwise. The clock-gate and valid4 proofs start from the first cycle in reset, not from power-up; the two power-up cycles before the reset synchronizer settles are argued, not proved.

Known weaknesses:
- At placement with ideal clocks, neither level meets 833.3 ps after the retry credits joined the long-path fixes (partition -1.7 ps in its decision stage, top -10.3 ps in the coalescer's bank compare and -2.0 ps in the guard's verdict), against +1.1 ps and +17.8 ps with the long-path fixes alone (run R12). The ECO recovers it by threshold swaps, sizing and, at the top, useful skew on two registers of the request decoder (run R17).
- The partition's 1.2 GHz revision keeps 6.5 ps of hold slack at FF alone and the flat 1.2 GHz hierarchy 7.0 ps, on top of the 8 ps hold uncertainty; the base kept 11.6 and 9.9 ps.
- Under continuous guard RETRYs that name its bank, a SNOOPS_DONE can wait in the merge without bound. This was not analysed.
- Read from the RTL and not simulated: the line tracker marks entries for a range in the cycle two cycles after the last probe's result register, so entries written by a decision one cycle after the last probes are marked too, and a range can be done later than the interface specification's rule (entries then outstanding) gives. Showing it at the ports needs two entries freed in one cycle. The run `range_late_entry` reaches its window only through the exact latency of CompAck and snoop responses in the bench.
- The protocol models leave out the round-robin order of credits, the owed-count limit, PCrdReturn and a mesh reset with credits outstanding; the bench covers them.
- The SRAMs have typical timing views only, so timing, power and drop figures through them are estimates.
- The four-state reset simulation of the RTL holds the reset synchronizers' two plain stages at their reset value until two edges have passed under reset, because the simulator takes `if (!rst_n)` with an unknown reset as false; the synchronizers' start from unknown is exercised by the netlist runs only.

CI passed on clean clones of commit 43aa659 (`9 passed, 0 failed`, 11 minutes 39 seconds) and of commit c4880e7 (`9 passed, 0 failed`, 10 minutes 34 seconds); the later commits change only this file.

## Building and testing

The test command is `make ci` (which `.ci/run` calls). It runs the sign-off command's lock, design, bench, coverage and mutants checks on the top beside the layout steps, the flow of `tag_bank` through scan stitching and placement, the equivalence check of the stitched netlist against the RTL, the sign-off command's early run on both levels, and the floorplan check with its planted-fault case, and ends with a line `N passed, N failed`.

| target | what |
|---|---|
| `make bank-place`, `make top-place` | synthesis through detailed placement of one level, with reports at 869.6 and 833.3 ps and a picture |
| `make bank-views` | the partition's abstract and timing views for the top |
| `make bank-final`, `make top-final`, `make handoff` | clock tree, routing, GDS, abstracts and timing views (SS, TT, FF) of both levels; `make handoff` builds the base (`make handoff-base`) and the 1.2 GHz revision (`make eco`) |
| `make eco` | the 1.2 GHz revision: timing ECO of both routed levels, with GDS, views and the ECO record |
| `make pictures` | pictures of both routed levels |
| `make equivalence` | the stitched partition against its RTL |
| `make scan-sim`, `make scan-sim-eco`, `make reset-sim`, `make reset-sim-netlist` | scan shift through all 24 chains of the placed netlists and of the 1.2 GHz revision's routed netlists; four-state reset simulation of the RTL and of the netlists |
| `make flat-timing`, `make flat-timing-eco`, `make check-clocks`, `make check-resets` | flat timing across the hierarchy of each revision; clock tree against the plan's budgets; reset entry and reset-tree timing |
| `make check-floorplan` | floorplan and scan targets of the placed levels |
| `make unit` | unit testbenches of the partition, the east units and the top |
| `make retry-credit` | the bench's retry-credit run alone |
| `make mutant-proofs`, `make mutant-proofs-bad` | equivalence proofs of the three mutants that no bench run can show, and the same flow on planted cases that must differ, outside CI |
| `make model` | the protocol models, outside CI (Debian package `rumur`) |
| `make signoff` | every level rebuilt to GDS, both revisions, the sign-off command on each configuration and the project's own checks, each with its planted-fault case, outside CI; `SIGNOFF_FLAGS` passes options to the sign-off runs (`--release` for a release) and `SIGNOFF_CONFIGS` names the configurations to run |

The sign-off command `signoff` must be installed; it is the project's sign-off and is configured in `signoff/` (base and ECO configuration of each level), with open items in `signoff/pending`. The synthesis, layout, simulation and equivalence tools, their versions and which step each runs are in [tools/README.rst](tools/README.rst). The build folder `build/` may be a link to a cache folder. `signoff/juliaca.bumps.toml` is generated by `scripts/bump_sources.py` (`make signoff/juliaca.bumps.toml`) and committed.

## Documents

- [doc/plan.rst](doc/plan.rst): the plan, with the pipeline, budgets, floorplan, clocking, power and DFT, and measured figures beside the planned ones
- [doc/interface.rst](doc/interface.rst): ports, flits, directory rules, tag results, retries and protocol credits, ranges and registers
- [doc/design_review.rst](doc/design_review.rst): the review findings and what covers each
- [doc/models.rst](doc/models.rst): the protocol models
- [doc/eco.rst](doc/eco.rst): the timing ECO of the 1.2 GHz revision
- [doc/integration.rst](doc/integration.rst): notes for chip integration
- [runs/index.rst](runs/index.rst): the table of runs and their records
