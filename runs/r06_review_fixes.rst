R06: layouts after the second review's fixes
============================================

Both levels were rebuilt from RTL to GDS and views with ``make handoff`` (8 threads) after the changes that the second review called for (DR-18 to DR-23 in the design review): clean and invalidate requests that wait for SNOOPS_DONE, CleanUnique held by active ranges, the reset synchronizer that times assertion too, and the trimmed partition ports. The partition's RTL and flow are those of commit 3baf851. The top was rebuilt once more at commit 595336e with M8 straps every 20 um (run R08 gives the reason), which leaves the partition unchanged.

Two faults of the flow showed on the way. The top's RTL ties ``scan_out[23:16]`` through buffers of one tie cell, and scan stitching left each buffer driving a net with the port's name, which the sign-off command's structure check read as a second driver of the port (8 nets). Stitching now removes the dead driver chain with its net. Synthesis had built the test-mode bypass of each reset synchronizer as an OA222 with a consensus term, so ``rst_n`` still reached 1,166 registers with ``test_mode`` held at 0. The bypass is now an inverter and an AO22 of the kit, instantiated in ``reset_sync``.

=============================== ================= =================
figure (flow's extraction)      tag_bank          juliaca
=============================== ================= =================
setup WNS, SS                   +28.0 ps          +13.3 ps
hold WNS, FF                    +9.9 ps           +9.7 ps
setup WNS, FF                   +112.0 ps         +217.2 ps
=============================== ================= =================

The project's own checks on these layouts (``make flat-timing check-clocks check-resets check-floorplan scan-sim reset-sim reset-sim-netlist equivalence``) all passed, the figures below from the top of commit 595336e:

=============================== =========================================================
check                           result
=============================== =========================================================
flat timing, SS                 setup +13.3 ps, hold +14.5 ps, boundary setup +15.8 ps
flat timing, FF                 hold +9.7 ps, boundary hold +35.6 ps
clock budgets                   partition insertion 182.4 ps, skew 20.6 ps, SRAM leads 30.1 to 39.4 ps (top 42.2 and 43.6 ps); partition registers 3.7 to 19.5 ps after the top's
reset timing                    each reset port reaches only its synchronizer; mesh tree 1,647 endpoints, setup +130.9 ps, hold +145.6 ps
floorplan and scan              partition utilization 52.2%, SLVT 9.8% (partition) and 11.5% (top), 24 chains shifted at 100 MHz
=============================== =========================================================

Not run on these layouts: the flat timing at 833.3 ps.
