R21: a SNOOPS_DONE and a victim read starved on release 1.0
===========================================================

Release 1.0 listed one weakness that it had not analysed: under continuous guard RETRYs that name its bank, a
SNOOPS_DONE could wait in the merge without bound. The case was worked at the ports and in a model before any
change was made.

Bench
-----

The bench run ``test=result_starve`` was written from the interface specification for this case. Eight
allocating reads of one line hold the guard's held buffer full inside an active CleanInvalid range (range 1).
From cycle 2065 one allocating ReadShared of bank 2 arrives every cycle, from 16 requesters in turn, and the
guard answers each with a RETRY result that names bank 2. A VICTIM_READ of bank 2, from the range's probe of a
dirty line, is ready from cycle 2082, and a SNOOPS_DONE of a bank-2 tracker entry, marked for the range, from
cycle 2089. The run bounds each wait from the port event at which the block has the result ready: 7 cycles from
the last SnpResp to a SNOOPS_DONE on ``tagres`` and -1 cycles from a victim read to its probe's SNP flit, both
measured in the same setup without the stream (range 0), plus the merge's 16 cycles of wait, less one cycle of
the victim read's refill.

On the release 1.0 RTL (``rtl/`` at commit 1d4b85c, built with the bench of the 1.1 branch)::

    cycle 2101 BENCH ERROR result_starve: VICTIM_READ ready in cycle 2082 has not left tagres in cycle 2100,
               18 cycles later, bound 17; tagres carried a result in every cycle from 2082
    cycle 2114 BENCH ERROR result_starve: SNOOPS_DONE ready in cycle 2089 has not left tagres in cycle 2113,
               24 cycles later, bound 23; tagres carried a result in every cycle from 2089
    cycle 2185 BENCH ERROR result_starve: range 1: no held read of x released by cycle 2184, 70 cycles after the
               last of its marked entries could complete, while reads of its bank arrive each cycle
    cycle 2185   2059: ......22222222222222222222222222222222222222222222222222222222222222222222222222222222222
    cycle 2185   2159: 22222222222222222222222222
    cycle 3900 range 1: SNOOPS_DONE left in cycle 2296, 207 cycles after it was ready in cycle 2089, bound 23
    cycle 3900 range 1: VICTIM_READ left in cycle 2297, 215 cycles after it was ready in cycle 2082, bound 17
    BENCH FAIL result_starve: 4 errors

The trace of ``tagres`` (one character a cycle, ``2`` a RETRY of bank 2) shows the stream in every cycle of both
windows. The SNOOPS_DONE and the victim read left only when the stream stopped, because the requesters had
reached their limit of 15 owed credits each. With requesters that return credits the wait lasts as long as the
traffic. The fourth error followed from the third: the CREDIT that the run watches is given when the first
released read frees a held entry, which on 1.0 happens only after the stream.

The same bench on a copy of the RTL with only the two own-bank terms removed from the forced conditions gave the
SNOOPS_DONE in 23 cycles (forced at 16), the victim read in 15, and the range done while the reads went on.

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
end; the 207-cycle wait above is bounded only by the bench's credit limit.
