Juliaca-CMO interface
=====================

Juliaca-CMO is the tag pipeline of one home node. This document gives what is seen at its ports and registers, fully enough to verify the block from. Field positions are also held in the RTL package ``juliaca_pkg``, which the testbench may import. Bit numbers count from 0. All flits are little-endian vectors, with field ``F`` at bits ``F_LO + F_W - 1 : F_LO``.

Clocks and resets
-----------------

=============== ==== ===========================================================
port            dir  meaning
=============== ==== ===========================================================
``clk``         in   mesh clock, every port but the ring's is timed to it
``rst_n``       in   mesh reset, asserted low asynchronously, released by ``clk``
``ring_clk``    in   register ring clock, asynchronous to ``clk``
``ring_rst_n``  in   ring reset, asserted low asynchronously, released by ``ring_clk``
``strap_hn_id`` in   this node's number, 6 bits, static
``scan_en``     in   scan shift enable, 0 in functional mode
``test_mode``   in   1 in scan modes: reset synchronizers are bypassed
``scan_in``     in   24 scan chain inputs
``scan_out``    out  24 scan chain outputs, low until chains are stitched
=============== ==== ===========================================================

Each reset must be held low for at least 16 cycles of its own running clock. The mesh domain then runs its initialization (below). Each reset reaches the registers of its domain through a synchronizer of four flops, which times its assertion as well as its release, so that every register of the domain enters and leaves reset on the same clock edge. A domain therefore enters reset by the fourth rising edge of its clock after its reset port falls, and leaves it four edges after the port rises. From that edge until ``rst_n`` is released, every ``*_lcrdv``, ``*_flitv``, ``rxlinkactiveack``, ``txlinkactivereq`` and ``tagres_valid`` output is low, and the ring node answers accesses to this node with an error. A mesh reset clears the directory, every queue, the tracker, the coalescing buffer and every register of the mesh domain, including the range registers. It also voids every protocol credit of this node: owed credits, reservations and CREDIT results that have not left. Every requester that sends to this node, and the response side, must therefore be reset with the mesh, so that no PCrdGrant and no retried request waiting for one outlives a mesh reset. While the ring domain is in reset the ring node forwards nothing and drives ``ring_out_valid`` low. The mesh-domain registers keep their values through a ring reset, and the ring node's handshake address and data registers have no reset, so that an access that the mesh domain has already seen completes with the values it was started with.

Initialization
~~~~~~~~~~~~~~

After the mesh reset is released each bank writes the all-zero codeword, which decodes as an invalid way, into all 256 sets of its six SRAMs. This takes 256 cycles. No receive link grants a credit and ``rxlinkactiveack`` stays low until all four banks have finished. The register ``STATUS.init_done`` shows the end. The first request may be sent in the first cycle in which its link holds a credit.

CHI links
---------

The block has three receive links on the west edge (``rxreq``, ``rxrsp``, ``rxdat``) and three transmit links on the east edge (``txsnp``, ``txreq``, ``txdat``). A flit is sent in a cycle with ``*_flitv`` high, and only while the sender holds a credit for that link. A receiver returns one credit per cycle at most by ``*_lcrdv`` high for one cycle.

Link activation
~~~~~~~~~~~~~~~

The receive side has one pair, ``rxlinkactivereq`` (in) and ``rxlinkactiveack`` (out), for all three receive links. The transmit side has ``txlinkactivereq`` (out) and ``txlinkactiveack`` (in). The states are those of AMBA CHI:

========== ====== ====== =========================================================
state      req    ack    behaviour
========== ====== ====== =========================================================
STOP       0      0      no flit and no credit
ACTIVATE   1      0      receiver: waits for the end of initialization, then raises ack
RUN        1      1      credits are granted and flits flow
DEACTIVATE 0      1      the transmitter returns every credit it holds, then ack falls
========== ====== ====== =========================================================

Receive side. In RUN each receive link grants credits one per cycle, starting in the cycle after ack rises, until the transmitter holds the link's full count (REQ 8, RSP 4, DAT 4). Each flit consumed frees its buffer and its credit is granted again. When ``rxlinkactivereq`` falls, no further credit is granted after the next cycle. Because the input is registered first, one credit can still be granted in the cycle after the fall, and the transmitter returns it with the others. The transmitter returns its unused credits as credit-return flits (``*_flitv`` high with opcode 0, which are consumed and not otherwise acted on). When the block holds all its credits again on all three links, it lowers ``rxlinkactiveack``. The block never deactivates the receive side by itself. Deactivation leaves the protocol credits of retried requests as they are, and CREDIT tag results can still leave in DEACTIVATE and STOP.

Transmit side. After initialization the block raises ``txlinkactivereq``. When ``txlinkactiveack`` rises the block counts credits received on ``txsnp_lcrdv``, ``txreq_lcrdv`` and ``txdat_lcrdv`` (up to 15 each) and sends flits while it holds one. The block lowers ``txlinkactivereq`` only in a mesh reset, which also clears its credit counts. The block sends no credit-return flits.

Receive flits
~~~~~~~~~~~~~

REQ flit, 128 bits, ``rxreq_flit``:

============ === == =========================================================
field        lo  w  use
============ === == =========================================================
QoS          0   4  ignored
TgtID        4   7  ignored
SrcID        11  7  requester; bits 3:0 are its presence index
TxnID        18  12 echoed in the tag result
Opcode       30  7  see the request table
Size         37  3  ignored, a full line is assumed
Addr         40  48 physical address; bits 5:0 ignored
NS           88  1  ignored
AllowRetry   89  1  0 for a request sent with a protocol credit, which never gets RETRY (Retries and protocol credits)
Order        90  2  ignored
MemAttr      92  4  ignored
Count        96  3  used only in the block's own write requests
(reserved)   99  29 zero
============ === == =========================================================

A request whose address does not hash to this node (below) is still processed, under the bank, set and tag that its address gives. Requesters must send only lines of this node.

RSP flit, 64 bits, ``rxrsp_flit``: TgtID 4:10, SrcID 11:17, TxnID 18:29, Opcode 30:34, RespErr 35:36, Resp 37:39, FwdState 40:42, DBID 43:54, other bits ignored. The opcodes used are SnpResp (1), SnpRespFwded (9), CompAck (2) and Comp (4). Any other opcode but credit return (0) is dropped and counted in ``STATUS``.

DAT flit, 640 bits, ``rxdat_flit``: TgtID 4:10, SrcID 11:17, TxnID 18:29, HomeNID 30:36, Opcode 37:40, RespErr 41:42, Resp 43:45, DBID 46:57, DataID 58:59, Data 128:639 (the whole 64-byte line in one flit). The opcodes used are SnpRespData (1), SnpRespDataFwded (6) and CopyBackWrData (2). Any other opcode but credit return (0) is dropped and counted.

Transmit flits
~~~~~~~~~~~~~~

SNP flit, 96 bits, ``txsnp_flit``: TgtID 0:6, SrcID 7:13, TxnID 14:25, FwdNID 26:32, FwdTxnID 33:44, Opcode 45:49, Addr 50:91 (address bits 47:6), NS 92 (0), RetToSrc 93 (0), bits 94:95 zero. SrcID is ``{1'b1, strap_hn_id}``. TgtID is the holder's presence index, zero-extended. TxnID is ``{1'b0, tracker[4:0], line[5:0]}``, where tracker is the global tracker entry and line the coalescing-buffer line reserved for the snoop's data (zero when none). A snoop without a reserved line is a SnpMakeInvalid, which never returns data, so no data response carries such a TxnID. Data for a line that is not reserved is ignored. The block sends no forwarding snoop, so FwdNID and FwdTxnID are zero.

REQ flit, 128 bits, ``txreq_flit``: a memory write of one burst. Opcode WriteNoSnpFull (0x1D), SrcID ``{1'b1, strap_hn_id}``, TgtID 0, TxnID ``{6'b0, first line}``, Size 6 (64 bytes), Addr the first line's whole address (``A[47:12]`` of the first line, ``A[11:6]`` from the hash, ``A[5:0]`` zero), Count the number of lines minus one (0 to 3), every other field zero.

DAT flit, 640 bits, ``txdat_flit``: one per line of the burst, in address order, after the burst's REQ flit has been sent (the DAT flits may be sent in the same cycle or later). Opcode NonCopyBackWrData (3), SrcID ``{1'b1, strap_hn_id}``, TgtID 0, TxnID as in the burst's request, DataID the line's place in the burst (0 to 3), Data the line, every other field zero.

The memory answers each burst with one Comp (4) on ``rxrsp`` whose TxnID equals the burst's TxnID. Until then every line of the burst is outstanding.

Addresses
---------

A line address has 48 bits, of which 5:0 are zero. The home node of a line is ``hn = A[11:6] ^ A[17:12] ^ A[23:18] ^ A[29:24] ^ A[35:30] ^ A[41:36] ^ A[47:42]``, and the block owns the line when ``hn`` equals ``strap_hn_id``. The page ``A[47:12]`` holds exactly one line of each node, whose ``A[11:6]`` follows from the hash. The bank is ``A[13:12]``, the set ``A[21:14]`` and the tag ``A[47:22]``.

Directory
---------

Each bank has 256 sets of 12 ways: LLC ways 0 to 7 and snoop-filter (SF) ways 8 to 11. Way ``2k`` is bits 63:0 and way ``2k+1`` bits 127:64 of SRAM ``k`` of the bank, at the set's address. Each way is a 64-bit codeword of 57 payload bits:

============ ===== ==========================================================
field        bits  meaning
============ ===== ==========================================================
tag          25:0  ``A[47:22]``
state        27:26 LLC: I (0), SC (1, LLC data clean), SD (2, LLC data dirty). SF: I (0) or valid (1)
presence     43:28 requesters that may hold a copy, by SrcID bits 3:0
unique       44    the one requester in presence may hold the line unique and dirty
age          47:45 replacement age
(zero)       56:48
============ ===== ==========================================================

A way is in one of these classes:

- free: state I and presence zero (an SF way: state I).
- data (LLC only): state SC or SD. The LLC holds the line's data. Presence lists clean sharers and unique is 0.
- held: an LLC way with state I and presence not zero, or a valid SF way. The LLC holds no data. With unique 1, presence has one bit and that requester may hold the line dirty. With unique 0, every holder has a clean copy and memory is current.

A line is in at most one way of its set. A freed way is written as the all-zero codeword. An LLC way in state 3, which no rule writes, is taken as a clean data way. If two ways of a set ever hold the same tag, the lowest way number wins.

Error code
~~~~~~~~~~

The code is an extended Hamming code. Payload bit ``i`` is placed at the ``i``-th position, counting from 0, among positions 3, 5, 6, 7, 9, ... 63 of a 63-position Hamming word (positions that are not powers of two). Check bit ``c[k]`` (``k`` = 0 to 5) is the XOR of the payload bits whose position has bit ``k`` set. The codeword is ``{p, c[5:0], payload[56:0]}`` where ``p`` is the XOR of the other 63 bits. On a read the syndrome is the XOR of the stored and recomputed check bits, and ``q`` is the XOR of all 64 bits.

============== ====== =============================================================
syndrome       q      outcome
============== ====== =============================================================
0              0      no error
any            1      single error, corrected (syndrome 0: the bit ``p``; a syndrome equal to a power of two: that check bit; otherwise the payload bit at that position)
not 0          0      double error, uncorrectable
============== ====== =============================================================

The all-zero word is a codeword of a free way.

An uncorrectable way never hits and is never chosen for allocation. Whenever the bank rewrites the SRAM word that holds it, it writes the raw 64 bits back unchanged. A correctable error is corrected before the compare, and the corrected word is rewritten by the same operation, which then holds its bank for the rewrite cycle. This holds for every operation that reads the set, probes and operations that end in RETRY or ERROR included. While a set holds an uncorrectable way, every request that misses in that set, of any opcode, gets an ``ERROR`` tag result and changes nothing. A probe that misses in such a set does nothing.

The first uncorrectable way seen is recorded with its bank, set and way in ``ECC_STATUS``, which holds it until software writes 1 to its valid bit. When one decision sees several, the lowest way is recorded. Corrected errors are counted in ``ECC_CORRECTED``, one for each corrected way, errors in check bits and in ``p`` included.

Replacement
~~~~~~~~~~~

Allocation in the LLC chooses, among LLC ways that are not uncorrectable and do not have a victim read waiting in the bank's writeback queue, the lowest free way, or else the way with the highest age, the lowest way number on a tie. The chosen way gets age 0. Every other LLC way of the set that is not free, not uncorrectable and has an age below 7 gets its age incremented. Allocation in the SF follows the same rule over ways 8 to 11. Hits never change an age. If no way can be chosen, the request gets a ``RETRY`` tag result and nothing changes (a request with AllowRetry 0 is sent back to the guard instead). This includes a WriteBackFull from an SF way when no LLC way can be chosen and some LLC way that is not uncorrectable has a victim read waiting. When every LLC way of the set is uncorrectable, no way can ever be chosen for that WriteBackFull. It gets ``ERROR`` and its SF way is freed, so its data is lost, and later requests to the line miss in a set with an uncorrectable way and get ``ERROR`` as well. This is the one ERROR that changes the directory.

Requests
--------

Requests are decoded by opcode:

=============== ===== ===================================================
opcode          value class
=============== ===== ===================================================
ReadShared      0x01  allocating
ReadClean       0x02  allocating
PCrdReturn      0x05  returns a protocol credit (Retries and protocol credits)
ReadUnique      0x07  allocating
CleanShared     0x08  clean
CleanInvalid    0x09  clean
MakeInvalid     0x0A  clean
CleanUnique     0x0B  allocating
Evict           0x0D  non-allocating
WriteBackFull   0x1B  allocating
=============== ===== ===================================================

Opcode 0 is a link credit return (CHI links). An allocating request can take a new way, and the range guard holds it inside an active range. Every other value is a request with an unknown opcode.

Requester ``r`` is the request's SrcID bits 3:0. The lookup finds the way of the set whose tag equals the request's, that is data or held, and that is not uncorrectable. A way that holds ``r`` in its presence is said to have ``r``.

Each request gets one tag result. It may also write one snoop queue entry, reserve one coalescing-buffer line, and create one or two tracker entries. The tag result's ``DBID`` is the tracker entry that waits for the requester's CompAck, where there is one, or else the entry whose SNOOPS_DONE a result with ``wait`` set waits for.

ReadShared and ReadClean (allocating):

==================================== =========== ================================================= =====================================
lookup                               tag result  directory after                                   snoop and other effect
==================================== =========== ================================================= =====================================
data way                             DATA_LLC    presence ``|= r``                                 none
held, unique, holder is ``r``        DATA_MEM    presence ``{r}``, unique 0                        none
held, unique, holder ``h`` not ``r`` DATA_MEM    presence ``{h, r}``, unique 0                     SnpShared to ``h``, data line reserved, wait
held, not unique                     DATA_MEM    presence ``|= r``                                 none
miss                                 FILL_MEM    new LLC way: SC, presence ``{r}``                 LLC victim, below
==================================== =========== ================================================= =====================================

ReadUnique (allocating):

==================================== =========== ================================================= =====================================
lookup                               tag result  directory after                                   snoop and other effect
==================================== =========== ================================================= =====================================
data way                             DATA_LLC    same way held: state I, presence ``{r}``, unique  SnpMakeInvalid to the other holders, wait if there are any; pass-dirty set if the way was SD
held, unique, holder is ``r``        DATA_MEM    unchanged                                         none
held, unique, holder ``h`` not ``r`` DATA_MEM    presence ``{r}``, unique 1                        SnpUnique to ``h``, data line reserved, wait
held, not unique                     DATA_MEM    presence ``{r}``, unique 1                        SnpMakeInvalid to the other holders, wait if there are any
miss                                 DATA_MEM    new SF way: presence ``{r}``, unique 1            SF victim, below
==================================== =========== ================================================= =====================================

CleanUnique: as ReadUnique, with COMP in place of every data result, with two differences. A data way in state SD also has its own victim read, so that the LLC's dirty data is written to memory. A line held unique by another requester ``h`` gets SnpCleanInvalid to ``h`` with a data line reserved, in place of SnpUnique, and wait. A miss allocates an SF way as ReadUnique does. CleanUnique is an allocating request for the range guard, because its miss allocates an SF way.

Evict: if the way has ``r``, ``r`` is removed from presence and unique is cleared. A held way whose presence becomes zero is freed (LLC: presence 0, state I; SF: state I). The tag result is COMP in every case. If the way lacks ``r``, or on a miss, nothing changes.

WriteBackFull (allocating): if the way has ``r``, the line is written into the LLC in state SD, with presence less ``r`` and unique 0. An LLC way (data or held) takes the data in place. An SF way is freed, and an LLC way is allocated as on a read miss, with its victim handled below. The tag result is WB_WRITE with the LLC way. If the way lacks ``r``, or on a miss, the tag result is WB_DROP and nothing changes (the data banks discard the data).

CleanShared: a data way in SD has its own victim read and becomes SC. A held unique way whose holder is not ``r`` gets SnpCleanShared to its holder, with a data line reserved, and stays as it is. The tag result is COMP. Otherwise nothing changes.

CleanInvalid: a data way in SD has its own victim read. A data or held way is freed. Its holders other than ``r`` get SnpCleanInvalid (with a data line reserved when the way was held unique) or, when the way was a data way or held not unique, SnpMakeInvalid. The tag result is COMP.

MakeInvalid: a data or held way is freed without any victim read. Its holders other than ``r`` get SnpMakeInvalid. The tag result is COMP.

Any other opcode gets ERROR and changes nothing.

Victims
~~~~~~~

When an allocation takes a way that is not free:

================================ =====================================================================
victim way                       action
================================ =====================================================================
data, SC, presence zero          dropped
data, SD                         victim read in the request's own tag result, data line reserved
data with presence               SnpMakeInvalid to its holders (also a victim read if SD)
held, unique                     SnpUnique to its holder, data line reserved
held, not unique                 SnpMakeInvalid to its holders
================================ =====================================================================

A request's own victim read is given in its own tag result (``VICTIM`` = 1 with the line), and the data banks must read the victim's data before they write the fill. A back-invalidation snoop creates its own tracker entry on the victim's line, apart from the entry that waits for the request's CompAck. Victim snoops go to every holder of the victim way, the requester included. A snoop of the request's own line goes to the other holders, and one with no target creates no snoop queue entry. An entry that waits only for a CompAck expects no snoop response.

Outstanding lines
~~~~~~~~~~~~~~~~~

A line is outstanding from the decision that snoops it, reserves a buffer line for its data or grants it to a requester, until every snoop response, its memory write completion and its CompAck have arrived and any SNOOPS_DONE that it owes has left ``tagres``. Grants that wait for a CompAck are DATA_LLC, DATA_MEM and FILL_MEM, and COMP for CleanUnique.

Grants that wait for snoops
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A grant whose decision also snoops other holders of its own line has ``wait`` set in its tag result. So has the COMP of a CleanShared, CleanInvalid or MakeInvalid request whose decision snoops any holder of its line or reads its own dirty victim. The response side must not answer the requester until the block gives a SNOOPS_DONE tag result with the same DBID. The block gives it when every snoop of that tracker entry has been answered and, if a snoop returned data or the decision read its own dirty victim, when that data's memory write has completed. A result with ``wait`` clear may be answered at once. This keeps a unique grant behind the invalidation of every other copy, a read behind the memory write of a dirty holder's data, and the completion of a clean or invalidate request behind its snoops and its memory write. Such a COMP names its tracker entry in DBID with DBIDvalid 0, since no CompAck follows it. The block sends no forwarding snoop, so that a holder that has dropped its copy never leaves a requester without data.

The range guard holds a request whose line is outstanding, in an active range (allocating requests only), or equal to a held request's line. A held request re-enters at the decode stage, oldest first, once every range that held it is done and, if a line held it, after some tracker entry or buffer line has completed, or some held request has re-entered or left the buffer, since it was held. It is then compared again, with the ranges, the outstanding lines and the older held requests on its line only, so that two held requests on one line never hold each other. One held request re-enters at a time, the oldest of those that are ready, so a younger one may re-enter while an older one still waits. It keeps its place and age in the buffer while it is compared again, until it passes. A new request is compared with the line of every held request. The held buffer has 8 entries, and a new request that would be held gets a RETRY tag result at once when the buffer has no room for it beyond the entries owed to retried requests (Retries and protocol credits).

A request can pass the guard while an earlier operation in its bank, not yet decided, is about to make its line outstanding. The bank compares every request, in the cycle after its SRAM read starts, with the lines that its own decisions have made outstanding and that have not completed. The lines of an earlier decision include its victim's, from its back-invalidation entry and its victim read's buffer line, and the set interlock keeps a later operation on the same set from issuing until they are visible to the compare. A match gives a RETRY tag result and changes nothing, or sends a request with AllowRetry 0 back to the guard. An unknown opcode gets ERROR ahead of this compare. Probes are not compared, so that a sweep never stalls on them.

The bank's record of a line ends two cycles after the guard sees its tracker entry or buffer line complete, and a request reaches the bank's compare at least three cycles after its last compare at the guard. The bank therefore never matches a line whose completion the guard had seen. A request gets RETRY from this compare only when an operation of its own bank, request or probe, decided after the request's last guard compare and before its own decision, made its line outstanding. A request is compared at the guard in cycle 1 when it meets no contention, but it can wait in the ingress buffer behind other requests and held re-entries, and it is decided at the latest three cycles before its tag result. A line that is outstanding from the cycle in which the request is sent until its decision therefore always holds the request at the guard, and such a request gets RETRY only from the held buffer. A line that completes while the request waits at the ingress does not hold it. An older request to the same line can then pass the guard just ahead of it, and the grant of that older request, decided first in the same bank, gives it RETRY. The guard sees every tracker entry and buffer line of a decision whose tag result has left ``tagres`` before the cycle of its compare, so a request result that causes such a RETRY leaves ``tagres`` after the retried request was sent and before its RETRY. A probe that causes one shows only by its snoops and victim read, which can leave later.

The snoop issue unit sends a snoop only when no other tracker entry for the same line waits for a CompAck or has a snoop sent and not yet answered, because CHI does not order two snoops of one line to one requester. Snoops of one entry go out one flit per cycle, in presence order, lowest index first.

Retries and protocol credits
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A request with AllowRetry 1 can get RETRY from the guard, when the held buffer has no room for it, and from its bank, by the compare above or when no way can be chosen. The block counts, for each requester, the RETRY results that still wait for a protocol credit, and gives a CREDIT tag result for the requester when it has set aside a held-buffer entry for one of them. Every RETRY result is followed later by exactly one CREDIT result with the same SrcID, unless a mesh reset comes first or the requester exceeds its limit (below), and the n-th CREDIT of a requester follows its n-th RETRY. A request with AllowRetry 0 is never given RETRY from any cause.

The response side sends RetryAck for each RETRY result and PCrdGrant for each CREDIT result, both with PCrdType 0 and to the result's SrcID, and no PCrdGrant otherwise. To one SrcID it sends them in the order of their tag results. A requester that holds a PCrdGrant either resends one of its retried requests with AllowRetry 0 or returns the credit with PCrdReturn. The block reads no PCrdType, so every retry uses the one credit type 0. Requesters that send to this node must differ in SrcID bits 3:0, and one requester may have at most 15 retried requests waiting for a credit from this node. A RETRY of a requester whose owed count is already 15 is not counted, so that request gets no CREDIT, and it is counted as a requester protocol error.

The guard keeps these counts:

============= ==============================================================================================
count         meaning
============= ==============================================================================================
owed          for each SrcID bits 3:0, the RETRY results not yet answered by a CREDIT, 0 to 15. A RETRY counts from the second cycle after it is on ``tagres``
L             the sum of the owed counts
R             reservations: entries set aside whose request with AllowRetry 0 (or PCrdReturn) has not yet arrived, 0 to 8
H             busy held-buffer entries, kept and pending ones included (``STATUS`` 11:8)
room          8 - H - R, less 1 in the cycle after a request was held as a new entry without a reservation
============= ==============================================================================================

Credits. In each cycle in which L is above 0, room is above 0 and no CREDIT waits in the guard, the guard sets aside one entry (R + 1) for a requester whose owed count is not zero, lowers that count by one and queues a CREDIT for it. Requesters are taken round robin by SrcID bits 3:0, starting after the last one given a CREDIT. The CREDIT carries SrcID bits 6:4 of the last RETRY counted for its requester. The guard queues at most one CREDIT in two cycles, and the merge holds one CREDIT until it leaves. A CREDIT leaves ``tagres`` at least five cycles after the RETRY that it answers.

New requests. A new request with AllowRetry 1 that the guard would hold is held when room is above L, and otherwise gets RETRY at once, so that entries freed while retried requests wait go to them first. A request with AllowRetry 0 is held whatever the guard's compares give, in a kept entry. It takes a reservation when R is above 0, where R does not count a reservation that a request with AllowRetry 0 or a PCrdReturn took in the cycle before. Without a reservation it is held when room is above L and otherwise gets ERROR at once. Both are requester protocol errors, counted in ``STATUS``. A PCrdReturn ends one reservation. It takes no held entry and has no tag result, and its address, TxnID and AllowRetry are ignored. A PCrdReturn when R is 0 is a requester protocol error.

Kept entries. A kept entry re-enters as any held entry does. When its request passes the guard, the entry stays busy as pending until the request's tag result has left. A pending entry holds new requests and younger held requests on its line, so that the kept request gets the line first, and it does not stop other held requests from re-entering. Where the bank would give RETRY (an outstanding line, or no way that can be chosen), it sends the request back to the guard and no tag result leaves. The entry then waits again with its age kept, until a tracker entry or buffer line completes, unless one has completed since the request passed the guard, and then re-enters. A request with AllowRetry 0 therefore has exactly one tag result, which is never RETRY, and can be compared at the guard and decided any number of times before it. A pending entry is freed in the second cycle after its request's tag result is on ``tagres``.

Each cause of a bank RETRY clears: an outstanding line completes, and a way with a victim read waiting becomes free for allocation when its victim read leaves, after which its buffer line completes. A request sent back to the guard therefore always finds a completion after it passed. A WriteBackFull that can never find a way gets ERROR (Replacement).

Tag result
----------

``tagres_valid`` is high for one cycle with ``tagres_data`` (64 bits). There is no back-pressure. Request results leave in the order in which the requests were decided across banks, the older first when two are decided in one cycle. A request that is sent back to the guard takes its place in the decision order and holds the output for one cycle in which ``tagres_valid`` is low. At most 8 requests are between the decode stage and their tag result, and a request result is on ``tagres`` at most 10 cycles after it reaches the merge, which is two cycles after its decision.

The merge holds one SNOOPS_DONE, one CREDIT and one victim read at a time. They wait while request results are ready and, when none is, leave in that order of kinds. Once one of them has waited 16 cycles in the merge, it leaves ahead of request results of every bank. When more than one has waited 16 cycles, the SNOOPS_DONE leaves first, then the CREDIT, then the victim read. Whatever the request traffic, a SNOOPS_DONE is therefore on ``tagres`` at most 17 cycles after the first cycle in which the merge holds it, a CREDIT at most 18 and a victim read at most 19. The merge holds a result from the cycle after it takes it.

SNOOPS_DONE results are taken from the tracker in turn. The merge takes that of the first tracker entry after the entry taken last, counting up and from entry 31 round to entry 0, among the entries that were waiting in the cycle before it takes one, and after a mesh reset the search starts at entry 0. An entry that starts to wait in the cycle of a take is therefore passed over by that take. At most 31 other SNOOPS_DONE results leave ahead of a waiting one, each taken at most 18 cycles after the one before, so a SNOOPS_DONE is on ``tagres`` at most 576 cycles after the first cycle in which its entry waits for it. Counted at the ports, that is at most 580 cycles after the last snoop response of its entry arrives on ``rxrsp``, where that response carries no data and no memory write is awaited. Victim reads are taken from the banks in turn. After a victim read of bank ``b`` has left, the next one is taken from the first of banks ``b`` + 1, ``b`` + 2, ``b`` + 3 and ``b`` (modulo 4) whose writeback queue holds one, and after a mesh reset the turn starts at bank 0. Once a victim read heads its bank's queue, at most one victim read of each other bank leaves ahead of it. Its way stays out of allocation until it leaves, so this bound also limits how long a sweep that fills the queues of several banks can hold the ways of one bank.

A result that leaves ahead of request results keeps the orders that the data banks and the response side rely on. A SNOOPS_DONE's grant comes from its own bank and reaches the merge before any of its snoops is sent, which is more than 10 cycles before the SNOOPS_DONE can leave ahead of it, so a SNOOPS_DONE never leaves before the grant with its DBID. Its tracker entry completes only after it has left (Snoops and data), so no later result with the same DBID leaves ahead of it. A request result for a victim's way that was decided before the victim reaches the merge no later than the cycle after the victim read enters its bank's queue, and leaves before the victim read has waited 16 cycles, so a victim read never passes a result for its way that was decided before it.

Release 1.0 differs in two points. A victim read or SNOOPS_DONE that had waited 16 cycles left ahead of request results of other banks only, and the tracker offered the lowest waiting entry first. Under request results of one bank in every cycle, such as guard RETRYs of requests to one line in an active range, a SNOOPS_DONE or victim read of that bank could then wait without bound, and the range with it (run record R21).

========= ===== ===================================================================
field     bits  meaning
========= ===== ===================================================================
kind      3:0   below
SrcID     10:4  the request's
TxnID     22:11 the request's
bank      24:23
set       32:25
way       35:33 LLC way of any LLC hit or allocation (COMP with victim set included), else 0
unique    36    the grant is unique (ReadUnique, CleanUnique)
passdirty 37    the requester takes the dirty data from the LLC (ReadUnique of an SD way)
victim    38    the LLC way holds a dirty victim to be read first (FILL_MEM, WB_WRITE, COMP)
line      44:39 coalescing-buffer line for the victim's data, 0 unless victim or VICTIM_READ
DBID      49:45 tracker entry awaiting the CompAck or the SNOOPS_DONE, 0 unless DBIDvalid or wait
DBIDvalid 50    a CompAck is expected, with TxnID equal to DBID
tag       62:51 bits 11:0 of the line's tag
wait      63    the response side waits for SNOOPS_DONE with this DBID
========= ===== ===================================================================

=========== ===== ===================================================================
kind        value data banks and response side
=========== ===== ===================================================================
DATA_LLC    0     read the LLC way and send it to the requester
DATA_MEM    1     read memory and send it to the requester
FILL_MEM    2     read memory, send it and write it into the LLC way
(unused)    3     never on ``tagres``
COMP        4     completion without data
WB_WRITE    5     take the WriteBackFull data into the LLC way
WB_DROP     6     take and discard the WriteBackFull data
RETRY       7     send RetryAck (PCrdType 0) to the requester; nothing changed. A CREDIT follows
ERROR       8     answer with an error; nothing changed
VICTIM_READ 9     read the LLC way and send it on ``rxdat`` as CopyBackWrData with TxnID ``line``
SNOOPS_DONE 10    the snoops of the result with this DBID are answered and their data is in memory
CREDIT      11    send PCrdGrant (PCrdType 0) to SrcID
=========== ===== ===================================================================

RETRY and ERROR carry kind, SrcID, TxnID, bank, set and tag, and zero in every other field. For VICTIM_READ, SrcID and TxnID are zero, victim is 0 and tag holds the victim's tag. For SNOOPS_DONE every field but kind, bank, DBID and DBIDvalid is zero, and DBIDvalid is 1 without a second CompAck being expected. For CREDIT every field but kind and SrcID is zero. A VICTIM_READ leaves the writeback queue only when it is put on ``tagres``, so no later result can allocate its way ahead of it. The data banks apply tag results for one way in the order given.

Fixed latency: a request that meets no contention has its tag result on ``tagres_*`` in cycle 8, counting the cycle in which ``rxreq_flitv`` is high as cycle 0. A request meets contention when it has AllowRetry 0 (it is always held), when its bank is rewriting, interlocked, short of queue entries, tracker entries or buffer lines, when the guard holds it, when a held request re-enters, when two request results reach the merge in one cycle, or when a victim read, SNOOPS_DONE or CREDIT that has waited 16 cycles leaves ahead of it.

Snoops and data
---------------

A snoop queue entry sends one SNP flit to each target. Each target answers on ``rxrsp`` (SnpResp, SnpRespFwded) or on ``rxdat`` (SnpRespData, SnpRespDataFwded) with the SNP flit's TxnID. A data response is written into the reserved line and later written to memory. The tracker entry completes when all its targets have answered and, if it waits for one, the CompAck has arrived. An entry that owes a SNOOPS_DONE completes no earlier than the cycle after that SNOOPS_DONE is on ``tagres``, because its bank can give the DBID to a new result once it has completed. A line reserved for a snoop that is answered without data is released.

A victim read's data arrives on ``rxdat`` as CopyBackWrData with TxnID equal to its line, from the data banks.

Coalescing buffer
~~~~~~~~~~~~~~~~~

The buffer has 64 lines, 16 for each bank (line ``16b + i``). A line with data waits in arrival order. A burst is the oldest waiting line followed by the next lines in arrival order for as long as each continues ``A[47:12]`` by one, up to four lines. A burst is sent when at least four lines, of any addresses, wait in the buffer, or when its first line has waited 16 cycles. Its lines are released when the memory's Comp arrives. A line is not sent while another line of the same address has been sent and waits for its Comp, and lines of one address leave in arrival order, because the memory does not order two writes of one address.

Range operations
----------------

A range operation is started by writing a range's ``CMD`` register with one of CleanShared (1), CleanInvalid (2) or MakeInvalid (3) and the start bit, after writing its base and limit. Base and limit are line addresses (``A[47:6]``), inclusive. The range covers every line of this node whose address lies between them. A start while the range is active is ignored, and so are writes to the base and limit of an active range. A start with operation 0 is ignored: the range does not become active, and RANGE_STATUS and PROGRESS keep their values. A base above the limit gives one group of empty probes.

The range becomes active in the guard in the cycle after the write. Its first probe is sent only after every request that passed the guard before that cycle has been decided. The splitter then walks the pages from ``base[47:12]`` to ``limit[47:12]`` in groups of four pages aligned to four (one page to each bank), and sends one group each cycle in which all four bank ports can take a probe. A page outside the range, or whose line lies outside it, gives an empty probe, which reads nothing and only counts. The last group's probes are marked last. With several ranges active, the splitter takes groups from them in turn.

A probe has the range's operation and acts on its line as the single-line request of that operation from no requester (no holder is spared), except that a victim read goes into the bank's writeback queue and leaves later as a VICTIM_READ tag result. A probe has no tag result of its own. A bank holds a way that has a victim read waiting in its queue out of allocation. A probe is not held on an outstanding line. It updates the directory when it is decided, and its snoop of a requester whose grant waits for a CompAck is sent only after that CompAck, by the snoop issue rule above, so the requester is snooped only once it holds the line.

Let L be the cycle in which the last of the four banks decides its last probe of the range. A tracker entry or buffer line is marked for the range when it was taken by an operation decided in cycle L + 1 or earlier and is still outstanding in cycle L + 4. Entries and lines taken by operations decided in cycle L + 2 or later are not marked. The range is done two cycles after the cycle in which its last marked entry or line completes, and no earlier than cycle L + 5. Every probe of the range, and every request that passed the guard before the range became active, is decided by cycle L, so every line that they made outstanding is written to memory before the range is done. (Release 1.0's text marked the entries outstanding in cycle L. The RTL has always kept the rule given here, which marks a few more and so is never early.) ``PROGRESS`` counts the probes decided, empty ones included.

Probe and request pairs. Allocating requests in an active range are held by the guard, so they never meet a probe of that range. A probe and a non-allocating request on one line are applied in the order in which the bank issues them, which the ports do not show. Either order is allowed, and the outcome is that of the two single-line operations applied in that order.

Throughput: a sweep in which every probe misses sends four probes per cycle, so that a long sweep gives at least 3,900 probes per 1,000 cycles from its first probe to its last.

Bank pipeline
-------------

A bank issues at most one operation each cycle, from the head of its input queue. An empty probe takes no tracker entry or line and is not held by the interlock, but keeps its place in the queue. It does not issue an operation on the set of an operation that it issued in either of the two cycles before, nor in the cycle in which it writes a rewrite. A hit that changes or frees a way, an allocation, the ERROR of a WriteBackFull that frees its SF way, and any operation that corrects an error rewrite the changed words one cycle after the decision. The bank issues an operation only when its writeback and snoop queues have more free entries than it has operations in flight, when it has two free tracker entries and a free buffer line, and after initialization.

Register ring
-------------

The ring carries 48-bit packets, one per cycle of ``ring_clk`` with ``ring_in_valid`` high. Each packet is forwarded to ``ring_out`` two cycles later (input and output registers) unless it is a request to this node.

========= ===== =======================================================
field     bits  meaning
========= ===== =======================================================
node      47:42 target node of a request; the answering node of a response
write     41    1 for a write
response  40    1 for a response
error     39    in a response: the access failed
address   38:32 register address
data      31:0  write data, or read data in a response
========= ===== =======================================================

A request to this node (node equal to ``strap_hn_id`` and response 0) is consumed. The ring node passes it to the mesh domain by a four-phase handshake and, when that ends, sends a response with this node's number, response 1, the request's write bit and address, and the read data (or the write data echoed). While the mesh domain is in reset, or while an earlier access to this node has not ended, the response has error set. An address that is not in the map answers with error set and changes nothing. The ring master sends a second request to a node only after the first one's response.

After a mesh reset the mesh side accepts no handshake request until it has seen the request low. After answering with an error, and after its own reset, the ring node opens no handshake until it sees the acknowledge low and the mesh domain out of reset, which takes two to three ring cycles through the synchronizers. A request in that window is answered with an error, and the ring master repeats it. Writes to read-only registers are ignored without an error. An error response echoes the request's data field.

Registers
~~~~~~~~~

Every register is 32 bits, in the mesh domain, reset by ``rst_n``. Bits that the table does not name read 0, and writes to them are ignored.

======= ================ ==== ============================================================
address name             type fields
======= ================ ==== ============================================================
0x00    ID               RO   31:16 0x4A43, 5:0 ``strap_hn_id``
0x01    STATUS           RO   0 init_done, 1 receive side in RUN, 2 transmit side in RUN, 11:8 held buffer occupancy, 23:16 dropped flits (saturating), 31:24 requester protocol errors (saturating)
0x02    ECC_STATUS       RW1C 0 valid (write 1 to clear), 2:1 bank, 10:3 set, 14:11 way
0x03    ECC_CORRECTED    RO   corrected errors, saturating
0x04    ERR_INJECT       RW   0 arm, 2:1 bank, 6:3 way, 12:7 first bit, 18:13 second bit, 19 double. The arm bit clears when the injection is applied
0x05    CREDITS          RO   3:0 reservations R, 15:8 owed credits L
0x10+8n BASE_LO (n 0-3)  RW   base ``A[37:6]``
0x11+8n BASE_HI          RW   9:0 base ``A[47:38]``
0x12+8n LIMIT_LO         RW   limit ``A[37:6]``
0x13+8n LIMIT_HI         RW   9:0 limit ``A[47:38]``
0x14+8n CMD              RW   1:0 operation, 31 start (reads 0; ignored with operation 0)
0x15+8n RANGE_STATUS     RO   0 active, 1 done (cleared by the next start)
0x16+8n PROGRESS         RO   probes decided since the last start
======= ================ ==== ============================================================

Error injection: while ``ERR_INJECT.arm`` is set, the next rewrite by the named bank of the SRAM word that holds the named way (0 to 11) writes that way's codeword with the first bit inverted, and with the second bit as well when double is set. The initialization sweep does not count as a rewrite. Bit numbers are codeword positions (63 is ``p``, 62:57 the check bits, 56:0 the payload). A double injection with two equal bit numbers changes nothing. The arm bit then clears, and the bank applies one injection for each arming.

Reset behaviour at the ports
----------------------------

================================= ===============================================================
event                             what is seen
================================= ===============================================================
``rst_n`` low                     by the fourth clock edge: all mesh outputs low; both link sides in STOP; ring accesses to this node answered with error
``rst_n`` released                four clock edges later, initialization for 256 cycles, then ``txlinkactivereq`` rises and the receive side answers activation
``ring_rst_n`` low                by the fourth ring clock edge: ``ring_out_valid`` low, packets dropped; mesh registers unchanged
``ring_rst_n`` released           the reset synchronizer releases the ring node four ring cycles later; packets in those four cycles are dropped, and forwarding resumes from the next packet
================================= ===============================================================
