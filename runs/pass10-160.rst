Pass10-160: a clean-checkout ``make signoff`` with the third power grid and the ECO's SPEF in both corners
==========================================================================================================

Pass10-160 is the third run of ``make signoff`` from a clean checkout: a fresh clone of commit
a9e645d under /work, beside the specification's lock, with an empty build folder, all stages at
8 threads, started at 12:02. Its RTL is the closure RTL of pass7-160 to pass9-160. Its flow differs
from pass9-160's by the power grid of runs/grid-pass9.rst (a VDD strap at the east edge, stacks to
M7 and M8 beside each M7 channel, M8 straps widened over their own rails), the tree's dummy loads
moved off the channels (flow/post_cts.tcl), the ECO's SPEF read into each corner, and the ECO's
extraction in a session of its own (flow/eco_extract.tcl).

At 13:00, while the run was in its global route, the clone was fast-forwarded to commit 59e5722,
which differs from a9e645d only in flow/eco.tcl (``git diff --stat a9e645d 59e5722``: that one
file). a9e645d's ECO routed only the nets that the repair touched; a trial of it on pass9-160's
routed database (below) stopped with DRT-1231, and 59e5722 goes back to routing every net. The
make process had read its makefiles at 12:02, and OpenROAD reads eco.tcl only when the ECO starts,
so every stage of the run read the files of 59e5722: the run is that of a clean checkout of
59e5722 in all its inputs, in one ``make signoff`` command.

The machine also ran, until about 13:56, a trial ECO (8 threads, 12:03 to 12:50) and a clocks-only
sign-off run on pass9-160's database (4 threads, one-thread timing audits), so the clock tree and
global route stages shared the cores and took longer than in pass9-160 (20 min 46 s and 57 min
19 s against 16 min 25 s and 44 min 49 s).

Flow
----

Wall time and peak memory of each stage, from the stage logs' own time lines (stage_times.py).

====================== =========== ============ =============================================
Stage                  Wall time   Peak memory  Result
====================== =========== ============ =============================================
synthesis (3 steps)    3 min 55 s  1.1 GiB
floorplan (4 steps)    4 min 21 s  1.6 GiB
placement (5 steps)    23 min 58 s 3.0 GiB
clock tree             20 min 46 s 3.7 GiB      1,450 tree buffers moved off the channels; 8
                                                gated branches delayed one stage; 8,363 hold
                                                buffers (to 5 ps on placement parasitics)
global route           57 min 19 s 5.3 GiB      setup +13.9 ps, hold -23.5 ps after repair
                                                (1,457 hold buffers, then a fresh global
                                                route); 0 overflow (23.50% of resources used)
detailed route         1 h 25 min   36.5 GiB    0 violations (39,674 after the first
                                                iteration, 0 after the ninth)
ECO extraction         1 min 21 s   1.3 GiB     SPEF of the routed database
ECO                    1 h 29 min   40.4 GiB    before: setup -14.3 ps (15 endpoints,
                                                order_sb.park_ready), hold -7.9 ps (1,958
                                                endpoints below the 8 ps margin); repair: one
                                                cell swapped to a faster Vt (setup +8.75 ps),
                                                909 hold buffers, 2 slew buffers, 1,939
                                                instances new, resized or moved; whole new
                                                route 0 violations (39,119 after the first
                                                iteration, 0 after the seventh); after:
                                                setup +8.65 ps, hold +4.29 ps (SPEF in both
                                                corners)
fill, final report,    11 min 50 s 5.5 GiB
GDS
====================== =========== ============ =============================================

The flow took 4 h 58 min of stage time (stage_times.py on the run's logs), from 12:02 to 17:00,
against 4 h 8 min in pass9-160. The clock tree and global route stages shared the machine with the
trials above (about 17 minutes of the difference); the detailed route and the ECO, which ran
alone, took 14 and 10 minutes longer than in pass9-160 with the new grid's stacks beside every M7
channel (first iterations of 27 and 26 minutes, against 23). With about two hours of
sign-off after it, ``make signoff`` no longer fits in one working session: the sign-off of this
database is left to ``make signoff-checks`` (the second half of ``make signoff``), run in the same
clone.

The ECO's peak, 42,351,428 KiB, is 40.4 GiB, 0.4 GiB over the 40 aimed at (pass9-160: 39.3 GiB);
the route stage's is 36.5 GiB.

ECO: a route of the touched nets only, tried and dropped
--------------------------------------------------------

A route of every net in the ECO took 65 to 79 minutes (pass7e-160, pass9-160). The kit's notes
give a route of only the nets that the repair touched, and pass7-160's tries of that had failed
because the ECO's own extraction, in the same session, dropped the router's patches from every
kept wire (1.76 million violations in the first batch). Commit a9e645d therefore moved the
extraction into a session of its own (flow/eco_extract.tcl, which writes only the SPEF) and removed
the wires of only the nets that were new, whose pins had changed, or that had a pin on a new,
resized or moved instance.

Trial (FLOW_VARIANT ecoi, ``make eco`` on a copy of pass9-160's routed database, 12:03 to 12:50):
the extraction took 1 min 22 s; the repair gave 811 hold buffers (2,103 endpoints under the 8 ps
margin) and 6 slew buffers, 1,946 instances new, resized or moved, and 3,850 nets touched, 1,904
of them with wires. The router's first iteration took 19.5 minutes at 8 threads and 39 GB with
1,356 violations at 90%, and then stopped:

::

    [ERROR DRT-1231] Pin order_sb.dat_data\[215\]$_DFFE_PP_/SE does not have access point

The ECO's loop, which removes the wires of the nets that DRT-1231 names and routes again, did not
recognise this wording (it looked for the older "No access point for"), so the trial ended. A
second run of the same repair, stopped before the route (a scratch copy of eco.tcl), showed that
the repair had touched nothing there: the scan-enable net of that pin kept its wire and its 30
pins, the register was unchanged, and no new, resized or moved instance stood within 2 um of it.
The router thus refused the access of a pin that the ECO left as it was, after a first iteration
about as long as the whole route's, and each such pin would cost another round of the same length.
Commit 59e5722 goes back to routing every net after the repair (the extraction stays in its own
session) and reads both wordings of DRT-1231, with the database's escaped names.

Clocks check on pass9-160
-------------------------

``signoff run --only clocks -j 4`` on pass9-160's final database (in its clone, 11:58 to 13:45;
the check waits for both modes' one-thread timing audits): 16 of 17 items pass; the one failure is
the stale pending row, since removed (``fail pending/slew/*: nothing fails under the pending row
woodlark_iob:clocks:slew/*: remove the row``). In its own words:

::

    slew/func/TT: 39.63 ps (at most 60), cpl_buffer.slot_data[0][89]$_DFFE_PP_/CLK; 0 of 28268 pins over
    port_skew/func/SS/clk: 0.018408 ns (at most 0.05), tlp_rx.capture_data[166]$_DFF_P_/CLK at 0.4116, mean 0.4301; 0 of 1901 port registers over
    port_skew/func/SS/hclk: 0.020207 ns (at most 0.2), regs.ahb_hreadyout$_SDFF_PN1_/CLK at 0.176, mean 0.1962; 0 of 104 port registers over
    tree/func: 28278 clock pins

The slew item counts 28,268 register clock pins of the tree's 28,278 clock pins, so the ten SRAM
clock pins (62 to 131 ps at TT in the scratch measure of runs/pass9-160.rst) are not judged by it.
The scratch measure's 39.3 ps on register pins agrees with sign-off's 39.63 ps.

Sign-off
--------

``signoff run signoff/woodlark_iob.toml -j 8 --record`` started at 17:00, with the project's checks
beside it. In this run the timing checks came early (parasitics, electrical and slack within 16
minutes); the two one-thread timing audits, which the clocks, sdc, constrained and exceptions
checks wait for, then take about 72 minutes, and the working session had to land before them.
The run was ended by its process id at 17:36, and no record was written (runs/signoff.csv still
holds pass7-160's figures). What it had reported, in its own words:

============ ======== ==========================================================================
Check        Result   Sign-off's line
============ ======== ==========================================================================
lock         pass     2 of 2 (the clone lay beside the specification's lock)
size         pass     2 of 2
placement    pass     4 of 4
grid         pass     7 of 7
structure    pass     7 of 7
design       pass     14 of 14
equiv        pass     6 of 6 (compared with scan_en = 0)
bench        pass     16 of 16
crossings    pass     8 of 8
coverage     pass     3 of 3
macros       pass     11 of 11 (first report on a pass with the closure's flow)
lvs          pass     7 of 7 (no device extraction in asap7; metal and vias traced to the cells' pins)
gatesim      pass     24 of 24
parasitics   pass     3 of 3
electrical   pass     13 of 13
slack        FAIL     42 of 43: ``fail pending/hold/*: nothing fails under the pending row
                      woodlark_iob:slack:hold/*: remove the row``; every setup and hold item
                      passes
corners      pass     11 of 11
power        pass     4 of 4
ir           FAIL     2 of 3: ``fail pending/drop/*: nothing fails under the pending row
                      woodlark_iob:ir:drop/*: remove the row``; both drop items pass
drc          pass     3 of 3; 56,891 markers in 19 rules that stock blocks break too, not judged;
                      the deck ran on 146 of the die's 726 windows
mutants      pass     2 of 2; survivors 5 (all), 91 and 92 (control), the three that
                      ``make mutant-proofs`` proves equivalent under the interface's input rules
rtl          pass     6 of 6 (compared with scan_en = 0)
============ ======== ==========================================================================

Not reported when the run was ended: clocks, routing, sdc, constrained, exceptions, goals,
faults, levels and record. The frozen, rebuilt and antenna checks are N/A (nothing frozen, no
rebuilt view, no antenna rules in the kit).

The slack and ir checks each failed only on their pending rows, which sign-off asks to remove
because nothing fails under them any more: hold is met at every corner in both modes (worst at
FF +0.0043 ns in hold.rpt, the ECO's own +4.29 ps), and setup too. Both rows are removed from
signoff/pending.

IR, from the ir check's own logs (static, 120 feed points a net as power.sources gives them):

====== ============================================ ============================================
Net    pass9-160 (sign-off)                         pass10-160 (sign-off)
====== ============================================ ============================================
VDD    17.0 mV, 2.43%, hold33170 (217.05, 99.63)    14.2 mV, 2.03%, wr_buffer.banks[1].ram_high
                                                    SRAM pin (132.07, 284.83); standard cells
                                                    13.8 mV, 1.97%, sram_clkbuf_5 (47.79, 286.47)
VSS    19.2 mV, 2.75%, wr_buffer.wbuf_rdata[8]      15.0 mV, 2.14%, clkbuf_leaf_580_clk_regs
       (192.05, 273.24)                             (178.63, 318.60)
====== ============================================ ============================================

Against 2.4% (16.8 mV), and under the 2.2% aimed at; the estimate on pass9-160's database had
given 2.03% and 2.12%. ``make ir-map`` in the clone on these files: 0 of 2,043 (VDD) and 2,041
(VSS) tiles and 0 of 10 SRAMs over the limit (runs/ir_map.png). The figures rest on the assumed
SRAM powers.

Whole sign-off (make signoff-checks)
------------------------------------

``make signoff-checks SIGNOFF_CORES=8`` in the same clone (then at commit cccb231, whose flow
inputs are those of 59e5722) ran the sign-off with ``--record`` and the project's checks from
18:06. This time the two one-thread timing audits ran side by side, and the whole run took 1 h 18
min (1:18:09, 15.7 GiB peak). Every check reported:

::

    SIGNOFF FAIL woodlark_iob (not signed off): 28 passed; failed: routing; not applicable: frozen, antenna, rebuilt, levels, record
    FAIL  routing      5 of 6 items passed, 4428 s
            fail rules/Corner_Spacing/M2: 1 in build/signoff/woodlark_iob/routing/violations.txt: _030981_ and net25132 at 118.431 212.697 um

Lock, size, grid, placement, structure, design, equiv, crossings, bench (16 of 16), coverage, lvs,
macros, gatesim (24 of 24), parasitics, electrical (13 of 13), slack (42 of 42), corners, power,
ir, drc, mutants, rtl, exceptions, clocks (16 of 16), constrained, sdc, goals and faults pass.
First reports on a pass with the closure's flow: clock slew 36.87 ps at TT on 28,268 register
clock pins (at most 60), port skew 18.3 ps (clk) and 22.9 ps (hclk) at SS in func, the
same-line hold fault caught by the ordering run, and 0 opens, 0 shorts and 0 nets above M7 in
routing. runs/signoff.csv holds this run's figures (setup +8.654 ps, hold +4.293 ps, 167.34 mW).

The one routing violation is a corner spacing on M2 between the D net of
``order_sb.park_address[5][20]`` (``_030981_``, from ``_183018_``) and a scan enable net
(``net25132``): the scan enable wire jogs through two V2 vias 36 nm apart at y 212.679 um, and
the D net's V2 landing at (118.449, 212.715) um sits diagonally 36 nm from the nearer one. The
ECO's route had counted 0 violations at its end (``[INFO DRT-0199] Number of violations = 0.``),
but DRT's own ``check_drc`` on a 6 um square around the spot of 5_2_route.odb, 5_3_fillcell.odb
and 6_final.odb finds the same marker, so the route left it and its last count missed it. A
whole-die ``check_drc`` on the ECO'd database gives 1,700 markers in DRT's own checker (1,189 of
them Lef58EolKeepOut), nearly all of which sign-off's routing check does not fail, so that count
is no guide to the fix.

Fix tried (commit 9ee7f8b, ``make route-fix``): flow/route_fix.tcl
reads the spots of flow/route_fix.txt, checks each with DRT's checker on a 4 um square, removes
the wires of the listed nets where a marker is found, and routes them again, handling DRT-1231 as
the ECO does, then checks the spots again and fails if a marker is left. A first trial on a copy
of the ECO'd database (the two nets only, without the DRT-1231 handling) stopped after 18 minutes
and 36.5 GiB with ``[ERROR DRT-1231] Pin order_sb.write_dbid\[115\]\[6\]$_DFFE_PP_/SE does not
have access point``, a pin of another scan enable net 60 um away, as in the ECO trial above.

The stage's own run, ``make route-fix`` in the clone from 20:08 (8 threads): the check found the
marker at the spot (``route_fix: spot 1 (118.431 212.697 um, _030981_ net25132): 1 markers
before``), so the check fails on the layout it was written for, and the two nets lost their
wires. The router then ran the whole die's work again, not only those nets: its first iteration
covered every worker and ended with 298 violations in the third round (DRT's own check counts
1,700 markers on this database, and the incremental router takes them up). Each round stopped
on DRT-1231 at a pin that the previous round had not named, each of an untouched register:

===== ============================================ =================== ==========================
Round Pin without access point                     Net then cleared    Where the router stopped
===== ============================================ =================== ==========================
1     order_sb.write_dbid[115][6] SE               net25028            first iteration, ~18 min
2     order_sb.write_dbid[25][4] SE                net24855            first iteration, ~16 min
3     cpl_buffer.slot_tag[3][0] SI                 _009379_            third iteration (298 and
                                                                       254 violations before)
===== ============================================ =================== ==========================

Each round took 15 to 45 minutes at about 35 GiB, so the run was ended by its process id at 21:26,
in its fourth round's pin access, for the session to land. 5_2_route.odb is unchanged (the stage
writes only at its end; ``cmp`` against its copy 5_2_route_eco.odb). The stage is kept as
``make route-fix`` but was then left out of ``make signoff``, and the routing violation went to
signoff/pending (until the wire edit below replaced the new route). An incremental route here needs a way past DRT-1231 on untouched pins, which
three rounds did not find. A whole new route of the same database and guides at the same thread
count is expected to repeat the ECO's route, violation included, since the flow's runs repeat at a
fixed thread count (not tried).

Route fix by wire edit, and the whole sign-off: SIGNOFF PASS
------------------------------------------------------------

The violation's geometry, read from the ECO'd database (5_2_route.odb) with OpenROAD's Python
database interface: ``net25132`` runs up the M3 track at x = 118.413 um to y = 212.679 um, where
an M2 bridge (x 118.368 to 118.422 um) between two V2 vias takes it to the track at x = 118.377
um, on which it goes on north. The right via's M2 enclosure ends at (118.427, 212.688) um; the
D net ``_030981_``'s V2 at (118.449, 212.715) um begins at (118.435, 212.706) um, 8 nm away in x
and 18 nm in y, hence the corner spacing. One M2 track lower (y = 212.643 um) the M2 between the
two tracks and the M3 of x = 118.377 um between the two heights are free; the nearest M2 below is
``net18394``'s at y = 212.607 um, one track's pitch away, as any two neighbouring tracks are.

Commit 8be2056 turns the stage into that edit. flow/route_fix.txt lists the spot and its edit
(``move net25132 y 212.679 212.643 118.377 118.413``: the points of the net's wire at y =
212.679 um with x in 118.377..118.413 um move to y = 212.643 um). flow/route_fix.tcl, in a first
session, checks each listed spot with DRT's checker on a 4 um square, and where it finds a
marker writes the net's routing out with ``write_def``, moves the points, and reads the routing
back with ``read_def -floorplan_initialize`` from a DEF that holds that net alone (the database's
wire decoder gives no patch rectangles in Tcl or Python, so the wire travels through DEF). It then
writes the whole DEF again and stops unless it equals the first outside that net, the net's pins
are the same, and its routing reads back as edited. A second session reads the edited database
and checks the spot again, since DRT's checker keeps the design that it read first: in the
session that made the edit it still reported the marker at the same box. Only with no marker
left does it write 5_2_route.odb; fill follows. ``make route-fix`` in pass10-160's clone at
00:05, 8 threads:

::

    [INFO FLW-0994] route_fix: spot 1 (118.431 212.697 um, _030981_ net25132): 1 markers before (Corner Spacing 1)
    [INFO FLW-0989] route_fix: net25132: 8 points moved from y = 212.679 to 212.643 um, 202 elements of its routing read back as edited
    [INFO FLW-0998] route_fix: spot 1 (118.431 212.697 um): 0 markers after the edit ()

The two sessions took 43 s (4.0 GiB) and 29 s (2.3 GiB), fill 53 s. The bridge, its two vias
and the ends of the two M3 segments moved; the wire length stays 1,061,188.929 um (sign-off's
figure), since the bridge is as long as before. ``make route-fix-bad`` runs the same stage on a
copy of the ECO'd database with the edit one track up instead (tests/route_fix/bad_move.txt):
its check session found ``4 markers after the edit (Metal Spacing 1, Lef58EolKeepOut 3)`` and
stopped with ``[ERROR FLW-0999] route_fix: 4 markers left at the edited spots`` without writing
a database, so the check fails on a bad edit. On a copy of the edited database the stage finds
``0 markers before``, makes no edit (``route_fix: no listed spot has a violation, routed database
kept``), and the check session's log reads ``not run: no listed spot has a violation``, which the
stage table lists as not run: the path that ``make signoff`` takes when its route has no marker at
the spot.

The final stage (``make redo-finish``: fill, final report with its extraction, GDS) then ran
again from the edited database in 12 min, and ``make signoff-checks`` ran the whole sign-off
(``signoff run --record``) and the project's checks in the clone at commit 3c330a8 from 00:46
(the first attempt, with ``--record --release`` together, stopped at once with ``SIGNOFF ERROR:
CI and releases compare figures with the record; write it in a run of your own``, and the
Makefile now gives ``--release`` in place of ``--record``). Its stage list leaves out
5_2_eco_route, which this database's single-session ECO did not have. The sign-off took 1 h 24 min
47 s at 17.5 GiB peak:

::

    PASS  drc          3 of 3 items passed, 1727 s
    PASS  clocks       16 of 16 items passed, 4605 s
    PASS  routing      6 of 6 items passed, 4803 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    N/A   record       25 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS woodlark_iob: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Every check passes with the figures of the run before (setup +8.654 ps, hold +4.293 ps, power
167.34 mW, IR 2.03% VDD and 2.14% VSS, clock slew 36.87 ps at TT, 0 opens, 0 shorts); the 25
recorded figures equal those already in runs/signoff.csv, so the file is unchanged. The project's
checks all pass again (check-floorplan, check-chains, scan-shift with 0 failed, check-skew 65.8 ps
at SS and 75.1 ps at FF, check-routed 52.74%, fourstate, layout-image, views with check_views 0
failed, ir-map). The views are those of the table below but for the SPEF (262,185,753 bytes, the
edited wire's).

The release run followed in the same clone and commit, ``make signoff-checks SIGNOFF_CORES=8
SIGNOFF_RELEASE=--release`` from 02:13 (``signoff run --release``, 1 h 20 min 56 s, 16.2 GiB
peak), with the project's checks again all passing:

::

    PASS  routing      6 of 6 items passed, 4558 s
    PASS  record       27 of 27 items passed, 0 s
    SIGNOFF PASS woodlark_iob: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Stage table of this database (build/stage_times.rst of the run, from the stage logs):

====================== ========= =================
Stage                  Wall time Peak memory (GiB)
====================== ========= =================
5_2_route              1:25:28   36.5
5_2_eco_extract        0:01:21   1.3
5_2_eco                1:28:33   40.4
5_2_route_fix          0:00:43   4.0
5_2_route_fix_check    0:00:29   2.3
5_3_fillcell           0:00:53   1.8
6_report               0:11:05   5.5
signoff_run            1:24:47   17.5
total                  6:24:20   40.4
====================== ========= =================

(earlier stages as in the flow table above). Since this database was made, ``make signoff`` runs
the ECO in two sessions (commit 08c7c8e; on a copy of this pass's routed database it gave the
same repair and route at 35.7 GiB, below) and the route fix after it; both are in the flow of the
commit that the README quotes, and no whole clean-checkout pass has run with them.

ECO in two sessions (ecosplit, on a copy)
-----------------------------------------

The ECO's 40.4 GiB came from its route running in the session that also held the timer with the
SPEF read into both corners and the incremental global router; the route stage, whose session
holds only the database, peaked at 36.5 GiB. Commit 08c7c8e ends flow/eco.tcl after the repair
and the incremental global route by writing 5_2_eco_repaired.odb, and flow/eco_route.tcl routes
that database in a session of its own (the guides travel in the database: 1,692,543 guides read in
both). Trial: ``make eco FLOW_WORK=...`` on a copy of pass10-160's routed database
(5_2_route_routed.odb), 8 threads, 21:27 to 22:58, with the machine otherwise idle:

============================ ============================= =============================
Figure                       pass10-160 ECO (one session)  two sessions (copy)
============================ ============================= =============================
repair                       909 hold buffers, 1,939       the same
                             instances changed
route, violations by         39,119 / 3,912 / 2,137 / 37   the same
iteration                    / 2 / 2 / 0
wire length                  1,061,188 um                  the same, layer by layer
after the ECO (own SPEF)     setup +8.65 ps, hold +4.29 ps the same
sign-off's routing spot      1 marker (DRT check_drc)      1 marker
wall time                    1 h 29 min                    6 min 26 s + 1 h 16 min
peak memory                  40.4 GiB (42,351,428 KiB)     5.6 GiB; 35.7 GiB (37,417,832
                                                           KiB)
============================ ============================= =============================

So the split changes the memory and nothing else, and every stage of the flow is now under
40 GiB. It is in main since the merge of 08c7c8e and has not yet run in a whole pass.

Project checks
--------------

Ran beside the sign-off run: check-floorplan (0 failed; placed 50.2%, routed estimate 53.3%),
check-chains (16 chains, 0 failed), scan-shift (16 chains, 1,925 shift cycles, 0 failed),
check-skew (65.8 ps at SS and 75.1 ps at FF against 80 ps; pass9-160 67.7 and 52.6), check-routed
(utilization 52.74% of the 216.49 x 325.89 um core against 52% +/- 2, aspect 1.5004),
layout-image (runs/layout.png), fourstate (17 control outputs known after reset) and views (check_views 0
failed; the func- and shift-mode SDC read back on the netlist, worst hold 10.2 ps at SS and 4.3 ps at
FF).

Views in build/views:

=============================== ============= ==============================================
View                            Size (bytes)  What it is
=============================== ============= ==============================================
woodlark_iob.gds                222,895,792   GDS of the final database
woodlark_iob.lef                334,908       LEF abstract
woodlark_iob_slow.lib           1,432,635     Liberty, SS
woodlark_iob_fast.lib           1,429,226     Liberty, FF
woodlark_iob.v                  20,099,084    scan-inserted netlist
woodlark_iob_chains.txt         1,213,363     scan chains
woodlark_iob.spef               262,185,684   SPEF of the final database
woodlark_iob_func_slow.sdc      8,089,787     SDC, func mode, SS
woodlark_iob_func_fast.sdc      8,044,043     SDC, func mode, FF
woodlark_iob_shift_slow.sdc     8,090,081     SDC, shift mode, SS
woodlark_iob_shift_fast.sdc     8,044,313     SDC, shift mode, FF
=============================== ============= ==============================================

Classes, before (pass9-160) and after (pass10-160)
--------------------------------------------------

================ ================================== ==================================
Class            pass9-160                          pass10-160
================ ================================== ==================================
hold, sign-off   -5.1 ps at FF on 16 endpoints      met at every corner, both modes
                 (fail)                             (FF +4.3 ps)
setup, sign-off  met at every corner                met at every corner
IR, sign-off     2.43% VDD, 2.75% VSS (open)        2.03% VDD, 2.14% VSS (pass)
clk skew         67.7 ps SS, 52.6 ps FF (pass)      65.8 ps SS, 75.1 ps FF (pass)
utilization      52.80% (pass)                      52.74% (pass)
electrical       not reported                       pass, 13 of 13
routing,         not reported (run ended)           fail: 1 M2 corner spacing; pass after
sign-off                                            the route fix's wire edit
clocks, sign-off pass (clocks-only run)             pass: slew 36.87 ps at TT, port skew
                                                    18.3 ps at SS
memory, peak     ECO 39.3 GiB                       ECO 40.4 GiB
flow time        4 h 8 min                          4 h 58 min (shared cores until 13:56)
================ ================================== ==================================
