Woodlark-IOB specification
==========================

Woodlark-IOB is the ordered request bridge of one x8 Gen5 root port. It takes memory writes and
reads from the PCIe controller's transaction layer, issues them into the mesh as CHI WriteUnique
and ReadOnce requests, and returns the read data as completions in request order. It is one flat
block, ``woodlark_iob``, in ASAP7 at 1.0 GHz with ten SRAMs and about 48,000 placed instances.
The ports, formats and registers are given in *Woodlark-IOB interface* and the signals between
units in *Unit interfaces*. This page explains how the design meets them and derives its sizes.

Gen5 x8 carries 31.5 GB/s after encoding, which is 0.985 G beats of 32 bytes a second, so one beat
a cycle at 1.0 GHz keeps up with the link in each direction.

Data flow
---------

A TLP enters through the receive registers and skid buffer, and the header decoder classifies it.
Writes and reads are cut into 64-byte lines, because 64 bytes is the largest CHI transaction.
Every line takes one entry of a tracker ring, the write ring for writes and the read ring for
reads. The entry index is also the line's row in the data buffer and table, and the low bits of
its TxnID.

Write payload is rotated to its line offset by the write aligner and stored in the write buffer,
while the write table keeps the line address and byte enables. A line's REQ flit goes out as soon
as all its beats are in, and its data follows on TXDAT when the home returns a DBID. The write is
observed when its Comp arrives, and its CompAck waits until every older write is observed.

A read line waits in the ordering scoreboard until every write that arrived before it has been
observed, unless the read has Relaxed Ordering set. The CompData beats go into the completion
buffer in any order, and the completion builder walks the read ring in request order and sends one
completion a line.

Throughput
----------

Both data paths must carry one beat a cycle. The workload that measures this offers, in every 129
receive cycles, sixteen 256-byte line-aligned writes (128 beats) and one 4 KB read (one header
cycle). The ideal is therefore 128 beats in 129 cycles each way, or 992 per 1000 cycles, and the
goal for the figure ``sustained_permille`` is 980. Every single-ported resource on the path
(each bank pair, each table) is used in 128 of every 129 cycles by this workload, so a stall that
costs a cycle is never made up.

Read ring cover
~~~~~~~~~~~~~~~

An ordered read line holds its read ring entry for longer than one might expect. It waits for the
Comp of the newest older write, then for its own CompData, then for the earlier lines of its
request to be sent. We call the mesh round trip *L*. It is measured at the ports, from the cycle in
which a request flit is valid on ``chi_txreq`` to the cycle in which the last flit that answers it
(Comp or CompDBIDResp for a write, the second CompData beat for a read) is valid on ``chi_rxrsp``
or ``chi_rxdat``.

The block adds its own cycles to each of those waits. We keep them together as the pipeline
allowance *P*:

=================================================================== ======
Step                                                                Cycles
=================================================================== ======
Read at the allocation point to the newest older write's REQ out    4
Comp on ``chi_rxrsp`` to the observed flag                          3
Observed flag to the read's release (pointer, then release)         2
Release to the read's REQ on ``chi_txreq``                          3
Last CompData beat on ``chi_rxdat`` to the beat in its bank         4
Both beats in to the completion's first beat on ``tlp_tx``          11
The completion's two beats                                          2
Last beat sent to the entry free for allocation                     2
Pipeline allowance *P*                                              31
=================================================================== ======

A 4 KB request has 64 lines and the builder sends two beats per line, so the last line can wait
up to 128 cycles behind the earlier ones after its data has arrived. A line therefore holds its
entry for up to 2 *L* + 128 + *P* cycles. The workload allocates 64 read lines in 129 cycles,
which we round up to 0.5 lines a cycle, so the ring of depth *D* covers a round trip *L* when

.. math::

   D \ge 0.5\,(2L + 128 + P) = L + 64 + 15.5, \qquad L \le D - 79.5.

==================================== ======== ========
Depth ``TRACKER_DEPTH``              160      256
==================================== ======== ========
Covered round trip *L* (cycles)      80       176
==================================== ======== ========

The RTL default is 160, the depth that trial synthesis chose. The workload's mesh model answers
every request within 85 cycles, five more than the cover, and the workload still sustains 992
permille (run function6). The Comp takes three cycles to the observed flag because the link
registers every received flit before the scoreboard decodes it. The first count of the allowance
gave two, and the ordering run's full-ring release showed the third.
In the steady state of the workload, lines are allocated, issued and sent at the same pace, so
most lines spend far less than 128 cycles in the drain and the rule leaves up to 64 entries spare.
We keep the full term as margin for the spread of the mesh's answer times and for back-pressure on
TLP transmit.

Each line takes its entry only when it is split, one at a time and at most every other cycle.
Taking all 64 entries of a 4 KB read when its header arrives would add the whole drain to every
line and cost about 32 entries at every depth.

The write ring needs far less. A write line holds its entry from allocation through its REQ, the
DBID and Comp round trip, one or two TXDAT beats and its CompAck, which is about *L* + 12 cycles. At
0.5 lines a cycle that is 94 entries at *L* = 176.

Link credits
~~~~~~~~~~~~

The mesh grants 15 credits on each transmit channel and the workload's mesh model returns each
within 8 cycles. A credit goes round the output register (1 cycle), the mesh (up to 8), the
``lcrdv`` input register (1) and the issue logic (2), which is 12 cycles, so 15 credits carry one
flit a cycle with three to spare. On RXRSP and RXDAT the bridge grants 15 credits and returns each
in the cycle after the flit is taken, since every received flit is consumed in its arrival cycle
(see the completion buffer below).

Posted-write latency
~~~~~~~~~~~~~~~~~~~~

The first line of a posted write must reach ``chi_txreq_flitv`` at most 6 cycles after the cycle
in which its sop beat was taken, when nothing else contends. Cycle 0 below is that cycle, and the
line is a full line at offset 0, whose second beat is taken in cycle 1. A line at any other offset
is complete after the same two receive beats, so the count holds for every first line.

===== ========================================================================= ==========================
Cycle Work                                                                      Unit
===== ========================================================================= ==========================
0     sop beat taken at the port                                                ``woodlark_tlp_rx``
1     Header classified, payload rotated by address bits 4:2                    ``woodlark_hdr_decode``,
                                                                                ``woodlark_wr_align``
2     Line split, tail entry taken (``wr_alloc``), beat 0 written to its bank   ``woodlark_line_split``,
                                                                                ``woodlark_wr_buffer``
3     Beat 1 written, table row written with the byte enables of both beats     ``woodlark_wr_buffer``,
                                                                                ``woodlark_wr_table``
4     ``wreq_valid``                                                            ``woodlark_line_split``
5     REQ selected and built                                                    ``woodlark_chi_issue``
6     ``chi_txreq_flitv`` high from the output register                         ``woodlark_chi_link``
===== ========================================================================= ==========================

There is no spare cycle. The receive path owns cycles 0 to 4 and the issue side cycles 5 and 6,
and neither may add a stage without taking it from the other.

Port budgets
~~~~~~~~~~~~

Every port is captured by or driven from a register, so each port path has one register and its
wiring. The budgets count from the mean clock arrival at the port registers.

========== ====== ============== ============== ===========================
Ports      Clock  Outside        Uncertainty    Left inside the block
========== ====== ============== ============== ===========================
``tlp_*``  clk    400 ps         30 ps          570 ps, in and out
``chi_*``  clk    500 ps in      30 ps          470 ps in
``chi_*``  clk    550 ps out     30 ps          420 ps out
``ahb_*``  hclk   1,600 ps       30 ps          2,370 ps, in and out
========== ====== ============== ============== ===========================

The CHI output has the least room, so the link layer's flit registers sit in the east band next to
their pins. Every crossing between ``clk`` and ``hclk``, and every asynchronous input, is limited
to 1.0 ns. There is no multicycle path and no false path inside one clock.

Non-posted header queue
~~~~~~~~~~~~~~~~~~~~~~~

A read that waits for read ring entries must never hold the receive interface, because posted
TLPs behind it must keep flowing. Non-posted headers therefore leave the in-order pipeline at the
allocation point. The line splitter keeps them in a header queue of 8 until their last line has an
entry, and the scoreboard keeps a descriptor for each of them (first line address, line count,
relaxed flag, boundary, reached bit) in a table of 16 until their last line has issued.

``tlp_rx_np_ready`` comes from a register. Its value for cycle *n* + 1 is computed in cycle *n*
from counts that include every non-posted TLP taken up to the end of cycle *n* - 1. One TLP taken
at the end of cycle *n* is not yet counted, and one more can be taken at the end of cycle *n* + 1,
so the flag is high only while there is room for two more. It is high only when both of these
hold:

#. The header queue has room for two more, counting every non-posted TLP taken at the port that
   does not yet have all its read ring entries.
#. ``np_space`` is high and already reflects every non-posted TLP taken at the port.

The first rule covers reads waiting for ring entries. With 4 KB reads saturating the read ring,
at most 8 headers wait for their entries and at most four descriptors are past them (256 entries
hold four 4 KB reads), so 12 of 16 descriptors are in use and ``np_space`` stays high.

The second rule covers many small ordered reads behind a slow write. Each one gets its entry at
once and leaves the header queue, but its descriptor stays until the write's Comp releases it.
Without the rule the descriptor table would fill, the next non-posted header would wait at the
allocation point, and every posted TLP behind it would wait too. The cost is that back-to-back
reads of one line are taken two in every five cycles (the pair is taken, its push follows two
cycles after the second, and ``np_space`` and the flag need two more), which is four fifths of
the completion rate. The np_descriptors run measures 400 per 1000 cycles. Reads of two
lines or more are limited by read ring allocation to one line every other cycle, so they lose
nothing.

Table ports
~~~~~~~~~~~

Both tables are single-ported SRAMs with one writer and one reader, and the writer has priority.

=============== ======================================= ======================================= ===============
Table           Writer                                  Reader                                  Reader prefetch
=============== ======================================= ======================================= ===============
Write table     Line splitter, one row per write line   Issue unit, byte enables of each        8 rows
                (every other cycle in the workload,     partial line for TXDAT, the scoreboard
                every cycle for single-beat lines)      on an error or retry
Completion      Read splitter, one row per read line    Completion builder, one row per         4 rows
table           in the cycle of ``rd_alloc``, at most   completion
                every other cycle
=============== ======================================= ======================================= ===============

The read splitter never writes in two consecutive cycles, so the builder gets at least every other
cycle, which is the rate at which it needs rows. A splitter that wrote the 64 rows of a 4 KB read
in 64 consecutive cycles would lock the builder out for that long and cost about half the
completion rate.

The issue unit reads the write table only for a partial line, because a full line's byte enables
are all ones. The workload's lines are all full, and a stream of 256-byte writes that start in
mid-line needs two reads for every five lines written, so the port carries at most seven accesses
in eight cycles there. A burst of single-beat writes can hold the port for as long as the burst
lasts, but TXDAT waits for the DBID round trip anyway. Once the burst ends, TXDAT runs at one beat
a cycle, because a read holds its place for 5 cycles from request to response and 8 can be
outstanding. The issue unit keeps 8 write data jobs for the same reason: a single-beat job holds
its place for 7 cycles from the scoreboard's hand-over to its beat on TXDAT.

Data buffer banks
~~~~~~~~~~~~~~~~~

Each data buffer is two banks of 32 bytes, each bank two 256x128 SRAMs side by side. The bank of
a beat is its beat index XOR bit 0 of its entry. A full line has one beat in each bank, and lines
in consecutive entries walk the banks as 0, 1, then 1, 0, so any two consecutive beats in ring
order lie in different banks. Single-beat lines at offset 0 in consecutive entries alternate banks
instead of all landing in bank 0.

In the write buffer the writer (the aligner, one beat a cycle) has priority. The reader sends
TXDAT for lines in the order their DBIDs arrive. It looks at the beats of the current and the next
line, which always include one in the bank that the writer leaves free, and a 2-beat reorder
register puts each line's beats back in DataID order. A 32-byte write has only the beat of its
half read and sent.

Every input of the write buffer's SRAMs (address, chip enable, write enable and write data) comes
straight from a register in front of its bank. The SRAM's setup and the hold buffers that the flow
adds on its pins together take about 250 ps at the slow corner, which leaves too little of the
cycle for the reader's pick. A write is registered in the cycle it is offered and reaches its
macro in the next one. A read is picked in one cycle, reaches its macro in the next and returns in
the cycle after that, so the pick treats the bank of the write being offered in the same cycle as
busy. A request can be picked in the cycle the issue unit presents it, so the register costs no
cycle:

===== =========================================================================================
Cycle Read of a request that finds its bank free and no earlier request waiting to be read
===== =========================================================================================
0     ``wbuf_rd_valid`` and ``wbuf_rd_ready`` high, request picked, bank registers loaded
1     Read at the macro
2     Data out of the macro, response register loaded
3     ``wbuf_rdata_valid``
===== =========================================================================================

The issue unit holds a place in its 6-beat data queue for each request from the cycle in which it
decides to send it, one cycle before ``wbuf_rd_valid``, to the cycle in which the beat leaves on
TXDAT, one cycle after ``wbuf_rdata_valid``. With the timing above that is six cycles, so six
places carry one beat a cycle. A response one cycle later would hold each place for seven cycles
and cap TXDAT at 857 beats per 1000 cycles, which is why the pick also takes a request in the
cycle it arrives.

In the completion buffer the writer cannot be stalled, because a CompData flit must be taken in
the cycle it arrives. The builder reads in ring order and has priority. A CompData beat whose bank
is being read goes into a staging register for that bank and is written in the next cycle in which
the bank is free. The builder takes a beat straight from staging when it is still there, which
costs no bank cycle. If a bank's staging is full, the write goes first and the builder loses that
cycle, so no beat is ever lost, whatever the interleave.

The staging depth follows from the interleave. The workload's mesh model sends beats of different
lines in random order, but keeps at most *M* = 4 lines partly sent. Every line contributes one
beat to each bank, so over any run of cycles the writes to one bank exceed half the writes by at
most *M*. The builder's ring order gives each bank half its reads, plus at most one. One bank
therefore sees at most *M* + 1 accesses more than the cycles available, and a staging depth of
*M* + 1 = 5 beats per bank absorbs them with no lost cycle. For example, with lines A and B in
entries 0 and 2, the beats A.0, B.0, A.1, B.1 write bank 0 twice and then bank 1 twice. If the
builder is reading bank 0 at that time, B.0 waits one cycle in staging.

The builder shifts each line's data down to the first requested DW, and an output beat can take
DWs from both of the line's beats, so it needs both before it starts. The reorder window holds the
two beats of the line being sent and the two of the next line, fetched during the SRAM's read
cycle, which is 4 beats. With these depths the completion buffer loses no cycle in the workload. A
mesh that keeps more than four lines partly sent can cost builder cycles but never data.

Ordering
--------

Rings and the observation pointer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Ring indices are 8 bits and wrap at *D*. The write tail, the observation pointer and every
boundary carry a lap bit above the index, so they are 9-bit values that wrap at 2 *D*. A full ring
(tail and head on the same index, lap bits different) is then never taken for an empty one. The
observation pointer is the oldest write not yet observed and reads the 256-entry observed vector
through one multiplexer. When the observed flag at the pointer is set in cycle *r*, the pointer
shows the next entry in cycle *r* + 1 and a read waiting on that write is released in cycle *r* + 2.

A read records the write tail as its boundary and may go once the pointer has reached the
boundary. The pointer moves at most one entry a cycle and can never pass the tail, and at the push
it is at most *D* entries behind the boundary. Each descriptor therefore compares its boundary with
the pointer by equality in every cycle and keeps a sticky reached bit. The bit is also set at the
push when the pointer already equals the boundary. Equality is exact, because the pointer must step
through the boundary's value within *D* steps and would need 2 *D* steps to show it again.

A modulo compare of the pointer with the boundary (reached when the pointer is no more than *D*
ahead) judges correctly only while the pointer stays within *D* of the boundary. A read can wait
longer than that after its boundary is reached, for example behind a full read ring while TLP
transmit is held back and writes keep flowing. With *D* = 256, a boundary of 10 and the pointer
at 310 when the read reaches the head, the modulo difference is 300, which reads as 212 behind, and
the read would wait for ever. The sticky bit was set when the pointer passed 10, so the read goes at
once.

Boundary at the allocation point
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

TLPs pass in order through one pipeline up to the write allocation point in the line splitter. A
write line takes the tail entry when its first beat reaches that point, and a non-posted header
reaches it only after every line of every earlier write has an entry. The boundary is recorded
there (``np_push``), never when the header is accepted at the port. A read that follows an
unaligned write closely shows why: the write's last line can still be in the skid buffer or in the
aligner's carry register after its eop, or waiting for a full write ring, and a boundary taken at
the port would miss it, so the read could pass that write.

Ordering at the ports
~~~~~~~~~~~~~~~~~~~~~

The outcomes that the testbench checks are listed in *Woodlark-IOB interface*, "Ordering at the
ports". They follow from the rules above.

Two writes to one line, W1 then W2, are allocated in TLP order. W2's REQ is held until W1 has its
Comp (or CompDBIDResp or RetryAck), and W2's CompAck goes out only after W1 is observed, which is
CHI's ordered write observation, so memory ends with W2's bytes. The hold is needed because the
mesh may deliver the two requests in either order (Order is 0): a home that answers W2 first and
then keeps the line until W2's CompAck would never answer W1, and W2's CompAck waits for W1. The
ordering model found this deadlock. Each write entry keeps a 10-bit tag of its line address (bits
15:6), and a line waits while an older write with the same tag is issued and unobserved or is
itself still waiting. A false match between two lines 64 KB apart only delays the younger write
until the older one's Comp. Line-aligned sequential streams never match, so the workload is not
slowed. Writes that start or end in mid-line do match, on the line that two consecutive TLPs
share.

A line that has to wait does not stop the lines behind it. It steps aside into the park queue
(below) and issues from there once its wait has ended, so write REQs leave on CHI out of ring
order, while CompAck still leaves in ring order.

An ordered read R behind a write W to the same line records a boundary past W. R's REQ is issued
only after W's Comp, so R returns W's data. A relaxed-ordered read issues at once and can return
either the old data or W's.

A write W after an ordered read R to the same line is issued as soon as its line is in, while R
may still be waiting for older writes, so R can return either the old data or W's. PCIe allows a
posted write to pass a read, so this order is free.

Reads issue on CHI in any order among themselves, and their completions leave in request order
over all non-posted TLPs, relaxed or not. The completions of one 4 KB read leave in address order,
one per line. A posted TLP never waits behind a non-posted one, because a non-posted TLP starts
only when ``tlp_rx_np_ready`` promises room for it.

Park queue
~~~~~~~~~~

Write lines wait for REQ in a queue of 16 in ring order. The head issues unless an older write
with its tag is issued and unobserved or is itself parked. A head that has to wait moves into a
free slot of the park queue, together with its wait index, which is the ring index of the youngest
older write of its tag: the youngest parked line of the tag if there is one, else the issued and
unobserved write of the tag. Every waiting line thus waits for the write just before it, so the
writes of one tag issue one at a time in ring order. At most one of them is issued and unobserved
at any time, which makes the issued write that a head matches unique (a one-hot blocker).

A slot becomes ready once the awaited write is observed. Each slot compares the entry index of
every accepted Comp, CompDBIDResp or RetryAck of a write with its wait index and keeps a sticky
ready bit. The bit must be sticky, because the awaited entry can be freed and taken by a new write
while the parked line still waits. An observation in the cycle of the push is caught at the push,
since the entry's observed flag is set only in the next cycle.

Ready lines issue oldest first, ahead of the REQ queue head. Slots are taken from a free vector,
lowest free slot first, so a slot's position says nothing about the age of its line. An age matrix
keeps, for every pair of slots, which one holds the older line, and a push marks the new line as
younger than every other. The matrix gives the oldest ready slot and the youngest parked line of
the head's tag. The oldest ready slot is chosen a cycle ahead into a register, once with and once
without the slot being taken in that cycle, so the take only selects between the two and the REQ
multiplexer starts from a register. A Comp on ``chi_rxrsp`` at cycle *c* is decoded in *c* + 2,
sets the ready bit for *c* + 3 and the choice for *c* + 4, and the waiting line's REQ is valid on
``chi_txreq`` in *c* + 5 when the channel is free.

The park queue has ``PARK_DEPTH`` slots. When all of them are in use, a head that has to wait
stays at the head and holds the lines behind it until a slot frees. The allocation point takes a
new write entry only while fewer than 16 allocated lines have not yet left the REQ queue, whether
the lines that left it issued or parked. Counting REQs sent instead would stop allocation while
many lines are parked and the REQ queue is empty.

For example, W0 to line A is issued and the mesh takes 250 cycles to send its Comp. W1 to line
A + 64 KB shares its tag, so it parks with W0's index. Pairs X1, Y1 to line B, X2, Y2 to line C
and so on follow. Each X issues at once, and each Y parks with its X's index. When X1's Comp
arrives after one round trip, Y1 is ready and issues, although W1 is older and still waits. W1
issues 5 cycles after W0's Comp. A park queue that issued in push order would keep Y1 to Y4
behind W1 for some 200 cycles, fill, and stop the receive port with few ring entries in use.

The park queue is sized for writes that start or end in mid-line. Back-to-back 256-byte MWr
that start 32 bytes past a line boundary (0x20, 0x120, and so on) take 8 receive cycles each and
are cut into five lines: the upper half of the first line, three full lines and the lower half of
the last. The first line of each TLP is the other half of the previous TLP's last line, so it
waits for that line's Comp, which makes one waiting line every 8 cycles. Each half line goes out
as a 32-byte write with one data beat, so TXDAT carries 1 + 6 + 1 = 8 beats a TLP, as many as
arrive. With two beats for every line it would need 10 beats for every 8 received and hold the
receive port to 800 per 1000 cycles.

A waiting line holds its slot from the cycle after the REQ of the write it waits for is valid on
``chi_txreq``, through that write's round trip *L* and the 4 cycles above to its own take, so for at
least *L* + 4 cycles. We allow *L* + 10 for REQ arbitration with reads and for the spread of the
mesh's answer times. At the covered round trip *L* = *D* - 80 (the read ring cover, rounded down),
(*L* + 10) / 8 = (*D* - 70) / 8 lines wait at a time, and four more slots take bursts of same-line
writes and false matches:

.. math::

   \mathrm{PARK\_DEPTH} = \left\lceil \frac{D - 70}{8} \right\rceil + 4

======================================= ======== ========
Depth ``TRACKER_DEPTH``                 160      256
======================================= ======== ========
Covered round trip *L* (cycles)         80       176
Lines waiting at a time, (*L* + 10) / 8 11.25    23.25
``PARK_DEPTH``                          16       28
======================================= ======== ========

The ring holds this stream too. Lines are allocated at five every 8 cycles and free in ring order
behind the waiting lines, whose CompAck comes two round trips after allocation, so each entry is
held about 2 *L* + 20 cycles and about 120 of the 160 entries are in use at *D* = 160. The
unaligned run measures the receive rate of this stream at the covered round trip
(``FIGURE unaligned_permille``, goal 980).

Consecutive 32-byte writes, each 32 bytes after the last, are the slowest ordinary stream. Every
second write is to the line of the write before it and waits for its Comp, and the writes in
between need not wait. With at most ``PARK_DEPTH`` waiting lines in each wait of about *L* + 10
cycles, the rate is about 2 ``PARK_DEPTH`` / (*L* + 10) TLPs a cycle. At *D* = 160 and *L* = 80
that is 2 x 16 / 90 = 0.36 TLPs, or 356 receive beats per 1000 cycles (about 11.4 GB/s), and at
most 2 x 16 / 84 = 0.38 when every slot is held only *L* + 4 cycles. The ring would allow
*D* / (2 *L* + 20) = 0.89 TLPs a cycle, so the park queue sets the rate. The rate follows the
mesh's actual round trip: with round trips spread over 64 to 84 cycles, as the workload's mesh
model gives them, a slot is held about 78 cycles and the rate is about 0.41 TLPs a cycle. The
receive port stops for a while whenever the park queue and then the REQ queue are full.

Errors and limits
-----------------

Requests ended by UR or CA
~~~~~~~~~~~~~~~~~~~~~~~~~~

A UR or Completer Abort completion ends its request at the requester, which then retires the tag
and may reuse it. After such a completion the builder sends nothing more for that request. Its
remaining lines, up to the row whose last-line bit is set, are retired without TLPs once their data
or failure has arrived, and their entries are freed in order. For example, if line 10 of a 4 KB
read with tag 0x15 gets NDERR, lines 0 to 9 go out as CplD, line 10 as a CA Cpl with the byte count
still remaining, and lines 11 to 63 are drained without any TLP. DERR does not end the request. Its
line goes out as a poisoned CplD and the following lines go out as usual.

No replay, and RetryAck
~~~~~~~~~~~~~~~~~~~~~~~

The bridge does not replay requests. Every request carries AllowRetry set, as CHI requires of a
first request, and the mesh must be configured never to retry this requester, which also means
that the home grants a DBID to every write it accepts without waiting for another write's CompAck
(the message model shows the deadlock otherwise). A RetryAck is
therefore a protocol error. It is counted, sets STATUS.RETRY, and finishes its line as failed, so
nothing waits for ever.

A retried write is marked observed, data sent and acknowledged in one step. It sends no CompAck and
no TXDAT, because a RetryAck carries no DBID, and its line address goes to ERR_ADDR. Its data never
reaches memory, and a later ordered read of that line returns what memory held before. A retried
read line counts as arrived with a Completer Abort and ends its request as above. The PCrdGrant that
follows is counted and dropped. Counting a retried write as merely observed would leave the entry
waiting for a DBIDResp that never comes, and the write ring would stop after one lap.

Malformed writes
~~~~~~~~~~~~~~~~

A line's REQ goes out only once all its beats are in (for a write whose eop comes early, all the
beats it delivered), and WriteUniqueFull or WriteUniquePtl and
the byte enables follow from the bytes actually received. A write whose eop comes early is issued
only for the lines it delivered, with the bytes it delivered. A long malformed write is therefore
partly performed. For example, an MWr of 128 DW at a line boundary with eop on beat 10 writes lines
0 to 4 in full, writes line 5 as WriteUniquePtl with the 32 bytes of beat 10, and issues nothing
for lines 6 and 7. The malformed counter counts it once. A write
whose eop comes late is written up to its Length and the extra bytes are dropped.

Resets
------

Each reset is asserted asynchronously and released through a two-stage ``woodlark_reset_sync`` in
its own domain. All other registers reset synchronously, because ASAP7 scan flops have no
asynchronous reset. A domain is in reset from the first rising edge of its clock at which the
synchronized reset is low. Counting the first rising edge after the pin rises as edge 1, the
synchronized reset rises after edge 2, and the logic runs from edge 3. A pin edge inside the
synchronizer's setup window can move this by one edge. Both clocks must run during either reset.

While a domain is in reset, no port behind it accepts a transfer:

==================================================== =========================================
Port                                                 In reset
==================================================== =========================================
``tlp_rx_ready``, ``tlp_rx_np_ready``                Low
``tlp_tx_valid``                                     Low
Every ``flitpend``, ``flitv`` and ``lcrdv`` output   Low
``chi_txlinkactivereq``, ``chi_rxlinkactiveack``,    Low
``chi_txsactive``
``ahb_hreadyout``, ``ahb_hresp``                     High and OKAY, with no effect
``scan_out``                                         The last flop of each chain, not reset
==================================================== =========================================

The port registers clear at the first edge of the reset, so a beat that was offered with ready
high in the cycle ending at that edge is lost with the rest of the traffic in flight.

``rst_n`` alone
~~~~~~~~~~~~~~~

``rst_n`` clears every clk register but the status snapshot: the receive pipeline, header queue,
both rings, descriptors, staging, builder, credits, link states, event counters and ERR_ADDR, and
the clk side of both handshakes. The snapshot has no reset, because hclk may be taking it when
``rst_n`` comes, and it loads again only once hclk has answered. Outstanding CHI
transactions are lost, so the mesh port of this requester must be reset with ``rst_n``. The mesh
port must raise ``chi_rxlinkactivereq`` only once it has discarded this requester's transactions. The
hclk registers keep their values. The configuration handshake runs continuously, so the clk side
receives the configuration again and raises ``cfg_loaded`` with the first transfer.
``tlp_rx_ready`` stays low until ``cfg_loaded`` is high and both links are in RUN, so the first
request after ``rst_n`` never goes out with reset node IDs.

The counters and ERR_ADDR restart from 0, and STATUS, an hclk register, keeps its bits. The first
status snapshot after ``rst_n`` only loads the counter registers and sets no STATUS bit, so the drop
of a counter to 0 is not taken as an event.

A flit that arrives for an idle entry, or that the addressed entry does not expect, is dropped and
counted as UNEXPECTED. This is what remains of a mesh that answers late after ``rst_n``. A mesh that
keeps running after ``rst_n`` alone, with this requester's transactions still live, is outside what
the block supports. Its old responses can match TxnIDs that new requests have reused, and the
count catches only those that reach idle entries.

``hresetn`` alone
~~~~~~~~~~~~~~~~~

``hresetn`` returns the registers, STATUS among them, and the hclk side of both handshakes to their
reset values. An AHB transfer in progress is abandoned. The counts and ERR_ADDR are kept on clk and
come back with the next status copy, which sets no STATUS bit. The reset values reach clk with the
next configuration transfer. LINK_EN 0 then stops new TLPs, drains what is outstanding and takes
the transmit link down. The clk side takes a new NODE_ID, COMPLETER_ID or MEM_ATTR only while the
bridge is idle (both rings empty and nothing between the receive port and the rings), so the
flits of outstanding transactions keep the node IDs they were issued with.

Minimum length
~~~~~~~~~~~~~~

Each reset must be held low for at least 16 ns, which is 16 clk and 4 hclk cycles. Every clk or
hclk register clears at the first edge of its reset, and datapath registers without reset are
qualified by valid bits that have one, so the pipelines need one edge. The length is set by the two
four-phase handshakes. In each, the sender holds the data stable while its request is high, the
receiver takes the data when it sees the request high with its acknowledge low, and the sender
starts a new transfer only when it sees the acknowledge low. Both the request and the acknowledge
pass through a two-stage ``woodlark_sync``, so one transfer takes at most about 30 ns (three
edges of the other clock each way, twice). A counter snapshot that just misses an event
therefore shows it in the next one, and a register read that starts 64 clk cycles after an event
or later sees it. When one side is reset, the other side must see its
reset values and answer before the reset side runs again, or a transfer can be taken twice or lost.

=========================================================== ============== ===============
Step                                                        ``rst_n``      ``hresetn``
=========================================================== ============== ===============
Reset side's handshake registers clear                      1 ns           4 ns
Other side's synchronizer shows it (two edges)              9 ns           6 ns
Other side answers (one edge)                               13 ns          7 ns
Reset side runs again (16 ns, then two edges)               18 ns          24 ns
Margin                                                      5 ns           17 ns
=========================================================== ============== ===============

Times are worst cases from the falling pin edge, with up to a full period before the first edge
in each domain. ``rst_n`` is the binding case, because the answer comes from the slower hclk side.

Floorplan
---------

The core is a rectangle 1.5 times as tall as wide at 52% utilization. Utilization is the area of
standard cells, taps and macros over the core, measured on the routed design without fill. We
expect about 10,000 um2 of routed standard cells at the planned 48,000 placed instances (about
15,000 scan flops take 5,500 um2 of it, and scan, repair and the clock tree add 8 to 24% from the
netlist to routing). The SRAMs add 13,343 um2
(nine 256x128 at 16.72 x 84 um and one 256x64 at 16.72 x 42 um). That gives 23,340 / 0.52 =
44,900 um2, or a width of 173 um and a height of 260 um. We round up to 174 x 262 um, and the
outline is recomputed after the first placement and fixed at RTL freeze.

The SRAMs have all their pins on one long edge on M4 and obstructions on M1 to M4. They are
placed in two rows with their pins facing west, toward the TLP logic:

=============== ================================================ ==============================
Row             Macros                                           Size
=============== ================================================ ==============================
North           Write buffer (four 256x128), write table         83.6 x 84 um plus halos
South           Completion buffer (four 256x128), completion     83.6 x 84 um plus halos
                table (256x64)
=============== ================================================ ==============================

The rows sit between a west logic band (TLP receive, decoder, splitter, aligner, completion
builder, TLP transmit) and an east logic band (CHI issue and link layer). The scoreboard takes the
band between the two rows, where east-west control wiring also runs clear of the macros.

================ ============================================================= =====
Edge             Pins                                                          Count
================ ============================================================= =====
West, north half TLP receive                                                   397
West, south half TLP transmit                                                  396
East             TXDAT on the north half, RXDAT on the south half, REQ, RSP    1,083
                 and link control between them
South            AHB-Lite, clocks, resets and test                             131
================ ============================================================= =====

Two data paths must cross a macro row. The write buffer's read data (256 bits) and the write
table's byte enables cross the north row eastward to TXDAT, and the CompData (256 bits) crosses
the south row westward to the completion buffer. Over the SRAMs only M5 to M7 are open, and M6 is
the only horizontal one. An 84 um row height holds 1,312 M6 tracks at 64 nm. The crossings need
about 400 tracks on the north row and about 300 on the south row, and the via stacks down to the
SRAM power pins take more, so we plan for M6 at up to 70% over the rows. Both ends of each crossing
are registered.

Signal routing uses M1 to M7. A third of M7 is left to the top's mesh wiring as evenly spaced
vertical channels of routing blockage, which the LEF abstract leaves open. The die is 218.646 um
wide, so the channels take 8 x 143 tracks (9.152 um each) on the 25 um strap pitch. Each channel
lies between two strap columns, and the last one keeps a whole pitch of die east of its centre, so
the east edge gets a column with via stacks of its own.

Power grid and bumps
--------------------

The power grid uses the M1 and M2 rails and straps on M8 (horizontal) and M9 (vertical) only,
joined by via stacks, so M3 to M7 keep their tracks for signals. The SRAM power pins on M4 are
reached by stacks from M9. Supply enters from the package bumps on a 50 um grid anchored at
(25 um, 25 um) from the die origin, with VDD where the sum of the column and row index is even and
VSS where it is odd. Each bump lands on a 16 um square pad, and every strap of its rail under a pad
is a feed point. The pad touches the strap along its whole 16 um, so the sign-off configuration
gives each such strap five points spread over the pad.

The grid repeats every 25 um across the die:

============================ ================================================================
Layer                        Shapes
============================ ================================================================
M1, M2                       Rails on every row (0.018 um), joined by a V1 cut every 0.54 um
M9 over the strap columns    Two VDD/VSS pairs, 1.8 um wide, each strap joined to the rails
                             of its net by stacks of two cut columns
M9 over each M7 channel      One VDD/VSS pair, 1.8 um wide, 1.0 um apart, and a VDD strap
                             west and a VSS strap east of it that fill the room to the next
                             strap less 1.0 um, kept out of the pad columns, all without stacks
Beside each M7 channel       In the 1.0 um between the channel edge and the M9 strap beside it,
                             a column of stacks of the other net from its rails to M7, joined
                             to that net's M8 straps by an M7 pad and an M7 to M8 via
M8 in the core               A 0.23 um strap over each rail, of the rail's net, joined to M9
M8 over the SRAM rows        A 0.3 um strap along each M4 supply pin row, joined to M9
East edge                    One more VDD strap (215.8 to 217.6 um), east of the last VSS strap,
                             with stacks as the strap columns have them
============================ ================================================================

The M9 width stays below 1.805 um, where the technology asks for two cuts in every via. Each M8
strap runs from 0.02 um below its rail to 0.04 um short of the next rail's strap; the stacks on a
rail are all of the rail's net, so the strap takes in their pads. The stacks beside the channels
cut the rail run across a channel column from 17 um to 11.6 um for both nets. Rows stop at the SRAM
halos, so a rail that ends at a halo crossed by an M9 strap of its net is carried on in M2 to that
strap and gets a stack there, as long as the stack stays 1 um clear of the macro's pin edge.

Static IR drop must stay within 3% of the supply per rail at 1.25 times the virus power. Static
drop is linear in current, so the limit is 2.4% at the virus power as measured. The SRAMs count as
3 mW for each 256x128 and 2 mW for the 256x64 at that load, 29 mW in all, and IR figures that rest
on these are estimates.

With the 218.646 x 328.05 um die, full pads lie over columns at 25, 75, 125 and 175 um and rows at
25 to 275 um, so the eastmost strip of about 36 um and the north strip of about 45 um have no full
pad above them. The east strip was expected to be the first hot spot. In the estimates for the
current grid it lies in the north-west corner instead, beyond the last pad row and next to the
write table SRAM (see the run records). The TLP receive capture logic gathers there, so the
floorplan holds that strip (north of the last pad row, west of the north SRAM row's halo) to half
its placement sites, which spreads the logic south towards the pads. The sign-off runs of
pass7-160 and pass8-160 then found the worst nodes at the east edge (VDD, beyond the last stack
column) and in the channel columns of the north strips (both nets, where no stack may pass), which
the east edge strap, the stacks beside the channels and the wider M8 straps above address.

Clock tree and scan
-------------------

``clk`` is 1.0 GHz and ``hclk`` 250 MHz, asynchronous to each other. In shift mode both run at
100 MHz. The clk tree is built from its south pin, with the SRAM clock pins on the register tree,
to keep clk skew within 80 ps. The hclk tree serves only the registers and the hclk side of the
crossings near the south edge.

After the tree is built, we balance clk on placement estimates at the slow corner. The tree
builder balances the branches behind the clock gates only coarsely, so each gated branch whose
pins are on average more than 12 ps ahead of the register mean gets one buffer between its gate
and its root buffer. A branch of the free tree whose pins are on average more than 15 ps after
the mean is fed one level higher in the tree, if none of its pins then comes more than 15 ps
before the mean, and each net takes one such branch, since every extra load slows the rest of
the net. Each SRAM clock buffer more than
20 ps after the mean is fed higher too, and a leaf whose latest pin is more than 25 ps ahead of
the mean gets one buffer.

The ECO on the routed database looks at the SRAM clock pins again, on extracted parasitics: an
SRAM clock pin that lies more than 70 ps (the skew limit less 10 ps) from the earliest or the
latest register clock pin at either corner has its buffer fed from another net of the same
ungated tree that has a pin within 2 um of the buffer's input, the one that brings the pin into
that window at both corners with the least change at the slow corner. The repair then times and
mends the new tap, and the ECO's route wires it. The repair works to slew limits 15% under the
kit's, since that route lengthens some nets. Since that route moves every net's parasitics,
the ECO then looks at the new route's extraction once more: an endpoint with less than 2 ps of
hold gets cells of its path swapped to a slower threshold variant of the same layout (the
launching register first), which moves no wire.

An SRAM input needs 55 ps of hold at every corner (the typical view's 50 ps and the SDC's 10% on
the SRAMs' checks), so its data path is about 95 ps long at FF, where a register input needs a few
picoseconds. Global-route parasitics overstate wire delay by about a tenth against extraction,
which such a path loses after routing. The repair after global route therefore puts 35 ps of hold
uncertainty on the SRAM clock pins, 25 ps more than the SDC's 10 ps. Clock gates are ICG cells behind ``woodlark_clock_gate``, and only
register banks that need no reset sit behind them, because a gated register does not see the
clock edge that resets it.

Scan flops replace plain flops after synthesis, and the chains are stitched by placement. There
are 16 chains. Chains never mix clocks. At depth 160, one carries the 363 hclk flops and fifteen
carry the 27,901 clk flops, 1,860 or 1,861 each (pass7-160). ASAP7 scan flops have only QN, so every link
inverts, and a chain's polarity is the parity of its flops and of any inverter that repair adds.
Each ``scan_out`` is the output of its chain's last flop, which also keeps its functional loads,
so in function ``scan_out`` toggles with that flop and is unknown in reset when the flop has none.
The first stage of a synchronizer is stitched directly before its own second stage and never ends
a chain, so it still drives only the second stage. In shift mode ``test_mode`` is 1 and the reset
synchronizers are bypassed, so each reset is controlled from its pin. The ICG test enable is tied
to ``scan_en``, so gated clocks run during shift, and the SRAM chip enables are held off while
``scan_en`` is high, so shift never reads or writes a macro.

Sizing
------

The sizing parameter is ``TRACKER_DEPTH``, the depth *D* of each ring, within 160 to 256 (RTL
default 160). The SRAMs stay 256 deep whatever its value. The per-entry state of the two rings is
the largest part of the logic, and it and the park queue (``PARK_DEPTH`` slots, see Park queue)
are the parts that scale with *D*. The flip-flops below were counted by Yosys on the RTL before
mapping, at both ends of the range.

==================== =========================================== ================== ======== ========
State                Contents                                    Flip-flops         *D* 160  *D* 256
==================== =========================================== ================== ======== ========
Write ring           Per entry: DBID 12, home node ID 11, line   43 *D*             6,880    11,008
                     tag 10, tag match, beat marks 2, Full, and
                     6 flags
Read ring            Per entry: two beat flags in the            8 *D*              1,280    2,048
                     scoreboard and two in the builder, issued,
                     failed, poisoned, aborted
Park queue           Per slot: line index 8, address 46, Full,   69 *P* +           1,225    2,311
                     beat marks 2, wait index 8, 5 flags. Age    *P* (*P* - 1) / 2
                     matrix. *P* is ``PARK_DEPTH``               + 1
Scoreboard, other    Descriptors (16), REQ queue (16), read                         3,498    3,552
                     queue (4), response registers, data pick
Receive path         Port, decoder, aligner, splitter, header                       2,381    2,381
                     queue (8)
Write buffer, table  Reorder and port registers                                     1,479    1,479
Issue and link       Issue unit (8 jobs, 6-beat data queue, 8                       3,608    3,608
                     table reads), link layer
Completion path      Staging (2 x 5) and window (4), builder,                       7,639    7,639
                     table, transmit
Registers            Register file, crossings, reset                                810      810
                     synchronizers
Total                                                                               28,800   34,836
==================== =========================================== ================== ======== ========

Both totals are far above the 15,000 that the first area estimate assumed. The line tag and its
match bit (11 bits an entry, and *D* comparators) and the park queue are the state that the
same-line hold added. Synthesis of the RTL at *D* = 160 (run rtlcheck) gives 156,120 cells, of
which 28,268 are flip-flops (synthesis drops registers that it finds constant or duplicated), and
sign-off's size check counts 141,562 cells without buffers and ties, against its limit of 144,000
(1.5 times the 96,000 planned cells). The same RTL at *D* = 256 (run rtlcheck256) gives 194,917
cells, or 176,616 without buffers and ties. Each ring entry therefore costs about 400 cells with
its share of the multiplexers, priority encoders, tag comparators and park slots, and a step of 16
in *D* moves the count by about 6,500. Only depths up to about 166 stay within the size limit, so
*D* = 160 is used. Placed instances are the synthesized cells plus what the flow adds (hold buffers
on about 1,300 SRAM inputs and on the scan paths, port buffers and the clock tree), which is
10,000 to 14,000, so they miss the planned 48,000 by a factor of about three at every depth. The
read ring cover, the park queue and the workload's round trip follow *D* as derived above. The
planned cell count stays at 96,000, twice the first estimate, because synthesis settings alone can
move the count by half.

Power activity
--------------

Sign-off takes power and IR from the workload run over a marked window. The window is a separate
full-rate phase in which the mesh model answers writes and reads in request order and returns
CompData with complementary beats (A.0 = P, A.1 = ~P, B.0 = P, B.1 = ~P, and so on), while the
written data also toggles every bit each beat. Every datapath bit then toggles each beat on both
sides of the completion buffer and out to TLP transmit, and every SRAM is accessed in nearly every
cycle. With random interleave the beats reach the completion buffer in a different order from the
one in which the builder reads them, so about half the transitions are lost and IR would be signed
off below the virus load. Throughput is measured in the random-interleave phase, outside the power
window. The bench prints ``FIGURE power_start_ns`` and ``FIGURE power_end_ns`` around it.

Verification plan
-----------------

The top-level testbench is written from this specification and *Woodlark-IOB interface*, with a
transaction-level reference model and a mesh model, and runs under Verilator. It has the twelve
runs below, each named by its test and seed. A run ends with BENCH PASS, or with BENCH FAIL lines
that give the reasons, and it stops after eight failures. The seed sets the stimulus and the start
phase of ``hclk``, whose period steps between 3.994 and 3.998 ns so that its edges move across
those of ``clk``. Sign-off repeats every run on the synthesized and the final netlist from random
and from all-ones register values, and that is where the resets start from a random state.

================= ==== ======================================================================
Run               Seed Stimulus and checks
================= ==== ======================================================================
workload          1    The workload above after 2,500 cycles of warm-up. The mesh model
                       answers each request within the covered round trip, grants 15 credits
                       a channel and returns each within 8 cycles, and interleaves the
                       CompData of up to four lines at random. The run prints
                       ``FIGURE sustained_permille`` over the next 80 workload periods
                       (10,320 cycles) and the longest round trip seen, and fails if the
                       figure is below the goal of 980. Then the power phase with its window
                       of 16 periods.
random            2    Two rounds from reset, seeded 2 and 3 (``+rounds=2``), each of 2,400
                       random requests in a low window, in a window with high address bits
                       set, and in a region where the reference model returns
                       DERR on some read lines and NDERR or DERR on some write lines, with an
                       occasional read of up to 4 KB. Lengths, offsets, byte enables,
                       attributes, TC and EP on reads are random. The mesh model mixes
                       CompDBIDResp, DBIDResp first and Comp first at latencies of 4 to 260
                       cycles, with random CompData order and credit and response stalls.
                       ``tlp_tx_ready`` is random with long stalls, and the receive port has
                       gaps, bubbles and random values on idle fields. The other AHB slave
                       takes one in five free bus cycles. Memory, completion headers, data
                       and order against the reference model.
ordering          4    A full write ring whose Comps the mesh model holds, then an ordered
                       read, whose REQ must not appear for 400 cycles. The mesh model then
                       releases the Comps one at a time, in ring order, and after a second
                       full ring youngest first, so that the pointer walks all *D* entries
                       after the last Comp. The ReadOnce must not appear before the last
                       Comp, and must appear within 8 cycles of it in ring order and within
                       *D* + 8 youngest first (``FIGURE full_ring_release_cycles`` and
                       ``FIGURE full_ring_release_reverse_cycles``). The 8 cycles are 3 from
                       the Comp to the observed flag, 2 more to the release and 3 to
                       ``chi_txreq``, and youngest first the release may come *D* + 2 cycles
                       after the flag. The delayed read: four 4 KB reads fill the read ring while
                       ``tlp_tx_ready`` is low, and an ordered 9-DW read waits behind them
                       while a write to its line and *D* + 60 more writes are all observed.
                       Once ``tlp_tx_ready`` rises, every read must complete within 3,000
                       cycles. An unaligned write whose last line waits for a write ring
                       entry, with an ordered and a relaxed read of that line right behind
                       it. Seven writes that start at DW 1 to 7 of a line's second beat and
                       end in a line of its own, which leaves the aligner from the carry
                       register after the eop, each followed in the next cycle by an ordered
                       read of that line while the mesh model holds the line's Comp. The run
                       fails if the read is not taken in the cycle after the eop or issues
                       within 150 cycles. Then 700 requests to eight lines, writes mixed with
                       ordered and relaxed reads, at mesh latencies of 2 to 300 cycles.
np_saturation     5    With ``tlp_tx_ready`` low, twelve 4 KB reads and 28 shorter reads at
                       unaligned offsets, some with a partial First DW BE, fill the read ring
                       and the header queue, and 400 posted writes of 256 bytes follow. The
                       run fails if ``tlp_rx_np_ready`` never falls or if posted beats are
                       taken at fewer than 980 per 1000 cycles
                       (``FIGURE np_saturated_posted_permille``). With the reads still
                       waiting, the mesh model then holds every Comp until the write ring has
                       been full for 300 cycles, and releases them while 120 more writes
                       follow. The run fails if no posted beat was refused at the full ring.
                       Next, a write whose Comp is held for 600 cycles, four writes to lines
                       that share its 64 KB tag, and 60 writes to other lines behind them.
                       Only the four may wait. CompAck leaves in ring order, so the held Comp
                       stops the frees, and posted beats may be refused once the ring is full.
                       The park queue: a write whose Comp is held, three writes to its line
                       with different bytes (one full, two partial) and one to another line
                       of its tag, then 40 writes of other tags, all of which must issue while
                       the Comp is held. Then 16 waiting lines, to the held line and three
                       more lines of its tag, and 24 writes of other tags. All 41 TLPs must
                       be taken with no posted beat refused, and the 24 must issue while the
                       Comp is held. The mesh model then releases the held Comp alone, after
                       which exactly one more line (the first waiting one, to the held line)
                       must issue. Ordered reads of these lines afterwards must return the
                       last write's bytes. The false match: W0's Comp is held for 250 cycles
                       and W1, 64 KB away, waits for it. Four pairs X, Y to lines of other
                       tags follow, Y waiting for X's Comp (10 to 20 cycles), then 60
                       256-byte writes. While W1 waits, each Y must reach ``chi_txreq``
                       within 5 cycles of X's Comp on ``chi_rxrsp`` (see Park queue), one
                       more for each other Y ready no later that went first, and no posted
                       beat may be refused. Then reads that overfill the read ring by eight
                       lines while completions are held, ending in short reads that start
                       mid-line, so that one of them waits in the splitter for its only entry.
np_descriptors    12   A write whose Comp the mesh model holds and eight writes to other
                       lines, then 40 single-line ordered reads in pairs, with two posted
                       writes behind each pair and 30 more after them. The run fails if
                       ``tlp_rx_np_ready`` is high with 16 reads held
                       (``FIGURE np_descriptors_held``), if the flag is still high or all 40
                       reads have been taken once the posted writes are through, if posted
                       TLPs wait 100 cycles with nothing taken while the write ring is not
                       full, or if a read completes before the Comp. Once the Comp arrives,
                       every read must complete in order with the data of the writes ahead of
                       it. Then 48 back-to-back single-line reads with nothing older
                       outstanding must be taken at two in every five cycles or faster
                       (``FIGURE np_read_take_permille``, at least 400).
write_burst       6    32 single-beat writes released together, first straight after reset
                       and then behind earlier traffic at line offsets 0 and 32. Each is a
                       32-byte write with one TXDAT beat. In each burst TXDAT must carry at
                       least 980 beats per 1000 cycles from its first to its last beat
                       (``FIGURE write_burst_txdat_permille``, the slowest burst). A 32-byte
                       and a 256-byte write, each alone, must reach ``chi_txreq_flitv`` at
                       most 6 cycles after the sop beat is taken. Then 32 two-beat lines,
                       reads of the burst lines, and 700 writes of every size and offset
                       while the mesh model withholds TXDAT credits at random.
unaligned         13   Back-to-back 256-byte writes starting 32 bytes past a line boundary
                       (0x20, 0x120, ...), offered on every cycle, with the workload's mesh
                       model (answers within the covered round trip). Each TLP makes a
                       32-byte write, three full lines and a 32-byte write, and its first
                       line waits for the last line of the TLP before. After 1,500 cycles of
                       warm-up the run prints ``FIGURE unaligned_permille``, the posted beats
                       taken per 1000 cycles over 8,000 cycles, and fails below 980. Then
                       consecutive 32-byte writes, each 32 bytes after the last, where every
                       second one waits for the first half of its line, measured the same way
                       over 4,000 cycles after 1,000 (``FIGURE sequential32_permille``, no
                       goal). Ordered reads of both streams and the memory image check the
                       data.
errors            7    Every UR type (MRdLk, IO, Cfg and atomics), a read and a write with an
                       address bit 52 or above, poisoned MWr, EP on an MRd (ignored), the
                       classification order (an MRd and an MWr that cross 4 KB with an
                       address bit 52 or above, and a poisoned MWr crossing 4 KB, all
                       malformed, and a poisoned MWr with an address bit 52 or above, which
                       is unsupported), the UR completion of FetchAdd, Swap and CAS at every
                       operand size, whose Byte Count is the operand size,
                       messages with and without header bytes 8 to 15 set, and received
                       completions. DERR, NDERR and RetryAck on write lines, NDERR on line 10
                       of an ordered 4 KB read and RetryAck on line 20 of a relaxed one,
                       DERR, NDERR and RetryAck on shorter reads, and the same errors by line
                       in 600 requests of mixed traffic. Three laps of single-line writes
                       with every third one retried, so that every ring entry gets a
                       RetryAck, then a full lap of the write ring and a read. Stale Comp,
                       DBIDResp and CompData for idle entries must be dropped and counted.
                       Writing 1 to two STATUS bits must clear only those two, and that write
                       waits 3 cycles behind a write to the other AHB slave. The other slave
                       takes three in ten free bus cycles throughout.
malformed         8    Early and late eop on writes of many lengths and offsets, writes that
                       end in an extra eop beat with no DW enabled, a write and a read that
                       cross a 4 KB boundary, writes with no byte in the first DW or none at
                       all, and a zero-length read, with bubbles on the receive port. A
                       poisoned, unsupported or empty write with an early or late eop counts
                       once as malformed and issues nothing. Then
                       900 requests of ordinary traffic with cut and empty-eop writes among
                       them, all against the reference model.
reset_traffic     9    ``rst_n`` alone in traffic, with a write and a read offered during the
                       reset and in the first cycle after release, which must go out with the
                       programmed node IDs. ``hresetn`` alone in traffic, after which NODE_ID
                       and CTRL read their reset values, the bridge drains and the registers
                       are programmed again. Both resets together in traffic. Each reset is
                       held for 18 to 28 ns, and the mesh model's port is reset with
                       ``rst_n``.
reset_length      10   Both resets from power-up for 16 ns, released at the following falling
                       clock edges. Then ``rst_n`` alone, ``hresetn`` alone and both
                       together, each at exactly 16 ns with random traffic in flight, and
                       with the reset edge placed 0.3 + *k* ns after a NODE_ID write for *k*
                       from 0 to 31, so that it falls in every clk cycle of a configuration
                       transfer. TLPs are offered through each ``rst_n`` pulse and in the
                       first cycle after it. After ``rst_n`` alone, NODE_ID keeps the value
                       written, and after ``hresetn`` it reads its reset value. The traffic
                       that follows must carry the node IDs in force. Then the three kinds
                       again at 16 ns, each placed 0.7 + *k* ns after a message is taken
                       alone at the port, for *k* from 0 to 39, so that it falls in every clk
                       cycle of the status transfer that carries the event. A UR was counted
                       before and its STATUS bit cleared. 150 cycles after the release every
                       counter must read 0 if ``rst_n`` was pulsed, or its count with the
                       message after ``hresetn`` alone, and no STATUS bit but MESSAGE may be
                       set. A message after the reset must then be counted and flagged. In
                       both sweeps, AHB transfers are offered through each ``hresetn`` pulse
                       and go back to back from the first hclk edge after the pin rises (see
                       below).
link_regs         11   Every register's reset value, read-write fields written with all ones,
                       reserved bits, four random configurations read back, writes to RO
                       registers ignored, ERROR with no effect for 13 unmapped addresses and
                       for every size but 32 bits on reads and writes, IDLE and unselected
                       transfers with no effect, and back-to-back transfers. Then 40 writes
                       and reads of COMPLETER_ID and unmapped addresses, each behind a
                       transfer to the other AHB slave with 1 to 5 wait states. The run fails
                       if none of them waited with ``ahb_hready`` low, and from then on the
                       other slave takes three in ten free bus cycles. No link request and no
                       TLP taken before LINK_EN. Three rounds of LINK_EN 0 with traffic
                       outstanding, which must drain and take the transmit link down, with no
                       TLP taken until LINK_EN is set again. LINK_EN 0 after 10, 40 and 70
                       beats of a 1024-DW write, which must be taken to its eop and
                       performed before LINK_STATUS shows IDLE with the transmit link in
                       STOP, while four writes queued behind it wait. The mesh model takes
                       the receive link down and up while idle, returning its RXRSP and RXDAT
                       credits together or either channel first, and no TLP is taken while
                       it is down.
================= ==== ======================================================================

In np_saturation and np_descriptors a posted beat may be refused only while the write ring is full.
No case there has more lines waiting than the park queue holds (16 at *D* = 160), beyond which the
next waiting line would hold the lines behind it. The bench counts the ring at the ports. A line
holds an entry from the cycle in which the beat with its first byte is taken, and entries are freed
in ring order, each once its CompAck and its last write data beat have both been sent, or once its
RetryAck has arrived. The count never falls below the entries in use, but it includes lines that
were taken and still wait in the receive path for an entry, so a receive path that stops two entries
short of a full ring is not caught, while one that stops three short is.

The bench's AHB master shares the bus with a second slave of its own, which answers after up to 5
wait states and drives all ones on ``ahb_hwdata`` in its write data phases, so ``ahb_hready`` is
low for the register file meanwhile. A register transfer whose address phase falls in those cycles
waits for ``ahb_hready`` and is sometimes shown as IDLE first, the one change that AHB-Lite allows
while the bus waits. *Woodlark-IOB interface* does not give the number of wait states, so the bench
requires only that every OKAY read of the running register file takes as many as the first read
that did not wait behind the other slave, and likewise every OKAY write.

The first accesses after ``hresetn`` are placed by edge. In reset_length the bench offers AHB
transfers through each ``hresetn`` pulse, and they go back to back from the first hclk edge after
the pin rises, counted as edge 1: a COMPLETER_ID write at edge 1, a MEM_ATTR write at edge 2, and
at edge 3 a COMPLETER_ID write or, for odd *k*, a COMPLETER_ID read. The first two fall while the
register file is in reset (see Resets) and must complete at once with OKAY and no effect, so
MEM_ATTR keeps its reset value. The third is the first that the register file takes, so the read
must return 0 and the write must read back. Each ``hresetn`` there is released at least 20 ps clear
of an hclk rising edge, so that the edge count is exact.

Tests that read counters or STATUS wait at least 64 clk cycles after the event (see Resets).
Every run ends by checking the event counters, STATUS and ERR_ADDR over AHB against the reference
model, memory against the model's image, and that nothing is left outstanding. In every run the
bench also fails on any of the following:

* a port that takes or offers anything while its domain is in reset (``scan_out`` aside), or
  ``tlp_rx_ready`` high while a CHI link is out of RUN
* an AHB ERROR response that does not take exactly two cycles or comes outside the data phase of
  a register transfer, an OKAY transfer whose wait states differ as above, or ``ahb_hreadyout`` low
  or ``ahb_hresp`` high in reset
* a non-posted TLP started while ``tlp_rx_np_ready`` is low (a rule of the bench's own TLP
  source), or a third non-posted TLP started in consecutive cycles
* a completion beat that changes or is withdrawn before it is taken, or wrong sop and eop framing
* a CHI flit without a credit or without ``flitpend`` in the cycle before, a link handshake out of
  order, more than 15 receive credits granted, or ``chi_txsactive`` low while a transaction is
  outstanding
* a flit with wrong node IDs, attributes, TxnID or fixed fields (NS 0 among them), a write line
  with bytes in one half only that is not a Size 5 write of that half, a Size 5 write with bytes
  outside its half or with a data beat of the other half, a CompAck before its Comp or twice,
  write data before its DBIDResp, or wrong byte enables or data
* a write REQ that reaches the mesh model before the Comp of an older write to the same line or
  while an older write with the same 64 KB tag is issued and unobserved, a CompAck out of TLP
  order, or an ordered ReadOnce before every older write is observed
* a completion whose header, data or place in the order differs from the reference model, which
  also catches any TLP of a request after its UR or CA completion
* ``chi_txsactive`` still high 200 cycles after the traffic has ended, or no end within 400 us

Before the scoreboard was written, the ordering protocol was checked with two small Murphi models,
one of the CHI messages between the bridge and the home and one of the scoreboard pipeline cycle by
cycle at the smallest ring depth. What they cover, what they leave out, and the decisions and
counterexamples they produced are given in *Ordering models*, which turns each counterexample
into a bench test. The runs cover those tests as follows.

==================================== ======== ================================================
Test                                 Run      Case
==================================== ======== ================================================
``order_same_line_writes``           none     The mesh model keeps requests to one line in
                                              order, so no run shows the deadlock. Every run
                                              checks the hold at the ports.
``order_read_waits_while_ring_laps`` ordering The delayed read, with a bound of 3,000 cycles
                                              on its completion
``order_full_write_ring``            ordering The full write ring, with its Comps released
                                              one at a time in ring order and youngest
                                              first, and the release within *D* + 2 cycles
                                              checked at the ports
``order_same_cycle_boundary``        ordering No directed case. The same-line mix and the
                                              ordered-read check of every run cover it at
                                              random.
``order_retried_write_then_read``    errors   RetryAck on two lines of a write, then an
                                              ordered read of them
==================================== ======== ================================================

Two more simulations stand beside the testbench. The four-state simulation (Icarus) starts every
register at X, holds both resets for 16 ns, brings the links up, passes one write and one read of
a line through the block and takes the transmit link down again. It fails if any of 17 control
outputs is unknown at a clock edge after reset, or if a payload bus is unknown while its valid is
high. The scan shift simulation (Icarus) shifts a pseudo-random sequence through every chain of a
gate-level netlist in shift mode, and compares each ``scan_out`` with its chain's input delayed by
the chain length and inverted by its polarity. ``make fourstate-bad`` and ``make scan-shift-bad``
show each of them failing, on an undriven ``tlp_rx_valid`` and on a netlist with two chains
swapped and one cut.
