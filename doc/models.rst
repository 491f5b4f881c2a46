Protocol models
===============

The message protocol of the home node and the pipeline of one tag bank are model-checked with Rumur, an explicit-state checker for the Murphi language. There are three models. ``model/messages.m`` holds two caching requesters, the home node and memory, exchanging CHI messages. ``model/pipeline.m`` holds one tag bank clocked cycle by cycle, with its tables and queues, the merge and the data banks. ``model/merge.m`` holds the top's result merge with the sources that feed it, in release 1.1 and, for comparison, release 1.0. The merge model follows the section Tag result of the Juliaca-CMO interface specification and the merge's RTL. The other two follow the specification (sections Directory, Requests, Victims, Outstanding lines, Grants that wait for snoops, Tag result, Snoops and data, Coalescing buffer, Range operations and Bank pipeline) in its version without forwarding snoops. Runs 3 to 5 of the message model and the kept slot of the pipeline model check the retry credits proposed for design review case DR-22, which the specification does not yet hold.

Running the models
------------------

``make model`` runs ``make -C model model``. It needs the Debian package ``rumur`` and a C compiler, and installs nothing. Each model is translated to C with ``rumur --threads 4``, compiled with ``cc -O2 -mcx16`` and run. The generated checker takes no options, so the thread count is fixed when the C is generated. Outputs go to ``build/model``. A run fails when it reports an error or a deadlock, when it does not print ``No error found``, or when it takes more than 300 seconds. The run ``merge-1.0`` is the exception: it checks release 1.0 of the merge, and fails unless it ends within the limit and reports a liveness violation and no other error (see Merge model).

The message model is run six times, with its constant ``RUN`` set to 0 to 5 (``messages-0`` to ``messages-5``). The figures below are from one ``make model`` on the project machine (15 cores, four threads used), while other jobs kept its load average between 26 and 40. The whole target took 1,102 seconds, of which about 230 seconds were translation and compilation. Runs 0 to 2 explore the same states as before the retry credits were added, and their times grew with the load (62, 60 and 118 seconds on a quieter machine).

============= =========== ============== ======== ==============================================
run           states      rules fired    time (s) content
============= =========== ============== ======== ==============================================
messages-0    2,544,943   9,300,728      92       one line, every request, both range operations
messages-1    2,520,364   11,072,304     74       two lines, LLC victims, CleanInvalid range
messages-2    4,773,540   20,798,973     194      two lines, SF victims, both range operations
messages-3    4,980,933   17,777,536     210      run 0 with retry credits, CleanInvalid range
messages-4    2,144,497   9,042,439      68       run 1 with retry credits, one data value
messages-5    4,917,496   17,946,222     223      run 3 with two held entries
pipeline      797,269     2,551,939      10       one bank, two lines of one set, one kept slot
============= =========== ============== ======== ==============================================

The runs below are from a later ``make model``, after the merge model was added and the pipeline model took the victim read rule of release 1.1, at a load average between 6 and 11. The whole target took 875 seconds and passed, ``merge-1.0`` with its two expected liveness violations. The message model runs explored the states of the table above. Most of a merge run's time is Rumur's final liveness pass, which uses one thread.

============= =========== ============== ======== ==============================================
run           states      rules fired    time (s) content
============= =========== ============== ======== ==============================================
pipeline      803,482     2,575,471      5        as above, forced victim read of release 1.1
merge         539,709     4,185,663      87       release 1.1 merge, two banks, free or flood mode
merge-1.0     726,663     6,039,867      122      release 1.0 merge, liveness violation expected
============= =========== ============== ======== ==============================================

``make model-faults`` checks that the models can fail. It sets each rule constant of the table below to ``false`` in turn, in the run named, and fails unless that run then reports a violation. One ``make model-faults`` took 751 seconds at a load average between 31 and 38, and every entry failed. After the merge model was added and the pipeline model changed, the pipeline and merge entries were run again (``FAULTS`` naming those eleven, 120 seconds), and every one failed. The message model entries were not run again, because the message model did not change. The message given is the first violation reported. With four threads that can change from one run to the next: ``GUARD_OUTSTANDING`` has also failed with ``SnpMakeInvalid reached a dirty holder``, ``ONE_WRITE_PER_LINE`` with ``memory stale when the range is done``, ``VICTIM_AFTER_OWN_BANK`` with ``victim read returns another line's data`` and ``WAKE_IF_SEEN`` with ``bounced request waits for no completion``.

=================================== ============ ============================================ =========================================================
constant set false                  run          rule switched off                            violation reported
=================================== ============ ============================================ =========================================================
``CLEAR_BY_SNOOP_ONLY``             messages-0   only a snoop clears a presence bit           directory covers every unique holder
``MARK_AT_LAST_PROBE``              messages-1   marking at the last probe                    memory stale when the range is done
``HOLD_VICTIM_WAY``                 messages-1   no allocation of a way with a victim read    victim read returns another line's data
``GUARD_OUTSTANDING``               messages-0   hold or retry on an outstanding line         no deadlock
``NO_FORWARD_ON_READ``              messages-0   plain snoop for a read of a held line (F3)   no deadlock
``NO_FORWARD_ON_CLEAN_UNIQUE``      messages-0   SnpCleanInvalid for CleanUnique (F2)         second response in flight to one requester
``WAIT_FOR_SNOOPS``                 messages-0   wait flag and SNOOPS_DONE (F1)               single writer
``SNOOPS_DONE_AFTER_WRITE``         messages-0   SNOOPS_DONE after the memory write           every cached copy holds the latest value
``ONE_SNOOP_PER_LINE``              messages-2   one snoop of a line in flight (F4)           memory stale when the range is done
``ONE_WRITE_PER_LINE``              messages-0   one memory write of a line in flight (F5)    memory and LLC are current when quiet
``REENTRY_AFTER_OLDER_ONLY``        messages-1   re-entry compared with older held only (F6)  no deadlock
``SET_INTERLOCK``                   pipeline     set interlock                                decision made on words that miss an earlier operation
``REWRITE_STALL``                   pipeline     no issue in the rewrite cycle                decision made on words that miss an earlier operation
``HOLD_VICTIM_WAY``                 pipeline     no allocation of a way with a victim read    victim read returns another line's data
``OUTSTANDING_RETRY``               pipeline     bank retry on its own outstanding lines      FILL_MEM returns stale data
``VICTIM_AFTER_OWN_BANK``           pipeline     forced victim read passes later results only victim read of a way that holds no data
``KEEP_SLOT_UNTIL_DECIDED``         messages-3   kept slot and bounce for AllowRetry 0        RETRY of a request sent with AllowRetry 0
``ROOM_LESS_RESERVED``              messages-3   room for a hold less reserved entries        held entries and reservations fit the buffer
``RECORD_CLEARS_BEFORE_COMPARE``    pipeline     record clears before the compare             compare can match a completion the guard saw
``WAKE_IF_SEEN``                    pipeline     no wait after a completion since the pass    no deadlock
``WAKE_IN_REPORT_CYCLE``            pipeline     completion in the report cycle counts (F8)   bounced request waits for no completion
``WAIT_EXCEEDS_DRAIN``              merge        forced wait longer than the drain bound      victim read ahead of an older result of its bank
``SNOOPS_AFTER_GRANT``              merge        snoops only after the grant is in the merge  SNOOPS_DONE ahead of its grant
``RELEASE_1_1``                     merge        forced results pass every bank (release 1.1) SNOOPS_DONE leaves within its bound
=================================== ============ ============================================ =========================================================

``RECORD_CLEARS_BEFORE_COMPARE`` set false adds two registers to the path by which completions reach the bank's record. One added register still passes, because the margin is one cycle (see Pipeline model).

With ``NO_FORWARD_ON_READ`` or ``NO_FORWARD_ON_CLEAN_UNIQUE`` false the model sends the forwarding snoops of the earlier tables (SnpSharedFwd or SnpUniqueFwd with a DATA_FWD grant, or SnpUniqueFwd with COMP). Forwarding is reachable only through these two constants.

Message model
-------------

Contents
~~~~~~~~

The model has two requesters (a scalarset, so that the two are interchangeable), the home node, memory, one range and the lines ``LineX`` and ``LineY`` of one set. The range covers ``LineX`` only, so its sweep is one probe. Each line carries a data value from a two-value scalarset, and a ghost copy of the value last written is kept for the checks.

Requesters follow the CHI states I, SC, UC and UD. Each has at most one request in flight. From I a requester sends ReadShared or ReadUnique. From SC it sends CleanUnique or Evict, or drops the line silently. From UC it sends Evict, drops the line silently or writes it. From UD it writes the line again or sends WriteBackFull. A requester with a WriteBackFull in flight keeps the line until CompDBIDResp arrives and answers snoops meanwhile, and its CopyBackWrData then carries the state it has left (invalid data from I). A RetryAck makes the requester send the same request again.

The home node holds:

- the set, reduced to one LLC way and one SF way, with the classes free, data and held, presence per requester and the unique flag;
- the range guard, which holds a request on an outstanding line, an allocating request to an active range and a request on a held request's line, and a held buffer of one entry in runs 0, 3 and 4 and two in runs 1, 2 and 5 (a further request that would be held gets RETRY);
- re-entry of held requests one at a time, oldest first, after a completion, a re-entry or a departure from the held buffer, with the re-entering request keeping its entry and its age;
- the bank queue (three entries, first in first out) and the bank decision, which retries a request whose line its own decisions made outstanding, and which issues only with two free tracker entries and a free buffer line;
- three tracker entries with their snoop targets, CompAck wait, wait flag and reserved buffer line;
- the snoop queue and the snoop issue unit, one flit at a time from the head entry;
- two coalescing-buffer lines (reserved, filled, written, released at the memory's Comp);
- the writeback queue for the probe's victim read;
- the data banks of the LLC way as an ordered queue of tag results, holding later results behind a WB_WRITE until its CopyBackWrData arrives, and the response side, which reads memory for DATA_MEM;
- the range: activation in the guard, the probe sent after every request that passed the guard before activation is decided, marking of every outstanding tracker entry and buffer line at the probe's decision, and done when the marked entries have completed.

A grant whose tracker entry has the wait flag is answered only when every snoop of that entry has been answered at the home node and the buffer line that took snoop data, if any, has had its memory Comp. This condition stands for the SNOOPS_DONE tag result. Once true it stays true, and the answer itself may come at any later step, so a SNOOPS_DONE delayed in the merge gives no behaviour that the model lacks.

Every message is a slot of its own (a requester's response, each snoop and snoop response of a tracker entry, a CompAck, a CopyBackWrData, a memory write and its Comp), and any slot can be delivered at any time. The channels are therefore unordered, which is the CHI guarantee between a home node and a requester on all four links. Memory writes are unordered as well.

The three runs bound the state space as follows. Run 0 uses ``LineX`` alone with every request and both range operations (CleanInvalid and CleanShared). Runs 1 and 2 add ``LineY`` to make victims. Requesters read ``LineY`` and drop their copy as soon as it arrives, so ``LineY`` stays in the directory with a stale presence. In run 1 ``LineY`` is read with ReadShared, which takes the LLC way, and in run 2 with ReadUnique, which takes the SF way. In both, ``LineX`` is only read with ReadUnique, written and written back. Run 1 has only the CleanInvalid range.

Retry credits
~~~~~~~~~~~~~

Runs 3 to 5 add the retry credits. A requester that receives RetryAck waits for PCrdGrant, which may come first, and then sends the same request again with AllowRetry 0. The guard keeps a retry list of the requesters given RETRY and not yet credited, in the order of their RETRY results, and the reserved count R of credits granted whose request has not yet arrived. The room for a new hold is the number of held entries neither taken nor reserved. While the list is not empty and there is room, the list head is popped, R is incremented and PCrdGrant is sent to that requester. This step stands for the CREDIT tag result and the response side's answer to it. A request with AllowRetry 1 that would be held is held only while the room is larger than the list, and gets RETRY otherwise. A request with AllowRetry 0 takes its reservation and is written into the held buffer whatever the guard's compare says, and its entry is kept. It re-enters like any held request, and its entry stays taken while it waits in the bank queue. A final bank decision frees the entry. Where the bank would give RETRY (outstanding line, or no LLC way because a victim read waits), the request bounces back into its entry and waits for the next completion of a tracker entry or buffer line.

Run 3 has the line, requests and CleanInvalid range of run 0. Run 4 has the lines, requests and range of run 1 with a single data value, which keeps it within the time limit, so its data checks hold trivially and run 1 checks the data for those lines. Run 5 is run 3 with two held entries. There a kept entry keeps its age from its first hold until its final result, across its pass and its bounces, and a request held while it is in the bank is younger than it. With two requesters the guard never gives RETRY for a full buffer in run 5, so its credits all answer the bank's RETRYs, and it is the run in which a kept entry and another held request meet. Runs 3 and 4 are both needed. With one line, a resent request that finds no LLC way is always refused for its outstanding line first, because the victim read that blocks the way holds a buffer line of the same line. The no-way bounce is therefore reached only in run 4.

Properties
~~~~~~~~~~

================================================ ==========================================================
check                                            meaning
================================================ ==========================================================
single writer                                    a requester in UC or UD is the only one with the line
every cached copy holds the latest value         every SC, UC or UD copy equals the last value written
directory covers every holder                    a requester with the line is in the presence of its way, or a snoop to it is pending, or its WriteBackFull has been decided
directory covers every unique holder             a requester in UC or UD is the holder of a held unique way, with the same exceptions
a line is in one way                             never in both ways of the set
memory and LLC are current when quiet            with nothing in flight and no UD copy, memory (or the LLC for a data way in SD) holds the latest value
no deadlock                                      with work in progress, some step other than a new request, and other than a re-entry that the guard would hold again at once, can be taken
memory stale when the range is done              at done, memory holds the value of the probe's decision, unless the line was written since
unexpected messages                              every response, snoop response, CompAck and CopyBackWrData is checked against the state that receives it
second response in flight to one requester       a requester never has two responses to one request
victim read returns another line's data          the data banks read a victim from a way that holds that line
WB_WRITE took invalid CopyBackWrData             the LLC never takes data from a requester that lost the line
dirty line dropped by WB_DROP                    WB_DROP never meets a requester still in UD
data with no reserved sink                       snoop data and victim data always find a reserved buffer line
RETRY of a request sent with AllowRetry 0        neither the guard nor the bank gives RETRY to a request sent with a credit, and its requester never receives RetryAck for it
one list entry or credit per retried request     a requester whose request got RETRY and is not yet back in the held buffer has exactly one list entry, PCrdGrant in flight, unused credit or resent request in flight, and any other requester has none
reserved count equals credits out                R equals the PCrdGrants in flight, unused credits and resent requests not yet at the guard
held entries and reservations fit the buffer     taken held entries plus R never exceed the held buffer, so a resent request always finds an entry
second PCrdGrant, second credit                  no requester is sent a second PCrdGrant while it has one in flight or unused
================================================ ==========================================================

A bounced request is woken only by the completion of a tracker entry or buffer line, not by other requests leaving the held buffer, so ``no deadlock`` also fails when a bounced request waits for a completion that never comes. A re-entry that is held again at once changes only the wake flags of the held requests, so two held requests could pass the turn between them for ever. The ``no deadlock`` check therefore does not count such a re-entry as a step. Rumur's own deadlock check (a state without a step to a different state) is also on, but it cannot fire while a requester can always send a new request. Livelock in general is not checked: a request that is retried or held may be so for ever while other requests proceed. Rumur's ``liveness`` property is not used, because on run 0 it proved about 1,500 of 2.5 million states a second, far beyond the five-minute limit.

Left out
~~~~~~~~

- The set is one LLC way and one SF way, so replacement age is never consulted and every allocation takes the only way of its class.
- Queue depths are those of the list above, not those of the design. A held buffer of eight entries, 32 tracker entries and 64 buffer lines are not modelled.
- Only ``LineX`` is in the range, the range is started once, and MakeInvalid ranges are not modelled.
- ReadClean is not modelled (it is decided as ReadShared). MakeInvalid and the single-line CMOs are not sent by requesters. ReadUnique is not sent from SC.
- Requests on ``LineY`` in runs 1 and 2 do not leave copies behind, and in those runs ``LineX`` is not read shared, cleaned unique or evicted. The SnpShared of a ReadShared is therefore checked in run 0 only.
- Error correction, the ERROR tag result and link credits are not modelled. Memory bursts are single lines.
- The response side and the data banks are modelled only as far as the ordering of tag results, the wait for SNOOPS_DONE and the reading of memory. The place of SNOOPS_DONE among other tag results in the merge is not modelled here. The merge model covers it.
- RETRY and CREDIT results take no time in the merge, and a bank decision reaches the guard in the same step, so the wait flag of a bounced request is always set and the completions seen while it is in the bank play no part. The pipeline model covers them.
- The design keeps an owed count for each requester and gives credits round robin over the requesters, where the model keeps a list in the order of the RETRY results. With two requesters the two can serve them in different orders, and the round-robin order is not modelled. Owed counts that reach their limit of 15 are not modelled either. Only run 5 has two held entries, and no run has a kept entry among several other held requests.
- PCrdReturn, a requester that does not send its retried request again, a request with AllowRetry 0 sent without a credit and the mesh reset of the list and R are not modelled.
- WriteBackFull is never bounced for want of an LLC way, because the only victim read is that of ``LineX``, which holds ``LineX`` outstanding.

Pipeline model
--------------

Contents
~~~~~~~~

The model is one tag bank, clocked one edge per step, with its four stages: issue (SRAM address, edge 4), check (words and the outstanding-line compare, edge 5), decision (edge 6), and rewrite with the queue writes (edge 7). Every register takes its next value from the current state, so the words read at issue are the SRAM contents before that edge. The bank issues from its input queue (two entries) when no operation was issued in either of the two previous cycles (both lines share one set, so this is the set interlock), not in the cycle in which the decision in stage 6 rewrites, and only when the writeback and snoop queues (depth 2) have more free entries than operations in flight, two of three tracker entries are free and one of two buffer lines is free. There is no bypass.

The set has two LLC ways with tag, state (I, SC, SD) and a held flag. One abstract requester sends ReadShared and ReadUnique on a line it does not hold and WriteBackFull on a line it holds, at most one operation a cycle, and the range sends one CleanInvalid probe of ``LineX``. A ReadUnique miss takes an LLC way as held, in place of an SF way. A requester that is granted a line unique writes it at once, so memory and the LLC copy become stale until the line comes back.

The decision follows the request tables for these operations, including own victim reads in the tag result and snoops for held victims, and retries a request whose line is in the bank's outstanding-line record at the check stage. A way with a victim read in the writeback queue is not chosen for allocation. Request results go through the merge to the data banks at edge 8. In any cycle the merge may instead give its output to an older result of another bank. A victim read that has waited its 16 cycles passes request results of every bank (release 1.1), but by then every result of its bank decided before it has left the merge, as the merge model checks. Here the victim read may therefore leave ahead of the results that entered the merge after it was queued, or when the merge holds no request result. The data banks apply tag results in the order given. Snoops are answered with the holder's data only when no grant of the line waits for its CompAck, CompAck follows the grant, and the memory's Comp follows the data.

Kept slot
~~~~~~~~~

The model also holds the top's part of the retry credits for one request sent again with AllowRetry 0. The abstract requester can send a ReadShared or ReadUnique with AllowRetry 0 whenever none is in flight. The guard holds it in the kept slot whatever its compare says. The slot re-enters when it does not wait, and the decode stage may stall the re-entry for any number of cycles. The guard compares the re-entering request with the top's tracker entries and buffer lines and either holds it again or passes it. A request that passes goes through the bank port to the bank's input queue and down the pipeline, where the bank bounces it in place of RETRY. The merge reports the retired result to the guard in the cycle after the result leaves. A final result frees the slot. A bounce puts the request back in the slot, which then waits for a completion unless one came while the request was pending or comes in the cycle of the report. Every completion ends that wait. Requests with AllowRetry 1 still go to the bank's input queue directly.

The register stages follow the RTL (``range_guard``, ``req_decode``, ``bank_port``, ``tag_bank``, ``bank_ids``, ``line_tracker`` and ``wb_coalescer``). A tracker entry or buffer line that completes drops its valid bit at the top and raises its free pulse (``trk_free``, ``line_free``) at the same edge. The bank registers the pulse (``trk_free_q``, ``line_free_q``) and clears its record at the next edge. A decision's lines enter the top's view and the bank's record together, at edge 7. The table counts the cycles from a completion in cycle m and from the guard's verdict in cycle n.

===================================================================== ==============
event                                                                 cycle
===================================================================== ==============
top's valid bit low, free pulse                                       m
bank's registered pulse                                               m+1
bank's record clear                                                   m+2 onwards
guard verdict of a request that saw the entry gone                    n, not before m
request in the decode register                                        n+1
request in the bank's input queue (earliest issue), slot pending      n+2
outstanding-line compare                                              n+3 or later
===================================================================== ==============

A request that passes the guard after a completion is therefore never matched in the bank by that completion's entry, because the entry leaves the record at least one cycle before the earliest compare. A bounce comes only from an entry that the same bank's earlier decisions recorded after the verdict (design review DR-18). Such an entry completes in cycle n+2 at the earliest, while the slot is pending, so the slot need not count completions before it becomes pending. No delayed copy of the completion pulses is needed at the guard.

Properties
~~~~~~~~~~

================================================ ==========================================================
check                                            meaning
================================================ ==========================================================
decision made on words that miss an earlier op   the words read at issue equal the directory after every earlier decision, so two operations on one line take effect in issue order
victim read returns another line's data          a victim read finds the victim's own current data in the way (design review DR-3)
DATA_LLC, DATA_MEM, FILL_MEM return stale data   the data banks and memory hold the latest data of the line when it is read
merge input overflow, data bank queue overflow   the model's finite queues are never exceeded
no deadlock                                      with work in progress, a stage, queue, merge, guard or environment step is possible
RETRY of a request sent with AllowRetry 0        the bank bounces such a request wherever it would give RETRY
compare can match a completion the guard saw     every entry whose completion the guard had seen when it passed the kept slot's request has left the bank's record by that request's compare
bounced request waits for no completion          the kept slot waits for a completion only while a tracker entry or buffer line is outstanding at the top or a free pulse is in the cycle, so it re-enters once they complete
record is the top's lines and pulses in flight   the bank's record holds exactly the top's valid entries and those whose free pulse is still on its way to the bank
================================================ ==========================================================

Left out
~~~~~~~~

- One bank, one set and two LLC ways. SF ways, presence of several requesters, ages and error correction are not modelled.
- With one requester no grant snoops other holders of its own line, so no grant has the wait flag and no SNOOPS_DONE result is made.
- Other banks appear only as merge cycles taken from this bank.
- Queue depths are 2, against a design range of 4 to 12.
- CleanShared probes, CleanUnique, Evict and the range guard are not modelled, except for the kept slot. The guard would only keep more requests away from the bank.
- The CopyBackWrData of a WB_WRITE is taken to arrive with the tag result.
- Only the request sent with AllowRetry 0 goes through the guard. Ranges, other held entries, the retry list and the reservations are not in this model, and the message model checks them. WriteBackFull is not sent with AllowRetry 0.
- The bounce for want of a way cannot occur, because the one probe queues at most one victim read and one of the two ways can always be chosen. Run 4 of the message model reaches it. That such a bounce is always followed by a completion (the blocking victim read's buffer line is freed only after the victim read has left the queue, so after the compare) is not checked at this level.
- The bank port passes one request a cycle and keeps the resent request while the input queue is full or takes an operation from the requester in the same cycle. Its credit count and queue depth are not modelled.

Merge model
-----------

Contents
~~~~~~~~

The model is the top's result merge (``result_merge``), clocked one edge per step, with the sources that feed it. It is kept apart from the pipeline model because it needs a second bank, the guard's RETRY path and the SNOOPS_DONE and CREDIT sources, none of which the one-bank model has, and the two state spaces would multiply. The constant ``RELEASE_1_1`` selects the forced conditions of release 1.1, or with ``false`` those of release 1.0, in which a forced SNOOPS_DONE or victim read waits while a request result of its own bank is in the arrival registers or the buffer.

Request results come from bank 0's result path and from the guard's RETRY path, whose results carry bank 0 or bank 1. A bank result reaches its arrival register two cycles after its decision. From the arrival registers, results are bypassed when the buffer is empty or written into the ordered buffer, and two arrivals of one cycle can take either order. A request counts against the outstanding bound from its decision through the cycle in which it leaves, which stands for the retire report that decode waits for. In any cycle bank 0 decides a request result, a grant with wait or a probe's victim read, or nothing, and bank 1 decides victim reads only. A victim read enters its bank's writeback queue, and the merge takes it from the queue heads in turn, two cycles after its decision at the earliest. Its queue entry is freed when it is sent.

The SNOOPS_DONE register can be filled with a result whose grant left long before, or with the SNOOPS_DONE of the one grant that the model follows, two cycles after that grant reached its arrival register at the earliest. All SNOOPS_DONE results belong to tracker entries of bank 0. The CREDIT register can be filled in any cycle in which it is empty. The three registers count their wait, and the output choice is that of the RTL: forced SNOOPS_DONE, forced CREDIT, forced victim read, request results, then the three unforced.

The environment starts in one of two modes. In the free mode it chooses every decision and offer in each cycle. In the flood mode the guard also sends a RETRY result of bank 0 in every cycle that the outstanding bound allows, for ever, which stands for requesters retried continuously on a hot line of bank 0.

==================================== ====== =====
size                                 design model
==================================== ====== =====
requests between stamp and retire    8      3
forced wait (cycles)                 16     5
banks                                4      2
request result sources               5      2
writeback queue entries per bank     8      1
==================================== ====== =====

The design needs eight outstanding requests because the bank pipeline lies between decode and the decision. The model counts a request only from its decision, and three is then the smallest bound at which one bank's results reach the merge in every cycle. A request result leaves at most four cycles after its arrival (two results ahead of it and two forced results), and the forced wait of five exceeds that, as 16 exceeds the design's ten. The ordering rules below rest on this relation. With a forced wait of two, the model breaks both of them (a run with a raised error limit reported both assertions), and ``make model-faults`` shows the first.

Properties
~~~~~~~~~~

================================================ ==========================================================
check                                            meaning
================================================ ==========================================================
victim read ahead of an older result of its bank a victim read never leaves while a request result of its bank decided before it is still in the merge; every such result is taken to be for the victim's way
SNOOPS_DONE ahead of its grant                   the followed SNOOPS_DONE never leaves while its grant is in a bank result register, an arrival register or the buffer
SNOOPS_DONE leaves within its bound              its wait count never exceeds 5, so it leaves at most 6 cycles after the merge took it (17 in the design)
CREDIT leaves within its bound                   its wait count never exceeds 6 (18 cycles in the design)
victim read leaves within its bound              its wait count never exceeds 7 (19 cycles in the design)
waiting SNOOPS_DONE leaves                       liveness: from every reachable state, a state with the SNOOPS_DONE register empty is reachable
waiting CREDIT leaves                            liveness: the same for the CREDIT register
waiting victim reads leave                       liveness: the same for the victim read register and both writeback queues together
================================================ ==========================================================

Each register is empty for at least one cycle after its result is sent, so an empty register means that the result that waited in it has left. Rumur's ``liveness`` property holds when a state that satisfies it is reachable from every reachable state. Rumur has no fairness constraints, and one path is enough, so the property shows that no reachable state traps a waiting result, but not that every run lets it leave. With free arrivals it would always hold, because the environment can stop sending. The flood mode removes that escape, and the liveness properties are checked in both modes. The bound checks are stronger for the merge itself: they hold on every path, whatever the arrivals, and limit the wait of each register. Fair arrivals are still needed upstream of the merge, where the line tracker offers the lowest waiting entry first, and that part is not modelled.

Release 1.0
~~~~~~~~~~~

The run ``merge-1.0`` sets ``RELEASE_1_1`` and ``CHECK_BOUNDS`` to ``false``. The bound checks are left out there, because Rumur checks invariants while it explores and liveness only afterwards, and the bound checks would fail first. ``make model`` expects this run to report ``waiting SNOOPS_DONE leaves`` or ``waiting victim reads leave`` as violated, and fails if it does not, or if it reports anything else. The violation is reached in the flood mode. A victim read of bank 0 and a SNOOPS_DONE of a bank 0 entry reach their forced wait while a RETRY result of bank 0 is in the arrival register in every cycle, so ``bank_pending[0]`` never falls and neither result can leave. CREDIT is not violated, because its forced condition never had a bank term. With only ``RELEASE_1_1`` false, the shortest trace is that of ``make model-faults``, in which the SNOOPS_DONE register is filled in the first cycle of the flood and the SNOOPS_DONE still waits six cycles later, one cycle past its force point.

Scenario: keep one RETRY result of bank ``b`` on ``tagres`` in every cycle (many requesters sending allocating requests with AllowRetry 1 to a hot line of bank ``b`` inside an active CleanInvalid range, with the held buffer full). Meanwhile let the merge take a SNOOPS_DONE of a tracker entry of bank ``b`` and a VICTIM_READ of bank ``b``. Check that the SNOOPS_DONE is on ``tagres`` at most 18 cycles after ``done_take`` (17 cycles in the merge, then the output register), and the VICTIM_READ at most 20 cycles after the merge took it from its queue head, while the RETRY results go on. Release 1.0 sends neither until the RETRY results stop.

Left out
~~~~~~~~

- Banks 2 and 3, and bank 1's own result path. Bank 1's request results come only through the RETRY path.
- One grant with wait is followed at a time. Other SNOOPS_DONE results are taken to follow grants that have left.
- The line tracker's choice among waiting entries, the guard's choice among owed credits and the liveness of results not yet offered to the merge.
- Writeback queues of one entry. A victim read's queue entry is freed when it is sent, where the bank pops it a cycle later and the merge passes over it by its buffer line meanwhile.
- Sequence stamps and their wrap, bounces (retired but never on ``tagres``), the retire report to the guard, data fields, ERROR results and the mesh reset.
- The order of a CREDIT after its RETRY result is not checked.
- A RETRY result enters its arrival register in the cycle after the guard decides it. The guard's and decode's own stages are not modelled.

Decisions
---------

These readings of the specification were needed to write the models. Each is a rule that the design and its testbench must follow.

1. A requester answers SnpCleanShared from UD with SnpRespData and keeps the line in UC. It answers SnpShared from UD with SnpRespData and from UC with SnpResp, and keeps the line in SC in both cases. It answers SnpUnique and SnpCleanInvalid from UD with SnpRespData and from SC or UC with SnpResp, and goes to I.
2. A requester in I answers every snoop with SnpResp and no data, including a requester whose WriteBackFull is in flight.
3. SnpMakeInvalid is sent only to clean holders. A requester in UD that receives one is an error in the model, because its dirty data would be lost.
4. A CleanUnique Comp that reaches a requester that has lost its copy leaves the requester in I. The directory then names it as the unique holder, which over-approximates.
5. The response side reads memory for DATA_MEM when it answers, not when the tag result is given. Reading later is the stricter case, and the guard must keep the line's memory write ahead of it. A DATA_MEM with wait reads memory only after SNOOPS_DONE, so it reads the data that a dirty holder returned.
6. The snoops of a grant with wait are sent although that grant's own tracker entry waits for its CompAck. The snoop issue rule looks only at other entries of the line.
7. The bank's outstanding-line compare uses the lines of tracker entries and buffer lines, whether from requests or probes, as they stand in the check cycle.
8. A request that the bank retries re-enters from the requester as a new request.
9. A request that re-enters from the held buffer keeps its entry while it is compared again, so a new request cannot take that entry, and it is older than every request held after it first entered the buffer. A request is held behind a re-entering request of its line as behind any held request.
10. A requester can receive PCrdGrant before the RetryAck that it belongs to, because the two travel apart. The block orders the CREDIT result after the RETRY result on ``tagres`` and assumes nothing about the order in which the requester receives them.
11. A request sent with AllowRetry 0 is written into the held buffer even when nothing holds it, and reaches the bank only by re-entry. Its entry counts as taken, and keeps its place in the age order, from the pass at the guard until the merge reports a final result. A request held in that time is younger than it.
12. A bounced request waits for the next completion of a tracker entry or buffer line unless one came while it was pending, counted from the cycle in which its entry becomes pending up to and including the cycle in which the guard takes the merge's report (finding F8). Other requests leaving the held buffer do not end that wait.
13. No delayed copy of the completion pulses is needed at the guard. With the register stages of the RTL, the bank's record drops a completed entry at least one cycle before it compares any request that passed the guard after that completion.
14. A request sent with AllowRetry 0 that finds no LLC way is refused for its own outstanding line first whenever the way is blocked by a victim read of that same line. The bounce for want of a way matters only for a victim read of another line.

Findings
--------

Seven faults in the earlier specification were found by the models, and the specification now holds a fix for each. F8 was found in the fix proposed for design review case DR-22 before its RTL was written, and decision 12 gives the rule that the specification must state. Each fix is in the models behind the constant named. R0 and R1 are requesters, X and Y lines of one set, and X lies in the range. Every scenario is to be built as a bench test. The last column of the table names the existing bench run proposed to hold it.

===== ================================================= ============================== ==========
id    fault in the earlier specification                constant                       bench run
===== ================================================= ============================== ==========
F1    unique grant before other copies are invalidated  ``WAIT_FOR_SNOOPS``            dr_order
F2    CleanUnique answered by a forwarded CompData      ``NO_FORWARD_ON_CLEAN_UNIQUE`` dr_order
F3    forwarding snoop to a holder without a copy       ``NO_FORWARD_ON_READ``         dr_data
F4    two snoops of one line in flight to one holder    ``ONE_SNOOP_PER_LINE``         dr_data
F5    two memory writes of one line in flight           ``ONE_WRITE_PER_LINE``         dr_data
F6    held requests on one line hold each other         ``REENTRY_AFTER_OLDER_ONLY``   dr_order
F7    victim read ahead of an older result for its way  ``VICTIM_AFTER_OWN_BANK``      dr_order
F8    bounced request misses a completion               ``WAKE_IN_REPORT_CYCLE``       retry_credit
===== ================================================= ============================== ==========

``SNOOPS_DONE_AFTER_WRITE`` is part of the fix for F1 and F3 and has its scenario under F3.

Adopted fix for F1, F2 and F3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first fixes proposed for these three findings kept the forwarding snoops. They delayed the requester's answer until the snoops of its entry were answered (F1), sent SnpUnique with a reserved line in place of a forwarding snoop for CleanUnique (F2), and gave a DATA_MEM tag result when a forwarding snoop was answered without forwarding (F3). The last of these needed a second tag result for one grant, and a reserved line for SnpUniqueFwd as well, because the fallback can read memory only after a dirty holder's data has been written.

The specification adopted one rule in their place. The block sends no forwarding snoop. A read of a line held unique by another requester gets DATA_MEM, with SnpShared (ReadShared, ReadClean) or SnpUnique (ReadUnique) to the holder and a data line reserved. A CleanUnique against another unique holder gets COMP, with SnpCleanInvalid to the holder and a data line reserved. Every grant whose decision also snoops other holders of its own line has ``wait`` set in its tag result. The response side answers such a grant only after the SNOOPS_DONE tag result with the same DBID, which the block gives when every snoop of the entry has been answered and any data that a snoop returned has had its memory Comp. A holder that has dropped its copy then simply answers SnpResp, and the requester reads memory, which is current. One mechanism thus covers F1 and F3, every grant has exactly one tag result, and no requester is ever left without data. The cost is a memory read where a holder could have forwarded, and the wait of a read behind the memory write of a dirty holder's data.

F1 Unique grant before other copies are invalidated
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the earlier specification a ReadUnique or CleanUnique on a data way, or on a held way that is not unique, sent SnpMakeInvalid to the other holders and gave its grant at once. In the trace, R1 reads X with ReadShared and holds it in SC. R0 then sends ReadUnique X, which hits the data way and is granted DATA_LLC with SnpMakeInvalid to R1 queued. The data banks send CompData in UC to R0 before the snoop reaches R1, so R0 holds X unique while R1 still holds it shared, and ``single writer`` fails. With ``WAIT_FOR_SNOOPS`` false in the present model the shortest trace is the same fault on the SnpShared path. R0 holds X unique in the SF way, R1's ReadShared X is granted DATA_MEM with SnpShared to R0, and R1 is answered in SC before R0 has left UC.

The fix is the wait flag and SNOOPS_DONE above. The tables give ``wait`` to the data-way and held-not-unique rows of ReadUnique and CleanUnique when they have other holders to snoop, and to every row that snoops another unique holder.

Scenario: R1 ReadShared X (FILL_MEM, R1 in SC). R0 ReadUnique X. Hold R1's snoop response. Check that the tag result is DATA_LLC with ``wait`` set and SnpMakeInvalid to R1 on ``txsnp``, that no SNOOPS_DONE for its DBID appears on ``tagres`` until R1's SnpResp has been sent on ``rxrsp``, and that exactly one SNOOPS_DONE with that DBID follows it. Repeat with X held unique by R0 in the SF way and a ReadShared X from R1, which must give DATA_MEM with ``wait`` and SnpShared to R0.

F2 CleanUnique against another unique holder
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

CleanUnique followed the ReadUnique table with COMP in place of data, so a line held unique by another requester gave SnpUniqueFwd and COMP. In the trace, R0 reads X with ReadShared and holds it in SC, and sends CleanUnique X. R1's ReadUnique X is decided first (SnpMakeInvalid to R0, which goes to I), and R1 gets UC and sends its CompAck. R0's CleanUnique is then decided against the line held unique by R1 and gets COMP with SnpUniqueFwd to R1. R1 forwards CompData to R0 while the Comp is still in flight, and the model reports a second response in flight to one requester.

The first proposal sent SnpUnique with a reserved line and COMP. The specification sends SnpCleanInvalid with a reserved line, COMP and ``wait``. The two snoops behave alike in the model, because the requester takes no data in either case.

Scenario: R0 ReadShared X (R0 in SC). R0 sends CleanUnique X and R1 sends ReadUnique X, with R1's request ahead at the bank. R0 answers the SnpMakeInvalid and R1 sends its CompAck. Check that R0's CleanUnique then gives COMP with ``wait`` set, that ``txsnp`` carries SnpCleanInvalid to R1 with a non-zero line in its TxnID and FwdNID and FwdTxnID zero, and that SNOOPS_DONE follows R1's answer (and the memory Comp when R1 answers with data).

F3 Forwarding snoop to a holder without a copy
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A unique holder in UC may drop the line silently or have an Evict in flight. In the trace, R0 reads X with ReadUnique, gets it in UC in the SF way, sends its CompAck, and drops X silently. R1's ReadShared X is then decided as DATA_FWD with SnpSharedFwd to R0. R0 answers SnpResp from I without forwarding, so R1 never gets data, its CompAck never comes and its tracker entry never completes. The model reports ``no deadlock``.

The fix is the one described above. R1's ReadShared now gets DATA_MEM with ``wait`` and SnpShared to R0, R0 answers SnpResp, and R1 reads memory after SNOOPS_DONE. With ``SNOOPS_DONE_AFTER_WRITE`` false the model shows why SNOOPS_DONE must also wait for the memory write. R0 holds X in UD, R1's ReadUnique X gets DATA_MEM with SnpUnique to R0, R0 answers with the dirty data into the reserved line, and R1 is answered from memory before that line is written, so ``every cached copy holds the latest value`` fails.

Scenario: R0 ReadUnique X (SF way, DATA_MEM) and CompAck. R0 sends Evict X, held in the network. R1 ReadUnique X. Check DATA_MEM with ``wait`` and SnpUnique to R0, R0 answers SnpResp, SNOOPS_DONE follows, R1's CompAck completes the entry, and the Evict then gives COMP. In a second case R0 writes X first and answers SnpUnique with SnpRespData. Check that SNOOPS_DONE comes only after the memory's Comp for that line, and that memory then holds R0's data.

F4 Two snoops to one line in flight to one holder
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A probe's SnpCleanShared and a later back-invalidation SnpUnique of the same line could both be in flight to its holder. In the trace, R0 reads X with ReadUnique into the SF way and writes it. A CleanShared range over X is started, and its probe sends SnpCleanShared to R0 with a line reserved and marked. R1's ReadUnique Y misses and evicts X from the SF way, which sends SnpUnique to R0 with a second, unmarked line. R0 answers the SnpUnique first with its dirty data and the SnpCleanShared with SnpResp. The probe's entry completes, the range is done, and X's data is still in the unmarked line, so memory is stale at done. The specification now sends a snoop only when no other tracker entry of the line waits for a CompAck or has a snoop sent and not yet answered, as proposed.

Scenario: as in the trace, with R0's answer to the SnpCleanShared held back. Check that the SnpUnique of X is not sent on ``txsnp`` before that answer has arrived on ``rxrsp`` or ``rxdat``, and that memory holds R0's data when ``RANGE_STATUS.done`` is read.

F5 Two memory writes of one line
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Probes are not compared with outstanding lines, so a probe could place data of a line in a second buffer line while the first still waited for its Comp, and the memory does not order two writes of one address. In the trace, R0 reads X with ReadUnique, writes it and writes it back (WB_WRITE, LLC in SD). R1 reads X with ReadShared and sends CleanUnique X, which gets COMP with its own victim read of the LLC's data into buffer line A. R1 writes X. A CleanShared probe then sends SnpCleanShared to R1, whose new data goes into buffer line B. B's write completes before A's, and memory ends with the older value. The specification now sends no line while a line of the same address waits for its Comp, and lines of one address leave in arrival order, as proposed.

Scenario: as in the trace, with the memory's Comp for line A held back. Check that the WriteNoSnpFull carrying B is not sent on ``txreq`` before A's Comp, and that memory holds R1's data at range done.

F6 Held requests on one line hold each other
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A held request was compared again on re-entry with every held request, so two requests held on one line held each other. The model finds this without a range. R0's ReadShared Y is granted, and R1's ReadShared Y is retried by the bank and then held because Y is outstanding. R0 reads Y again and is held as well, by the outstanding line and by R1's line. R0's CompAck completes the entry and wakes both. R1, the older, re-enters and is held again by R0's line, which wakes R0, and R0 re-enters and is held again by R1's line, for ever. Nothing else is outstanding, so no request on Y is ever decided. The first proposal left out the held lines from the compare altogether. The specification compares a re-entering request with the ranges, the outstanding lines and the older held requests on its line, so the oldest request on a line always passes once its line and ranges are free, while a younger request still waits behind it.

Scenario: R0 ReadShared X and hold its CompAck. R1 ReadShared X and then R2 ReadShared X, so that both are held (``STATUS`` bits 11:8 read 2). Send R0's CompAck. Check that both requests are decided, R1's first, with no RETRY. Repeat with R1 and R2 held by an active CleanInvalid range over X and nothing outstanding on X when the range is done.

F7 Victim read ahead of an older result for its way
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A victim read waits at most 16 cycles. When other banks kept the merge busy, a request result decided before the probe, such as a WB_WRITE into the same way, could still be waiting when the 16 cycles ended. The victim read then reached the data banks first and read the way before the write. In the trace, R0's ReadUnique X is granted in way 1 and its WriteBackFull X gives WB_WRITE of way 1, which waits in the merge. A CleanInvalid probe of X then queues a VICTIM_READ of way 1, which leaves first and reads a way that does not yet hold X's data. The first proposal let the victim read pass only results decided after it. The specification lets a forced victim read pass only results of other banks, which needs no age compare in the merge. Release 1.1 lets it pass results of every bank, and the rule then rests on the forced wait exceeding the time a request result can spend in the merge (see Merge model).

Scenario: in one bank, R0 ReadUnique X and WriteBackFull X (WB_WRITE of way w). Keep the other three banks sending request results for more than 16 cycles while a CleanInvalid probe of X queues a VICTIM_READ of way w. Check on ``tagres`` that the WB_WRITE of way w comes before the VICTIM_READ of way w, that the VICTIM_READ does leave ahead of later results of the other banks, and that memory holds R0's data.

F8 Bounced request misses a completion in its report cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The proposed fix keeps the held entry of a request sent with AllowRetry 0 while it is in the bank. A bounce puts the request back to wait for a line completion, unless a per-entry bit has seen a completion since the pass. If that bit is set at the same edge at which the bounce is taken, a completion in the cycle of the merge's report is lost. In the trace, ``LineX`` is dirty in the LLC. The requester sends ReadShared X again with AllowRetry 0, and the guard holds it and takes it back in at once. The range's CleanInvalid probe of X is decided in the cycle of the guard's verdict, and its victim read's buffer line enters the top's view and the bank's record two edges later, so the request passes the guard and is bounced by the bank's compare. The victim read leaves, its memory write completes, and the free pulse of its buffer line comes in the cycle in which the guard takes the bounce's report. The entry is written to wait for a completion, and nothing is outstanding any more, so the request waits for ever. The wait flag must be written as the inverse of the seen bit ORed with the completion of that same cycle, as the guard already does for a request that it holds.

Scenario: X dirty in the LLC (ReadUnique, store, WriteBackFull). R1 gets RETRY for a full held buffer, receives PCrdGrant and sends ReadShared X with AllowRetry 0. Start a CleanInvalid range over X so that its probe is decided in the cycles around the re-entry, and sweep the delay of the memory's Comp for X's victim read over the cycles around the bounce's report (``req_retired`` for the request's stamp). Check that every sweep point ends with the request decided and answered, with no second RETRY, and that no held entry stays busy with nothing outstanding.

Design review coverage
----------------------

======= =========================================================== ====================================
review  model check                                                 run with the rule off
======= =========================================================== ====================================
DR-1    WriteBackFull after its requester lost the line completes   messages-0, ``CLEAR_BY_SNOOP_ONLY``: the LLC way is allocated while another requester holds the line unique
        without allocation (WB_DROP); the LLC never takes invalid
        data
DR-2    memory holds the line's data when the range is done         messages-1, ``MARK_AT_LAST_PROBE``: a ReadShared of Y evicts dirty X before the probe, and the range is done with X's data in the buffer
DR-3    a victim read never reads a later fill                      messages-1 and pipeline, ``HOLD_VICTIM_WAY``: a fill of Y takes the way of X's queued victim read
DR-4    requests on outstanding lines are held or retried           messages-0, ``GUARD_OUTSTANDING``: a second grant to a requester that already has one on the line reaches a state with work in progress and no possible step; pipeline, ``OUTSTANDING_RETRY``: a read is served from memory before the line's write completes
DR-22   a request sent with AllowRetry 0 never gets RETRY, every    messages-3, ``KEEP_SLOT_UNTIL_DECIDED``: the resent request passes the guard, frees its entry and is given RETRY by the bank; messages-3, ``ROOM_LESS_RESERVED``: a new hold takes the entry reserved for a credit; pipeline, ``RECORD_CLEARS_BEFORE_COMPARE``, ``WAKE_IF_SEEN`` and ``WAKE_IN_REPORT_CYCLE``: a bounced request waits for a completion that never comes
        retried request has one list entry or credit, and a bounced
        request always re-enters (proposed fix, not yet specified)
======= =========================================================== ====================================

Bench tests for DR-1 to DR-4 are those of the design review table. The model traces give their message sequences:

- DR-1: R0 ReadUnique X and writes it, R0 sends WriteBackFull X, R1 ReadUnique X is decided first (DATA_MEM with ``wait``, SnpUnique to R0, R0 answers with its dirty data and goes to I). The WriteBackFull is then decided and must give WB_DROP.
- DR-2: R1 ReadUnique X, writes it and sends WriteBackFull X (LLC SD). R0 ReadShared Y takes the LLC way (victim read of X into a buffer line). A CleanInvalid range over X is started and its probe misses. The range must not be done before the memory's Comp for X.
- DR-3: as DR-2, but X's victim read comes from the CleanInvalid probe (the way is freed with a VICTIM_READ queued), and R0 ReadShared Y follows. Y must not be filled into that way while the VICTIM_READ waits.
- DR-4: with a back-invalidation, a victim read or a grant awaiting CompAck outstanding on X, a request on X must be held by the guard or retried by the bank, and a DATA_MEM or FILL_MEM for X must come after the memory's Comp for X.
- DR-22, kept entry: a CleanInvalid range over X is active. R0's ReadShared X is held and fills the buffer, and R1's ReadShared X gets RETRY. The range is done, R0 re-enters and passes, and R1 receives PCrdGrant and sends its request again with AllowRetry 0, which is held, re-enters and passes behind R0. R0's grant makes X outstanding, and R1's request must bounce back into its entry and be decided after R0's CompAck, with no second RETRY.
- DR-22, reservation: R0 and R1 send ReadUnique X. R0 is granted, and R1 gets RETRY from the bank. A credit is granted to R1. R0's Evict X, which the outstanding X would hold, must then get RETRY and must not take the entry reserved for R1.
