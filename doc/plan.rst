Juliaca-CMO plan
================

Juliaca-CMO is the tag pipeline of a home node in the coherent mesh of a server processor. The mesh has 64 home nodes and each holds one copy of the block. The block keeps the LLC and snoop-filter tags of its node, decides every coherent request against them, sends the snoops that the directory calls for, orders victim reads, gathers dirty lines into memory writes and runs up to four address-range clean or invalidate operations in the background. The data arrays, the response generation and the retry logic of the home node lie east of the block and are not part of it.

The mesh clock is locked to one eighth of the HBM3E pin rate. The first stepping's 9.2 Gb/s stacks give 1.15 GHz (869.6 ps), and the block is frozen and signed off at that rate. A second supplier's 9.6 Gb/s stacks give 1.2 GHz (833.3 ps), which the block reaches as a timing ECO of the frozen database. The kit is ASAP7. The block is planned at about 113,000 placed cells and 26 SRAMs.

What is seen at the ports and registers (flits, link activation, directory rules, tag results, range operations and the register map) is given in the interface specification. This document gives the structure that implements it, and derives the sizes and margins of that structure. The sizes, areas, delays and powers derived here are estimates from the kit's data and the floorplan. The measured figures of the routed levels stand beside them in the last section (Planned and measured), each with its run.

Levels, clocks and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - name
     - description
   * - ``juliaca``
     - top level. It holds the ingress links, decode, range guard, splitter, bank ports, line tracker, merge, snoop issue, coalescing buffer, range tracker, egress links and the ring node.
   * - ``tag_bank``
     - hardened partition, placed four times as ``u_bank0`` to ``u_bank3``
   * - ``clk``
     - mesh clock at every level. 869.6 ps in ``func`` at the base, 833.3 ps in the 1.2 GHz revision, 10 ns in ``shift``.
   * - ``ring_clk``
     - register ring clock, top level only. 4.0 ns in ``func``, 10 ns in ``shift``. It is asynchronous to ``clk``.
   * - ``func``
     - functional mode, with ``scan_en`` and ``test_mode`` low
   * - ``shift``
     - scan shift at 100 MHz on both clocks, with ``scan_en`` and ``test_mode`` high

Each level has its own sign-off configuration, which includes that level's limits from the specification. The 1.2 GHz revision has a configuration of its own at each level with the same limits, the shorter ``clk`` period and a frozen table. SDC clock names equal the clock port names in both modes.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - unit
     - level
     - function
   * - ``chi_rx_link`` (3)
     - top, west
     - input register, ingress buffer and credit return for REQ, RSP and DAT
   * - ``rx_link_ctrl``, ``tx_link_ctrl``
     - top
     - link activation of the receive and transmit sides
   * - ``req_decode``
     - top, west
     - opcode class, home-node hash, bank, set and tag, request age stamp
   * - ``range_guard``
     - top, west
     - compares allocating requests with the active ranges and every request with the outstanding lines, parks matches in the 8-entry held buffer, and keeps the retry credits of the requesters
   * - ``range_splitter``
     - top
     - walks each active range and sends one probe to every bank in a cycle
   * - ``bank_port`` (4)
     - top
     - request and probe queue of one bank, requests first
   * - ``tag_bank`` (4)
     - partition
     - lookup, ECC check and correction, compare, directory update, rewrite, writeback and snoop queues
   * - ``line_tracker``
     - top
     - 32 outstanding lines that wait for snoop responses or a CompAck
   * - ``result_merge``
     - top, east
     - merges the four banks' results and the guard's RETRY, ERROR and CREDIT results onto ``tagres``, request results ahead of victim reads
   * - ``snoop_issue``
     - top, east
     - one SNP flit for each holder named by a snoop queue entry
   * - ``wb_coalescer``
     - top, east
     - 64-line buffer in two SRAMs, memory bursts of up to four lines
   * - ``range_tracker``
     - top
     - progress, completion mark and done state of each range
   * - ``chi_tx_link`` (3)
     - top, east
     - credit counter and output register for SNP, REQ and DAT
   * - ``ring_node``, ``cfg_regs``
     - top, north
     - ring stage in ``ring_clk``, register file in ``clk``, and the handshake between them
   * - ``sram_256x128``, ``sram_64x256``, ``clock_gate``, ``sync_2ff``, ``reset_sync``
     - both
     - wrappers around the kit's macros and cells

Bank pipeline
-------------

A request that meets no contention passes eight registers from the west pins to the east pins. Cycle 0 is the cycle in which ``rxreq_flitv`` is high, and the tag result is on ``tagres_*`` in cycle 8.

.. list-table::
   :header-rows: 1
   :widths: 6 20 46 28

   * - edge
     - register
     - logic and wire before it
     - placement
   * - 1
     - ingress
     - pin to register
     - west end of the band
   * - 2
     - decode
     - opcode class, hash, guard compare with the ranges and the outstanding lines
     - west end of the band
   * - 3
     - bank input (``req_*``)
     - transport along the band, up to 380 um
     - bank north edge
   * - 4
     - SRAM address, inside the macro
     - bank arbitration, set interlock, address fan-out to six SRAMs
     - bank
   * - 5
     - raw words, syndromes, tag mismatch classes
     - SRAM access, syndrome trees, XOR of stored and request tag classed as zero, one bit at position p, or more
     - channels, beside the SRAM pins
   * - 6
     - decision (``res_*``), corrected words
     - hit vector from syndrome and mismatch class, way choice, next state, victim choice
     - decision at the bank north edge, words in the channels
   * - 7
     - merge input, SRAM write of the rewrite, queue entries
     - transport to the east end, up to 380 um, rewrite encoding
     - east end of the band, bank
   * - 8
     - ``tagres`` output
     - four-way merge
     - east edge

The placement of each register follows from the wire it must cross. The first register is at the pins because every top-level input goes straight to a register. Decode and the guard share the west end, because the guard needs the decoded line and the range registers and its result has to be known before the request is sent east. The farthest bank's north edge is 380 um from the west end (bank 3 is centred at x = 379 um), which takes most of a period of repeated wire, so the transport has a stage of its own and the bank registers the request within 20 um of its pin.

Inside the bank the stages follow the SRAMs. Arbitration and the interlock decide which operation reads, and the address is then fanned out to the six macros, whose address registers are the edge 4 registers. After the access the bank does not move 768 bits across the partition. The syndrome of each way and a class of its tag mismatch are computed next to the SRAM pins and registered there at edge 5, which leaves only the reduction to a hit vector, the way choice and the next state for edge 6. The class of the mismatch lets the decision recognise a tag whose single error lies in the tag field without a second 26-bit compare after correction. Only the decision, about 150 bits, goes to the bank's north edge. The corrected words stay in registers in the channels, and the rewrite sends back only the new payload of the changed ways and the word enables. The transport from the nearest bank to the east end is again 380 um, so edge 7 is the merge input, and the merge itself and the output register fill the last stage.

Rewrite and queue writes
~~~~~~~~~~~~~~~~~~~~~~~~

The rewrite for a decision registered at edge 6 is encoded in the channels and written into the SRAMs at edge 7. Each macro has a single port and no write mask, so the whole 128-bit word is written and the unchanged way of the word is written back as corrected (or raw, for an uncorrectable way). The writeback and snoop queue entries of the decision are written at edge 7 into entries reserved when the operation issued.

Issue rules
~~~~~~~~~~~

The rules are given in the interface specification (Bank pipeline). They follow from the stage timing above. Let an operation issue at edge e, so that its read data is registered at e+1, its decision at e+2 and its rewrite at e+3.

* An operation issued at e+1 or e+2 would read the set before the rewrite of e+3 and see the old ways. The bank therefore does not issue on the set of either of the two operations before. It has no bypass, because a bypass would put a 768-bit multiplexer behind the SRAM access in the tightest stage.
* The rewrite occupies the single port at e+3, so no operation issues in that cycle. A hit that rewrites thus holds its bank for a second cycle. A miss, or a hit that changes nothing, holds it for one.
* Up to three operations are between issue and their queue write. An operation issues only when both queues have more free entries than operations in flight, so a decision always finds its entries.
* An operation issues only with two tracker entries and one buffer line free among the bank's own ids, one tracker entry for the request's own line and one for the back-invalidation of a victim. Every flit that returns on ``rxrsp`` or ``rxdat`` thus has its sink before the cause leaves the block.

Fixed latency and contention
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The data banks schedule their read from the tag result, so the eight cycles are a fixed latency and not a bound that holds on average. What counts as contention is listed in the interface specification (Tag result). In the pipeline each kind adds cycles at one place. The guard holds a request at edge 2, and a held request that re-enters takes the decode stage. A request with AllowRetry 0 is always held, so it takes at least one extra pass through decode. A rewriting, interlocked or short bank keeps the request in its input queue before edge 4. Two request results that reach the merge in one cycle leave one after the other at edge 8, the older first.

A sweep in which every probe misses reads consecutive sets in each bank and rewrites nothing, so no interlock or rewrite cycle occurs and the four banks each take one probe a cycle. The testbench measures both properties and prints them as figures:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - line printed
     - meaning
   * - ``FIGURE sweep_probes_per_kcycle N``
     - probes issued per 1000 cycles over a sweep that misses every way, from the first probe to the last
   * - ``FIGURE req_latency_cycles N``
     - largest number of cycles from ``rxreq_flitv`` to the matching ``tagres_valid`` among requests that meet no contention

Their bounds are those of the interface specification (Range operations, Tag result).

Held buffer and retry credits
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The guard keeps the protocol credits of retried requests next to the held buffer, at the west end. It counts the RETRY results owed a credit in 16 counters of 4 bits, one for each SrcID bits 3:0, with the SrcID bits 6:4 last seen for each, and keeps their sum L, the reservations R and the room 8 - H - R as registers. A RETRY is taken from the ``tagres`` output register into a register at the guard before it is counted, so that the wire from the east end ends in a flop. The verdict at the candidate stage uses only registers besides the compares: the room, a thermometer code of L (bits ``L < k`` for k = 1 to 8) and the new hold in the decode register. Room above L is then a decrement and a multiplexer on the room, in parallel with the compare tree, and no sum lies in series with it. A request with AllowRetry 0 decides its reservation in the same stage against R less a reservation taken in the decode register. The round-robin choice of the next requester reads the counters' non-zero flags and a pointer, and its result goes straight into the CREDIT register and the counter that it lowers.

One CREDIT waits in the guard and one in the merge. The guard counts the reservation and lowers the owed count when it queues the CREDIT, and it queues one only when no CREDIT waits in it. The merge takes a queued CREDIT when its own register is empty, and shows that register's state to the guard, so each side forms the take from one register of the other and no path crosses the band twice in a cycle. A CREDIT in the merge waits behind request results and SNOOPS_DONE and is forced after 16 cycles without any bank condition, because it has no way or line that a request result could need ahead of it.

Each held entry is in one of four states. A kept entry holds a request with AllowRetry 0, and its re-entry carries ``req_noretry`` to the bank, which then gives a bounce in place of RETRY. The merge retires a bounce in its turn without ``tagres_valid`` and reports it with a bounce flag beside the retired stamp. The guard registers the retire report before it compares the stamp with its pending entries.

.. list-table::
   :header-rows: 1
   :widths: 16 16 44 24

   * - from
     - to
     - event
     - held event
   * - free
     - waiting
     - a new request is held, or a request with AllowRetry 0 arrives
     - no
   * - waiting
     - out
     - chosen for re-entry, the oldest ready entry, when no entry is out
     - yes
   * - out
     - waiting
     - held again at its re-entry
     - no
   * - out
     - free
     - passed at its re-entry, not kept
     - yes
   * - out
     - pending
     - passed at its re-entry, kept. The stamp is stored, and the completion flag starts with that cycle's completion
     - no
   * - pending
     - free
     - its stamp retires with a tag result
     - yes
   * - pending
     - waiting
     - its stamp retires as a bounce. The entry waits for a completion unless its flag shows one since the pass or one comes in that cycle
     - no

A pending entry counts as busy for the held count, for new requests on its line and for younger held re-entries on its line, and unlike an out entry it does not stop another entry from re-entering.

Stage budgets
-------------

Every stage is designed so that it meets 1.2 GHz once placed. The budget is the period less the setup uncertainty of 25 ps, the launch delay and the capture setup, and the 5% on-chip variation that sign-off applies late to the data path and late and early to the launch and capture clock paths below their last shared buffer. The flop figures come from the kit's slow Liberty (RVT, 0.63 V, 100 C) for DFFHQNx1 at a 20 ps clock slew, a 2.9 fF load and a 40 ps data slew. Its clock-to-Q is 95.8 ps (fall, against 94.5 ps rise) and its setup 21.2 ps (rise, against 7.8 ps fall). The 256x128 macro has a typical view only, with a 218 ps access and 50 ps setup and hold, and sign-off derates it by 10% in place of the 5%.

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - ps at 1.2 GHz
     - inside a bank
     - across the boundary
     - after an SRAM
     - into an SRAM
   * - period
     - 833.3
     - 833.3
     - 833.3
     - 833.3
   * - less setup uncertainty
     - 808.3
     - 808.3
     - 808.3
     - 808.3
   * - launch (clock-to-Q x 1.05, or access x 1.10)
     - 100.6
     - 100.6
     - 240.0
     - 100.6
   * - capture setup
     - 21.2
     - 21.2
     - 21.2
     - 55.0
   * - early SRAM clock
     - 0
     - 0
     - 0 (not counted)
     - 40.0
   * - clock path variation
     - 8.0
     - 20.5
     - 8.0
     - 8.0
   * - left for data, late derated
     - 678.5
     - 666.0
     - 539.1
     - 604.7
   * - logic and wire (divided by 1.05)
     - 646
     - 634
     - 513, planned 480
     - 576

Inside a bank the launch and capture clock paths share the partition's tree down to about 80 ps above the registers, so the variation is 5% of 80 ps on each side. Across the partition boundary the paths part in the top's tree, above the partition's own 200 ps of insertion, so about 205 ps on each side varies and the variation is 20.5 ps. The stage after an SRAM is planned at 480 ps, not 513 ps. Its launch is a typical view stretched by a flat 10%, with the same 218 ps into every load, so 33 ps are held back for it. The SRAM clock is tapped about 40 ps before the register clock (see Clocking), which gives the read stage 40 ps more and the address and write stages (edges 4 and 7) 40 ps less. Only the loss is counted, because the tree builder sets the real lead.

Synthesis maps to DFFHQN, and the scan swap replaces every flop with SDFHx1, whose clock-to-Q is 98.7 ps and setup 37.3 ps at the same slews. The swap takes about 18 ps from every budget above (628 ps inside a bank, 616 ps across the boundary), so synthesis and placement aim at the budgets less 18 ps.

The base period of 869.6 ps is 36.2 ps longer than 833.3 ps, which is 34.5 ps more logic and wire in every stage. The base closes at 1.15 GHz with that margin on the stages designed for 1.2 GHz, so that the ECO only has to recover what routing and extraction take, within the 3% of cells that it may touch at each level. The raise takes the 36 ps from every path that closed at the base, so a path that closed at 1.15 GHz with less than 36 ps of slack fails at 1.2 GHz.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

Every ``tag_bank`` input goes to a register and every output comes from one, placed within 20 um of its pin. The partition's port budgets give 70% of the period to the outside and 30% to the inside, 583.3 ps and 250.0 ps at 1.2 GHz. The inside share carries only a buffer, 20 um of wire and the flop's own delay. The outside share carries the top register's clock-to-Q and up to 380 um of transport, which leaves the repeated wire about 1.2 ps/um ((583.3 - 100.6) / 1.05 / 380).

Partition ports
---------------

Every signal pin of ``tag_bank`` is on its north edge. The bank numbers its tracker entries 0 to 7 and its coalescing-buffer lines 0 to 15, and the top adds the bank number (tracker ``bank*8 + id``, line ``bank*16 + id``). The bank keeps the free lists of its own ids. The partition is instantiated without parameter override, so its number comes from the static input ``bank_id`` and ``QUEUE_DEPTH`` is set in the RTL.

.. list-table::
   :header-rows: 1
   :widths: 28 7 9 56

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - mesh clock
   * - ``rst_n``
     - in
     - 1
     - mesh reset, active low, synchronous, already synchronized at the top
   * - ``scan_en``
     - in
     - 1
     - scan shift enable and test enable of the clock gates
   * - ``scan_in``
     - in
     - 4
     - chain inputs, unused until the chains are stitched
   * - ``scan_out``
     - out
     - 4
     - chain outputs, tied low in the RTL
   * - ``bank_id``
     - in
     - 2
     - this bank's number, tied at the top, used in tag results and global ids
   * - ``req_valid``
     - in
     - 1
     - an operation enters the bank input queue (4 entries, credited)
   * - ``req_probe``
     - in
     - 1
     - 1 for a probe, 0 for a request
   * - ``req_empty``
     - in
     - 1
     - empty probe, counted only
   * - ``req_last``
     - in
     - 1
     - last probe of its range for this bank
   * - ``req_range``
     - in
     - 2
     - range of the probe
   * - ``req_opcode``
     - in
     - 7
     - CHI opcode of a request, or the single-line CMO opcode of a probe's range operation
   * - ``req_noretry``
     - in
     - 1
     - the request is the re-entry of a kept held entry, so a retry is given as a bounce (kind 3, which the merge never puts on ``tagres``)
   * - ``req_srcid``
     - in
     - 7
     - requester
   * - ``req_txnid``
     - in
     - 12
     - transaction id
   * - ``req_seq``
     - in
     - 4
     - age stamp from decode, returned in ``res_seq`` for the merge order
   * - ``req_set``
     - in
     - 8
     - set
   * - ``req_tag``
     - in
     - 26
     - tag
   * - ``req_credit``
     - out
     - 1
     - one input queue entry freed (the bank port starts with 4 credits)
   * - ``trk_free``
     - in
     - 8
     - one pulse for each local tracker entry that completed
   * - ``line_free``
     - in
     - 16
     - one pulse for each local buffer line released
   * - ``inj_arm``
     - in
     - 1
     - error injection armed for this bank, a level from ``ERR_INJECT``
   * - ``inj_way``, ``inj_bit0``, ``inj_bit1``, ``inj_double``
     - in
     - 4, 6, 6, 1
     - way and bits of the injection
   * - ``inj_fired``
     - out
     - 1
     - pulse when the injection has been written
   * - ``init_done``
     - out
     - 1
     - the initialization sweep has finished
   * - ``res_valid``
     - out
     - 1
     - a decision, from the edge 6 register
   * - ``res_request``
     - out
     - 1
     - the decision is a request's, with its tag result in ``res_tagres``
   * - ``res_seq``
     - out
     - 4
     - the request's age stamp
   * - ``res_tagres``
     - out
     - 64
     - tag result, in the interface specification's format
   * - ``res_probe_range``, ``res_probe_last``
     - out
     - 2, 1
     - range and last mark of a probe's decision
   * - ``res_trk0_valid``, ``_id``, ``_set``, ``_tag``, ``_snoops``, ``_compack``, ``_line_valid``, ``_line``
     - out
     - 1, 3, 8, 26, 5, 1, 1, 4
     - first tracker entry created, for the request's own line
   * - ``res_trk0_wait``
     - out
     - 1
     - the result waits for SNOOPS_DONE of this tracker entry
   * - ``res_trk0_victim``
     - out
     - 1
     - the entry's line takes the request's own victim read, whose memory write SNOOPS_DONE waits for
   * - ``res_trk1_valid``, ``_id``, ``_set``, ``_tag``, ``_snoops``, ``_line_valid``, ``_line``
     - out
     - 1, 3, 8, 26, 5, 1, 4
     - second tracker entry, for the back-invalidation of a victim, which never waits for a CompAck
   * - ``res_line_valid``, ``_id``, ``_set``, ``_tag``
     - out
     - 1, 4, 8, 26
     - buffer line taken and its line address
   * - ``wb_valid``, ``wb_tagres``
     - out
     - 1, 64
     - head of the writeback queue, a VICTIM_READ tag result
   * - ``wb_ready``
     - in
     - 1
     - the merge has taken the head
   * - ``snp_valid``
     - out
     - 1
     - head of the snoop queue
   * - ``snp_opcode``, ``snp_set``, ``snp_tag``
     - out
     - 5, 8, 26
     - snoop opcode and line
   * - ``snp_targets``
     - out
     - 16
     - presence bits to snoop
   * - ``snp_trk``
     - out
     - 3
     - local tracker entry
   * - ``snp_line_valid``, ``snp_line``
     - out
     - 1, 4
     - reserved data line
   * - ``snp_ready``
     - in
     - 1
     - snoop issue has taken the head
   * - ``err_valid``
     - out
     - 1
     - pulse for each decision with an ECC event
   * - ``err_uncorrectable``
     - out
     - 1
     - the decision saw an uncorrectable way
   * - ``err_corrected``
     - out
     - 4
     - number of corrected ways in the decision
   * - ``err_set``, ``err_way``
     - out
     - 8, 4
     - first uncorrectable way of the decision

The partition has 123 input and 384 output signal pins, 507 in all.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 16 18 8 14 14 30

   * - wrapper
     - kit macro
     - count
     - size (um)
     - bits each
     - use
   * - ``sram_256x128``
     - ``fakeram_256x128``
     - 6 a bank, 24
     - 16.72 x 84.0
     - 32,768
     - tag ways, two ways of a set in each word
   * - ``sram_64x256``
     - ``fakeram7_64x256``
     - 2
     - 33.25 x 46.8
     - 16,384
     - coalescing buffer, half of each line in each macro

A bank holds 256 sets of 12 ways at 64 bits, which is 256 x 12 x 64 = 196,608 bits, exactly the six macros' 6 x 32,768. The four banks hold 786,432 bits and track 8,192 LLC lines and 4,096 snoop-filter lines for the node. One read returns all 12 ways of a set, 768 bits. The coalescing buffer holds 64 lines of 512 bits (4 KiB) at the same address in both macros, 16 lines for each bank.

Both macros have typical Liberty only and are derated by 10% at sign-off. Their pins lie on M4 along one edge and they obstruct M1 to M4. The project writes their simulation models. Timing figures that depend on them are estimates.

Floorplan
---------

The die is 448.176 x 318.4 um, 1.41 times wider than tall. A band of top-level logic 80 um tall runs along the whole north edge. The four partitions stand in a row south of it, each 105.6 x 234.36 um, with 6 um channels between them that carry only routing and power. Across the die, 4 x 105.6 + 3 x 6 = 440.4 um leaves a margin of 3.888 um at the west and east edges, and the partitions stand 4.032 um above the south edge. These offsets put the partitions' pins on the top's M5 tracks (48 nm) and their rows on the row grid (270 nm). Bank k spans x = 3.888 + 111.6k to 109.488 + 111.6k and y = 4.032 to 238.392 um.

The first cut was a die of 434 x 310 um with partitions of 102 x 226 um. Its first placement (run R01) came to 56.3% utilization in the partition, so the partition was widened and raised to the present outline, which places at 52.6% (run R02).

The band holds, from west to east, the ingress links, decode, the guard and held buffer, the splitter and the bank ports, the ring node under its pins, then the merge, snoop issue, the coalescer with its two SRAMs (pins facing west) and the egress links. DAT data runs straight along the band from the west pins to the coalescer and from it to the east pins.

Each partition has three stacks of two SRAMs, 168 um tall, along its south part. Their pin edges face two logic channels, and the check logic of each SRAM sits in the channel beside its pins. The region under the north edge, 61.5 um of core (230.04 - 168.0 less the halo) holds the decision, the queues and the port registers. The macros take 3 x 16.72 = 50.2 um of the 101.28 um core width, which leaves 51.1 um for the two channels. The west channel faces four pin edges and is 34.1 um wide, and the east channel faces two and is 17.0 um wide.

Band width beside the coalescer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every east output passes the coalescer's SRAMs, which are 46.8 um tall and block M1 to M4. The east edge has 933 outputs (``tagres`` 65, ``txsnp`` 97, ``txreq`` 129, ``txdat`` 641 and ``txlinkactivereq``). Over the macros only M6 runs east to west, and beside them M4 and M6 do. The band has no M6 straps, so that these tracks stay free. The tracks are counted from the technology LEF (M4 pitch 48 nm, M6 pitch 64 nm), and 85% of them are taken as usable.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - band height
     - room beside the SRAMs
     - tracks (M6 over, M4 and M6 beside)
     - usable (85%)
   * - 62 um
     - 15.2 um
     - 731 + 316 + 237 = 1,284
     - 1,091
   * - 80 um
     - 33.2 um
     - 731 + 691 + 518 = 1,940
     - 1,649

At 62 um the 933 outputs would take 86% of the usable tracks before any wire of the band's own logic. At 80 um they take 57%. The band therefore keeps at least 30 um beside the SRAMs, and M5 and M6 above them, for east to west routing.

Pins
~~~~

West pins sit on the band's west edge, east pins on its east edge, and ring, clock, reset and scan pins on the north edge. The south edge has no pins. Pins are grouped by interface in flit bit order. The west and east pins use M4 and M6, and the north pins use M5.

.. list-table::
   :header-rows: 1
   :widths: 24 10 12 30 24

   * - edge
     - pins
     - length (um)
     - places
     - use
   * - top west
     - 840
     - 80
     - every second track of M4 (833) and M6 (625), 1,458
     - 58%
   * - top east
     - 937
     - 80
     - as the west edge, 1,458
     - 64%
   * - top north
     - 158
     - 448
     - 9,337 M5 tracks
     - under 2%
   * - partition north
     - 508
     - 105.6
     - every third M5 track, 733
     - 69%, 94 um of the edge

Utilization
~~~~~~~~~~~

Utilization is the area of the standard cells, taps included, and macros over the core area, and the partitions are planned at 53%. The core is the die less 2.16 um at each edge. For the first cut it was 97.68 x 221.68 = 21,654 um2, and its six macros take 6 x 16.72 x 84.0 = 8,427 um2. At 53% the cells would have had 0.53 x 21,654 - 8,427 = 3,050 um2, an average of 0.127 um2 for each of 24,000 cells. The first placement needed 3,751 um2, so the core is now 101.28 x 230.04 = 23,298 um2, which leaves 3,921 um2 at 53%. That matches an estimated 4,500 scan flops at 0.3645 um2 (SDFHx1), 1,640 um2, and 19,500 gates and buffers at an average of 0.11 um2. The flop estimate counts the edge 5 and 6 registers of 12 ways (about 1,700), the queues at ``QUEUE_DEPTH`` 8 (1,170), the lines outstanding from the bank's own decisions (24 x 34 bits), the input queue and the port registers.

The band is sized by routing, not by area. Its 426 x 76 um of core holds the two coalescer SRAMs (3,112 um2) and about 17,000 cells (about 4,100 um2), about 22% of it.

Routing layers
~~~~~~~~~~~~~~

Partitions route on M1 to M6 and the top on M1 to M7. A top-level wire crosses a partition only from north to south on M7, and the floorplan needs none. M8 and M9 carry only the top's power mesh.

Clocking
--------

``clk`` enters at the middle of the north edge (x = 217 um). The top's tree drives its own registers, the two coalescer SRAMs and the four partition clock pins at the middle of each bank's north edge. Each partition builds its own tree, with an insertion delay near 200 ps, and the top balances its own registers to the partition latency given in the partition's timing views. The top's registers and the banks' registers therefore see the clock at the same time within the skew of the trees, and the port budgets of the partition hold at the top.

SRAM clock pins are tapped one buffer stage before the registers that drive their inputs, about 40 ps earlier. The macros need 50 ps of hold (55 ps derated), and the 8 ps hold uncertainty comes on top. With the early tap the data needs to stay only 23 ps after the register clock, which the fast corner's clock-to-Q of SDFHx1 (38 to 48 ps) gives without delay cells. Without it, each of the 138 inputs of each macro would need about 25 ps of delay cells.

Clock budgets
~~~~~~~~~~~~~

The trees of both levels are held to the budgets below at the slow corner, with propagated clocks and the extracted parasitics of the final layout. A clock arrival is taken midway between its early and late value. Macros and clock gates do not count as registers. The partition's insertion delay is measured with its clock pin driven as at the top, by a leaf buffer of the top's tree, and at the top a partition's registers see the clock at its pin plus that delay.

.. list-table::
   :header-rows: 1
   :widths: 56 14 30

   * - figure
     - level
     - budget
   * - insertion delay, the mean clock arrival at the partition's registers
     - ``tag_bank``
     - 170 to 230 ps
   * - spread of the clock arrivals at the partition's registers
     - ``tag_bank``
     - at most 30 ps
   * - lead of each SRAM clock pin over the mean arrival at the registers that drive its inputs
     - both
     - 25 to 55 ps
   * - mean arrival at the top's registers less that at each partition's registers
     - ``juliaca``
     - at most 30 ps either way

Clock gates
~~~~~~~~~~~

Clock gates are instances of ``clock_gate`` with a registered enable. They gate the read-data registers of each bank, the coalescing buffer's registers, the held buffer, the range splitter and the top's FIFOs. Their test enable is ``scan_en``, so every gated register shifts in ``shift``.

Ring clock domain
~~~~~~~~~~~~~~~~~

``ring_clk`` drives the ring node alone. Configuration writes and status reads cross to ``clk`` by a four-phase request and acknowledge handshake, each direction through ``sync_2ff``. The reset state of each domain also crosses through ``sync_2ff``. Each side launches its words on the edge that raises its request or acknowledge and holds them until it sees the answer: the ring node loads ``hs_write``, ``hs_addr`` and ``hs_wdata`` on the ``ring_clk`` edge that raises ``hs_req``, and the register block loads ``hs_rdata`` and ``hs_error`` on the ``clk`` edge that raises ``hs_ack``. The receiver uses them only after its synchronizer has passed the request or acknowledge, at least two of its own clock edges after the first flop caught it. The word paths are therefore bounded by one ``clk`` period in each direction, which keeps them ahead of that use. No other signal crosses.

Resets
~~~~~~

``rst_n`` and ``ring_rst_n`` may fall at any time and reach their domain through a ``reset_sync``. Its first two flops are cleared asynchronously by the port and released by the clock, and two plain flops follow them, so that assertion is timed by the clock as well as release. Every other register takes a synchronous reset, because the kit's scan flops have no asynchronous reset. A reset that reached them asynchronously would meet some flops' reset logic just before a clock edge and others' just after, so that one edge could leave the domain half reset (a request flop set while its address flops were cleared). With the two extra stages the reset tree is an ordinary timed path from one register. The synchronized mesh reset is registered at the top and enters each bank at its ``rst_n`` pin as an ordinary timed input. Each reset must be held for at least 16 cycles of its running clock, which covers the synchronizer and the reset's registers to the banks, and leaves every synchronously reset register several clock edges in reset. In ``test_mode`` each ``reset_sync`` is bypassed by its port, so that the tester controls the resets during shift. What a reset of one domain does at the ports is given in the interface specification (Clocks and resets).

Power
-----

The block has one supply pair, VDD and VSS, and no switched domain.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - level
     - grid
     - static IR drop share
   * - partition
     - M1 and M2 rails, M3 and M5 straps, M6 straps that are also the partition's supply pins
     - 0.5% of the supply
   * - top
     - M7 straps joined to the partitions' M6 pins, M8 and M9 mesh fed from bumps: M9 straps of each rail every 40 um under its bumps, each as two 2 um fingers 6 um apart, and M8 straps 2 um wide, each rail every 20 um. The band has M1 and M2 rails and M5 and M6 straps at a 5.4 um pitch, joined to the M7 straps, with no M3 straps; its connections are M1 to M2, M2 to M5, M5 to M6, M6 to M7, M7 to M8 and M8 to M9.
     - 2.0% of the supply

The limit of 2.5% per rail is shared between the levels because their drops add. A cell in a partition sees the drop of the partition's grid from its M6 pins plus the drop of the top's grid at those pins. The partition takes 0.5%, since its current enters through M6 straps over its whole area and reaches every row within a short path. The top takes 2.0%, since it carries the whole die's current from the bumps.

Each 256x128 macro is taken at 4 mW and each 64x256 macro at 5 mW, 96 mW and 10 mW in all. The block is estimated at 1.3 to 1.5 W/mm2, 175 to 200 mW over the die. Each rail has its own bump every 40 um, about 84 bumps a rail over the die, and the analysis models each bump as feed points along the M9 straps under it.

Design for test
---------------

The block has full scan with the kit's SDFH flops. The flops are swapped after the floorplan and the chains are stitched by location after a first global placement. Each bank has 4 chains on its own ``scan_in`` and ``scan_out`` pins, and the top has 8, one of which carries the ``ring_clk`` registers alone. With about 4,500 flops in a bank and 9,000 at the top, a bank chain is about 1,130 flops long and a ``clk`` chain of the top about 1,270 (estimates). No chain mixes clocks or ends on the first stage of a synchronizer. The reset synchronizers' two asynchronously cleared flops and the SRAMs are not scanned, while their two plain flops are. The scan ports are declared in the RTL, with outputs tied low until stitching.

``scan_en`` reaches every flop and every clock gate's test enable, about 27,000 loads, through a buffer tree built after stitching at each level. In ``shift`` both clocks run at 100 MHz, ``scan_en`` and ``test_mode`` are high, and the reset synchronizers are bypassed. The scan ports are timed at 40% in and 45% out of the shift period. Capture uses the functional paths, which ``func`` times.

Size
----

The estimates are 24,000 cells for each partition and 17,000 at the top, about 113,000 in all. The top holds about 9,000 flops, most of them in the ingress registers, the held buffer, the tracker and the coalescer's line addresses. DAT flits are written straight into their reserved buffer lines, and the top's FIFOs are clock-gated, to keep the top within its estimate.

The writeback and snoop queues of each bank each hold ``QUEUE_DEPTH`` entries, a ``tag_bank`` parameter planned at 8 with an accepted range of 4 to 12. A step of one entry adds 146 flops to a bank (64 bits of writeback entry and 82 of snoop entry) with their multiplexers. At 4 a sweep stalls sooner where dirty lines cluster. The depth is set after the first synthesis to the value that comes nearest the estimate.

Size at first synthesis
~~~~~~~~~~~~~~~~~~~~~~~

The first synthesis of ``tag_bank`` (run R01) gave 20,298, 21,981 and 24,442 cells at ``QUEUE_DEPTH`` 4, 8 and 12. The estimate of 24,000 cells for a partition is a placed figure, like the block's 113,000, and depth 8 places at 24,752 cells, the nearest. ``QUEUE_DEPTH`` stays at 8. The top synthesized to 42,320 cells with 11,481 flops, far above its estimate of 17,000 cells. Its largest parts are the coalescing buffer's line addresses and their compares, the range guard's compares and the line tracker, and every flop brings an inverter, because the scan flop has only an inverted output and the flow keeps the register polarity. With the registered ports of run R02 the block places at 151,638 cells.

Threshold voltage mix
~~~~~~~~~~~~~~~~~~~~~

SLVT cells may be at most 35% of the cells of each level. LVT and RVT cells are free. The ECO record gives the mix of each level after every round.

The 1.2 GHz revision
--------------------

The 1.2 GHz revision is an ECO of the signed-off 1.15 GHz database. The frozen RTL and scripts stay as they are, so the base database can be rebuilt, and the ECO is a script on that database. It may add, resize, swap or move at most 3% of the cells of the partition and 3% at the top. Macros, pins, outline, power grid and scan chains stay fixed. Its sign-off configurations use the same limits as the base, a ``clk`` period of 833.3 ps and a frozen table.

Planned and measured
--------------------

The figures below are from the routed levels of run R14 (layouts of commit 2621fd0, RTL of commit 67b85cb), from the sign-off command's whole runs on them (R14 for the partition, R15 for the top), from the ECO of runs R16 and R17 and its sign-off (R16 for the partition, R18 for the top), and from the project's own checks on the same layouts. The release run R19 rebuilt the same layouts from a clean clone and gave the same figures. Timing through the SRAMs, power and drop rest on the SRAMs' typical-only views and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 40 28 32

   * - figure
     - planned
     - measured
   * - partition cells, placed (without taps)
     - 24,000
     - 23,310 (synthesis 21,234), R14
   * - top cells, placed (without taps)
     - 17,000, corrected to about 62,500
     - 57,722 (synthesis 50,253), R14
   * - partition utilization
     - 53%
     - 52.0%, R14
   * - partition setup at 869.6 ps, routed
     - 34.5 ps more than at 833.3 ps
     - +10.5 ps (sign-off, R14)
   * - every stage at 833.3 ps, placed
     - met
     - partition -1.7 ps, top -10.3 ps (ideal clocks, R14)
   * - flat timing across the hierarchy at 869.6 ps
     - met
     - setup +28.3 ps (SS), hold +9.9 ps (FF), R14
   * - partition clock insertion, skew
     - about 200 ps, at most 30 ps
     - 184.7 ps, 15.9 ps, R14
   * - SRAM clock lead
     - 25 to 55 ps, about 40 ps
     - 38.0 to 48.9 ps, R14
   * - partition static drop
     - 0.5%
     - 0.29% (VSS), R14 (estimate)
   * - top setup at 869.6 ps, routed
     - met
     - +17.9 ps (sign-off, R15)
   * - hold at FF, routed
     - met with 8 ps uncertainty
     - partition +11.6 ps (R14), top +8.6 ps (R15)
   * - top static drop
     - 2.0%
     - VDD 1.72%, VSS 1.57%, R15 (estimate)
   * - power of the block
     - 175 to 200 mW
     - 234.9 mW on the bench's workload at TT, R15; partition 51.1 mW, R14 (estimates)
   * - 1.2 GHz revision, partition
     - 833.3 ps within 3% of cells
     - setup +6.3 ps, hold +6.5 ps, 129 cells resized (0.53%), sign-off R16
   * - 1.2 GHz revision, top
     - 833.3 ps within 3% of cells
     - setup +18.4 ps, hold +8.6 ps, 2 cells added and 48 resized (0.075%), sign-off R18; -18.6 ps on the base
   * - flat timing across the hierarchy at 833.3 ps
     - met
     - setup +5.8 ps (SS), hold +7.0 ps (FF), R17
   * - power of the block at 1.2 GHz
     - none
     - 240.3 mW on the bench's workload at TT, drop 1.76%, R18 (estimates)
