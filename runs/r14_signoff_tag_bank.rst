R14: partition sign-off after the retry credits
===============================================

The RTL was opened for review case DR-22 (retry credits), the long paths of run R12 and the tracker fault DR-35, and frozen again at commit 67b85cb. Both levels were rebuilt from it with ``make handoff`` at 8 threads (the partition's ports gained ``req_noretry``), and the sign-off command ran whole on the partition (``signoff run signoff/tag_bank.toml -j 6 --record``, 53 minutes, with other runs on the machine)::

    PASS  slack        36 of 36 items passed, 832 s
    PASS  bench        15 of 15 items passed, 2131 s
    PASS  coverage     3 of 3 items passed, 2620 s
    PASS  gatesim      24 of 24 items passed, 2822 s
    PASS  ir           2 of 2 items passed, 2884 s
    PASS  drc          3 of 3 items passed, 3072 s
    PASS  mutants      2 of 2 items passed, 3155 s
            note: survivor 0 (all): rtl/bank_decide.sv:206: u_decide.sf_candidate[0] stuck at 1
            note: survivor 28 (all): rtl/bank_check.sv:248: bit 18 of '{WAY_W{take_code}} & rewrite_code0' stuck at 0
    SIGNOFF PASS tag_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The layouts are those of commit 2621fd0, and the RTL and bench those of commit 39729d3 (the RTL equals that of 67b85cb).

=============================== ==================== ====================
figure                          R09                  R14
=============================== ==================== ====================
setup WNS, SS (func)            +28.4 ps             +10.5 ps
hold WNS                        +8.4 ps              +11.6 ps
cells at synthesis              22,729               21,234
power (top's workload, TT)      51.0 mW              51.1 mW
static drop, worst rail         0.26%                0.29% (VSS)
lines, branches covered         99.2%, 97.8%         99.7%, 98.4%
mutants caught (control)        29 of 30 (20 of 20)  28 of 30, 1 proved equivalent (20 of 20)
=============================== ==================== ====================

The worst setup path now runs from the input ``req_tag[8]`` through three hold buffers into the input queue (+10.5 ps). The port budget gives the outside 70% of the period, with no minimum input delay, so hold repair puts about 115 ps of buffers on each request input, ahead of the queue's enable mux. At 833.3 ps the outside share shrinks with the period and this class loses about 11 ps, so it is a class for the timing ECO. The routed flow read +12.6 ps on the same path.

The new survivor at ``bank_check.sv:248`` drops one bit of the code word that the rewrite writes into SRAM 3. The next read corrects it as a single error, so it shows only in ``ECC_CORRECTED``, and no run rewrites a way of that SRAM and reads the count afterwards with that bit set. The survivor at ``bank_decide.sv:206`` is the one argued unobservable in run R09.

The project's own checks ran on the same layouts (``make equivalence scan-sim scan-sim-bad reset-sim reset-sim-netlist reset-sim-bad flat-timing flat-timing-bad check-clocks check-clocks-bad check-resets check-resets-bad check-floorplan check-floorplan-bad``). All passed but ``reset-sim-bad``: its case that removes the reset of a receive link's ``lcrdv`` no longer fails, because the simulator takes ``if (!rst_n)`` with an unknown reset as false in the two cycles before the synchronizer's plain stages settle, and so loads the flop from logic that is already 0. The check then sees no unknown output. The other two planted cases still fail as planted. Flat timing across the hierarchy read setup +28.3 ps at SS and hold +9.9 ps at FF, and the clock check a partition insertion of 184.7 ps with 15.9 ps of skew.
