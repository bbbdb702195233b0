Sign-off of pass12-160's third ECO (SIGNOFF PASS)
=================================================

The third ECO of pass12-160 (the same SRAM clock tap, repair with a 15% slew margin, whole new
route, five threshold swaps; runs/pass12-160.rst). ``make signoff-checks SIGNOFF_CORES=8`` in its
clone at 1b73203, with the pending file empty, from 14:29. Verdict: ``SIGNOFF PASS woodlark_iob: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record``. electrical
passes 13 of 13; slack 42 of 42 (setup +8.658 ps, hold +2.942 ps), clocks 16 of 16 (clock slew
36.294 ps at TT), power 166.847 mW, ir (2.01% VDD, 14.1 mV at the write buffer's bank 1 high SRAM; 2.26% VSS, 15.8 mV at place24832), routing 6 of 6, drc, lvs,
rtl, equiv and the rest pass. The project's checks all pass, check-skew at 57.3 ps (slow) and
51.6 ps (fast). runs/signoff.csv is this run's record.

Sign-off of pass12-160's second ECO (SIGNOFF FAIL on electrical)
=================================================================

The second ECO of pass12-160 (SRAM clock tap, repair, whole new route, five threshold swaps;
runs/pass12-160.rst). ``make signoff-checks SIGNOFF_CORES=8`` in its clone at 4cdce2e, with the
pending file empty, from 06:05. Verdict: ``SIGNOFF FAIL woodlark_iob (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, record``. electrical fails
slew/func/FF and slew/shift/FF: 18 pins over, worst _222849_/B 0.3253 ns against 0.32, the loads
of net24851 (87 pins, BUFx10 place24860); at SS and TT the same pin reads 0.3134 and 0.3121 ns.
Every other check passes: slack 42 of 42 (setup +2.801 ps, hold +2.069 ps), clocks 16 of 16
(clock slew 35.916 ps at TT), power 166.824 mW, ir (2.0124% VDD, 2.2587% VSS), routing 6 of 6,
drc, lvs, rtl, equiv and the rest. The project's checks all pass, check-skew at 58.6 ps (slow)
and 51.7 ps (fast). The record's runs/signoff.csv was not committed from this run.

Sign-off of pass12-160 (SIGNOFF FAIL on two stale pending rows)
===============================================================

Pass12-160 is the layout of the RTL of f1dd5c1 (both link repairs) with the SRAM check margin.
``make signoff-checks SIGNOFF_CORES=8`` in its clone, pulled to 2d6738a (flow inputs of
f1dd5c1), ran ``signoff run --record`` and the project's checks from 02:17. Verdict:
``SIGNOFF FAIL woodlark_iob (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, record``. slack fails on its two pending items alone: the pending file still held the
rows of pass11-160's hold miss, under which nothing failed, and the command asks for such rows to
be removed; they are. Every timing item passes (setup +10.24 ps, hold +1.28 ps), and so do
ir (2.01% VDD, 14.1 mV at the write buffer's bank 1 high SRAM; 2.26% VSS, 15.8 mV), clocks and every other check. The project's check-skew fails at the slow corner
(83.7 ps against 80) on one SRAM clock pin; runs/pass12-160.rst gives the lines and the cause.
The record's runs/signoff.csv was not committed from this run.

Sign-off of pass11-160, second ECO (SIGNOFF FAIL on slack)
==========================================================

The second ECO (commits eb1aeb6 and 89cb917) spread the buffers of the rail span where the first
sign-off found its worst drop and gave the register that the tree had left on an hclk trunk a
clock buffer of its own. ``make signoff-checks SIGNOFF_CORES=8`` in the clone at 2e09dd0 ran
``signoff run --record`` (about 1 h 2 min) and the project's checks from 19:51. Verdict:
``SIGNOFF FAIL woodlark_iob (not signed off): 28 passed; failed: slack; not applicable: frozen,
antenna, rebuilt, levels, record``.
ir passes (2.00% VDD, 2.21% VSS); slack fails on one endpoint, hold -1.243 ps at FF in both modes
(ahb_haddr[8] to regs.data_word[6]/D, the register that got the clock buffer). clocks passes 16
of 16 (worst register clock slew 44.89 ps at TT); setup +16.295 ps, power 167.06 mW, routing 6
of 6, and every other check and every project check passes (the views' own timing shows the
same hold figure, -1.2 ps at FF).
runs/pass11-160.rst gives the lines, the likely cause and the fix of commit 2e2c015, not yet run;
signoff/pending lists the two hold items. The record's runs/signoff.csv was not committed from
this run.

Sign-off of pass11-160, first ECO (SIGNOFF FAIL on ir and clocks)
==================================================================

``make signoff-checks SIGNOFF_CORES=8`` on pass11-160's final database (the repaired RTL of
4edfd80 with the SRAM check margin of fe9379c; clone at 8b7f790, whose flow inputs are
fe9379c's) ran ``signoff run --record`` (1 h 3 min 35 s, 15.5 GiB) and the project's checks
from 17:08. Verdict: ``SIGNOFF FAIL woodlark_iob (not signed off): 27 passed; failed: ir,
clocks; not applicable: frozen, antenna, rebuilt, levels, record``. ir: 2.497% VDD (17.5 mV) and
2.8953% VSS (20.3 mV) against 2.4%, both on the rails of one span under the write buffer's bank 0
high SRAM; clocks: 121.68 ps of slew at TT against 60 on the one register clock pin that the
tree left on an hclk trunk (``regs.data_word[6]``), in both modes. Slack passes 42 of 42 (setup
+15.585 ps, hold +0.470 ps), power 167.06 mW, routing 6 of 6, and every other check and every
project check passes. runs/pass11-160.rst gives the lines, the causes and the second ECO
(commits eb1aeb6 and 89cb917). The record's runs/signoff.csv was not committed from this run.

Sign-off of pass10-160 after the route fix (SIGNOFF PASS, release run PASS)
===========================================================================

The route fix's wire edit (commit 8be2056, ``make route-fix``) moved the scan enable net's M2
bridge at the one routing violation a track down on pass10-160's ECO'd database (DRT's checker:
1 marker before, 0 after in a new session), and the final stage ran again from it.
``make signoff-checks SIGNOFF_CORES=8`` in the clone at commit 3c330a8 then ran
``signoff run --record`` (1 h 24 min 47 s, 17.5 GiB) and the project's checks from 00:46.
Verdict: ``SIGNOFF PASS woodlark_iob: 29 passed; not applicable: frozen, antenna, rebuilt,
levels, record``. Routing passes 6 of 6 items; every other figure is that of the run below (setup
+8.654 ps, hold +4.293 ps, IR 2.03% VDD and 2.14% VSS, 167.34 mW), and runs/signoff.csv, written
again by this run, is unchanged. The project's checks all pass. runs/pass10-160.rst gives the
edit, the lines and the stage table.

The release run on the same database, ``make signoff-checks SIGNOFF_RELEASE=--release`` at the
same commit from 02:13 (``signoff run --release``, 1 h 20 min 56 s), ends ``SIGNOFF PASS
woodlark_iob: 30 passed; not applicable: frozen, antenna, rebuilt, levels``: the release bars
hold, and record compares 27 of 27 figures equal to runs/signoff.csv.

Sign-off of pass10-160 (whole run, SIGNOFF FAIL on one routing violation)
=========================================================================

``make signoff-checks SIGNOFF_CORES=8`` in pass10-160's clone (commit cccb231, flow inputs of
59e5722) ran ``signoff run --record`` and the project's checks from 18:06; the sign-off took 1 h
18 min, with both timing audits side by side. Verdict: ``SIGNOFF FAIL woodlark_iob (not signed
off): 28 passed; failed: routing``. Every other check passes, among them slack (42 of 42; setup
+8.654 ps, hold +4.293 ps), ir (2.03% VDD, 2.14% VSS), clocks (slew 36.87 ps at TT on 28,268
register clock pins; port skew 18.3 ps clk and 22.9 ps hclk at SS), sdc, constrained,
exceptions, goals and faults, which report for the first time on a pass with the closure's
flow. Routing fails on one M2 corner spacing (``_030981_`` and ``net25132`` at 118.431,
212.697 um) that the ECO's route had not counted. runs/signoff.csv holds this run's figures, and
runs/pass10-160.rst gives the lines and the fix.

Sign-off of pass10-160, first run (ended)
=========================================

``make signoff`` on a fresh clone of commit a9e645d (fast-forwarded during its global route to
59e5722, which changes only flow/eco.tcl) ran the flow, the ECO and all the project's checks to
the end (all pass); its ``signoff run --record`` ran from 17:00 and was ended by its process id at
17:36, before its two one-thread timing audits had finished, so that the working session could
land; nothing was recorded. Lock, size, placement, grid, structure, design, equiv, bench,
crossings, coverage, macros, lvs, gatesim, parasitics, electrical, corners, power, drc, mutants
and rtl pass; slack and ir meet every limit (hold met at every corner, IR 2.03% VDD and 2.14%
VSS) and fail only on their pending rows, which sign-off asks to remove (removed since). Not
reported: clocks, routing, sdc, constrained, exceptions, goals, faults, levels, record.
runs/pass10-160.rst gives the lines.

Sign-off of pass9-160 (clean checkout, not finished)
====================================================

``make signoff`` on a fresh clone of commit 211666c, beside the specification's lock, ran the flow,
the ECO and all the project's checks to the end (all pass); its ``signoff run --record`` had
reported 19 checks, and had finished its func-mode timing audit and begun the shift-mode one, when
it was ended by its process id so that the working session could land; nothing was recorded. Lock, size, structure, design, placement,
equiv, bench, coverage, lvs, gatesim, grid, drc, mutants, crossings, rtl, power and corners pass;
slack fails on hold (-5.1 ps at FF on 16 scan-in endpoints, both modes); ir is open on its
pending row (2.43% VDD, 2.75% VSS). runs/pass9-160.rst gives the lines.

Sign-off of pass8-160 (clean checkout, not finished)
====================================================

``make signoff`` on a fresh clone of commit 469f021 ran the flow, the ECO and the project's checks
to the end; its ``signoff run --record`` had reported 19 checks after 80 minutes when the working
session had to end, and was ended by its process id, so nothing was recorded. Size, structure,
design, equiv, placement, bench, coverage, gatesim, mutants, rtl, power, parasitics, electrical,
corners, grid and crossings pass; drc, lvs and slack fail only on pending rows left with nothing
to hold (removed since); the ir check's VDD solve read 2.59%. Lock was N/A, since the clone lay
where no specification lock sits beside it. runs/pass8-160.rst gives the lines.

Sign-off of pass7-160 and pass7e-160
====================================

``signoff run signoff/woodlark_iob.toml -D variant=pass7 -j 10 --record`` on pass7-160 (closure RTL
and flow of commit 733c6bf, without the ECO) ran every check in 64 minutes and ends SIGNOFF FAIL:
24 checks pass; failed structure (a stale [[allow]] entry, since removed), slack (setup -17.5 ps at
SS on 10 endpoints, hold -28.0 ps at FF on 109), clocks (clock slew 111.2 ps at TT on 63 pins) and
electrical (the slew row had nothing left to hold: no pin over 0.32 ns); open ir (2.56% VDD,
2.65% VSS). rtl, lvs, drc, routing, gatesim, equiv, bench, coverage and mutants pass.
runs/signoff.csv holds this run's figures.

``signoff run -D variant=pass7e -j 12 --record`` on pass7e-160 (the same routed database after the
ECO of commit 6aba914): structure, bench, equiv, gatesim, coverage, mutants, placement, grid, size,
power, parasitics, macros and corners pass; setup is met at every corner and hold is -2.6 ps at FF
on 11 endpoints (open); rtl fails ('tool:' row), lvs and drc fail on the GDS of the ECO's new
route, and electrical fails only on the slew row, now removed. Its ir, clocks, routing and the
remaining checks had not reported after 75 minutes, when the working session had to end; the run
was ended with the session, so runs/signoff.csv still holds pass7-160's figures. runs/pass7-160.rst
gives both runs' lines.

Sign-off of pass6-160
=====================

``signoff run signoff/woodlark_iob.toml -j 12 --record`` (signoff 1.6d) on the GDS, final
database and netlists of pass6-160 (RTL 1860af3, flow 73da9c1, bench f6f782e), started at 08:13
and done in 61 minutes. Every check reported, and runs/signoff.csv holds its figures. The verdict
is SIGNOFF OPEN: 24 checks pass, and the four that fail (structure, electrical, slack, ir) fail
only on items listed in signoff/pending. This is the first whole run in which bench, coverage,
mutants and gatesim all pass on the same RTL and netlists as the layout checks.

============ ======== ==========================================================================
Check        Result   Figures and causes
============ ======== ==========================================================================
lock         pass
design       pass
bench        pass     16 of 16; sustained 992 permille, full-ring release 8 and 167 cycles
coverage     pass     lines 99.65%, branches 99.59%
mutants      pass     all 29 of 30, control 18 of 20
gatesim      pass     24 of 24: every run on both netlists, from three random starts and all ones
size         pass     133,431 cells without buffers and ties (ceiling 144,000), 147,190 in all
structure    open     NS tied to 0 (pending); TD is now listed under [[allow]]
equiv        pass
rtl          pass
crossings    pass
placement    pass
grid         pass     7 of 7
macros       pass
lvs          pass
power        pass     161.6 mW on the workload at TT, 100% of pins annotated
drc          pass     146 of 726 windows; only rules that stock blocks break
parasitics   pass
corners      pass
electrical   open     10 slew pins at SS, worst 0.3704 ns against 0.32 (pending)
slack        open     setup met at every corner (SS +16.2 ps); hold -8.0 ps at FF on 41
                      endpoints, cpl_build.fetch_idx into the cpl_table SRAM address (pending)
ir           open     VDD 3.97% (27.8 mV at clkbuf_leaf_1_hdr_decode.data_clk, 11.2, 307.0 um),
                      VSS 3.45% (24.1 mV at clkbuf_7_125__f_clk_regs, 190.1, 305.6 um), against
                      2.4% (pending); map in runs/ir_map.png
clocks       pass     16 of 16; port skew 42.7 ps at SS, clock slew 51.8 ps at TT
sdc          pass
constrained  pass
exceptions   pass
routing      pass     0 opens, 0 shorts, 0 rule violations (pass5-160's routing was not judged)
goals        pass     sustained 992 permille against 980
antenna      n/a      the kit has no antenna rules
============ ======== ==========================================================================

The IR figures rest on the assumed SRAM powers and are estimates. Both worst nodes are clock
buffers in the north corners, beyond the last bump row.

Sign-off of pass5-160
=====================

``signoff run signoff/woodlark_iob.toml -j 12 --record`` (signoff 1.6d, patience 4) on the GDS,
final database and netlists of pass5-160 (RTL eb28ab5, flow 2a234bb), started at 03:44. Every
check reported except routing, whose tiles were still running after 63 minutes, when the run was
stopped to end the session. So this run wrote no runs/signoff.csv (the file there is still
pass4-160's), and routing on pass5-160 is unjudged; pass4-160's routing check passed, and the
flow's detailed route ended with no violation.

============ ======== ==========================================================================
Check        Result   Figures and causes
============ ======== ==========================================================================
lock         pass
design       pass
bench        open     15 of 16: np_saturation (seed 5) refuses posted beats with 19 of 160 write
                      ring entries held (frozen RTL, pending)
coverage     open     not measured while np_saturation fails (pending)
mutants      open     not measured while np_saturation fails (pending)
gatesim      open     22 of 24: np_saturation fails on both netlists, as on the RTL (pending)
size         pass
structure    open     NS tied and TD unread, both pending
equiv        pass
rtl          pass
crossings    pass
placement    pass
grid         pass     7 of 7 items, on the new grid
macros       pass
lvs          pass
power        pass     134.4 mW in the instances (power/instances.tsv) plus the limits' SRAM loads
drc          pass     146 of 726 windows; only rules that stock blocks break
parasitics   pass
corners      pass
electrical   open     12 slew pins at SS, worst 0.3485 ns against 0.32 (pending)
slack        open     setup -17.0 ps at SS on 5 endpoints (order_sb.rsp_dbid_resp to
                      order_sb.log_request); hold -6.3 ps at FF on 27 endpoints (cpl_buffer
                      index registers into SRAM address pins), -1.9 ps at TT on 1 (pending)
ir           open     VDD 3.94% (27.5 mV at hold26498, 48.4, 296.2 um), VSS 3.04% (21.3 mV at
                      clkbuf_leaf_3_wr_buffer.respond_clk, 188.7, 285.7 um), against 2.4%;
                      pass4-160: 13.9% and 14.5% (pending); map in runs/ir_map.png
clocks       pass     16 of 16 items
sdc          pass
constrained  pass
exceptions   pass
antenna      n/a      the kit has no antenna rules
============ ======== ==========================================================================

The IR figures rest on the assumed SRAM powers and are estimates, as the check notes. Sign-off
adds the limits' SRAM load (3 mW for each 256x128, 2 mW for the 256x64) to the SRAM's own
Liberty power, so each SRAM counts at about twice the power that the requirements give it. The
worst nodes of both rails are standard cells in the north corners, not SRAMs.

Sign-off of pass4-160
=====================

``signoff run signoff/woodlark_iob.toml -j 14 --record`` (signoff 1.6d, patience 4) on the GDS,
final database and netlists of pass4-160 (RTL eb28ab5, flow fc06d28), after the first renaming of
the scan output nets (runs/pass4-160.rst). Its figures are in runs/signoff.csv. Structure,
equivalence and the RTL comparison were run again with ``--only`` on the database after the second
renaming, and those results stand for the three checks. Every miss is listed in signoff/pending
with its cause.

============ ======== ==========================================================================
Check        Result   Figures and causes
============ ======== ==========================================================================
lock         pass
design       pass
bench        pass     16 of 16 items
coverage     pass
mutants      pass     all 29 of 30 (survivor regs.v:77), control 18 of 20 (line_split.v:125,
                      order_sb.v:703)
gatesim      pass     every run on the synthesized and final netlists, from every start; the
                      whole run failed only the pending row that pass3-160 had left
size         pass
structure    open     whole run: 10 loops and 10 fighting drivers at the scan outputs (names);
                      after the second renaming only NS tied and TD unread remain, both pending
equiv        pass     after the second renaming (whole run: 368 registers, from the names)
rtl          pass     after the second renaming (whole run: failed on the same loops)
crossings    pass
placement    pass
grid         pass
macros       pass
power        pass     162.1 mW on the workload's power window
ir           fail     13.9% VDD, 14.5% VSS at cpl_buffer.beat_bank[0].ram_low (limit 2.4%)
lvs          pass     whole run failed only the stale pending row for pass3-160's shorts
drc          pass     whole run failed only the stale pending row for pass3-160's markers
antenna      n/a      the kit has no antenna rules
parasitics   pass
corners      pass
slack        fail     setup -54.6 ps at SS (5 endpoints, TNS -0.232 ns, order_sb.rsp_retry to
                      order_sb.ev_retry); hold -20.5 ps at FF (29 endpoints, scan_in[6] to a
                      cpl_buffer SI) and -8.3 ps at SS
electrical   fail     slew: 22 pins at SS over 0.32 ns, worst 0.350 ns on functional nets;
                      port buffers pass
routing      pass     every net routed, the technology LEF's rules hold
clocks       pass     whole run failed only the stale pending row for port skew
sdc          pass
constrained  pass
exceptions   pass
goals        pass     sustained 992 permille
record       pass     runs/signoff.csv written; whole run failed only the stale pending row
============ ======== ==========================================================================

The checks that the pending file of pass3-160 still named but that now pass (gatesim on the final
netlist, lvs shorts, drc rules, port buffers, clocks' port skew, record) each failed in the whole run with "nothing fails
under the pending row", because a stale row is itself a miss. Those rows are removed.

The verdict line was ``SIGNOFF FAIL`` (18 passed; failed: gatesim, equiv, rtl, structure, ir, drc,
lvs, clocks, electrical, record; open: slack). The run took 67 minutes on 14 cores. The virus IR map of this run is runs/ir_map.png (``make ir-map``).

Pass3-160
---------

The whole run on pass3-160 was stopped after 72 minutes, before routing, power, ir, goals and
record had reported. Routing, power and ir were then run alone on it (``--only``): power 162.1 mW,
ir 69.0% VDD and 67.5% VSS (worst at the south-row SRAMs, whose supply stacks had fourteen cut
columns), and routing failed on the 71 violations that its capped detailed route had left. The
other figures of that run are in runs/pass3-160.rst.
