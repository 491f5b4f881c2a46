Juliaca-CMO design review
=========================

Before any design work the plan was reviewed by reviewers who had no part in it and were given only the requirements and the plan. They worked concrete cases through it step by step, recomputed its budgets, and reported only faults that they could show with a failing case. The plan was then fixed, and the fix column gives each finding's resolution as it now stands in the specification. Model checks name the message model or the pipeline model. Flow checks name the report of the run that shows them. Later work that changes the architecture is reviewed in the same way.

.. list-table::
   :header-rows: 1
   :widths: 6 8 32 30 24

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR-1
     - serious
     - Requester A holds X dirty and sends WriteBackFull X while a CleanInvalid probe (or a snoop-filter back-invalidation) snoops X. A gives up its data to the snoop and drops to I. The WriteBackFull then finds A's presence bit clear, was accepted with its data kept, and allocated X as SD holding stale CopyBackWrData.
     - Only an invalidating snoop clears a presence bit. A WriteBackFull or Evict whose presence bit is clear completes without allocation or state change, and its WB_DROP tag result tells the data banks to discard the data.
     - Message model. Bench run ``test=dr_data`` (a held WriteBackFull against a range snoop and against a snoop-filter back-invalidation).
   * - DR-2
     - serious
     - A ReadShared outside a CleanInvalid range evicts a dirty line X inside it before the sweep reaches X's set. The probe of X then misses and the range reports done while X's data is still in the coalescing buffer.
     - When the last probe of a range is decided, every tracker entry, bank queue entry and buffer line then outstanding is marked for the range, and the range is done only when all marked entries have completed.
     - Message model. Bench run ``test=dr_data``, with the victim's Comp withheld and memory read when the range is done.
   * - DR-3
     - serious
     - A probe invalidates dirty X in way 3 and queues its victim read. A later request allocates way 3, its fill reaches the data bank first, and the late victim read writes the new line's data to X's address.
     - A way with a victim read waiting in its bank's writeback queue is not chosen for allocation. A request's own dirty victim is read in its own tag result, ahead of the fill. The data banks apply tag results for one way in the order given.
     - Pipeline model. Bench run ``test=dr_data`` (two rounds of a dirty sweep with allocations to the same sets, memory checked).
   * - DR-4
     - serious
     - The snoop-filter way of X is evicted and a back-invalidation queued. A ReadShared X from B misses and is sent to memory, which still holds the old X. In the same way a snoop can reach a new owner before its CompAck.
     - The line tracker (32 entries) and the coalescing buffer's reserved lines list every outstanding line. The guard holds a request on an outstanding line until it completes, and the bank retries a request that matches a line its own recent decisions made outstanding.
     - Message and pipeline models. Bench run ``test=dr_order`` for each kind of outstanding line, with a snoop held behind a CompAck.
   * - DR-5
     - serious
     - The hash gives a node one line in each 4 KB page, so bursts of adjacent lines never form.
     - A burst is up to four lines with consecutive ``A[47:12]``, one from each bank. The write request carries the first line's address and the line count.
     - Bench run ``test=dr_data`` (16 dirty pages give four bursts of four lines).
   * - DR-6
     - serious
     - After power-on the tag SRAMs hold random words, so the first lookups find false hits and send random snoops and writebacks. The node number was a register cleared by reset and written later over the ring.
     - After every mesh reset each bank writes the invalid codeword into all 256 sets (256 cycles) before any credit is granted. The node number is the static port ``strap_hn_id``.
     - Four-state reset simulation (``make reset-sim``). Bench run ``test=mesh_reset`` with a request in the first cycle in which a credit is held. Gate-level simulation from random and all-ones starts is the sign-off command's gatesim check, not yet run.
   * - DR-7
     - serious
     - The two sides of a link leave reset a cycle apart and a credit is lost. A mesh reset of the block alone leaves the crosspoint holding old credits, so an ingress buffer overflows and snoop credits are never returned.
     - CHI link activation on the receive and transmit sides. Credits are granted only in the run state and all are returned at deactivation.
     - Bench run ``test=mesh_reset`` (mesh reset in mid-traffic, credits counted on every link, deactivation with every credit returned).
   * - DR-8
     - serious
     - A double error in the snoop-filter way of a uniquely held X counts as a miss, so X is granted to a second owner. A rewrite of the other way in the same word re-encodes the bad way and hides the error.
     - An uncorrectable way is written back raw and never re-encoded. It never hits and is never a victim, and every request that misses in its set gets an ERROR tag result.
     - Bench run ``test=ecc`` (double error in a snoop-filter way by injection, kept lost after a neighbour's rewrite).
   * - DR-9
     - serious
     - Stage 6 held syndrome decode, correction, 26-bit compares, the 12-way select, the next state and the queue writes, about 825 ps of logic plus 90 to 150 ps of wire. All 768 bits went north and back.
     - Syndromes and a classed tag mismatch are registered at edge 5 beside the SRAM pins. Queue entries are written at edge 7. The corrected words stay in the channels and only the decision travels north.
     - Placed timing of ``tag_bank`` at the slow corner, runs R01 and R02.
   * - DR-10
     - serious
     - In a 62 um band the 933 east outputs pass the coalescer SRAMs (46.8 um tall, blocking M1 to M4) on about 1,090 usable tracks.
     - The band is 80 um tall and keeps at least 30 um beside the SRAMs, about 1,650 usable tracks.
     - Global route of the top without overflow beside the coalescer's SRAMs (runs R03 and R06), and the sign-off routing check of the top (run R08).
   * - DR-11
     - serious
     - At 1.3 to 1.5 W/mm2, bumps shared between the rails on a 40 um grid give 2.7 to 3.3% of static drop, above a 1.5% share at the top.
     - The drop is shared as 0.5% in a partition and 2.0% at the top. Each rail has its own bump every 40 um, fed along the M9 straps under it.
     - Sign-off static IR drop at both levels, fed at the plan's bumps at the top: partition 0.26% (run R09); top VDD 2.24% and VSS 1.87% (run R08), over its share and listed as open, and 1.71% and 1.57% with the wider M8 and M9 of run R10.
   * - DR-12
     - minor
     - Nine allocating requests in a range during a 65,536-cycle sweep fill the held buffer, and every later request stalls behind them.
     - A request that the guard would hold while the held buffer is full gets a RETRY tag result at once.
     - Bench run ``test=dr_order`` (a full held buffer gives RETRY).
   * - DR-13
     - minor
     - A mesh reset in the middle of a ring access can leave a one-cycle request that is applied after an error was already returned.
     - After its reset the mesh side waits for the request to be low. After an error the ring node waits for the acknowledge to be low before a new handshake.
     - Bench runs ``test=mesh_reset`` (a ring write cut by a mesh reset at four offsets) and ``test=ring_reset``, each with an access in the first cycle after the reset.
   * - DR-14
     - minor
     - Outputs with a synchronous reset are random while the reset is low before the clock runs.
     - Each reset is held for at least 16 cycles of its running clock.
     - Four-state reset simulation (``make reset-sim``).
   * - DR-15
     - minor
     - The 680 ps stage budget was the 1.15 GHz figure and left out the variation of the clock paths.
     - 646 ps inside a bank and 634 ps across its boundary at 1.2 GHz, derived in the plan (Stage budgets).
     - Placed timing at 833.3 ps reported beside the 869.6 ps run, runs R01 and R02.
   * - DR-16
     - minor
     - Partitions of 96 x 224 um come out at 56 to 60% utilization.
     - Partitions of 102 x 226 um on a die of 434 x 310 um. The first placement (run R01) still came to 56.3%, so the partition was widened again to 105.6 x 234.36 um on a die of 448.2 x 318.4 um.
     - Floorplan check of the placed partition: 52.6% in run R02.
   * - DR-17
     - minor
     - The top's storage, about 9,300 flops, does not fit its estimate of 17,000 cells.
     - DAT flits are written straight into their reserved buffer lines, the top's FIFOs are clock-gated, and the estimate is checked at the first synthesis.
     - Cell count of the first synthesis, run R01. The top came to 42,320 cells with 11,481 flops, so the estimate is still not met. The fix did not cover the compares of the guard and the coalescer, nor the inverter that comes with each flop.

Second review
-------------

The plan was reviewed a second time, with the specification and the RTL as they then stood. Each case was turned into a directed bench test or an own check and run on the design. The status column says whether the design already handled the case, was fixed at its cause, or still fails.

.. list-table::
   :header-rows: 1
   :widths: 6 10 30 30 24

   * - id
     - status
     - failing case
     - resolution
     - covered by
   * - DR-18
     - already handled
     - Request P misses in set S and will evict the dirty line V. A ReadShared of V that arrives one to five cycles later passes the guard, because V becomes outstanding only when P is decided, and might be sent to memory while V's data is still in the coalescing buffer.
     - The bank compares each request, after the set interlock, with the lines that its own decisions made outstanding, among them the victim's back-invalidation entry and victim-read line, and gives a match RETRY. The specification now says that the victim's lines are part of that compare.
     - Bench run ``test=hazards``: reads and ReadUniques of a dirty LLC victim and of a held-unique snoop-filter victim one to five cycles after the evicting request, and behind a backed-up bank port.
   * - DR-19
     - fixed
     - The response side sees only tag results. A grant that snoops other holders already waited for SNOOPS_DONE, but a CleanShared, CleanInvalid or MakeInvalid request got its COMP at once, while its snoops and the memory write of dirty data were still under way. A CleanUnique that waited for snoops did not wait for the memory write of its own victim read.
     - The COMP of a clean or invalidate request whose decision snoops a holder or reads its own dirty victim sets wait and names its tracker entry in DBID (DBIDvalid 0). Every waiting result's entry takes its own victim read's line, so that SNOOPS_DONE follows the snoops and the memory Comp.
     - Bench run ``test=hazards`` (SNOOPS_DONE never ahead of a snoop answer or of the memory Comp of the data, one for every waiting result); the partition's and the tracker's unit benches.
   * - DR-20
     - already handled
     - A CleanInvalid range probe hits a line just granted to R0 and snoops R0 before R0 has its data, so R0 answers Invalid, then takes the line while the directory shows no holder.
     - The probe updates the directory when it is decided, and the snoop issue unit sends no snoop of a line while another tracker entry of that line waits for a CompAck, so R0 is snooped only after its CompAck, when it holds the line. The specification now states this for probes.
     - Bench run ``test=hazards``: R0's CompAck held back while a range sweeps its line; no snoop reaches R0 before the CompAck, and the range completes with no holder left.
   * - DR-21
     - fixed
     - A CleanUnique from a sharer whose line a CleanInvalid probe has just taken away passes the guard after the snoop, misses, and allocates a snoop-filter way with the requester as unique holder behind the sweep of an active range.
     - CleanUnique is an allocating request for the range guard, so an active range that covers its line holds it.
     - Bench run ``test=hazards`` (a CleanUnique inside an active range is held until the range is done; a later ReadUnique from another requester snoops the owner).
   * - DR-22
     - fixed
     - A request that got RETRY because the held buffer was full is sent again with AllowRetry 0 after the response side's PCrdGrant. With the range still active and the buffer still full it gets a second RETRY, which CHI forbids. The block ignores AllowRetry and tells the response side nothing about free entries.
     - The guard counts the RETRY results owed a credit for each requester and gives a CREDIT tag result when it has set aside a held entry for one. A request with AllowRetry 0 is always held in a kept entry, and where its bank would retry it, the bank sends it back to the guard. Its review follows as DR-24 to DR-34.
     - Bench run ``test=retry_credit`` (also ``make retry-credit``), now one of the sign-off bench's runs at both levels, which passes on the fixed design. The bench answers every RETRY with RetryAck and every CREDIT with PCrdGrant, and fails on any RETRY to a request with AllowRetry 0.
   * - DR-23
     - fixed
     - A reset port falling just before a clock edge reached the domain's synchronous resets through the synchronizer's cleared flop without a clock, so one edge could reset some registers and not others (a ring handshake request set while its address was cleared, or a flit sent half reset).
     - Two plain flops follow the cleared pair in each ``reset_sync``, so the domain enters reset on one clock edge, and the test_mode bypass is built from kit cells so that the port cannot reach the reset tree in the functional mode.
     - ``make check-resets`` (fails on the layouts of run R03, passes on the new ones); the sign-off crossings check (on the old top it listed 5,649 registers reached from ``rst_n``); bench runs ``test=mesh_reset`` and ``test=ring_reset`` with resets at sub-cycle offsets during a ring write. Zero-delay simulation cannot show the race itself.

Review of the retry credits
---------------------------

The fix of DR-22 was reviewed before it was built, from its design text and the RTL it changes, and the design was revised for every finding. The covering bench runs were then written from the specification, and they pass on the fixed design in the sign-off bench of both levels (``test=retry_credit`` and ``test=retry_rounds +then=retry_bank``).

.. list-table::
   :header-rows: 1
   :widths: 6 8 32 30 24

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR-24
     - serious
     - The first design kept the retried SrcIDs in a 16-entry list and stopped taking new requests from the REQ ingress while it held more than 7. With no held request and R = 8, the resends that would release the reservations wait behind retried requests in the stopped ingress, so no CREDIT and no credit return ever follows.
     - No ingress back-pressure. Owed credits are counted for each SrcID bits 3:0 (at most 15 for one requester), and CREDITs are given round robin over the requesters that are owed one.
     - Bench run ``test=retry_rounds`` (the held buffer full over several rounds of reservation, eight readers and one long range).
   * - DR-25
     - serious
     - A requester returns a credit with PCrdReturn. Taken as a request with AllowRetry 0, it fills a held entry, reaches a bank and gets an ERROR result that has no transaction to answer. Filtered out before the guard, it leaks a reservation each time.
     - PCrdReturn (0x05) is decoded ahead of the guard. It takes no stamp, no entry and no tag result, and ends one reservation, or counts as a requester protocol error when there is none.
     - Bench run ``test=retry_credit`` with a returned credit, and the ``CREDITS`` register read after it.
   * - DR-26
     - serious
     - Two requests with AllowRetry 0 in consecutive cycles both see the one reservation that the first takes, and nine requests are written into eight entries. A request with AllowRetry 0 and no reservation could also pass straight to its bank and be bounced with no entry watching it, or be given RETRY.
     - The reservation is tested at the candidate stage against R less one taken in the decode register. A request with AllowRetry 0 always goes into a kept entry, without a reservation only when room is above L, and otherwise gets ERROR. The bank sees ``req_noretry`` only for the re-entry of a kept entry. It is never given RETRY.
     - Bench run ``test=retry_credit`` with a resend that holds no credit, and ``STATUS`` bits 31:24 read after it.
   * - DR-27
     - serious
     - A CREDIT leaves in the four edges before a mesh reset takes effect, or a requester keeps a PCrdGrant across the reset. Its resend then finds no reservation, and requesters that wait for a credit never get one.
     - The specification requires every requester that sends to this node, and the response side, to be reset with the mesh, and voids every credit, reservation and owed credit at a mesh reset. Deactivation of the links keeps them. A resend without a reservation is never given RETRY (DR-26).
     - Bench run ``test=mesh_reset``, with a reservation and an owed credit outstanding across the reset and the ``CREDITS`` register read before and after it.
   * - DR-28
     - minor
     - A kept request passes the guard and is bounced by its bank. A request on the same line that arrives while the kept one waits for its decision passes, takes the line, and bounces the kept one again, as often as the timing repeats.
     - A pending kept entry holds new requests and younger held re-entries on its line like any busy entry, so the kept request gets the line first.
     - Bench run ``test=retry_bank`` (a bank RETRY source met by a resent request).
   * - DR-29
     - minor
     - The design explained the bank RETRYs that the bench's check had to excuse by a lag between the tracker and the bank's record of a line. The bank's record ends two cycles after the guard sees a completion and a request reaches the bank's compare at least three cycles after the guard's, so the lag cannot cause them.
     - A copy of the bench with the check widened to every line outstanding when the request was sent flagged 53 bank RETRYs in 15 runs. In each the request had waited at the ingress while that line completed, and the bank's match was on an entry recorded after the request's guard compare (DR-18). In the case read cycle by cycle, an Evict waited ten cycles behind a ReadShared to its line, which passed the guard just ahead of it and was granted first in the same bank. The specification now states this case and the two cycle counts. No delayed copy of the completions was added.
     - The bench's RETRY check, restored to a line outstanding from the request's send until its decision, three cycles before its tag result, in every bench run.
   * - DR-30
     - serious
     - All eight LLC ways of a set are uncorrectable and a requester writes back a line that it holds in an SF way. The new rule would give ERROR and leave the SF way naming a holder that has dropped the line, so a later read is answered from stale memory with no error.
     - Only this case can never find a way. It gets ERROR and frees the SF way, so later requests to the line miss in a set with an uncorrectable way and get ERROR. With a victim read waiting on a usable way the result stays RETRY, or a bounce for a kept request.
     - Bench run ``test=retry_rounds +then=retry_bank``, which makes all eight LLC ways of a set uncorrectable and writes back a line held in an SF way, and then reads it.
   * - DR-31
     - minor
     - CREDIT in the merge was to follow SNOOPS_DONE, whose force waits for its bank to have no request result pending. A CREDIT has no bank, and the order of several forced results and the time of the reservation were not given, so a credit could wait without bound or be given twice.
     - The merge holds one CREDIT, taken from the guard when its register is empty, and forces it after 16 cycles with no bank condition. Forced results leave as SNOOPS_DONE, then CREDIT, then victim read. The reservation is counted when the guard queues the CREDIT.
     - Bench runs ``test=retry_rounds`` and ``test=retry_credit``; the merge's unit bench has no CREDIT case yet.
   * - DR-32
     - minor
     - The kept and pending states of a held entry, their events and their effect on other entries were not defined, and neither was the retire report of a bounce.
     - The plan gives the four states (free, waiting, out, pending) with every transition and its held event. The merge reports each retired stamp with a bounce flag.
     - Bench run ``test=retry_bank``.
   * - DR-33
     - minor
     - The response side could send a PCrdGrant to a requester ahead of an earlier RetryAck to it, since only the order on ``tagres`` was given.
     - The response side sends RetryAck and PCrdGrant to one SrcID in the order of their tag results.
     - Specification only. The bench stands in for the response side.
   * - DR-34
     - minor
     - The requester protocol error field, the visibility of R and L, the fixed-latency case of a request with AllowRetry 0 and the held-buffer rule were left open.
     - ``STATUS`` bits 31:24 count requester protocol errors. The ``CREDITS`` register (0x05) shows R and L. A request with AllowRetry 0 meets contention. The held-buffer rule is room above L.
     - Bench runs ``test=retry_credit`` and ``test=retry_rounds``, by register reads.

Faults found in simulation
--------------------------

Faults found later, while bench runs were traced cycle by cycle, are listed in the same form.

.. list-table::
   :header-rows: 1
   :widths: 6 8 32 30 24

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR-35
     - serious
     - The COMP of a clean or invalidate request with ``wait`` set names its tracker entry in DBID, and no CompAck holds that entry. The tracker freed it in the cycle after the merge took its SNOOPS_DONE, which can then wait in the merge for 16 cycles or more behind request results of its own bank. The bank gave the entry to a new request, whose result with ``wait`` set left ``tagres`` ahead of the old SNOOPS_DONE, so the response side would answer the new request before its own snoops. In ``test=ranges4`` with seed 1 entry 14's SNOOPS_DONE was taken in cycle 2607, the entry was freed in 2608, the new COMP with DBID 14 left in 2616 and the old SNOOPS_DONE in 2625. A grant with DBIDvalid 1 could take the DBID in the same way (cycle 3860 of that run).
     - An entry that owes a SNOOPS_DONE completes only when the merge no longer holds that SNOOPS_DONE, so its free pulse to the bank and the guard follows the cycle in which the result is on ``tagres``. The merge gives its held flag to the tracker, which keeps the number of the entry that it handed over. The other ids that a result names were checked. A buffer line named in a VICTIM_READ or a result's ``line`` holds victim data, which the data banks send only after that result, and the line is freed only after its memory write. A DBID with DBIDvalid 1 is freed only after its CompAck, which follows the result. A CREDIT is queued only after its RETRY has left, and its reservation ends only on a resend or PCrdReturn, which follow the PCrdGrant.
     - Bench run ``test=ranges4`` with seeds 1, 6, 11 and 12 before the fix, by the bench's checks of a waiting result on an entry that already holds one and of a SNOOPS_DONE that matches no waiting grant, which the fixed design passes. On the fixed design with the bench that answers CREDIT results, these four seeds pass (``BENCH PASS``). A bench check that no result names a DBID before the SNOOPS_DONE of its previous use has left is pending. The tracker's and the merge's unit benches check the later completion and the held flag.

Review of the result merge fix (release 1.1)
--------------------------------------------

After release 1.0, a case worked by reasoning showed that a SNOOPS_DONE or victim read could wait in the merge without bound (DR-36). The fix was designed as a change of the merge's forced-result rule, and the design was given, with the requirements and the specification, to a reviewer who had no part in it. The reviewer worked the listed cases through the RTL and through scratch unit benches of the tracker and the merge, and found that the fix left SNOOPS_DONE liveness open (DR-37). The design was revised to a round-robin choice in the tracker, and the revision was reviewed again in the same way, by another reviewer, with 20 scratch runs of 200,000 cycles. The covering runs are those of the 1.1 bench and unit test.

.. list-table::
   :header-rows: 1
   :widths: 6 8 32 30 24

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR-36
     - serious
     - Many requesters contend for one line inside an active clean or invalidate range with the held buffer full, so every cycle an allocating request with AllowRetry 1 gets a guard RETRY whose result names one bank. A SNOOPS_DONE or victim read of that bank that has waited 16 cycles may pass request results of other banks only, and one of its bank is always in the merge, so it never leaves. If its tracker entry is marked for the range, the range is never done and the guard keeps retrying, for as long as the traffic lasts.
     - A SNOOPS_DONE, CREDIT or victim read that has waited 16 cycles leaves ahead of request results of every bank. A request result leaves within 10 cycles of reaching the merge, so the orders that the own-bank rule protected still hold (Tag result).
     - Bench run ``test=hazards +then=result_starve`` of the 1.1 bench (fails on release 1.0, run R21). Merge model (liveness of every waiting result; run ``merge-1.0`` fails). Unit test ``make unit-fix``.
   * - DR-37
     - serious
     - With the bank term removed but the tracker still offering the lowest waiting entry first, the merge takes one SNOOPS_DONE every 18 cycles while request traffic keeps them forced. Three low entries that owe SNOOPS_DONEs again and again hold off entry 31 without bound: in a scratch bench of the tracker and the merge, entry 31 was still owed after 19,954 cycles. Requesters that pass lines of banks 0 to 2 back and forth with ReadUnique, beside a RETRY flood in a range whose marked entry is in bank 3, keep the range active.
     - The tracker offers SNOOPS_DONE results in turn, from the entry after the one taken last. The pointer is the existing register that holds the number of the SNOOPS_DONE in the merge, which gains a reset to entry 31, so no register is added. A SNOOPS_DONE is on ``tagres`` at most 576 cycles after its entry starts to wait.
     - Unit test ``make unit-fix`` (the starvation case and the 576-cycle bound; fails on release 1.0). Bench run ``test=hazards +then=result_starve``.
   * - DR-38
     - low
     - The fix's argument for the 10-cycle drain bound left out a forced victim read of another bank, which gives 11 slots. The bound holds for another reason: 8 results in the merge need a forced send in the cycle before, so at most two forced sends remain. Scratch runs measured at most 7 cycles with the RTL's stamp reuse, and 9 with a faster one.
     - The specification states the bound (10 cycles from the merge's arrival register to ``tagres``), and the design note the corrected argument.
     - Unit test ``make unit-fix`` (request results under continuous forcing).
   * - DR-39
     - low
     - The argument that a SNOOPS_DONE never passes its grant named only SNOOPS_DONEs that follow snoops. A clean or invalidate request whose only wait is its own victim's memory write sends no snoop.
     - No change: the victim data comes from the data banks only after the grant is on ``tagres``, so the memory write, and the SNOOPS_DONE, follow the grant.
     - The bench's check that every SNOOPS_DONE follows a grant with its DBID (every run).
   * - DR-40
     - low
     - The specification said that the entries outstanding when the last probes are decided are marked for a range. The RTL marks, in the third cycle after that decision, the entries and lines of decisions up to one cycle after it that are still outstanding. The rule was never early, but it was not the one written.
     - The specification states the rule that the RTL keeps (Range operations).
     - Bench run ``test=ecc +then=range_mark_edge`` of the 1.1 bench: a read decided in the cycle after the last probe holds the range's done, and one decided a cycle later does not.
   * - DR-41
     - low
     - The round-robin rule read as "the first waiting entry after the one taken last" is wrong for an entry that starts to wait in the take cycle itself: the take uses the choice of the cycle before, so that entry waits a full round (17,611 of 652,168 takes in the scratch runs).
     - The specification names the cycle: the waiting set of the cycle before the take.
     - Unit test ``make unit-fix`` (its reference reads the waiting set one cycle before the take).
   * - DR-42
     - low
     - The new choice does not leave out the entry being taken, and is right only because the merge takes no SNOOPS_DONE in the cycle after a take. A merge changed to refill in its send cycle would give duplicate SNOOPS_DONEs (3,419 in 20,000 cycles of a scratch variant). No failing case exists in the design.
     - A comment at the merge's take says so, and the unit test asserts that every take names a waiting entry.
     - Unit test ``make unit-fix`` (``done_take`` implies ``done_pending[done_entry]``).

Cases worked with no fault found: the FIFO never holds more than 8 results, including guard and bank RETRYs, bounces and re-entries, and no bank is held by the merge; with two or three results forced in one cycle they leave within 17, 18 and 19 cycles of being taken, which the scratch runs reached exactly; a mesh reset clears every valid bit, counter and pointer of the merge, and the pointer's new reset changes no reader; AllowRetry 0 requests and the held buffer's owed entries are untouched by the fix; a victim read's older results for its way are on ``tagres`` at least 9 cycles before it can leave; victim reads at the head of a bank's queue leave within about 80 cycles under any traffic.
