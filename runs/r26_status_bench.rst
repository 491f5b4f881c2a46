R26: STATUS counter bench
=========================

A one-line fault in the registers, the reset condition of the dropped-flit count inverted (``cfg_regs.sv:127``,
``if (!(!rst_n))``), clears that count in every cycle once the mesh reset has ended, so ``STATUS`` bits 23:16 never
leave 0. Every CI test passed it. The locked bench reads ``STATUS`` for its run bits, held occupancy and protocol
errors, but never the dropped-flit count after a drop, and no unit test reaches the registers through the ring.

No RTL changed. A bench of the top that looks only at its ports (``tests/status/juliaca_status_tb.sv``) was added.
After initialization it drops RSP and DAT flits of every opcode that the block does not use, singly and two in one
cycle, sends credit returns on all three receive links, which must not count, drives the count to 254 and then past
255 with a pair, counts PCrdReturn requests without a credit held as requester protocol errors up to 255 and past
it, and then applies a mesh reset. A ring access during the reset must answer with an error, both counts must read 0
once the links are in RUN again, and both must count once more. Every ``STATUS`` read is compared in all 32 bits.
The bench holds link credits as a transmitter does and fails on any tag result or transmit flit, since it sends no
request that could cause one.

The four top configurations run it as an extra bench, which the coverage and mutants checks use and a release does
not count. Their faults check plants the fault from ``tests/cases/status_dropped_reset.patch`` and requires
``make status-bench`` to fail with the first drop's check (for 1.1, after ``make fix-src`` has made the patched copy
again). The bench was first seen failing on a copy of the RTL with the fault made by hand (15 failed checks) and
passing on the RTL, in about 0.2 s of simulation after a build of about 45 s. Each of its other checks was seen to
fail once in a modified copy of the bench, outside the repository.

Partial sign-off runs on the working tree of commit feb6573 (``--only lock,design,bench,coverage,mutants,faults``,
the 1.0 top at ``-j 8`` and the 1.1 top at ``-j 6`` side by side, 15.7 and 18.8 minutes)::

    juliaca      PASS  faults       1 of 1 items passed, 82 s
            pass status_dropped_reset: the command exited with 2 and printed 'RSP opcode 3 dropped: STATUS 00000007, expected 00010007'
    juliaca_fix  PASS  faults       1 of 1 items passed, 70 s

========================= ============================ ============================
figure                    design's bench alone         with the STATUS bench
========================= ============================ ============================
lines, 1.0 top            99.3%                        99.398%
branches, 1.0 top         98.3%                        98.478%
lines, 1.1 top            99.4%                        99.505%
branches, 1.1 top         98.6%                        98.777%
mutants, both tops        29 of 30, 19 of 20           29 of 30, 19 of 20
========================= ============================ ============================

The draw left the same two survivors as runs R23 and R25, the clock gate's enable held on (``clock_gate.sv:8``) and
the lost reset of a probe-queue valid flag (``tag_bank.sv:194``), which ``make mutant-proofs`` proves equivalent.

CI on a clean clone of commit 0fa66d9 passed (``10 passed, 0 failed``, 1096 s, against 619 to 643 s before the
bench), with the same verdicts and figures in both function steps; the faults check took 87 and 88 s, and the
mutants check 905 and 995 s.

CI on a clean clone of commit 1a80d04 passed as well (``10 passed, 0 failed``, 1078 s, alone): all six checks of
both function steps passed, the faults check in 75 and 74 s and the mutants check in 807 and 997 s.

A whole ``make signoff`` of all six configurations, without ``--record``, was started on a clean clone of commit
1a80d04. The machine was shut down while the 1.0 tops were being signed off, and the run's logs and reports were
lost with its build folder. Before that, its result lines showed ``tag_bank``, ``tag_bank_eco``, ``juliaca_fix`` and
``juliaca_eco_fix`` signed off (SIGNOFF PASS, the faults item of ``juliaca_fix`` passing) and every own check that
had ended passing; those lines are not kept, so they are not a record. The run was not repeated.

Not run: no completed whole sign-off and no release run with the bench, and no layout changed. Under the release
bars only the locked bench counts, and it still passes the fault.
