# Juliaca-CMO

Juliaca-CMO is the tag pipeline of one home node of a 64-node coherent mesh, built in ASAP7. It looks up and updates the LLC and snoop-filter tags of every coherent request in four hardened tag banks, issues the snoops that the directory calls for, gathers dirty lines into memory bursts, and runs up to four address-range clean or invalidate operations in the background. It is taken to sign-off at 1.15 GHz (869.6 ps), and is to be raised to 1.2 GHz (833.3 ps) by timing ECO. The top level `juliaca` holds the links, the range guard and splitter, the merge, the coalescing buffer and the register ring node, and places four copies of the partition `tag_bank`.

![juliaca routed](doc/images/juliaca_final.png)

The picture shows the routed top of the build of run R14, drawn from the final DEFs without wires, fill, decap or tap cells. The four partitions (blue outlines, each drawn from the partition's own DEF) lie below the band of top-level logic. The SRAMs are orange, six in each partition and the coalescer's two at the east end of the band, and the standard cells are grey. It is made by `make pictures` (flow/layout_picture.py), and `doc/images/tag_bank_final.png` shows the partition alone.

## RTL freeze

The RTL is frozen at commit 3baf851 (the files under `rtl/`). After freeze an RTL change needs a reason from a report, a review or a failing test. CI runs the sign-off command's coverage check from freeze on.

## Targets and results

Figures are from the routed levels of run R06 (partition and RTL of commit 3baf851, top of commit 595336e), the sign-off command's whole runs on `tag_bank` (runs R07 and R09) and on `juliaca` (run R08), and the project's own checks on those layouts. See [runs/index.rst](runs/index.rst).

**`tag_bank` is signed off**: SIGNOFF PASS in run R09 (layout and RTL of commit 3baf851, bench of commit 2481fdb). **`juliaca` is not**: in its whole run R08 every check passed but the static IR drop on VDD, which stands in `signoff/pending`, and the levels check, which passes since run R09.

| target | specification | measured | source |
|---|---|---|---|
| mesh clock, frozen | 869.6 ps, slow corner, 5% OCV, 25 ps setup uncertainty | setup WNS tag_bank +28.4 ps, juliaca +11.4 ps (sign-off); flat +13.3 ps | R07, R08, R06 |
| hold | 8 ps uncertainty, at every corner | tag_bank +8.4 ps, juliaca +9.3 ps (sign-off); flat +9.7 ps (FF) | R07, R08, R06 |
| mesh clock, after ECO | 833.3 ps | not run on the routed levels; at placement tag_bank +18.3 ps, juliaca -17.3 ps | R02 |
| port budgets | west 40%, east 45%, ring 2 ns | in the SDC; the sign-off command's sdc and constrained checks pass at both levels | R07, R08 |
| fixed latency | at most 8 cycles | 8 cycles (`FIGURE req_latency_cycles 8`) | R08 |
| sweep rate | at least 3,900 probes per 1,000 cycles | 3,997 | R08 |
| SLVT share | at most 35% of cells | tag_bank 9.8%, juliaca 11.5% | R06 |
| outline | about 1.4 wide to tall | 448.2 x 318.4 um, 1.41 | R06 |
| partition utilization | 53% | 52.2% (own check), 52.6% (sign-off) | R06, R07 |
| channels between partitions | at most 12 um | 6 um | R06 |
| routing layers | partition M6, top M7 | routed on M2 to M6 and M2 to M7 | R07, R08 |
| clock tree | partition insertion near 200 ps, skew within 30 ps, SRAMs 25 to 55 ps early | 182 ps, 21 ps, SRAMs 30 to 44 ps early; partition registers 4 to 20 ps after the top's | R06 |
| static IR drop | 2.5% per rail (0.5% partition, 2.0% top) | partition 0.26%; top VDD 2.24%, VSS 1.87% (1.71% and 1.57% with the grid of run R10, not yet taken in) | R07, R08, R10 |
| power | none | 234 mW on the bench's workload at TT (partition 51.0 mW each) | R08 |
| coverage | 90% of lines and branches | 99.0% and 98.0% (top's configuration); 99.2% and 97.8% (partition's) | R08, R09 |
| mutants | 26 of 30, 14 of 20 control | top 26 of 30 and 17 of 20; partition 29 of 30 and 20 of 20 | R08, R09 |
| DRC, LVS | no class of error beyond a stock block's | pass at both levels | R07, R08 |
| ECO | at most 3% of cells per level | not started | |
| size | about 113,000 placed cells, 26 SRAMs | 164,222 placed cells (4 x 25,423 + 62,530), 139,074 logic cells, 26 SRAMs | R07, R08 |

The top is far above its estimate of 17,000 cells, mainly in the coalescing buffer's line addresses, the range guard's compares, about 4,700 hold buffers and one inverter for each flop (run R01 gives the breakdown).

## Status

Closed: the partition's sign-off (run R09), the specification (doc/), the protocol models (`make model`), the full RTL of both levels (frozen), the testbench (ten runs, all passing in about 24 s), constraints of both modes, the flow from RTL to GDS and views at both levels, scan chains with their shift simulation, the four-state reset simulation, flat timing across the hierarchy, the clock budget check, the reset timing check, the floorplan and scan target check, and the equivalence of the stitched partition with its RTL. The six cases of the second design review are recorded in doc/design_review.rst (DR-18 to DR-23): two were already handled, three were fixed, one is open.

Open, with figures in `signoff/pending`: the top's static drop on VDD (2.24% against 2.0%; a grid that passes is in run R10 but has had no DRC run), and the open review case DR-22 (`make retry-credit`). Also open: a whole run of the top after run R09 (its other checks passed in R08, and its levels check passes on its own since R09), the block's own timing models, and the 1.2 GHz ECO.

Known weaknesses:
- DR-22: the block ignores AllowRetry and has no result that tells the response side when a retried request will be accepted, so a request resent with AllowRetry 0 can be retried again (`make retry-credit` fails). The bank's own RETRY (DR-18) has the same gap.
- A request that re-enters right after its line's tracker entry completes can still get a RETRY from its bank, whose record of outstanding lines lags the tracker by a few cycles (safe, not in the specification, not analysed further).
- The top's own timing models are not built; the chip times the block flat.
- The bench's reference model counts corrected ECC errors for request results only, not for probes, so a run that injected an error into a set that a sweep later probes would fail the end-of-run ECC check on correct RTL. No run does that now.
- Drawn mutants that survive at the top and that a test could catch: the line-busy flag of bank 3, the merge's round-robin pick, range probe bookkeeping in the range tracker, and the marking of a tracker entry for a range; three more are argued unobservable (two lost resets of valid flags, one clock-gate enable held on).
- One drawn partition mutant survives (a snoop-filter way choice that only an uncorrectable way 8 changes): its effect reaches only partition outputs that the top reads while their valid is low, so it is argued unobservable at the ports, without a proof.

CI passed on a clean clone of commit 62e1ac3 (9 passed, 0 failed, 24 minutes), with coverage among its checks.

## Building and testing

The test command is `make ci` (which `.ci/run` calls). It runs the sign-off command's lock, design, bench, coverage and mutants checks, the flow of `tag_bank` through scan stitching and placement, the equivalence check of the stitched netlist against the RTL, the sign-off command's early run on both levels, and the floorplan check with its planted-fault case, and ends with a line `N passed, N failed`. The function checks run beside the layout steps, which share nothing with them, and the early run of the top needs the partition routed for its views. Each step's log is in `build/ci/`.

| target | what |
|---|---|
| `make bank-place`, `make top-place` | synthesis through detailed placement of one level, with reports at 869.6 and 833.3 ps and a picture |
| `make bank-views` | the partition's abstract and timing views for the top |
| `make bank-final`, `make top-final`, `make handoff` | clock tree, routing, GDS and views of each level |
| `make pictures` | pictures of both routed levels |
| `make equivalence` | the stitched partition against its RTL |
| `make scan-sim`, `make reset-sim`, `make reset-sim-netlist` | scan shift through all 24 chains; four-state reset simulation of the RTL and of the netlists |
| `make flat-timing`, `make check-clocks`, `make check-resets` | flat timing across the hierarchy; clock tree against the plan's budgets; reset entry and reset-tree timing |
| `make check-floorplan` | floorplan and scan targets of the placed levels |
| `make unit` | unit testbenches of the partition, the east units and the top |
| `make retry-credit` | the bench's run of retried requests and their credits (`test=retry_credit`), alone; the sign-off bench runs it too |
| `make model` | the protocol models, outside CI (Debian package `rumur`) |
| `make signoff` | every level rebuilt to GDS, the sign-off command on each level and the project's own checks, each with its planted-fault case, outside CI |

The sign-off command `signoff` must be installed; it is the project's sign-off and is configured in `signoff/`, with open items in `signoff/pending`. The synthesis, layout, simulation and equivalence tools, their versions and which step each runs are in [tools/README.rst](tools/README.rst). The build folder `build/` may be a link to a cache folder. `signoff/juliaca.bumps.toml` is generated by `scripts/bump_sources.py` (`make signoff/juliaca.bumps.toml`) and committed.

## Documents

- [doc/plan.rst](doc/plan.rst): the plan, with the pipeline, budgets, floorplan, clocking, power and DFT
- [doc/interface.rst](doc/interface.rst): ports, flits, directory rules, tag results, ranges and registers
- [doc/design_review.rst](doc/design_review.rst): the review findings and what covers each
- [doc/integration.rst](doc/integration.rst): notes for chip integration
- [runs/index.rst](runs/index.rst): the table of runs and their records
