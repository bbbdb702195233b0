Ordering models
===============

The ordering protocol of the bridge was model-checked in Murphi before the scoreboard and the
CHI issue unit were written. There are two models in ``model/``. ``messages.m`` covers the message
exchange between the bridge and one CHI home node, and ``pipeline.m`` covers the scoreboard cycle
by cycle. Both are checked with rumur, whose generated C is compiled with ``-O2 -mcx16``.
``make model`` (``make -C model``) runs them outside CI. It runs every model that must pass and
every deliberately broken variant, which must fail on its named property. The message model was
later extended to the park queue, which lets write lines issue out of ring order.

Message model
-------------

The bridge side holds a write ring and a read ring. Write lines are issued as WriteUniquePtl or
WriteUniqueFull with ExpCompAck, take DBIDResp and Comp (or CompDBIDResp), send
NonCopyBackWrData on the granted DBID and send CompAck in ring order. Read lines are issued as
ReadOnce, ordered or relaxed, and collect two CompData beats. The home grants DBIDs from a small
pool, may answer any request with RetryAck followed by a PCrdGrant, and holds a line from its Comp
until both the data and the CompAck of that write have arrived. A read of a held line waits.

Write lines enter the REQ queue in ring order. Each line has a tag (in the RTL, line address bits
15:6), and in the model two of the three lines share a tag, so a false match between different
lines is reached as well as a true one. The head of the REQ queue must wait while an older write
with its tag is parked or issued and unobserved. A head that must wait moves to the park queue
with the ring index of the write it waits for, which is the youngest such write, and a ready bit
that is clear. When the park queue is full, the head stays and holds the lines behind it. A
Comp, CompDBIDResp or RetryAck on a ring entry sets the ready bit of every line parked on that
entry, and the bit stays set. Among the parked lines whose ready bit is set, the oldest issues
first, and a parked line goes ahead of the REQ queue head. The model keeps a parked line's state
in its ring entry and counts parked lines against the park queue size, so the slot a line takes
in the RTL's queue is not modelled.

Every message in flight is its own slot, and any slot can be delivered next. This lets REQ, RSP and
DAT reorder freely within and across channels, which is what CHI allows with Order set to 0.
CompData beats of different reads interleave in any order, and a PCrdGrant can arrive before its
RetryAck. A message that its receiver does not expect in its present state stops the check with an
error. Every message carries the sequence number of its transaction as a model-only tag, so a
stale response landing on a reused entry is caught. DBIDs are a scalarset, so rumur's symmetry
reduction merges states that differ only in which DBID the home picked.

Four configurations are checked. The first is the original message model with a park queue of one
entry. Its two lines have their own tags, so only writes to one line wait. The other three reach
the park queue with false and true matches. The smallest case in which two parked lines of
different tags exist (two issued writes, each with a parked line behind it) needs four writes in
the ring, so those configurations leave reads out to stay within the time budget.

=========================== ========== ========= ===== ==== ===== ===== ========= =====
Configuration               Write ring Read ring Lines Tags Park  DBIDs TLP lines Reads
=========================== ========== ========= ===== ==== ===== ===== ========= =====
``messages``                2          2         2     2    1     2     4         yes
``messages_park_read``      3          1         3     2    1     3     3         yes
``messages_park_hold``      4          1         3     2    1     4     4         no
``messages_park_two``       4          1         3     2    2     4     4         no
=========================== ========== ========= ===== ==== ===== ===== ========= =====

Every configuration allows at most one RetryAck per run, on any write or read. ``TLP lines`` is
the number of lines in a run, any mix of writes, ordered reads and relaxed reads where reads are allowed. In
``messages_park_hold`` a third waiting line finds the park queue full and holds a fourth line
behind it. In ``messages_park_two`` two lines can be parked at once, either on one tag (a chain)
or on two tags. When every transaction of a run has finished, the run restarts from reset, so every
finished state has a successor.

The checked properties are these:

* Ownership. A write or read TxnID is never held by two live transactions at the home. A DBID is
  used for data or CompAck only after it has been granted, and never by two writes at once.
* Data. An ordered read returns the data of the latest earlier write to its line that was
  performed, or of a later write to that line. A relaxed read returns the data of some performed
  write to its line, or the reset value. Both beats of a line carry the same write's data. When the
  run ends, memory holds the latest performed write to each line.
* Order. CompAcks go out in write order, each after every older write is observed. An ordered
  ReadOnce is issued only after every older write is observed. When a line parks, at most one
  older write of its tag is issued and unobserved, which is the interface's rule for writes with
  one tag and what lets the RTL find the write to wait for with one match per tag.
* Park queue. A parked line whose ready bit is clear waits for a live, older, unobserved write of
  its tag. A parked line whose older writes of its tag are all observed is never held while no
  parked line can issue, so a line that waits does not hold a line that is free to issue.
* Deadlock. No state is reached in which nothing can happen before all transactions have finished
  (rumur ``--deadlock-detection stuck``). Every rule but the restart moves a transaction forward,
  and a run has a bounded number of transactions, so no cycle can avoid completion either. A
  retried write ends as observed, data sent and acknowledged with no CompAck and no data. A
  retried read ends with a Completer Abort. The count of PCrdGrants taken equals the count of
  RetryAcks.

The message model leaves out byte enables and the merging of partial writes (a line holds one
value), RespErr (DERR and NDERR), link credits and link activation, multi-line TLPs and the drain
of a request after a UR or Completer Abort completion, other requesters and snoops, and the
completion builder beyond in-order retirement of read entries.

For the park queue it leaves out the cycle timing. Each step is atomic, so a Comp that arrives in
the cycle in which the REQ head is judged and parked is not modelled. The RTL must set the ready
bit for that Comp too, or the line waits for an observation it has already missed. The pipeline
model does not cover the park queue, so this is checked only by the bench. The model also leaves
out the park queue's slot allocation and its real size (16 at depth 160), runs of more than one
line behind a held head, reads in the four-entry configurations, and the reads of a line that is
parked in a ring with more than three entries.

Pipeline model
--------------

The pipeline model steps the scoreboard one clk cycle per rule. The inputs of a cycle are a new
item at the write allocation point (a write line, a non-posted header, or a write line with a
header right behind it), Comp or RetryAck arrivals for any allocated write, a release of the
oldest write once its data and CompAck are out, and a read ring entry for the head read.

The write ring has a head, an observation pointer and a tail, each with a lap bit and wrapping at
2 D. A write line takes the tail entry in order, and a non-posted header passes the allocation
point only when every earlier write line has its entry. Its boundary is the tail after any
allocation of the same cycle. The observed flag of an entry is a register that Comp sets and that
is cleared when the entry is freed. The pointer advances by one entry in the cycle after the flag
at the pointer is set, and never past the tail. Every ordered descriptor has a sticky ``reached``
bit, set in each cycle in which the pointer equals its boundary (all bits, lap bit included). The
head descriptor is released while ``reached`` is set and it has a read ring entry.

A model-only record beside each descriptor marks the writes that were allocated and not yet
observed when it was pushed, and counts the cycles since the last of them was observed. The
properties are these:

* No ordered read is released while a write older than it is unobserved.
* A head read whose older writes have all been observed is judged reached at most D + 2 cycles
  later, however many later writes have been observed meanwhile.
* The ring never holds more than D writes, and the pointer always lies between head and tail, so
  a full ring is never taken for an empty one (R5 in the design review).
* The tail entry is free whenever a write line takes it.

The pipeline model leaves out relaxed reads (they issue at once and do not read the pointer),
multi-line reads and the read ring itself (replaced by the entry input), REQ issue and the
CHI responses (replaced by the Comp and release inputs), and the CompAck scheduling.

Runs
----

The figures below are from ``make -C model pass`` and ``make -C model -k -j4 fail`` on the models
of commit 352dee7 (gcc 12.4, rumur 2025.02.02). The models that must pass ran on 4 threads, the
broken variants on 1, so that their traces repeat. The machine was shared with other jobs (load
average between 20 and 28 on 15 cores), so the wall times are longer than on an idle machine.
The base configuration takes 235 s of the five minutes that a model may run, with the DBID
symmetry reduction. Without it the same model took 233 s for 31,860,611 states in a trial run.

=================================== ========================== ============= ==========
Model                               States, rules fired        Wall time     Result
=================================== ========================== ============= ==========
``messages``                        22,077,669, 102,642,538    235 s         No error
``messages_park_read``              1,379,339, 5,266,644       17 s          No error
``messages_park_hold``              5,601,423, 26,093,062      130 s         No error
``messages_park_two``               5,661,401, 26,346,585      122 s         No error
``pipeline.m``, D = 2               7,044, 77,648              below 1 s     No error
``pipeline.m``, D = 3               59,496, 879,816            1 s           No error
=================================== ========================== ============= ==========

Before the park queue was added, ``messages.m`` explored 31,544,159 states in 185 s, and it was
run once with a rumur ``liveness`` property (every state can reach the end of its run), which
passed in 882 s. That property is not part of ``make model``, and it was not run again on the
extended model.

Broken variants
---------------

Each variant changes one constant of a model, on top of its configuration's sizes. ``make model``
fails if a variant passes or fails on another property. On one thread
``messages_no_hold`` explores 3,403,047 states in 85 s before it finds its deadlock,
``messages_park_few_dbids`` 1,054,932 states in 45 s, and every other variant fewer than 60,000
states in at most 5 s. The passing models took 9 min 4 s in all, compilation included, and the
variants 1 min 42 s, four at a time.

================================ ================================== ===================================================
Variant                          Change                             Result
================================ ================================== ===================================================
``messages_no_hold``             ``SAME_LINE_HOLD`` false           Deadlock after 16 steps
``messages_park_no_wait``        ``PARK_WAIT`` false, in            "two issued unobserved writes of one tag" fails
                                 ``messages_park_two``              after 7 steps
``messages_park_wait_oldest``    ``WAIT_ON_YOUNGEST`` false, in     "two issued unobserved writes of one tag" fails
                                 ``messages_park_two``              after 13 steps
``messages_park_queue_order``    ``OLDEST_READY_FIRST`` false, in   "parked line free to issue is held behind a
                                 ``messages_park_two``              waiting line" fails after 11 steps
``messages_park_level_ready``    ``STICKY_READY`` false, in         "parked line free to issue is held behind a
                                 ``messages_park_two``              waiting line" fails after 9 steps
``messages_park_few_dbids``      ``DBIDS`` 2, in                    Deadlock after 21 steps
                                 ``messages_park_hold``
``pipeline_modulo``              ``MODULO_HEAD_COMPARE`` true       "waiting read is released" fails after 9 cycles
``pipeline_no_lap``              ``LAP_BIT`` false                  "pointer between head and tail" fails after 4 cycles
``pipeline_early_boundary``      ``BOUNDARY_BEFORE_ALLOC`` true     "ordered read released before an older write is
                                                                    observed" fails after 4 cycles
================================ ================================== ===================================================

Findings and decisions
----------------------

The following decisions were needed to make the models pass. Each one belongs in the
specification.

1. A write line's REQ is held while an older write to the same line has had neither Comp,
   CompDBIDResp nor RetryAck (the RTL widens the rule to the 64 KB tag, see 11). Requests carry Order 0, so the mesh may deliver the younger write
   first. A home that holds the line from Comp to CompAck then waits for a CompAck that the bridge
   sends only after the older write's Comp, and both stop (``messages_no_hold``). A home that does
   not hold the line would leave the older data in memory. The RTL needs a same-line check against
   every unobserved older write. An exact address compare or a conservative filter (for example a
   count of unobserved writes per hashed line address) both meet the rule.
2. CompAck for a write goes out after its NonCopyBackWrData and after it and every older write are
   observed, in ring order, with TxnID set to the granted DBID. A retried write is skipped without
   a CompAck.
3. A write entry is freed once its data and CompAck have been sent. The home identifies the data
   and CompAck by DBID, so the entry, and with it the TxnID, may be reused before the home has
   taken them.
4. An ordered read returns the latest earlier write to its line or the data of a later write to
   that line, because a posted write may pass a read. The ordering table of the interface
   description should say "or a later write's data" for a read after a write to the same line.
5. A retried write is not performed. A later ordered read of its line returns the data that was
   there before, and the write's address is logged.
6. RetryAck is expected for a write only before its DBIDResp, Comp or CompDBIDResp, and for a read
   only before its first CompData beat. Any other RetryAck is counted as unexpected and dropped.
   A PCrdGrant is taken in any state, also before the RetryAck it belongs to.
7. The observation pointer advances only while the observed flag at the pointer is set and the
   pointer differs from the tail, and an entry's observed flag is cleared when the entry is
   freed. The model uses both rules. A variant that keeps a stale flag was not run.
8. Every ordered descriptor holds a sticky ``reached`` bit, set by an equality compare of the
   pointer with its boundary in every cycle. The architecture's alternative, in which only the head
   compares "reached or passed" modulo 2 D, misjudges a read that waits while D or more later
   writes are observed (``pipeline_modulo``). The cost is one 9-bit compare per header queue
   entry, not one per read ring entry.
9. A read's boundary is the tail after any write allocated in the same cycle
   (``pipeline_early_boundary``).
10. A read whose last older write has its observed flag set in cycle r is judged reached by cycle
    r + D + 2, which covers a pointer still D entries behind. The model checks this bound. The
    architecture's r + 2, for a pointer that already stands at that write, follows from the same
    registers but was not checked as a property of its own.

11. A write line waits while an older write with its tag is parked, or is issued and has had
    neither Comp, CompDBIDResp nor RetryAck. A line that must wait parks, and a later line of
    another tag issues past it, so REQs leave out of ring order while CompAcks stay in ring order.
    With this rule no parked line ever finds two issued unobserved writes of its tag. If a parked
    line issued before its wait was over, the next line of that tag would find two
    (``messages_park_no_wait``).
12. A parked line waits for the youngest older write of its tag, which may itself be parked. If
    it waited for the oldest, two parked lines of one tag would both wait for the same write, and
    its Comp (or, in the counterexample, its RetryAck) would release them together
    (``messages_park_wait_oldest``). Waiting for the youngest makes the lines of one tag a chain,
    so they issue one at a time in ring order.
13. The ready bit is sticky and is set by the Comp, CompDBIDResp or RetryAck that names the awaited
    ring entry. Reading the awaited entry's observed flag instead fails once that entry has been
    acknowledged and freed, which can happen while its waiter is still parked behind other lines.
    In the counterexample the awaited write is retried, skipped and freed, and the parked line
    never issues (``messages_park_level_ready``). By the same reasoning, an entry reused by a younger
    line of the same tag would make the two wait for each other, which the model did not reach
    because it stops at the first failure. With the sticky bit the freed entry
    is never read again, and a stale response on a reused entry does not matter, because the
    waiter's bit was set before the entry could be freed.
14. Among parked lines whose wait is over, the oldest issues first. Issuing parked lines in queue
    order holds a line whose wait is over behind an older parked line of another tag that still
    waits, with nothing else able to issue (``messages_park_queue_order``). The smallest case is
    two issued writes of different tags, each with a parked line behind it, and the younger one
    observed first.
15. The home must grant a DBID to every write of this requester that it has accepted without
    waiting for the CompAck of another write. In ``messages_park_few_dbids`` the home has two DBIDs
    for a ring of four writes. It sends Comp alone for the oldest write W0 and holds W0's line,
    then grants both DBIDs to W1 (same line, issued after W0's Comp) and W3 (another line, issued
    past the parked W2). W0 then needs a DBID to send its data and CompAck, W1 needs its Comp,
    which the home gives only after W0's CompAck, and W3's CompAck waits for W1 and W2. Nothing
    moves. The park queue is not the cause. An earlier run outside ``make model`` (a ring of four
    with reads and two DBIDs) stopped the same way with three writes that issued in ring order,
    W0 to one line and W1 and W2 to another line of its tag, each issued after the Comp before it. The bridge cannot break the cycle, because a CompAck needs its write's DBID. The home
    therefore needs as many DBIDs (or tracker entries) for this requester as the write ring has
    entries, which is what the mesh must guarantee anyway when it is configured never to retry
    this requester. The passing configurations give the home a DBID for every write entry.

Bench tests from the counterexamples
------------------------------------

Each counterexample above is a test for the top-level testbench. D is ``TRACKER_DEPTH``.

``order_same_line_writes`` (from ``messages_no_hold``)
  Two MWr of 64 bytes to one line A, back to back, then an ordered MRd of A. The mesh model
  delivers the second WriteUnique to its home first, answers it with CompDBIDResp and holds line
  A until that write's CompAck. Expected: the second WriteUnique does not appear on
  ``chi_txreq`` before the first write's Comp, both writes finish with CompAcks in TLP order,
  memory holds the second write's data, and the CplD of the MRd carries it.

``order_read_waits_while_ring_laps`` (from ``pipeline_modulo``)
  Fill the read ring with MRds whose completions are held by ``tlp_tx_ready`` low. Send an ordered
  MRd while the write ring is empty, then at least D + 1 write lines, each answered with Comp at
  once. Then raise ``tlp_tx_ready``. Expected: the waiting MRd's ReadOnce is issued within a few
  cycles of getting a read ring entry and its CplD follows. A hang is a failure.

``order_full_write_ring`` (from ``pipeline_no_lap``, R5)
  Send D write lines whose Comp the mesh model withholds, so the write ring is full, then an
  ordered MRd. Release one Comp at a time. Expected: no ReadOnce of the MRd before the last of the
  D Comps, and its release within D + 2 cycles after it.

``order_same_cycle_boundary`` (from ``pipeline_early_boundary``)
  A single-beat MWr immediately followed by an ordered MRd, so that the write line takes its entry
  in the cycle in which the MRd passes the allocation point. The mesh model withholds the write's
  Comp for 100 cycles. Expected: no ReadOnce before that Comp.

``order_retried_write_then_read`` (from decisions 5 and 6)
  A write line to A is answered with RetryAck, then the PCrdGrant, then an ordered MRd of A
  follows. Expected: no TXDAT and no CompAck for the retried write, RETRY_COUNT and
  PCRD_GRANT_COUNT each 1, ERR_ADDR holds A, and the CplD carries A's previous data.

``order_park_one_per_tag`` (from ``messages_park_no_wait``)
  Three MWr of 64 bytes to one line A, then writes to lines of other tags. The mesh model holds the
  first write's Comp for 200 cycles. Expected: the second and third WriteUnique do not appear on
  ``chi_txreq`` before the Comp of the write before them, so at no time are two writes with A's
  tag issued and unobserved, and the writes of other tags issue while the Comp is held.

``order_park_chain_retry`` (from ``messages_park_wait_oldest``)
  Three MWr to lines of one 64 KB tag (for example A, A + 64 KB and A), so that the second and third
  park, and then a fourth to the same tag. The mesh model answers the first write with RetryAck
  and the PCrdGrant. Expected: the second write issues after the RetryAck and the third only after
  the second write's Comp, and the fourth likewise after the third's. RETRY_COUNT is 1.

``order_park_awaited_freed`` (from ``messages_park_level_ready``)
  An MWr to A answered with RetryAck, with an MWr to A + 64 KB parked behind it and held in the
  park queue behind an older parked line whose Comp the mesh model holds for 300 cycles, so that
  the retried entry is skipped and freed while the line waits. Then enough writes to other lines
  to wrap the write ring past the freed entry. Expected: the line to A + 64 KB issues once it is
  the oldest ready line, and no posted TLP is refused for more than the held Comp's time.

``order_park_oldest_ready`` (from ``messages_park_queue_order``)
  Writes W0 to A, W1 to A + 64 KB, W2 to B and W3 to B + 64 KB, then 40 writes to other tags. The
  mesh model holds W0's Comp for 300 cycles and answers W2 with Comp (or RetryAck) at once.
  Expected: W3 issues right after W2's Comp while W1 is still parked, and the 40 writes issue
  without waiting for W0's Comp.

``order_comp_before_dbid`` (from ``messages_park_few_dbids``)
  The mesh model answers the oldest of four writes with Comp first and withholds its DBIDResp
  while it grants DBIDs to a younger write to the same line and one to another line, then grants
  the last DBID. Its home has as many DBIDs as the write ring has entries. Expected: every write
  finishes, CompAcks leave in TLP order, and memory holds the younger write's data. A mesh model
  with fewer DBIDs than outstanding writes hangs, as the model shows, and is outside what the
  bridge supports.
