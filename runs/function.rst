function: bench and mutants
===========================

``signoff run signoff/woodlark_iob.toml --only lock,design,bench,mutants`` at commit b6c3dc5.

============ =============================================================
design       pass, 14 of 14
bench        pass, 15 of 15 (eleven runs, 9 s of CPU in all)
mutants      all: 23 of 30 caught (85% needed); control: passed
============ =============================================================

Figures from the bench: ``bench_sustained_permille`` 992 (goal 980), non-posted saturation with
posted writes at 999 permille, single-beat write burst at 1000 permille.

The first try of the mutant check failed before drawing any mutant: with no mutant on, the
workload run failed on the RTL as Yosys reads it, with ReadOnce requests for line 0x0. Two calls of
one static function in the scoreboard shared its local variables, which both Yosys frontends turned
into driver conflicts resolved to constants. The functions are now automatic (commit b6c3dc5) and
read cleanly.

Seven mutants of the all-modules draw survived. Better tests were added (commit 21cca2a): address
bit 50 set in the random run, unaligned reads with partial byte enables behind a full read ring,
credit return in either order when the mesh takes the receive link down, empty eop beats on
writes, and messages with nonzero address bytes. The same check then gave:

============ =============================================================
bench        pass, 15 of 15 (6.6 s of CPU in all)
mutants      all: 28 of 30 caught (93.3%); control: 17 of 20 (85%)
============ =============================================================

Two survivors remain. One changes ``ahb_hrdata`` only between read data phases, which AHB-Lite
and the interface leave free, so no check was written for it. The other inverts an index bit of
the write buffer reader's parked-beat flags, a state four queue slots deep that no run reaches;
a 700-write burst with TXDAT credits stalled on and off did not catch it.

function6: the park queue
-------------------------

The tightened posted-flow check of np_saturation (seed 5) failed on the frozen RTL (eb28ab5):
from cycle 5704 posted beats were refused with 19 of 160 write ring entries held. A write's Comp
was held by the mesh model, four writes sharing its 64 KB tag waited behind it at the head of the
in-order REQ queue, the 16 lines behind them filled the queue, and the receive port stopped. The
specification says that a false tag match only delays the younger write, so the RTL was changed
(commit 1860af3): a line that must wait now steps into a park queue of four entries with the ring
index of the write it waits for, and the lines behind it keep issuing. The change is the first
RTL change after the freeze, and its reason is this failing run.

``signoff run signoff/woodlark_iob.toml --only lock,design,bench,coverage,mutants`` at commit
1860af3, 4 threads:

============ =============================================================
bench        pass, 16 of 16 (np_saturation now passes)
coverage     lines 99.65% (1,412 of 1,417), branches 99.59% (725 of 728)
mutants      all: 29 of 30 caught (96.7%); control: 18 of 20 (90%)
============ =============================================================

Every line and branch of the park queue is covered. The uncovered lines are the scoreboard's
bypass for a read allocated in its push cycle (unreachable, since the
first allocation comes at least three cycles after the push), the saturation of the unexpected
response count above seven, and the reset synchronizer's test-mode bypass. The three surviving
mutants are the ones listed before (``regs.v:77``, ``line_split.v:125`` and ``order_sb.v:795``,
formerly line 703), each reasoned equivalent under the interface's input rules; no proof was run.
Synthesis of the new RTL gave 147,200 cells (pass6-160), 3,581 more than the frozen RTL.

function7: directed park-queue and release cases
------------------------------------------------

The bench gained directed cases (commits 15c623f to 56d1ce1): every run now fails if a write REQ
leaves while an older write of its 64 KB tag is issued and unobserved; np_saturation sends four
and then five waiting lines behind a held Comp (three of them to the held line with different
bytes) and checks which REQs may leave meanwhile and which bytes the line ends with; the ordering
run lets the Comps of a full write ring out one at a time, in ring order and youngest first, and
sends seven writes whose last line sits in the aligner's carry register after the eop, each with
an ordered read right behind it. Each new check was seen to fail once on a temporary fault.

The full-ring release failed at first: the ReadOnce left 8 cycles after the last Comp in ring
order, where the specification's pipeline allowance gave 7 (``BENCH FAIL at 1504.500 ns``,
ordering seed 4). The allowance had counted 2 cycles from Comp to the observed flag and left out
the link's input register on RXRSP, so it is 3. The RTL was not changed. The specification now
gives *P* = 23 and a covered round trip of 84 cycles at depth 160 (85 before), and the bench's
bounds follow it (8, and *D* + 8 youngest first).

``signoff run signoff/woodlark_iob.toml --only lock,design,bench,coverage,mutants`` at commit
f6f782e, 4 threads:

============ =============================================================
bench        pass, 16 of 16 (full-ring release 8 cycles in ring order, 167 youngest first)
coverage     lines 99.65% (1,412 of 1,417), branches 99.59% (725 of 728)
mutants      all: 29 of 30 caught (96.7%); control: 18 of 20 (90%)
============ =============================================================

Two gaps stay open. With five waiting lines the REQ queue fills and the receive port stops while
the ring still has room, and neither the specification nor the interface gives the REQ queue's
depth, so the bench only requires that a write of another tag was taken behind the fifth line.
The carry-register case is built from the aligner's description and is confirmed only at the
ports.

function9: closure RTL (NS, 32-byte writes, park queue for the round trip)
---------------------------------------------------------------------------

The RTL changed a second time after the freeze, in one set (branch merges of f02b392 and
457494d), for the structure check's pending row and the park queue review (doc/design_review.rst,
Q1 to Q3): requests carry NS 1; a write line whose bytes lie in one 32-byte half goes out as a
32-byte WriteUniquePtl with one data beat; the park queue holds 16 waiting lines at depth 160,
and the oldest ready one issues first, so a waiting line no longer holds ready lines behind it
while a slot is free. The write data path takes one single-beat job a cycle. The scoreboard has
simulation assertions (one-hot blocker, one issued unobserved write per tag, REQ queue bound,
parked issue only when ready), which the bench now builds with ``WOODLARK_ASSERTIONS``.

The bench gained the ``unaligned`` run (back-to-back 256-byte writes 32 bytes into a line, then
consecutive 32-byte writes), the false tag match of review Q2 and sixteen waiting lines in
np_saturation, the classification order in the errors run, NS and Size 5 checks in every run,
exact register wait states, a full-ring count of exactly 160 writes, edge-exact ``hresetn``
checks in reset_traffic, random start states in every RTL run, and a mesh setting that answers
a younger write to a line first, with the fault ``no_same_line_hold`` that sign-off plants. Each
new check was seen to fail once, on the previous RTL or on a scratch edit. The seeds 2 and 3 of
the random run now run as two rounds of one run, since sign-off allows twelve runs.

``signoff run signoff/woodlark_iob.toml -j 6 --only lock,design,bench,coverage,mutants,faults
--out build/signoff/function9`` on the merged RTL and bench:

============ =============================================================
bench        pass, 16 of 16; ``unaligned_permille`` 1000 (goal 980), ``sequential32_permille``
             400, ``sustained_permille`` 992, np saturation 999, write burst TXDAT 1000
coverage     lines 99.67% (1,502 of 1,507), branches 99.61% (759 of 762)
mutants      all: 29 of 30 caught (96.7%); control: 18 of 20 (90%)
faults       ``no_same_line_hold`` caught by the ordering run (the scoreboard's one-write-per-tag
             assertion fires first; without the assertions the mesh model reports the deadlock)
============ =============================================================

The first run of this set (function8) failed np_saturation: its sixteen-waiting-lines case used a
single-beat write that spans both halves of its line, which the aligner writes in two cycles, so
the receive port refused the next beat and the no-refusal check read it as a hold. The case now
uses a write inside one half, and the interface states the aligner's extra cycle.

The same three mutants survive as before, now at ``regs.v:77``, ``line_split.v:132`` and
``order_sb.v:973``.

function9: the three surviving mutants
--------------------------------------

The mutant check of function9 (commit 68d1e2c) passed its bars with one survivor in the
all-modules draw and two in the control draw. None of them can be caught at the ports by a bench
that keeps to the interface, so each one gets an equivalence proof instead of a test. The proofs
live in tests/mutants: ``prove.py`` copies the module, applies the mutant as checked line edits
(as the draw's netlist has it, so 91 and 92 touch one register alone), and proves a miter of the
original against the copy with sby and ``abc pdr``. Both copies start from all registers at zero,
as in sign-off's own proof, and every reset input is left free. ``make mutant-proofs`` runs the
three proofs and ``make mutant-proofs-bad`` runs near misses that must fail. Neither the draw nor
the RTL was changed.

Survivor 5, ``regs.v:77`` (``read_wait`` set after the wait state). The mutant reloads
``ahb_hrdata`` in the last cycle of a read's data phase and in every idle cycle after it, always
from the word that was read. The value in the sampled cycle is loaded at the end of the wait
state in both designs, so the master sees the same data and the same wait states. Between
transfers the mutant's ``ahb_hrdata`` follows STATUS and the counters, and the interface
(AHB-Lite slave) leaves ``ahb_hrdata`` undefined there. Sign-off compares outputs in every
cycle, which is why the mutant survives its proof and not ours. The miter compares
``ahb_hreadyout``, ``ahb_hresp`` and every register output in every cycle, and ``ahb_hrdata`` in
the cycle in which a master samples it. It assumes two rules:

- The master samples ``ahb_hrdata`` only in the cycle of an OKAY read's data phase in which
  ``ahb_hreadyout`` is high. The data phase is tracked from the address phase, sampled with
  ``ahb_hready``, as a master does (interface, AHB-Lite slave).
- In the register file's own data phase, ``ahb_hready`` equals ``ahb_hreadyout``, because the bus
  multiplexor returns the selected slave's ready (AHB-Lite; the bench's master does the same).

The proof holds, and both near misses fail. With ``ahb_hrdata`` compared in every cycle the same
mutant fails at step 3, the idle reload, which is the difference that sign-off sees. With
``read_wait`` never set in the address phase (line 85 at 0) the read data fails at step 3.

============================================ ======== ==========================================
Case (``python3 tests/mutants/prove.py``)    Expected sby result
============================================ ======== ==========================================
``regs_read_wait`` (survivor 5)              PASS     ``engine_0: Property proved.  Time = 0.22
                                                      sec``, ``DONE (PASS, rc=0)``
``regs_read_wait_every_cycle_bad``           FAIL     ``failed assertion ... regs_read_wait.sv:89
                                                      ... step 3``, ``DONE (FAIL, rc=2)``
``regs_read_wait_bad``                       FAIL     ``failed assertion ... regs_read_wait.sv:92
                                                      ... step 3``, ``DONE (FAIL, rc=2)``
``line_split_open_be`` (survivor 91)         PASS     undecided: ``abc pdr`` stopped open after
                                                      30 minutes at frame 8, and a second run
                                                      after 6 minutes at frame 21; not a proof
``line_split_open_be_bad``                   FAIL     ``failed assertion ...
                                                      line_split_open_be.sv:151 ... step 1``,
                                                      ``DONE (FAIL, rc=2)``
``order_sb_np_first`` (survivor 92)          PASS     undecided: ``abc pdr`` stopped at frame 2
                                                      after ten minutes on 21,171 latches; not a
                                                      proof
``order_sb_np_first_bad``                    FAIL     undecided: ``abc bmc3`` took 311 s for
                                                      frame 3 and was stopped without a
                                                      counterexample
============================================ ======== ==========================================

Survivor 91, ``line_split.v:132`` (the enable of ``open_be`` stuck at 1). The mutant loads
``open_be`` with ``al_be`` in every cycle. The register is read only on a line's second beat (or
an empty end beat), so the extra loads matter only in cycles between a line's first beat and its
second, when ``al_valid`` is low. In such a gap the decoder holds its beat, so the aligner shows the
first beat's byte enables again, except in the DW lanes below the address offset. Those come from
the carry register, which held the previous beat's spill at the first beat and holds this beat's
spill in the gap. Both are fully enabled, because every TLP beat but the last has all ``dwen``
bits set (interface, TLP formats). A middle beat with a ``dwen`` hole would expose the mutant, so
the bench has no legal way to catch it. The miter feeds one header decoder and write aligner into
both splitters and assumes:

- ``scan_en`` is 0, as in function (interface, clocks, resets and test).
- A beat offered with ``rx_valid`` and without ``rx_eop`` has ``rx_dwen`` all ones. The receive
  port passes beats to the decoder unchanged and in order, so the rule of ``tlp_rx_dwen`` holds
  there.
- The table row ``tab_wr_data`` is compared only with ``tab_wr_valid``, because the write table
  takes it into a register gated by that valid. Every other splitter output is compared in every
  cycle.

The clock gates inside the decoder and aligner use a proof model of the kit's ICG cell
(``tests/mutants/icg_model.v``) that samples the enable while the clock is low, so sby runs with
``multiclock on``. The near miss, the whole condition stuck at 1 so that ``open_idx`` follows the
ring tail too, fails at once and is also caught by the random and malformed runs in a scratch
build. The proof itself has not closed: ``abc pdr`` needs the link between the carry register,
the decoder's held beat and ``open_be``, and did not find it in 30 minutes. The mutant stays a
survivor with this reasoning.

Survivor 92, ``order_sb.v:973`` (the push branch's ``np_first`` condition inverted, slot 3). On a
push without an allocation in the same cycle the mutant writes ``np_first[3]``. That value is
overwritten by the descriptor's first allocation before any walk reads it, since a descriptor is
eligible only once it has an allocated line. On a push with an allocation in the same cycle the
mutant skips the write, and that case never occurs: the splitter's ``rd_alloc`` is its registered
``go``, which needs a request already taken from its header queue, so a line is never allocated in
the push cycle of its own request. The miter of the scoreboard at depth 160 assumes that an
allocation taken with ``rd_alloc`` and ``rd_alloc_ok`` finds the scoreboard's fill pointer short
of its tail. The splitter allocates exactly ``np_lines`` lines per request (one for 0), in push
order, so this pointer condition is the same as the rule above. The proof did not close in ten
minutes on the full-size scoreboard, and the near miss (a later allocation of slot 3 also moving
its first line) was not yet seen to fail either, so the harness stands unchecked and the mutant
stays a survivor with this reasoning. A smaller harness that keeps only the descriptor logic is
the next step.

``signoff run signoff/woodlark_iob.toml -j 4 --only lock,design,bench,mutants`` on this branch
(bench and RTL as in function9) gave the same result:

============ =============================================================
bench        pass, 16 of 16
mutants      all: 29 of 30 caught (96.7%); control: 18 of 20 (90%); survivors 5, 91 and 92
============ =============================================================

Survivors 91 and 92 proved
--------------------------

Both open proofs now close at full size, with no change to the RTL, the draw or the input rules.
Each engine line runs abc's signal correspondence (``scorr``) ahead of ``pdr``. It proves by
induction which registers of the two copies stay equal and merges them, so ``pdr`` works only on
the state that the mutant can make differ. For survivor 91 that leaves 674 of 3,531 latches, and
``pdr`` finds the link between the carry register, the decoder's held beat and ``open_be`` on its
own. For survivor 92 at depth 160 (21,171 latches) the miter asserts lemmas together with the
outputs: slot 3's ``np_first`` may differ only while the slot has no allocated and no issued
line, and ``walk_first``, the read queue's entries, the read ring's flags and the dropped-flit
state are equal in both copies. Without the lemmas ``pdr`` was still open at frame 11. The lemmas
are asserted, not assumed, so they add nothing to the input rules.

Each proof also gained a near miss that drops its input rule. With a ``dwen`` hole allowed in a
middle beat, survivor 91 fails at step 7 on the output compare. With a line allocated in its own
push cycle, survivor 92 fails at step 5 on the lemma assertion. The bad twin of 92 now compares the
outputs alone, since its lemma fails first, and fails at step 7; under ``abc bmc3`` it had been
stopped at frame 3. ``make mutant-proofs`` (3 of 3 as expected, 26 s for 91 and 262 s for 92) and
``make mutant-proofs-bad`` now both pass, and CI runs them beside the bench.

============================================ ======== ==========================================
Case (``python3 tests/mutants/prove.py``)    Expected sby result
============================================ ======== ==========================================
``line_split_open_be`` (survivor 91)         PASS     ``engine_0: Property proved.  Time = 20.14
                                                      sec``, ``DONE (PASS, rc=0)``
``line_split_open_be_holes_bad``             FAIL     ``failed assertion ...
                                                      line_split_open_be.sv:155 ... step 7``,
                                                      ``DONE (FAIL, rc=2)``
``line_split_open_be_bad``                   FAIL     ``failed assertion ...
                                                      line_split_open_be.sv:155 ... step 1``,
                                                      ``DONE (FAIL, rc=2)``
``order_sb_np_first`` (survivor 92)          PASS     ``engine_0: Property proved.  Time = 55.11
                                                      sec``, ``DONE (PASS, rc=0)``
``order_sb_np_first_on_push_bad``            FAIL     ``failed assertion ...
                                                      order_sb_np_first.sv:221 ... step 5``,
                                                      ``DONE (FAIL, rc=2)``
``order_sb_np_first_bad``                    FAIL     ``failed assertion ...
                                                      order_sb_np_first.sv:219 ... step 7``,
                                                      ``DONE (FAIL, rc=2)``
============================================ ======== ==========================================

The three survivors of the draw are now each proved equivalent at the ports under the interface's
input rules. They remain survivors of sign-off's mutant check, which compares outputs without
those rules; its bars pass.

function10: RTL repairs (LINK_EN mid-TLP, AtomicOp Byte Count, discarded writes' eop, snapshot)
-------------------------------------------------------------------------------------------------

Four RTL faults of the released layout, each with a bench case that fails on the old RTL (commit
2d3b946) and passes on the repaired one (commit 4edfd80 with the bench of bae3c8e, merged at
2052bf5). The cause of each is in the commit message of 4edfd80.

========================= =========================== ==========================================
Fault                     Case (run)                  Old RTL
========================= =========================== ==========================================
LINK_EN cleared while a   ``link_off_in_write`` at    "LINK_EN 0 after 10 beats of a 1024-DW
TLP is received           10, 40 and 70 beats         write: the write stopped after 29 of 128
                          (link_regs)                 beats (tlp_rx_ready 0, transmit link
                                                      request 1)", then "LINK_STATUS reads
                                                      00000015 after 4000 more cycles"; the
                                                      same at 40 and 70 beats
UR Byte Count of an       ``atomic_completions``      "UR completion of FetchAdd ... Length 2
AtomicOp                  (errors)                    ... expected 0a600000 8a2c2008" (sent
                                                      ``8a2c2004``), and Byte Count 4 for CAS
                                                      Length 8; every 8- and 16-byte case
                                                      fails, Length 1 and CAS Length 2 pass
Eop of an MWr discarded   ``discarded_write_framing`` ``MALFORMED_COUNT rose by 0, expected 1``
at its sop                (malformed)                 (no enabled byte, 12 DWs),
                                                      ``POISONED_COUNT rose by 1, expected 0``
                                                      and ``UR_COUNT rose by 1, expected 0``
                                                      (early and late eop); the correctly
                                                      framed controls pass
rst_n while the status    reset_length and            ``woodlark_cdc.v:230: Assertion failed``
snapshot is being taken   reset_traffic, with the     in both runs (the snapshot assertion
                          snapshot assertion          added to the old RTL alone)
========================= =========================== ==========================================

The snapshot assertion (under ``WOODLARK_ASSERTIONS``) checks that the snapshot holds while its
request is high. The reset_length run's two sweeps of ``rst_n`` alone, 1 ns apart, put the
request high at 36 of their 72 resets (a scratch probe of the request, not committed).

``signoff run signoff/woodlark_iob.toml -j 4 --only lock,design,bench,coverage,mutants --out
build/signoff/function`` at 46729e8 (the merge and a renamed bench constant):

============ =============================================================
bench        pass, 16 of 16; ``sustained_permille`` 992, ``unaligned_permille`` 1000,
             ``sequential32_permille`` 400
coverage     lines 99.67% (1,520 of 1,525), branches 99.61% (775 of 778)
mutants      all: 29 of 30 caught (96.7%); control: 18 of 20 (90%); the same three survivors,
             the splitter's now at ``line_split.v:133``
============ =============================================================

``make mutant-proofs`` (3 of 3 as expected) and ``make mutant-proofs-bad`` (6 of 6) pass at
4edfd80 with the splitter's proof moved to its new lines. Before the mend the bench stopped each
failing run at its failure limit (8), so the rest of the errors run did not run on the old RTL.
LINK_STATUS is polled over AHB every 16 ns or so behind a status crossing of up to 30 ns, so
the link case can miss an IDLE that lasts less than that.

function11: the receive port's ready register and the links' next states
--------------------------------------------------------------------------

One RTL fault of pass11-160's RTL, with bench checks that fail on the RTL before the mend
(commit f1dd5c1's parent, 4edfd80's RTL) and pass after it (f1dd5c1, with the bench of 28d1f4d).
The cause is in the commit message of f1dd5c1.

========================= =========================== ==========================================
Fault                     Case (run)                  Old RTL
========================= =========================== ==========================================
tlp_rx_ready set for a    ``link_on_at_teardown``,    "tlp_rx_ready high with chi_txlinkactivereq
cycle in which a link has 48 points (link_regs), and  0 and chi_rxlinkactiveack 1" at 14,851.5 ns
left RUN: LINK_EN 1 as    the per-cycle checks of     in the sweep, and three times "tlp_rx_ready
the quiet count ends, and every run                   high 2 cycles after the mesh lowered
the mesh lowering its                                 chi_rxlinkactivereq" in the receive link's
receive link request                                  down and up cycles; BENCH FAIL, 4 failures
========================= =========================== ==========================================

The sweep writes LINK_EN 1 and 0 back to back once the bridge is idle after a LINK_EN 0 with a
one-line read outstanding, with a second read waiting at the port, the mesh answering after 40
cycles, and the delay before the first read stepped over 48 cycles. On the old RTL the transmit
link came up again after it began to fall at 18 of the 48 points, on the new at 20. At the one
point at which the old ready register opened with the transmit link in DEACTIVATE, the drain
that followed still reached IDLE and STOP within the bench's limit. The hang of the
case as first seen (LINK_EN 0 reaching clk before the link is back in ACTIVATE) needs a mesh
that holds its acknowledge longer than the bench's mesh does; the ready check catches the cause
either way. Old and new RTL were run with a local Verilator build of the sign-off bench's command
line (the twelve bench runs, each with its seed): the old fails link_regs alone; the new passes
all twelve.

``make function`` inside the CI check of 28d1f4d (a clean clone, empty HOME, ``signoff run
signoff/woodlark_iob.toml -j 8 --only lock,design,bench,coverage,mutants``):

============ =============================================================
bench        pass, 16 of 16; ``sustained_permille`` 992, ``unaligned_permille`` 1000,
             ``sequential32_permille`` 400
coverage     lines 99.672% (1,518 of 1,523), branches 99.614% (775 of 778)
mutants      all: 29 of 30 caught (96.7%); control: 18 of 20 (90%); the same three survivors
             (regs.v:77, line_split.v:133, order_sb.v:973)
============ =============================================================
