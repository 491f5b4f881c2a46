R09: the partition signed off
=============================

The partition's mutants check had caught 20 of 30 drawn mutants in run R07. Most survivors changed a stored bit that the next read corrects, or a count or age that the bench never read back through the ports. The bench of commit 2481fdb adds checks for them: ``ECC_CORRECTED`` and ``ECC_STATUS`` compared with the reference model at the end of every run, single errors injected into the tag and into unset presence bits of every LLC way of one set, snoop-filter ages with one way held at 7, a double injection with equal bit numbers, unknown opcodes on a miss and on a data way, a clean sweep whose writeback pushes meet the pop of the queue's only entry, and the outstanding compare of the bank's last buffer line. The RTL and the layout are those of run R06.

The whole run on the same layout (``signoff run signoff/tag_bank.toml -j 4 --record``, 44 minutes)::

    PASS  mutants      2 of 2 items passed, 2637 s
            note: survivor 0 (all): rtl/bank_decide.sv:205: u_decide.sf_candidate[0] stuck at 1
    PASS  gatesim      18 of 18 items passed, 2258 s
    PASS  drc          3 of 3 items passed, 2572 s
    SIGNOFF PASS tag_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

=============================== =================== ===================
figure                          R07                 R09
=============================== =================== ===================
mutants caught                  20 of 30            29 of 30
control mutants caught          16 of 20            20 of 20
lines, branches covered         99.2%, 97.2%        99.2%, 97.8%
bench run time (partition's)    20.2 s              24.0 s
setup WNS, SS / hold WNS, FF    +28.4 ps / +8.4 ps  +28.4 ps / +8.4 ps
=============================== =================== ===================

The one survivor changes the choice of a snoop-filter way only when way 8 is uncorrectable. A request that misses in such a set gets ERROR and allocates nothing, and probes never allocate, so the change reaches only partition outputs that the top reads while their valid is low. It is argued unobservable at the ports, without a proof.

With this run in place, the top's levels check passes (``signoff run signoff/juliaca.toml --only levels``), so its pending row is gone. The top's whole run R08 had found the partition's earlier run failing.
