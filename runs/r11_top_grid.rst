R11: top power grid with two M9 fingers a strap
===============================================

The top's static drop missed its 2.0% share in run R08 (VDD 2.24%, VSS 1.87%), the worst at the centre of ``u_bank2``. The grid of experiment R10, whose settings were not kept, is taken into the layout in commit db16a5d, and the top was rebuilt to GDS and views on the RTL of commit 3baf851, which is unchanged since. The partition is that of the same build (``make bank-final bank-views``).

=========== ========================================== ==============================================
layer       R08                                        R11
=========== ========================================== ==============================================
M8          1.6 um straps, each rail every 20 um       2.0 um straps, each rail every 20 um
M9          one 1.6 um strap per rail every 40 um      two 2.0 um fingers 6 um apart per rail every 40 um
=========== ========================================== ==============================================

The grid script lays a strap of several fingers as one stripe set a finger. The grid generator drops a finger that lies too close to another without a message, so the script then looks for every finger that fits in the core and stops if one is missing. On the partition's database with R10's first try (three fingers 3 um apart) it stopped with ``M9: 5 of 15 fingers missing``, all of them middle fingers. In the top's grid stage all 45 M9 fingers were found, 22 of VDD and 23 of VSS, as the last VSS strap at the east edge keeps only the finger that fits in the core. The feed points are five on each finger under each bump's 16 um pad, 880 for VDD and 805 for VSS. The via connections are unchanged. The new straps' via arrays leave 46 nm between cuts on V6 and V7 and 74 nm on V8, against the deck's 45 and 57 nm, and DRC found no cut-spacing marker.

Flow and routed state
---------------------

``make handoff THREADS=8`` took 18 minutes. The changed grid script reran the partition's grid stage, which gave the same database, so the partition's later stages stood. The flow's own figures on the final top, from its extraction:

=============================== =====================
figure                          juliaca
=============================== =====================
setup WNS, SS                   +16.0 ps
hold WNS, FF                    +10.0 ps
setup WNS, FF                   +225.8 ps
router violations, antenna      0, 0
slew, capacitance, fanout       no violator
placed cells, utilization       62,957, 80%
wire length                     1,096,773 um
global routing overflow         1,490 tracks
=============================== =====================

Sign-off
--------

``signoff run signoff/juliaca.toml --only grid,power,ir,drc,lvs -j 6 --out build/signoff/juliaca.grid`` ran for 194 minutes on a machine shared with other runs, with DRC from start to end::

    PASS  grid         7 of 7 items passed, 392 s
    PASS  lvs          7 of 7 items passed, 1342 s
    PASS  drc          3 of 3 items passed, 11657 s
            note: the deck ran on 288 of the die's 1440 windows; --seed draws others
            note: 208789 markers lie in 17 rules that stock blocks break too, and are not judged

Its power and drop counted each partition at 0 mW, because the build folder held no run of the partition on its GDS, and so read 30.3 mW and a drop of VDD 0.96% and VSS 1.00%, the worst at the coalescer's SRAMs. The partition's power and LVS were then run on its GDS (``signoff run signoff/tag_bank.toml --only power,lvs -j 4``, 18 minutes, 50.97 mW, LVS passed), and the top's power and drop again (``--only power,ir -j 4 --out build/signoff/juliaca.ir``, 37 minutes)::

    PASS  power        4 of 4 items passed, 1737 s
            note: each tag_bank counts with the 50.97 mW of its own run
    FAIL  ir           2 of 3 items passed, 2196 s
            pass drop/VDD: 1.7136 % (at most 2), 12 mV at u_bank2 (279.873, 120.489)
            pass drop/VSS: 1.5683 % (at most 2), 11 mV at u_bank2 (279.873, 120.105)
            fail pending/drop/VDD: nothing fails under the pending row juliaca:ir:drop/VDD: remove the row
    figures: power_mw=234.17

Both rails are now within the top's share. The check fails only on the open-items row for the VDD drop, which is left for the open-items list to close.

======================== ========================================= =========================================
drop, worst point        R08                                       R11
======================== ========================================= =========================================
VDD                      2.24%, 15.7 mV at u_bank2 (279.873,       1.71%, 12.0 mV at u_bank2 (279.873,
                         120.489)                                  120.489)
VSS                      1.87%, place not recorded                 1.57%, 11.0 mV at u_bank2 (279.873,
                                                                   120.105)
======================== ========================================= =========================================

The drop map keeps its shape. The partitions' centres are the worst points on both rails, the inner two the most (VDD 9.2, 11.7, 12.0 and 7.4 mV from ``u_bank0`` to ``u_bank3``, VSS 8.9, 9.9, 11.0 and 9.9 mV), and the band's worst are the coalescer's SRAMs (6.7 mV on VDD, 7.0 mV on VSS). The remaining margin is 0.29% on VDD and 0.43% on VSS.

Not run
-------

The timing, routing, antenna, placement, macros and levels checks of the sign-off command, and whole runs of either level. The partition's own DRC and drop were not run on this build. DRC of the top covered a fifth of the die's windows, as the command draws them. The project's own checks (flat timing, clock budgets, reset timing, scan shift) were not run on this layout.
