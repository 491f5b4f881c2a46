R21: a SNOOPS_DONE and a victim read starved on release 1.0
===========================================================

Release 1.0 listed one weakness that it had not analysed: under continuous guard RETRYs that name its bank, a
SNOOPS_DONE could wait in the merge without bound. The case was worked at the ports and in a model before any
change was made.

Bench
-----

The bench run ``test=result_starve`` was written from the interface specification for this case, and runs after
``test=hazards`` in one simulation. Seven reads of one line and one read of a line outside the range, held on
its open CompAck, fill the guard's held buffer inside an active CleanInvalid range (range 1). Bank 2's tracker
is full, so its probes wait, and the probe of a dirty line comes last. Then one allocating ReadShared of bank 2
arrives every cycle, from 16 requesters in turn, and the guard answers each with a RETRY result that names bank
2. A VICTIM_READ of bank 2, from that probe, and a SNOOPS_DONE of a bank-2 tracker entry, marked for the range,
become ready while the stream runs; a CREDIT follows once both have left. The run bounds each wait from the port
event at which the block has the result ready, by the figure of the same setup without the stream (range 0:
7 cycles from the last SnpResp to the SNOOPS_DONE, 10 from a CompAck to the CREDIT, -1 from a victim read to its
probe's SNP flit) plus the specification's 16, 17 and 18 cycles. It also checks that the range completes while
the reads go on and after they stop, and prints ``tagres`` one character a cycle (``2`` a RETRY of bank 2).

On the release 1.0 RTL (``rtl/`` at commit d7969aa, with the 1.1 bench)::

    cycle 19773 range 0: SNOOPS_DONE left in cycle 19527, 7 cycles after it was ready in cycle 19520, bound 23
    cycle 19773 range 0: CREDIT left in cycle 19539, 10 cycles after it was ready in cycle 19529, bound 27
    cycle 19773 range 0: VICTIM_READ left in cycle 19512, -1 cycles after it was ready in cycle 19513, bound 17
    cycle 20602 BENCH ERROR hazards: VICTIM_READ ready in cycle 20583 has not left tagres in cycle 20601,
                18 cycles later, bound 17; tagres carried a result in every cycle from 20583
    cycle 20615 BENCH ERROR hazards: SNOOPS_DONE ready in cycle 20590 has not left tagres in cycle 20614,
                24 cycles later, bound 23; tagres carried a result in every cycle from 20590
    cycle 20821 BENCH ERROR hazards: range 1: done only once the requesters had run out of reads in cycle 20760
    cycle 22254 range 1: SNOOPS_DONE left in cycle 20767, 177 cycles after it was ready in cycle 20590, bound 23
    cycle 22254 range 1: VICTIM_READ left in cycle 20768, 185 cycles after it was ready in cycle 20583, bound 17
    BENCH FAIL hazards: 3 errors

(Errors of a chained run carry the first scenario's name.) The trace shows a RETRY of bank 2 on ``tagres`` in
every cycle of both windows. The SNOOPS_DONE and the victim read left in the first two idle cycles, once the
requesters had reached their limit of 15 owed credits each (16 x 15 = 240 RETRYs), and the range was done only
then. With other traffic of the same bank, or requesters that return credits, the wait lasts as long as the
traffic. On the patched RTL the same run passes: SNOOPS_DONE 23 cycles (forced at 16), victim read 15, CREDIT
26 (forced), and the range done while the reads go on.

Two earlier versions of the run let the results out on 1.0 through gaps in the stream: a read held on a line
re-enters after every completion, and each re-entry takes the slot of one read at the guard. The final version
keeps completions away while the results wait.

Model
-----

``model/merge.m`` (make model, run ``merge-1.0``) reaches the same state in 9 steps of a RETRY of bank 0 every
cycle from reset: a victim read and a SNOOPS_DONE of bank 0 wait while the forced CREDIT leaves, and from that
state neither register can ever empty while the RETRYs last (liveness violated for both, not for CREDIT). Its
shortest bound violation takes 7 steps. The release 1.1 rule passes the same model.

Diagnosis and fix
-----------------

The weakness is a fault: a result forced after 16 cycles waited for every request result of its own bank, and a
stream of RETRYs keeps one in the merge in every cycle. Design review DR-36 and DR-37 give the fix of release 1.1
(forced results pass every bank; SNOOPS_DONE results taken in turn), and run R22 its ECO.

Not run: ``result_starve`` with requesters that return their credits, which would keep the stream going without
end; the 177- and 185-cycle waits above are bounded only by the bench's credit limit. The run exercises one
waiting SNOOPS_DONE at a time, so the round-robin order is left to the unit test ``make unit-fix``.
