R01: first synthesis and placement of both levels
=================================================

The first full RTL was synthesized and placed at both levels on the planned floorplan (partition 102 x 226 um, die 434 x 310 um). The RTL was the working tree between commits 44eff97 and 7ddf7fa, so the run cannot be repeated exactly. It decided the queue depth, the outline of the partition and four RTL changes.

Size
----

Synthesis of ``tag_bank`` was repeated at three queue depths, with nothing else changed.

=========== ================== =================
QUEUE_DEPTH cells at synthesis placed cells
=========== ================== =================
4           20,298             \-
8           21,981             24,752
12          24,442             \-
=========== ================== =================

The estimate of 24,000 cells for each partition is a placed figure, since the requirements give the block's size as about 113,000 placed cells. Depth 8 comes nearest it when placed (24,752) and is kept, which is also the planned depth. Depth 12 would have come nearest at synthesis, but it places at about 27,000 cells and would have needed a still larger outline.

The top synthesized to 42,320 cells with 11,481 flops, against an estimate of 17,000 cells and about 9,000 flops. The main contributors, from unit synthesis, are the coalescing buffer (about 12,000 cells, 3,600 flops, most of them the 64 line addresses and their compare with the arrival order), the range guard (about 8,300 cells, its compares with 32 tracker entries, 64 buffer lines, four ranges and eight held requests), the line tracker (about 6,300 cells) and the merge (about 3,900 cells). Every flop maps to a ``DFFHQN`` cell, whose scan twin has only an inverted output, and the flow keeps register polarity for the equivalence checks, so about one inverter comes with every flop. This alone is about 11,000 of the top's cells. No function was cut to reach the estimate. The block then places at about 151,000 cells (four partitions of about 25,200 and a top of about 50,800), against the 113,000 of the estimate.

Timing and placement
--------------------

``tag_bank`` met 869.6 ps (WNS +4.8 ps) and missed 833.3 ps by 17.5 ps. The top met 869.6 ps by 18.1 ps. Both are within the 5% of the period (-43 ps) that placement had to reach.

The partition came to 56.3% utilization against the 53% target::

    FAIL utilization: 56.3% (cells 3751 um2 with taps, macros 8427 um2, core 97.63 x 221.67 um) vs 53% +/- 2 points

Paths read from the placed reports, and their causes in the RTL:

- ``snp_ready`` and ``wb_ready`` entered the bank's queue pop without a register, and the pop shifts about 600 bits. It closed only because repair sized the logic.
- ``wb_tagres`` bits were driven through logic from the registered bank number, so these partition outputs had no register of their own (-50 ps before repair).
- At 833.3 ps, the rewrite path from the decision registers through the ECC encode to the SRAM write data, and the decision path from the syndrome registers into the snoop count and the return of unused ids.
- At the top, the splitter's state went through about 19 levels of logic (next address, hash, compare) into the probe queues of all four bank ports.

Fixes that followed
-------------------

The four causes were fixed in the RTL (commit 2155c66), and the partition was widened to 105.6 x 234.36 um, which makes the die 448.2 x 318.4 um (commit abf012c). Run R02 measures the result.
