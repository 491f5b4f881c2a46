# Juliaca-CMO

Juliaca-CMO is the tag pipeline of one home node of a 64-node coherent mesh, built in ASAP7. It looks up and updates the LLC and snoop-filter tags of every coherent request in four hardened tag banks, issues the snoops that the directory calls for, gathers dirty lines into memory bursts, and runs up to four address-range clean or invalidate operations in the background. It is signed off at 1.15 GHz (869.6 ps) and raised to 1.2 GHz (833.3 ps) by timing ECO. The top level `juliaca` holds the links, the range guard and splitter, the merge, the coalescing buffer and the register ring node, and places four copies of the partition `tag_bank`.

![juliaca placed](doc/images/juliaca_placed.png)

The picture is the placed top (run R02), with the four partitions as their abstracts and the placement density of the band. It is made by `make top-place` (flow/picture.tcl).

## Targets and results

Timing figures are from the routed levels of run R03 (RTL of commit 2a788b0, flow of commit 421f70c) and the sign-off command's runs on `tag_bank` (run R04) and on the top's layout, timing and clocks (run R05); placement figures from run R02; bench figures from the CI run on commit cccbdd7. See [runs/index.rst](runs/index.rst). Neither level is signed off yet.

| target | specification | measured | source |
|---|---|---|---|
| mesh clock, frozen | 869.6 ps, slow corner, 5% OCV, 25 ps setup uncertainty | setup WNS tag_bank +16.6 ps, juliaca +24.1 ps (sign-off); flat +16.8 ps | R03, R04, R05 |
| hold | 8 ps uncertainty, also at FF | tag_bank +10.5 ps, juliaca +10.1 ps (sign-off, all corners); flat +10.4 ps | R03, R04, R05 |
| mesh clock, after ECO | 833.3 ps | not run on the routed levels; at placement tag_bank +18.3 ps, juliaca -17.3 ps | R02 |
| port budgets | west 40%, east 45%, ring 2 ns | in the SDC; the sign-off command's sdc check passes on tag_bank and its early run on both levels | R04, CI |
| fixed latency | at most 8 cycles | 8 cycles (`FIGURE req_latency_cycles 8`) | bench |
| sweep rate | at least 3,900 probes per 1,000 cycles | 3,995 | bench |
| SLVT share | at most 35% of cells | tag_bank 8.4%, juliaca 15.6% at placement | R02 |
| outline | about 1.4 wide to tall | 448.2 x 318.4 um, 1.41 | R02 |
| partition utilization | 53% | 52.6% | R02, R03 |
| channels between partitions | at most 12 um | 6 um | R02 |
| routing layers | partition M6, top M7 | routed on M2 to M6 and M2 to M7 | R03 |
| static IR drop | 2.5% per rail (0.5% partition, 2.0% top) | not yet measured | |
| ECO | at most 3% of cells per level | not started | |
| size | about 113,000 placed cells, 26 SRAMs | 164,090 routed cells (4 x 25,321 + 62,806), 26 SRAMs | R03 |

The top is far above its estimate of 17,000 cells, mainly in the coalescing buffer's line addresses, the range guard's compares, about 4,700 hold buffers and one inverter for each flop (run R01 gives the breakdown).

## Status

Closed: the specification (doc/), the protocol models (`make model`), the full RTL of both levels, the testbench (nine runs, all passing in about 37 s), the sign-off command's coverage and mutants checks (26 of 30 and 16 of 20 control mutants caught, run in CI), constraints of both modes, the flow from RTL to GDS at both levels on the designed floorplan, the scan chains and their shift simulation, the four-state reset simulation, flat timing across the hierarchy, the clock budget check, the floorplan and scan target check, and the equivalence of the stitched partition with its RTL. CI passed on commit cccbdd7 (9 passed, 0 failed, 19 minutes).

Open, with figures in `signoff/pending` where a run showed them: gate-level simulation, power and static IR drop of the partition, the whole sign-off run of the top, the record of sign-off figures (`runs/signoff.csv`), RTL freeze and the 1.2 GHz ECO. The partition keeps three output groups tied low (`snp_fwd_srcid`, `snp_fwd_txnid`, `res_trk1_compack`), which are listed with their reason in its sign-off configuration and go with the next change of its ports.

Known weaknesses: a request that re-enters right after its line's tracker entry completes can still get a RETRY from its bank, whose record of outstanding lines lags the tracker by a few cycles (safe, but not in the specification, and not analysed further). Four drawn mutants survive that a test could catch (the partition's line-busy flag, range 2's last-probe mark, the coalescer's line-22 first flag, the marking of a range with a CompAck held back), and three are argued unobservable at the ports without a proof (two lost resets of pipeline valid flags, one clock-gate enable held on).

## Building and testing

The test command is `make ci` (which `.ci/run` calls). It runs the sign-off command's lock, design, bench and mutants checks, the flow of `tag_bank` through scan stitching and placement, the equivalence check of the stitched netlist against the RTL, the sign-off command's early run on both levels, and the floorplan check with its planted-fault case, and ends with a line `N passed, N failed`.

| target | what |
|---|---|
| `make bank-place`, `make top-place` | synthesis through detailed placement of one level, with reports at 869.6 and 833.3 ps and a picture |
| `make bank-views` | the partition's abstract and timing views for the top |
| `make equivalence` | the stitched partition against its RTL |
| `make scan-sim`, `make reset-sim` | scan shift through all 24 chains; four-state reset simulation |
| `make check-floorplan` | floorplan and scan targets of the placed levels |
| `make model` | the protocol models, outside CI (Debian package `rumur`) |
| `make bank-final`, `make top-final`, `make handoff` | clock tree, routing, GDS and views of each level |
| `make flat-timing`, `make check-clocks` | flat timing across the hierarchy; clock tree against the plan's budgets |
| `make signoff` | every level rebuilt to GDS, the sign-off command on each level and the project's own checks, outside CI |

The sign-off command `signoff` must be installed; it is the project's sign-off and is configured in `signoff/`. The synthesis, layout, simulation and equivalence tools, their versions and which step each runs are in [tools/README.rst](tools/README.rst). The build folder `build/` may be a link to a cache folder.

## Documents

- [doc/plan.rst](doc/plan.rst): the plan, with the pipeline, budgets, floorplan, clocking, power and DFT
- [doc/interface.rst](doc/interface.rst): ports, flits, directory rules, tag results, ranges and registers
- [doc/design_review.rst](doc/design_review.rst): the review findings and what covers each
- [doc/integration.rst](doc/integration.rst): notes for chip integration
- [runs/index.rst](runs/index.rst): the table of runs and their records
