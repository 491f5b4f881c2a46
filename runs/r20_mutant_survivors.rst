R20: mutant survivors after release 1.0
=======================================

The release's draw (runs R14 to R19) left two survivors in the partition and four at the top. Each was answered
after the release without a change of the design: bench scenarios for those that the ports show, proofs for the
others.

============================ ============================================ ===================================
survivor                     what it changes                              answer
============================ ============================================ ===================================
``bank_check.sv:248``        one bit of the code word that a rewrite      ``ecc_codes``: tags with every bit
                             writes into SRAM 3 (tag bit 18)              set but one in all 12 ways
``result_merge.sv:359``      another rotation of the victim-read pick     ``victim_order``, and the order
                                                                          stated in the interface
                                                                          specification (Tag result)
``line_tracker.sv:177``      entry 7 marked when a back-invalidation      ``range_late_entry``; ``range_mark``
                             writes it in the marking cycle               for entries written after marking
``bank_decide.sv:206``       an SF way choice that only an                proved equivalent at the partition's
                             uncorrectable way 8 changes                  ports (359 s)
``clock_gate.sv:8``          the read gate of SRAM 4's check held on      proved, with outputs compared while
                                                                          valid and four reader proofs (601 s)
``tag_bank.sv:194``          valid4 of one partition without its reset    proved from the first cycle in
                                                                          reset (362 s)
============================ ============================================ ===================================

Each scenario was first shown failing on a copy of the RTL with the mutation made by hand, and passing on the RTL.
The mutation of ``line_tracker.sv:177`` was read from the sign-off command's mutated netlist (select bit 102
enables the marking term of ``entry_mark[7]`` in its write branch) and the scenario also failed on that netlist.
The sign-off command allows 12 bench runs, so each new scenario runs after an existing one in the same simulation
(``+then``): ``ranges4`` then ``range_mark``, ``credits`` then ``ecc_codes``, ``dr_order`` then ``victim_order`` and
``ring_reset`` then ``range_late_entry``.

Partial sign-off runs of the bench (``--only design,bench,mutants``, commit 433bfb6, before ``range_late_entry``)::

    tag_bank   PASS  mutants  survivor 0 only (bank_decide.sv:206)            29 of 30, 20 of 20
    juliaca    PASS  mutants  survivors 18, 102, 104                           29 of 30, 18 of 20

The CI run of commit 43aa659 (with ``range_late_entry``) left only the two proved survivors at the top::

    PASS  mutants      2 of 2 items passed, 694 s
            note: survivor 18 (all): rtl/clock_gate.sv:8: ...
            note: survivor 104 (control): rtl/tag_bank.sv:194: ...

The proofs (``make mutant-proofs``, 9 of 9 as expected in about 27 minutes) and their planted cases
(``make mutant-proofs-bad``, 6 of 6 found different in about 38 minutes) ran on Yosys and ABC; a time-out or an
undecided result fails. The clock-gate and valid4 proofs start from the first cycle in reset: under a power-up
start the clock-gate mutant differs at cycle 3, from a state that no reset reaches, and the valid4 proof did not
finish. Those two cycles are argued, not proved. A whole sign-off run of the later bench was not made.
