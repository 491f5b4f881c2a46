R04: first whole sign-off run of tag_bank
=========================================

The sign-off command ran in full on the routed partition of run R03 (``signoff run signoff/tag_bank.toml -j 4``, 23 minutes). Every layout, timing and deck check passed. The checks that run the top's bench did not build it, because the partition's configuration named no model for the coalescer's SRAM, which the top's RTL instantiates. The constant-output item of the structure check failed on 53 tied outputs.

::

    PASS  slack, clocks, electrical, sdc, constrained, exceptions, corners, parasitics
    PASS  placement, macros, grid, routing, drc, lvs, equiv, rtl, crossings, size, design, lock
    FAIL  structure    fail constant_output: 53 constant outputs not listed under [[allow]]
    ERROR bench, coverage, mutants, gatesim, power, ir   the bench does not build: ... 'fakeram7_64x256'
    ERROR record       runs/signoff.csv has no row for tag_bank
    figures: setup_slack_ns=0.016626 hold_slack_ns=0.010497 synth_cells=22579 cell_area_um2=3729.7

The DRC deck ran on 53 of the die's 264 windows, and 24,039 markers lie in 12 rules that stock blocks also break, which the command does not judge. LVS traced the GDS's metal to every pin, with the SRAMs as black boxes.

Fixes
-----

The configuration now names the coalescer SRAM's model, and lists the tied outputs under ``[[allow]]`` with their reasons: 33 bits of ``wb_tagres`` that a VICTIM_READ always carries as constants, and the forwarding-snoop fields and ``res_trk1_compack``, which the RTL no longer drives since the block sends no forwarding snoop. With these, the structure check passed (``7 of 7 items passed``).

A second run of the failed checks was started at 03:21 and stopped at 03:35. It built the bench while the bench's RETRY acceptance rule was being changed, so its bench, coverage and gate-level results do not count. Its gate-level runs also showed, from one random start (seed 2), a mesh output high at the second clock edge while ``rst_n`` was low, which is not yet analysed. Power, static IR drop, gate-level simulation and mutants of the partition therefore remain unmeasured, and stand in the pending list.
