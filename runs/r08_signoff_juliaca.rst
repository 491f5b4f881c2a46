R08: whole sign-off run of the top
==================================

The sign-off command ran every check on the top of run R06 (layout of commit 595336e, RTL of commit 3baf851), with the partitions by their final views and the partition's run R07 at hand (``signoff run signoff/juliaca.toml -j 6 --record``, 104 minutes, 87 of them in DRC). Every check passed but two::

    FAIL  ir           1 of 2 items passed, 2125 s
            fail drop/VDD: 2.2416 % (at most 2), 15.7 mV at u_bank2 (279.873, 120.489)
    OPEN  levels       0 of 1 items passed
            fail tag_bank: build/signoff/tag_bank/report.json says FAIL
    PASS  drc          3 of 3 items passed, 6262 s
    PASS  mutants      2 of 2 items passed (26 of 30, 17 of 20 control)
    PASS  gatesim      20 of 20 items passed
    figures: setup_slack_ns=0.01139 hold_slack_ns=0.009342 power_mw=234.18 wire_length_um=1.0931e+06

The static drop is fed at the plan's bumps (``signoff/juliaca.bumps.toml``), and each partition counts with its own run's 51.0 mW. A first run of the power and drop checks alone, before the partition's run existed and so without the partitions' current, read VDD 1.53% and VSS 2.06%, the worst at the band's north-east corner, where the M8 mesh then had no VSS strap in the top 32 um. With M8 straps of each rail every 20 um (commit 595336e) VSS came to 1.87%, and with the partitions' current VDD to 2.24%, the worst at the centre of a partition, between VDD M9 straps 15.7 and 24.3 um away. A hand estimate from the straps' resistances and the partition's current puts about half of the 15.7 mV on M9 between bumps and about a fifth each on M8 and M7, so the next step is wider M9 under each bump (several fingers within the layer's 2 um maximum width). The levels check found the partition's run R07 failing, which was then still the case (its stale pending rows).

============================ ==================== =====================
figure                       R05 (partial)        R08
============================ ==================== =====================
setup WNS, SS                +24.1 ps             +11.4 ps
hold WNS (FF)                +10.1 ps             +9.3 ps
placed cells (top)           62,806               62,530
wire length (top)            1,087,434 um         1,093,082 um
clock insertion, skew        304 ps, 24 ps        304 ps, 23 ps
lines, branches covered      not measured         99.0%, 98.0%
mutants caught (control)     not measured         26 of 30 (17 of 20)
power (workload, TT)         not measured         234.2 mW, of which partitions and SRAMs 220.4 mW
static IR drop               not measured         VDD 2.24%, VSS 1.87% (top's share 2.0%)
DRC, LVS, crossings          not measured         pass
============================ ==================== =====================

The whole block holds 139,074 logic cells and 164,222 placed cells with four partitions. Not judged here: flat timing across the hierarchy and the own checks (run R06), and the bench additions made after this run for the partition's mutants (run R09).
