# Juliaca-CMO

Juliaca-CMO is the tag pipeline of one home node of a 64-node coherent mesh, built in ASAP7. It looks up and updates the LLC and snoop-filter tags of every coherent request in four hardened tag banks, issues the snoops that the directory calls for, gathers dirty lines into memory bursts, and runs up to four address-range clean or invalidate operations in the background. The base revision is signed off at 1.15 GHz (869.6 ps) at both levels. A second revision for 1.2 GHz (833.3 ps) is made by timing ECO on the base's routed databases; its partition is signed off and its top is not yet. The top level `juliaca` holds the links, the range guard and splitter, the merge, the coalescing buffer and the register ring node, and places four copies of the partition `tag_bank`.

![juliaca routed](doc/images/juliaca_final.png)

The picture is the routed top of run R14, drawn from the final DEFs by `make pictures` (flow/layout_picture.py): standard cells in grey, SRAMs in orange, partitions outlined in blue, wires and power straps left out. The band of top-level logic runs along the north edge with the coalescer's two SRAMs at its east end, and the four partitions stand below it, each with three stacks of two SRAMs. `doc/images/tag_bank_final.png` is the partition.

## RTL freeze

The RTL (the files under `rtl/`) is frozen at commit 67b85cb. It was opened after the first freeze (commit 3baf851) for three reasons: review case DR-22 with its failing run `make retry-credit` (retry credits), the long paths at 833.3 ps of runs R01 and R02, and the tracker fault DR-35 that a traced bench run showed. After freeze an RTL change needs a reason from a report, a review or a failing test. The retry-credit fix costs about 1,700 cells at the top's synthesis (48,536 to 50,253, against the sign-off ceiling of 51,000) and six registers in the partition.

## Targets and results

Base revision, 1.15 GHz: layouts of commit 2621fd0, RTL and bench of commit 39729d3, whole sign-off runs R14 (`tag_bank`) and R15 (`juliaca`), and the project's own checks on the same layouts. 1.2 GHz revision: the ECO of run R16 on those layouts, with the ECO scripts of commit 16ab8d9. See [runs/index.rst](runs/index.rst).

**The base is signed off at both levels**: SIGNOFF PASS for `tag_bank` (run R14) and `juliaca` (run R15). **In the 1.2 GHz revision `tag_bank_eco` is signed off** (SIGNOFF PASS, run R16) and **`juliaca_eco` is not**: its ECO leaves one end short by less than 0.05 ps on the ECO's own extraction, and its sign-off run was not made (`signoff/pending`).

| target | specification | measured | run |
|---|---|---|---|
| mesh clock, base | 869.6 ps, slow corner, 5% OCV, 25 ps setup uncertainty | setup WNS tag_bank +10.5 ps, juliaca +17.9 ps (sign-off); flat +28.3 ps | R14, R15 |
| hold | 8 ps uncertainty, every corner | tag_bank +11.6 ps, juliaca +8.6 ps (sign-off); flat +9.9 ps (FF) | R14, R15 |
| mesh clock, 1.2 GHz revision | 833.3 ps by ECO, at most 3% of cells per level | `tag_bank_eco` signed off: setup +6.3 ps, hold +6.5 ps, 129 cells resized (0.53%). `juliaca_eco`: 49 cells resized (0.07%), one end at -0.0 ps on the ECO's own extraction (base -18.6 ps), not signed off | R16 |
| every stage meets 833.3 ps when placed | plan | tag_bank -1.7 ps, juliaca -10.3 ps at placement (ideal clocks) | R14 |
| port budgets | west 40%, east 45%, ring 2 ns, partition 70/30 | in the SDC; sign-off sdc and constrained checks pass | R14, R15 |
| fixed latency | at most 8 cycles | 8 cycles | R14 |
| sweep rate | at least 3,900 probes per 1,000 cycles | 3,997 | R14 |
| SLVT share | at most 35% of cells | tag_bank 9.8%, juliaca 8.1% of the standard cells without taps (floorplan check); 15.8% and 11.5% of the placed cells as the ECO record counts them, 16.4% and 11.6% after the ECO | R14, R16 |
| die area | tag_bank at most 24,800 um2, juliaca at most 143,000 um2 | 24,748 um2 (105.6 x 234.36 um), 142,699 um2 (448.2 x 318.4 um) | R14, R15 |
| partition utilization | 53% | 52.0% | R14 |
| clock tree | partition insertion near 200 ps, skew within 30 ps, SRAMs 25 to 55 ps early | 184.7 ps, 15.9 ps, SRAMs 38 to 49 ps early; partition registers 5 to 17 ps after the top's | R14 |
| static IR drop | 0.5% in a partition, 2.0% at the top | partition 0.29%; top VDD 1.72%, VSS 1.57% | R14, R15 |
| power | none | partition 51.1 mW (top's workload, TT); block 234.9 mW; 1.2 GHz partition 52.2 mW | R14, R15 |
| coverage | 90% of lines and branches | partition 99.7%, 98.4%; top 99.3%, 98.3% | R14, R15 |
| mutants | 85% of all, 70% of control | partition 28 of 30 (1 more proved equivalent), 20 of 20; top 28 of 30 (2 more proved equivalent), 18 of 20 | R14, R15 |
| DRC, LVS | no class of error beyond a stock block's | partition pass; top pass (DRC on the 288 windows that the command samples) | R14, R15 |
| size | about 113,000 placed cells and 26 SRAMs (plan's corrected figure about 164,000) | 150,962 placed cells (4 x 23,310 + 57,722), 26 SRAMs; synthesis 21,234 and 50,253 | R14 |

The top is far above its first estimate of 17,000 cells, mainly in the coalescing buffer's line addresses, the range guard's compares, the hold buffers on the west inputs and one inverter for each flop (runs R01 and R02).

## Status

Closed: the base's sign-off at both levels (runs R14 and R15), the partition's 1.2 GHz revision (run R16), the retry credits (review case DR-22 and its review DR-24 to DR-34, with the protocol models extended and the bench runs `retry_credit`, `retry_rounds` and `retry_bank` among the sign-off runs), the tracker fault DR-35, the long paths of runs R01 and R02 (run R12), the top's static drop with M9 fingers under each bump (run R11), the timing views of both levels, the flow from RTL to GDS and views at both levels, and the project's own checks listed below.

Open:
- The 1.2 GHz revision of the top (`signoff/pending` row `eco_top`): the ECO left one end, the guard's verdict path with the retry-credit room, short by less than 0.05 ps on its own extraction, with every cell on it already SLVT. Useful skew or cloning would reach it and is not in the script. Its sign-off run, flat timing of the ECO hierarchy and the release run were not made in this round.
- `make signoff` has not been run as one command from a clean clone in this round. Each of its steps was run on the layouts of run R14.
- The planted case `reset_rx_credit_valid` of `make reset-sim-bad` had stopped failing: the simulator takes `if (!rst_n)` with an unknown reset as false in the two cycles before the reset synchronizer's plain stages settle, so a flop whose reset is removed loaded a known 0 from its logic. The RTL runs now hold those two plain stages at their reset value until two edges have passed under reset (the netlist runs still start every flop unknown), and all three planted cases fail as planted again.

Known weaknesses:
- At placement with ideal clocks, neither level meets 833.3 ps after the retry credits joined the long-path fixes (partition -1.7 ps in its decision stage, top -10.3 ps in the coalescer's bank compare and -2.0 ps in the guard's verdict), against +1.1 ps and +17.8 ps with the long-path fixes alone (run R12). The same logic moved by up to 30 ps between placements. The ECO recovers it by threshold swaps and sizing.
- The partition's worst routed path at 869.6 ps is a request input through about 115 ps of hold buffers into its input queue (+10.5 ps). At 833.3 ps it missed by 0.4 ps before the ECO resized cells on it (run R16).
- Mutant survivors: at the partition, `bank_decide.sv:206` (a snoop-filter way choice that only an uncorrectable way 8 changes, argued unobservable at the ports) and `bank_check.sv:248` (one bit of the code word that the rewrite writes into SRAM 3, which the next read corrects, so it shows only in `ECC_CORRECTED`, and no run reads that count after such a rewrite). At the top, the merge's round-robin pick (`result_merge.sv:359`) and a tracker entry's range mark (`line_tracker.sv:177`), behaviours that the ports show and the bench does not yet separate; a clock gate's enable held on (`clock_gate.sv:8`, power only) and a lost reset of bank 3's probe-queue valid flag (`tag_bank.sv:194`, seen only if the flag powers up set), argued unobservable without a proof.
- Under continuous guard RETRYs that name its bank, a SNOOPS_DONE can wait in the merge without bound. This was not analysed.
- The protocol models leave out the round-robin order of credits, the owed-count limit, PCrdReturn and a mesh reset with credits outstanding; the bench covers them.
- The SRAMs have typical timing views only, so timing, power and drop figures through them are estimates.

CI passed on a clean clone of commit 66a7cea (`9 passed, 0 failed`, 11 minutes); later commits change only documents, run records and a comment of the ECO round script.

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
| `make scan-sim`, `make reset-sim`, `make reset-sim-netlist` | scan shift through all 24 chains; four-state reset simulation of the RTL and of the netlists |
| `make flat-timing`, `make check-clocks`, `make check-resets` | flat timing across the hierarchy; clock tree against the plan's budgets; reset entry and reset-tree timing |
| `make check-floorplan` | floorplan and scan targets of the placed levels |
| `make unit` | unit testbenches of the partition, the east units and the top |
| `make retry-credit` | the bench's retry-credit run alone |
| `make model` | the protocol models, outside CI (Debian package `rumur`) |
| `make signoff` | every level rebuilt to GDS, both revisions, the sign-off command on each configuration and the project's own checks, each with its planted-fault case, outside CI |

The sign-off command `signoff` must be installed; it is the project's sign-off and is configured in `signoff/` (base and ECO configuration of each level), with open items in `signoff/pending`. The synthesis, layout, simulation and equivalence tools, their versions and which step each runs are in [tools/README.rst](tools/README.rst). The build folder `build/` may be a link to a cache folder. `signoff/juliaca.bumps.toml` is generated by `scripts/bump_sources.py` (`make signoff/juliaca.bumps.toml`) and committed.

## Documents

- [doc/plan.rst](doc/plan.rst): the plan, with the pipeline, budgets, floorplan, clocking, power and DFT, and measured figures beside the planned ones
- [doc/interface.rst](doc/interface.rst): ports, flits, directory rules, tag results, retries and protocol credits, ranges and registers
- [doc/design_review.rst](doc/design_review.rst): the review findings and what covers each
- [doc/models.rst](doc/models.rst): the protocol models
- [doc/eco.rst](doc/eco.rst): the timing ECO of the 1.2 GHz revision
- [doc/integration.rst](doc/integration.rst): notes for chip integration
- [runs/index.rst](runs/index.rst): the table of runs and their records
