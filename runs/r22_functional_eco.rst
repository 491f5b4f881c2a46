R22: the functional ECO of release 1.1 on both revisions
=======================================================

Release 1.1 changes the result merge's forced-result rule and the tracker's choice of the next SNOOPS_DONE
(design review DR-36, DR-37). The change was built as an ECO on the final database of each revision, with no
new synthesis of the top (``make fix``, described in the ECO document). Four builds were made on the working
tree; the fifth is the one that the sign-off runs read.

========= ================================================ ============== =================================
build     what was copied                                  cells added    result
========= ================================================ ============== =================================
1         rotating search over the 32 entries              375            1,548 router violations left
2         search by mask, copy in synthesis's flavours     156            setup -160.0 ps (base)
3         choice from the waiting flags alone, LVT copies  197            timing met; equivalence failed
4         as 3, with nets of the layout matched by         180            timing met; equivalence failed
          simulation on sparse and dense states
5         as 3, copied gate for gate to registers          208            timing met; equivalence passed
========= ================================================ ============== =================================

Build 1. The first RTL wrote the round robin as a search from the pointer plus k for k = 1 to 32. Synthesis
made 372 cells of it, which the stage placed around the tracker's registers at x = 214 um, y = 273 um, in the
middle of the top's band. The incremental global route left an overflow of 407 on 537 rerouted nets, and the
detailed route stopped after four rounds with 1,548 violations (574 end-of-line keep-out, 455 shorts). The
search was rewritten as two priority encoders, one over the entries after the pointer and one over all, which
synthesis made into 153 cells.

Build 2 routed clean (overflow 42, then 0 violations) but missed setup at 869.6 ps on all five bits of the
next entry::

    u_result_merge.dn_valid/QN   (SDFHx2, L)          439.4
    _052143_/Y  INVx1  ...  rebuffer8151/Y BUFx3       642.1   done_take, 17 loads
    _079392_/Y  AO32x1 ... _079416_/Y INVx1            810.3   the old done_left logic
    fix_cone_77 ... fix_cone_142 (11 stages, RVT)     1265.3   the copied cone
    slack                                             -160.0

The copy read the late ``done_take`` through the old logic that left the entry being taken out of the choice,
and kept synthesis's RVT cells. Reading the RTL showed that the exclusion is not needed: the merge takes no
SNOOPS_DONE in the cycle after a take, and in the cycle after that the taken entry is no longer waiting and the
pointer names it (DR-42). With the choice taken from the waiting flags and the pointer alone, the worst path
started at the pointer register, whose copy then hung on an inverter of the layout with 16 loads (slew 273 ps),
at -195.4 ps. So the copy was changed: a net that is only a register's value or complement is read from the
register itself, and the copied cells take the LVT flavour.

Build 3 met timing (base +18.0 ps with no round; 1.2 GHz -18.3 ps, then +7.8 ps after one round of 33 swaps),
routed clean and passed ``frozen`` and ``structure``, but the sign-off command's ``equiv`` failed::

    FAIL  equiv        5 of 6 items passed, 479 s
          fail registers: 2 of 12096 registers' next states differ from the synthesised netlist:
          u_line_tracker.done_entry[3], u_line_tracker.done_entry[4]

The copy had stopped wherever the layout already carried a net of the same function, found by simulating both
netlists on the same random register states. Reading the copy showed two faults of that search in
``eco/fix_cut.py``. Its evaluation skipped a gate's driver that was already waiting lower on its stack, so some
gates were evaluated before their inputs (the reset bypass of the mesh synchronizer came out different in the
two netlists, and the copy took the ports ``rst_n`` and ``test_mode`` as inputs). And it drew register states
uniformly, so 32 waiting flags were never all clear in 2,048 samples. Build 4 mended both (topological order,
and a quarter of the samples each drawn sparse, dense and with single bits), and failed ``equiv`` again, on
four bits of the next entry. A check on structured states (every pointer with no, one or two waiting entries and
64 random sets, 18,976 cases) then found 19 wrong bits in build 4, for example pointer 15 with entries 3 and 12
waiting: a net of the old choice that equals the new logic on random states but not on these. Matching by
simulation cannot show that two nets are equal, so build 5 copies the synthesized cone gate for gate, down to
registers and to the cells that the RTL instantiates by name (the synchronizer's bypass), and ``eco/fix_cut.py
check`` now includes the structured cases.

Build 5
-------

============ =========================== ====================== ============= ==================
revision     on its 1.0 database          against the base       after edits   final
============ =========================== ====================== ============= ==================
1.15 GHz     208 added, 95 removed        208 (0.31%)            +18.7 ps      +18.6 ps, hold +8.7
1.2 GHz      208 added, 95 removed        257 (0.39%)            +7.8 ps       +7.8 ps, hold +8.7
============ =========================== ====================== ============= ==================

Setup is at the slow corner and hold at the fast corner, each on the round's own extraction; the 1.2 GHz count
includes the timing ECO's 2 buffers and 47 of its 48 sizes (one sized cell was removed). No end failed after the edits, and the timing rounds found
nothing to do. ``eco/fix_cut.py check`` passes on both final netlists (the structured cases included), and
``make fix-check-bad`` sees it fail on 1.0's netlist. Both tops' abstracts equal 1.0's byte for byte. The
sign-off command's ``equiv`` and ``rtl`` passed on the 1.15 GHz layout (91 s and 189 s)::

    PASS  equiv        6 of 6 items passed, 91 s
    PASS  rtl          6 of 6 items passed, 189 s

The records are ``eco/juliaca_fix_base.txt`` and ``eco/juliaca_fix_eco.txt``.
