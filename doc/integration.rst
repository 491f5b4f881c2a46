Juliaca-CMO integration notes
=============================

Juliaca-CMO is delivered as one hard block, ``juliaca``, for each of the 64 home nodes of the mesh. It is 448.2 x 318.4 um in ASAP7 and contains four instances of the hardened partition ``tag_bank`` and 26 SRAMs. Two revisions are delivered. The base is signed off at 1.15 GHz, and the 1.2 GHz revision is a timing ECO of the base database with the same outline, pins, macros, power grid and scan chains. A chip floorplan made for one revision therefore takes the other unchanged, and only the timing views, the netlist, the parasitics and the GDS differ. Release 1.1 changes the logic of both revisions by a functional ECO (Release 1.1, below), with the same outline, pins, macros, power grid and scan chains again.

Hand-off views
--------------

``make handoff`` builds the views of both revisions from the routed databases: those of the base under ``build/`` (``make handoff-base`` alone) and those of the 1.2 GHz revision under ``build/eco/`` (``make eco`` alone), with the same names, the 1.2 GHz revision's timing models at 833.3 ps. Both revisions have the same abstracts: ``make eco`` compares each level's LEF with the base's byte for byte.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - view
     - content
     - file
   * - GDS
     - the routed block, merged with the partitions' and the standard cells' layouts (the SRAMs are black boxes)
     - ``build/juliaca/final/juliaca.gds``
   * - LEF
     - abstract of the block with its pins, obstructions and power pins
     - ``build/juliaca/views/juliaca.lef``
   * - Liberty
     - timing models of the block at the slow (0.63 V, 100 C), typical (0.7 V, 25 C) and fast (0.77 V, 0 C) corners, each written in a session of its own from the ``func`` constraints without a driving cell
     - ``build/juliaca/views/juliaca_ss.lib``, ``juliaca_tt.lib``, ``juliaca_ff.lib``
   * - netlist
     - routed Verilog netlist with the scan chains stitched
     - ``build/juliaca/final/juliaca.v``
   * - SPEF
     - extracted parasitics of the block's own nets; the kit gives one set of extraction rules, so one SPEF serves every corner
     - ``build/juliaca/final/juliaca.spef``
   * - SDC
     - constraints of the ``func`` and ``shift`` modes, chosen by the Tcl variable ``MODE``
     - ``constraints/juliaca.sdc``
   * - partition views
     - GDS, abstract, netlist and SPEF of ``tag_bank``, and its timing models at the slow (0.63 V, 100 C), typical (0.7 V, 25 C) and fast (0.77 V, 0 C) corners
     - ``build/tag_bank/final/``, ``build/tag_bank/views/``

The block's timing models leave out paths inside the partitions, which their own models stand for, and path exceptions given with ``-through`` or ``-to``. For the final check the chip times the block flat, from its netlist, the partitions' netlists and the SPEF of each level (each partition's read with ``-path``), as ``make flat-timing`` does. Hold inside a partition reads 4 to 6 ps worse flat than alone.

The SRAMs have typical timing views only, derated by 10% at sign-off. Timing through them in every corner's Liberty is an estimate of the same kind.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - clock
     - source
     - rate
   * - ``clk``
     - the mesh clock, locked to one eighth of the HBM3E pin rate
     - 1.15 GHz (base), 1.2 GHz (ECO revision), 100 MHz in ``shift``
   * - ``ring_clk``
     - the register ring's clock, asynchronous to ``clk``
     - 250 MHz, 100 MHz in ``shift``

Both clock pins are on the north edge, ``clk`` at its middle. The block's clock latency from ``clk`` to its registers is about 301 ps at the slow corner (run R14, 289.7 to 313.9 ps). The chip must balance the crosspoint's and the data banks' registers to it, since the port budgets below count from the mean clock arrival at the block's registers.

Resets and start-up
-------------------

``rst_n`` (mesh) and ``ring_rst_n`` (ring) are active low and may be asserted at any time. The block synchronizes both assertion and release, so a domain is in reset by the fourth edge of its clock after its reset falls and leaves it four edges after the reset rises. Each must be held low for at least 16 cycles of its own clock while that clock runs. The chip sequences a mesh reset as follows:

#. Assert ``rst_n`` of the block together with the reset of every requester that sends to the node and of the node's response side. A mesh reset clears the directory, so a requester that kept its cache contents across it would hold lines that the directory no longer lists, and it voids every protocol credit of the node, so a requester that kept a PCrdGrant or waited for one across it would resend without a reservation or wait for ever.
#. Keep the clock running for at least 16 cycles, then release ``rst_n``.
#. The block initializes its tag arrays for 256 cycles. It then raises ``txlinkactivereq`` and answers receive-side activation, as CHI link activation requires.
#. The crosspoint sends a flit on a link only while it holds a credit for it.

A ring reset alone leaves the mesh domain and its registers as they are, and a mesh reset alone leaves the ring forwarding. The interface specification (Reset behaviour at the ports) gives what each reset shows at the ports.

``strap_hn_id`` is this node's number, 0 to 63. It must be tied to a constant at the chip level, because the home-node hash, the snoop source id and the memory write addresses all use it and nothing in the block follows a change of it.

Test
----

The block has full scan on 24 chains, 4 in each partition and 8 at the top, one of which holds the ``ring_clk`` registers. The run record of the stitching lists each chain's pins, length and clock.

.. list-table::
   :header-rows: 1
   :widths: 20 10 70

   * - port
     - width
     - use
   * - ``scan_en``
     - 1
     - shift enable, also the test enable of every clock gate
   * - ``test_mode``
     - 1
     - bypasses the reset synchronizers, so that the tester drives both resets
   * - ``scan_in``
     - 24
     - chain inputs
   * - ``scan_out``
     - 24
     - chain outputs

In ``func`` both ``scan_en`` and ``test_mode`` are low. In ``shift`` both are high and both clocks run at 100 MHz. The reset synchronizers' asynchronously cleared flops and the SRAMs are not scanned.

Port budgets
------------

Every input goes straight to a register and every output comes from one. The budgets are the external delays that the chip may use, counted from the mean clock arrival at the block's registers. They hold in ``shift`` as well, at the shift period. The block's views assume a BUFx2 driver and a 5 fF load at every port.

.. list-table::
   :header-rows: 1
   :widths: 14 38 16 16 16

   * - edge
     - ports
     - budget
     - 1.15 GHz
     - 1.2 GHz
   * - west
     - ``rx*`` inputs and outputs
     - 40%
     - 347.8 ps
     - 333.3 ps
   * - east
     - ``tx*`` and ``tagres_*``
     - 45%
     - 391.3 ps
     - 375.0 ps
   * - north
     - ``ring_in_*``, ``ring_out_*`` against ``ring_clk``
     - 2.0 ns
     - 2.0 ns
     - 2.0 ns
   * - north
     - ``scan_*`` in ``shift``
     - 40% in, 45% out
     - 4.0 ns, 4.5 ns
     - 4.0 ns, 4.5 ns

West and east pins are on M4 and M6 along the block's 80 um top-level band at the north end of those edges, grouped by interface in flit bit order. North pins are on M5. The south edge has no pins. ``clk``, ``ring_clk``, the resets, ``strap_hn_id`` and the scan ports are on the north edge.

Power
-----

The block has one supply pair, VDD and VSS. Its power pins are the M9 straps of its top-level mesh, and each rail must have its own bump every 40 um over the whole block, fed onto the M9 straps under it. The block holds its static IR drop within 2.5% of the supply from those bumps (0.5% in a partition and 2.0% at the top). Drop above the bumps belongs to the chip's budget. The block routes signals up to M7 and its power mesh on M8 and M9, so chip wires do not cross it.

Expectations of the neighbours
------------------------------

The data banks of the home node must:

* apply the tag results for one way in the order in which they arrive, and hold a read behind an earlier write to that way,
* read a dirty victim named in a tag result before they write that result's fill,
* answer every VICTIM_READ on ``rxdat`` with CopyBackWrData whose TxnID is the tag result's line,
* discard the data of a WB_DROP, and accept every tag result in the cycle it is given, since ``tagres`` has no back-pressure.

The response side answers RETRY with RetryAck and ERROR with an error response, and sends PCrdGrant (PCrdType 0) for each CREDIT result and for nothing else, to one SrcID in the order of the tag results. It holds the answer to any result with ``wait`` set, grants and clean or invalidate completions alike, until the SNOOPS_DONE with the same DBID. Requesters that send to the node must differ in SrcID bits 3:0, and each may have at most 15 retried requests waiting for a credit from the node.

The memory controller must answer each burst with exactly one Comp on ``rxrsp`` carrying the burst's TxnID. It rebuilds ``A[11:6]`` of each line of a burst from the home-node hash, and accepts DAT flits in the cycle of the burst's REQ flit or later.

Requesters must send only lines that hash to this node. The formats and rules behind these items are in the interface specification (CHI links, Tag result, Snoops and data).

Release 1.1
-----------

Release 1.1 is a functional ECO of both routed revisions of 1.0, made in the top only: the partition is unchanged. ``make fix`` builds its views, with the same names, under ``build/fix/base/`` (1.15 GHz) and ``build/fix/eco/`` (1.2 GHz): ``final/juliaca.gds``, ``final/juliaca.v``, ``final/juliaca.spef`` and ``views/``, whose abstract equals 1.0's byte for byte. The partition views are 1.0's (``build/tag_bank/`` and ``build/eco/tag_bank/``).

Nothing changes at the pins: ports, pin shapes and order, outline, macros, power grid and scan chains are 1.0's, and the sign-off command's ``[frozen]`` comparison holds them to the 1.15 GHz base. A chip floorplan, power plan and scan stitching made for 1.0 take 1.1 unchanged. What changes:

* The order of tag results. A SNOOPS_DONE, CREDIT or victim read that has waited 16 cycles in the merge now leaves ahead of request results of every bank, and SNOOPS_DONE results leave in turn over the tracker entries instead of lowest entry first. Neighbours that follow the interface specification's Tag result section, which gives the orders that hold (a SNOOPS_DONE after its grant, a victim read after older results for its way), see no difference. A neighbour that relied on 1.0's own-bank order or on the lowest-entry order must not.
* The bounds. Every SNOOPS_DONE, CREDIT and victim read now leaves within a bound whatever the request traffic (Tag result), so a range no longer waits on a hot line's RETRYs (design review DR-36).
* The netlist, parasitics and timing views. 208 cells were added and 95 removed in each revision (``eco/juliaca_fix_base.txt``, ``eco/juliaca_fix_eco.txt``); the timing figures are in the README.
* Test. The logic behind the scan chains changed, so the chip's test patterns must be generated again from 1.1's netlist. Eight flops of the merge (``u_result_merge.entry_full[*]``) have no functional reader in 1.1. They stay in their chains, since the chains are fixed, and shift as before.

Known weaknesses
----------------

* The SRAMs have typical timing views only, so every figure that depends on them, timing, power and drop, is an estimate.
* The four-state reset simulation of the RTL holds the reset synchronizers' two plain stages at their reset value until two edges have passed under reset, since the simulator takes ``if (!rst_n)`` with an unknown reset as false. The synchronizers' own start from unknown is therefore exercised by the netlist runs only.
* Release 1.0 only: under continuous guard RETRYs that name its bank, a SNOOPS_DONE or victim read can wait in the merge without bound, and a range with it (run record R21). Release 1.1 removes it.
* The 1.2 GHz revision keeps less hold slack than the base: 6.5 ps in the partition alone and 7.0 ps flat at FF, beyond the 8 ps hold uncertainty (base 11.6 and 9.9 ps).
* The protocol models do not cover the round-robin order of credits, the limit of 15 owed credits, PCrdReturn or a mesh reset with credits outstanding. The testbench does.

