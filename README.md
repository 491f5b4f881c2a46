# Juliaca-CMO

Juliaca-CMO is the tag pipeline of one home node of a 64-node coherent mesh, built in ASAP7. It looks up and updates the LLC and snoop-filter tags of every coherent request in four hardened tag banks, issues the snoops that the directory calls for, gathers dirty lines into memory bursts, and runs up to four address-range clean or invalidate operations in the background. It is signed off at 1.15 GHz (869.6 ps) and raised to 1.2 GHz (833.3 ps) by timing ECO. The top level `juliaca` holds the links, the range guard and splitter, the merge, the coalescing buffer and the register ring node, and places four copies of the partition `tag_bank`.

![juliaca placed](doc/images/juliaca_placed.png)

The picture is the placed top (run R02), with the four partitions as their abstracts and the placement density of the band. It is made by `make top-place` (flow/picture.tcl).

## Targets and results

Figures are from run R02 on commit abf012c (placement, slow corner, ideal clocks), see [runs/index.rst](runs/index.rst). Nothing is signed off yet.

| target | specification | measured | source |
|---|---|---|---|
| mesh clock, frozen | 869.6 ps, slow corner, 5% OCV, 25 ps setup uncertainty | tag_bank WNS +37.8 ps, juliaca +19.0 ps, at placement | R02 |
| mesh clock, after ECO | 833.3 ps | tag_bank +18.3 ps, juliaca -17.3 ps, at placement | R02 |
| hold | 8 ps uncertainty, also at FF | not measured before the clock tree | |
| port budgets | west 40%, east 45%, ring 2 ns | in the SDC; the sign-off command's early run passes its sdc check on both levels | CI |
| fixed latency | at most 8 cycles | pending the bench | |
| sweep rate | at least 3,900 probes per 1,000 cycles | pending the bench | |
| SLVT share | at most 35% of cells | tag_bank 8.4%, juliaca 15.6% | R02 |
| outline | about 1.4 wide to tall | 448.2 x 318.4 um, 1.41 | R02 |
| partition utilization | 53% | 52.6% | R02 |
| channels between partitions | at most 12 um | 6 um | R02 |
| routing layers | partition M6, top M7 | set in the flow; not routed yet | |
| static IR drop | 2.5% per rail | not measured yet | |
| size | about 113,000 placed cells, 26 SRAMs | 151,638 placed cells (4 x 25,219 + 50,762), 26 SRAMs | R02 |

The top is about three times its estimate of 17,000 cells, mainly in the coalescing buffer's line addresses, the range guard's compares and one inverter for each flop (run R01 gives the breakdown).

## Status

Closed: the specification (doc/), the full RTL of both levels, constraints of both modes, the flow through detailed placement at both levels on the designed floorplan, the scan chains and their shift simulation, the four-state reset simulation, the floorplan and scan target check, and the equivalence of the stitched partition with its RTL.

Open: clock trees, routing, GDS and hand-off views, the whole sign-off run at either level, coverage, the 1.2 GHz ECO. The items that fail are listed in `signoff/pending` and `tb/pending`.

## Building and testing

The test command is `make ci` (which `.ci/run` calls). It runs the sign-off command's lock, design and bench checks, the flow of `tag_bank` through scan stitching and placement, the equivalence check of the stitched netlist against the RTL, the sign-off command's early run on both levels, and the floorplan check with its planted-fault case, and ends with a line `N passed, N failed`.

| target | what |
|---|---|
| `make bank-place`, `make top-place` | synthesis through detailed placement of one level, with reports at 869.6 and 833.3 ps and a picture |
| `make bank-views` | the partition's abstract and timing views for the top |
| `make equivalence` | the stitched partition against its RTL |
| `make scan-sim`, `make reset-sim` | scan shift through all 24 chains; four-state reset simulation |
| `make check-floorplan` | floorplan and scan targets of the placed levels |
| `make model` | the protocol models, outside CI |

The sign-off command `signoff` must be installed; it is the project's sign-off and is configured in `signoff/`. The synthesis, layout, simulation and equivalence tools, their versions and which step each runs are in [tools/README.rst](tools/README.rst). The build folder `build/` may be a link to a cache folder.

## Documents

- [doc/plan.rst](doc/plan.rst): the plan, with the pipeline, budgets, floorplan, clocking, power and DFT
- [doc/interface.rst](doc/interface.rst): ports, flits, directory rules, tag results, ranges and registers
- [doc/design_review.rst](doc/design_review.rst): the review findings and what covers each
- [doc/integration.rst](doc/integration.rst): notes for chip integration
- [runs/index.rst](runs/index.rst): the table of runs and their records
