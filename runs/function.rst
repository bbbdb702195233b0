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
