R15: the top signed off after the retry credits
===============================================

The sign-off command ran whole on the top of run R14 (layouts of commit 2621fd0, RTL and bench of commit 39729d3), with the four partitions by their views and the partition's run R14 at hand (``signoff run signoff/juliaca.toml -j 8 --record``, 94 minutes, DRC the longest at 5,627 s). A first start ended in the structure check, because the configuration still listed AllowRetry (``rxreq_flit[89]``) among the REQ bits that the block does not read. The entry was taken out and the run started again::

    PASS  slack        42 of 42 items passed, 1727 s
    PASS  power        4 of 4 items passed, 1805 s
    PASS  ir           2 of 2 items passed, 2402 s
    PASS  mutants      2 of 2 items passed, 4734 s
    PASS  drc          3 of 3 items passed, 5627 s
    PASS  levels       tag_bank: build/signoff/tag_bank/report.json says PASS
    SIGNOFF PASS juliaca: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=============================== ==================== =====================================
figure                          R08                  R15
=============================== ==================== =====================================
setup WNS, SS (func)            +11.4 ps             +17.9 ps
hold WNS, FF                    +9.3 ps              +8.6 ps
static drop, VDD and VSS        2.24%, 1.87%         1.72%, 1.57% (worst at u_bank2)
power (workload, TT)            234.2 mW             234.9 mW
cells at synthesis (limit)      48,485 (51,000)      50,056 (51,000), buffers and ties aside
lines, branches covered         99.0%, 98.0%         99.3%, 98.3%
mutants caught (control)        26 of 30 (17 of 20)  28 of 30, 2 proved equivalent (18 of 20)
DRC markers judged              0                    0 (288 of 1,440 windows sampled)
=============================== ==================== =====================================

The worst setup path runs from the partition output ``u_bank3/wb_tagres[43]`` into the merge's victim-read register (+17.9 ps), the path that the long-path work of run R12 left as it was. Hold is tightest on the ring inputs at the fast corner (+8.6 ps). The drop map has the same shape as in run R11, with the partitions' centres worst.

Surviving mutants: the merge's round-robin pick (``result_merge.sv:359``, a bit of the next pick inverted) and a clock gate's enable held on in bank 0 (``clock_gate.sv:8``), and among the control mutants the range mark of a tracker entry (``line_tracker.sv:177``) and the reset of bank 3's probe queue valid (``tag_bank.sv:194``). The first and third are port-visible behaviours that the bench does not yet separate. A clock gate held open changes only power, and a lost reset of a valid flag shows only if the flag powers up set, which the bench's zero-initialized simulation does not make.

The project's own checks on the same layouts are those listed in run R14. Not run: ``make signoff`` as one command from a clean clone.
