Pass12-160: the flow of the RTL with both link repairs
======================================================

Pass12-160 is the layout of the RTL of commit f1dd5c1: the repairs of function10 (commit 4edfd80)
and the receive port's ready register set only for a cycle in which both links are in RUN
(function11, runs/function.rst), with the SDC whose 10% on the two SRAM cells also derates their
setup and hold checks (commit fe9379c). It replaces pass11-160, whose RTL lacks the second link
repair. It is ``make synth floorplan place cts grt route eco finish``, the flow half of ``make
signoff``, from a fresh clone of f1dd5c1 under /work beside the specification's lock, with an
empty build folder and every stage at 8 threads, started at 22:04. Later commits of the session
change the bench, documents and records, not the flow's inputs.

Beside it the machine ran pass11-160's third ECO (8 threads, 22:09 to 23:31, during this pass's
placement, clock tree and global route), local bench builds and runs (one thread each), and the
CI check of the landing commit (pinned to seven cores, this flow to eight, from 23:34, during the
detailed route).

Flow
----

Wall time and peak memory of each stage, from the stage logs' own time lines (stage_times.py).

====================== ========= =================
Stage                  Wall time Peak memory (GiB)
====================== ========= =================
1_1_yosys_canonicalize 0:00:06   0.2
1_2_yosys              0:03:12   0.6
1_synth                0:00:17   1.1
2_1_floorplan          0:02:20   1.6
2_2_floorplan_macro    0:00:12   0.9
2_3_floorplan_tapcell  0:00:12   0.9
2_4_floorplan_pdn      0:01:22   1.2
3_1_place_gp_skip_io   0:00:54   1.1
3_2_place_iop          0:00:12   0.9
3_3_place_gp           0:08:52   3.0
3_4_place_resized      0:04:04   1.8
3_5_place_dp           0:04:18   2.2
4_1_cts                0:18:45   3.9
5_1_grt                0:48:41   5.6
5_2_route              1:08:23   36.5
5_2_eco_extract        0:01:10   1.3
5_2_eco                0:06:04   5.8
5_2_eco_route          1:09:23   36.0
5_3_fillcell           0:00:39   1.8
6_1_fill               0:00:14   1.2
6_1_merge              0:00:17   1.2
6_report               0:08:44   5.7
total                  4:08:20   36.5
====================== ========= =================

============== ===========================================================================
Stage          Result
============== ===========================================================================
synthesis      155,976 cells (pass11-160: 156,253)
clock tree     3,967 hold buffers (to 5 ps on placement parasitics); setup +0.15 ps, hold
               +5.00 ps in the stage's own timing. No register clock pin is left on a net that
               also drives the tree's buffers (scratch scan of 4_cts.odb), so the ECO's trunk
               step does not act on this layout.
global route   before repair setup -84.44 ps, hold -8.61 ps; repair of 2,493 setup endpoints
               (747 resized, 61 buffers) and 1,195 hold endpoints (2,188 hold buffers, with 35
               ps of hold uncertainty on the ten SRAM clock pins); after a fresh global route
               setup +4.38 ps, hold -1.10 ps; 0 overflow (23.63% of resources used)
detailed route 0 violations (39,602 after the first iteration, 3,771, 2,083, 32, 6, 4, then 0
               after the seventh); 1 h 8 min, 36.5 GiB (38,283,800 KiB)
ECO extraction SPEF of the routed database, 1 min 10 s
ECO            before: setup +11.38 ps, hold -2.04 ps (1,952 endpoints under the 8 ps margin);
               repair: no setup violation, 552 hold buffers; 31 buffers of the listed span
               spread over 12 rows; 1,851 instances new, resized or moved; 6 min, 5.8 GiB
ECO route      whole new route of every net from the repaired database, in its own session;
               0 violations (39,629 after the first iteration, 3,623, 1,953, 55, 6, 6, then 0
               after the seventh); 1 h 9 min, 36.0 GiB (37,714,808 KiB); its closing timing
               report: setup +10.24 ps, hold +1.28 ps
fill, final    fill 39 s, final report 8 min 44 s (setup +10.24 ps), GDS merged
============== ===========================================================================

The flow ran from 22:04 to 02:17, 4 h 8 min of stage time, against 5 h 38 min for the same
stages of pass11-160 (its two stage tables); its global and detailed routes took 49 and 68
minutes against 70 and 110.

The rail span under the write buffer's bank 0 high SRAM that flow/ir_spread.txt lists (x 78 to
94 um, y 239.7 to 240.4 um) holds 31 buffers after detailed placement here, against 20 in
pass11-160 at the same stage and 33 in its ECO (scratch count on 3_5_place_dp.odb), so the ECO's
spread step acts on this layout as well.

SRAM check margin
-----------------

``scripts/sram_margin.tcl`` on the final database (6_final.odb, 6_final.spef, func SDC), one
corner a session (OpenROAD, 2 threads, from 02:18 beside the sign-off run): worst slack into the
1,316 input pins of the ten SRAMs with the SDC as committed (10% on the SRAMs' checks) and with
that check derate set back to 1.

====== ======= ===================================== ============== =======================
Corner Check   Worst pin                             With it        Without the check derate
====== ======= ===================================== ============== =======================
SS     setup   cpl_buffer.beat_bank[1].ram_low       +47.345 ps     +52.345 ps
               ``addr_in[1]``
SS     hold    cpl_table ``wd_in[2]``                +82.158 ps     +87.158 ps
FF     setup   cpl_buffer.beat_bank[1].ram_high      +441.977 ps    +446.977 ps
               ``addr_in[1]``
FF     hold    cpl_buffer.beat_bank[0].ram_high      +10.807 ps     +15.807 ps
               ``wd_in[37]``
====== ======= ===================================== ============== =======================

Met at both corners with the margin. Release 1.0's SDC (no check derate) on pass11-160's routed
database gave FF hold +7.266 ps, +2.266 ps once the derate was added (runs/pass11-160.rst).

Whole sign-off (SIGNOFF FAIL on two stale pending rows) and check-skew
----------------------------------------------------------------------

``make signoff-checks SIGNOFF_CORES=8`` in the clone, pulled to 2d6738a (no flow, RTL,
constraint or sign-off configuration change since f1dd5c1; the bench of 28d1f4d), from 02:17.
The pending file of that commit still held the two hold rows of pass11-160's sign-off.

Verdict: ``SIGNOFF FAIL woodlark_iob (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, record``. The run took about 1 h 4 min (routing's check ended at 3,831 s).

Every check that judges the design passes: slack passes every timing item (setup, hold,
recovery, output and pulse width in both modes at every corner) and fails only on its two
pending items, since nothing fails under the rows of pass11-160's hold miss ("nothing fails
under the pending row ...: remove the row"); the rows are now removed. ir passes (2.01% VDD, 14.1 mV at the write buffer's bank 1 high SRAM; 2.26% VSS, 15.8 mV; the spread span is not among the worst spots).
clocks passes 16 of 16 (worst register clock slew 36.393 ps at TT); setup +10.237 ps at SS, hold +1.281 ps at FF, power 166.7 mW; routing 6 of 6; bench 16 of 16, gatesim 24 of 24, coverage, mutants, equiv, rtl, lvs, drc, electrical 13 of 13, sdc 23 of 23, constrained 19 of 19, exceptions, goals 4 of 4 and faults pass. The record's runs/signoff.csv was not committed from this run.

The project's checks: check-floorplan, check-chains, scan-shift (16 chains, 1,926 shift cycles,
0 failed), check-routed (52.79% of the core, aspect 1.5004, SLVT 4.76% of 166,328 cells),
fourstate, layout-image and views (check_views 0 failed) pass. check-skew fails at the slow
corner: 83.7 ps against 80 (fast: 65.0 ps). A scratch copy of the check that lists each pin's
latency (the check's own SPEF, 2 threads) shows one pin alone below the rest: the clock pin of
the write buffer's bank 0 low SRAM at 429.3 ps, against 439.0 ps for the earliest register and
513.0 ps for the latest. Its buffer, sram_clkbuf_6 (BUFx24), hangs on clknet_3_5_0_clk_regs, the
output of one of the tree's level-3 buffers (clkbuf_3_5_0), where the other nine SRAM clock
buffers hang on nets of levels 4, 6 and 7 (their pins read 450.3 to 498.7 ps). Without that pin
the spread is 74.0 ps. The flow's clock tree hook (flow/post_cts.tcl) feeds each SRAM's buffer
from the net that drives the leaf buffer nearest the SRAM's pin, whatever that net's level. The
repair is a later tap for that buffer, as an ECO on the routed database, and a new sign-off: the
second ECO below.

Second ECO: SRAM clock tap, threshold swaps, slew
-------------------------------------------------

The repair of check-skew's miss, as ECO steps on the routed database that ``make eco`` now runs,
in the clone at 25e102b and later commits (the flow's inputs up to the route are those of
f1dd5c1): the router's database (5_2_route_routed.odb) was put back as 5_2_route.odb, the first
ECO's results kept aside under /var/cache, and ``make eco finish`` run from 04:11.

============== ===========================================================================
Step           Result
============== ===========================================================================
ECO extraction SPEF of the routed database, 1 min 9 s
SRAM clock     register clock pins 438.8 to 514.1 ps (slow) and 291.0 to 355.4 ps (fast), so
taps           SRAM pins belong within 444.1 to 508.8 ps and 285.4 to 361.0 ps; one pin
               outside: wr_buffer.banks[0].ram_low (slow 429.6, fast 313.1 ps). Its buffer
               sram_clkbuf_6 moved from clknet_3_5_0_clk_regs to clknet_4_10_0_clk_regs,
               beside sram_clkbuf_5/A (0.54 um); predicted 478.7 / 345.9 ps, timed after the
               SPEF edit at 478.3 / 346.7 ps
ECO            before: setup +11.38 ps, hold -2.04 ps; after the tap, 2,058 endpoints under
               the 8 ps margin (worst -22.3 ps, at an input of that SRAM); 560 hold
               buffers; 2,018 instances new, resized or moved; 7 min 41 s, 6.2 GiB
ECO route      0 violations (39,737 after the first iteration, 3,674, 1,980, 43, 8, 8, then 0
               after the seventh); 1 h 10 min, 35.9 GiB (37,611,792 KiB); closing report
               setup +2.80 ps, hold -1.67 ps: two scan hops short at FF,
               order_sb.np_unsupported[0]/SI -1.668 ps and order_sb.np_first[3][2]/SI
               -0.072 ps, each a register's QN straight to the next SI with the capture
               clock 34 ps later
threshold      written then (flow/eco_vt.tcl, commit 4cdce2e) and run alone
swaps          (``make eco-vt redo-finish``, 05:51): five launching registers LVT to RVT
               (np_first[2][2], np_first[4][4], np_first[2][6], np_reached[0],
               line_split.open_addr[31]); hold -1.67 -> +2.07 ps, setup +2.80 ps unchanged;
               1 min 37 s. In its first trial the layout comparison also compared the implant
               obstructions (LVTN, RVTN) and refused every variant; it now compares routing
               and cut layers only
============== ===========================================================================

Whole sign-off of the second ECO before its slew step (SIGNOFF FAIL on electrical)
----------------------------------------------------------------------------------

``make signoff-checks SIGNOFF_CORES=8`` in the clone at 4cdce2e (signoff/pending empty), from
06:05; the CI check of 4cdce2e ran beside it for its first 20 minutes, pinned to seven cores.

Verdict: ``SIGNOFF FAIL woodlark_iob (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, record``; the run took 1 h 5 min 40 s at 15.2 GiB.

electrical passed 11 of 13 items: slew/func/FF and slew/shift/FF, 18 pins over, worst
_222849_/B 0.3253 ns against 0.32, all loads of net24851 (87 pins, driven by the BUFx10
place24860), which the first ECO's route had left under the limit. Every other check passed:
slack 42 of 42 (setup +2.801 ps at SS, hold +2.069 ps at FF), clocks 16 of 16, power 166.824 mW,
ir (2.01% VDD, 14.1 mV at the write buffer's bank 1 high SRAM; 2.26% VSS, 15.8 mV at
place24832), routing 6 of 6, drc, lvs, rtl, equiv, gatesim 24 of 24, bench 16 of 16, coverage,
mutants, sdc 23 of 23, constrained 19 of 19, exceptions, goals 4 of 4, faults.

The project's checks all passed: check-floorplan, check-chains, scan-shift (16 chains, 1,926
shift cycles, 0 failed), check-skew (slow 58.6 ps: 438.9 to 497.6 ps; fast 51.7 ps: 290.6 to
342.3 ps; limit 80), check-routed (52.80% of the core, aspect 1.5004, SLVT 4.75% of 166,495
cells), fourstate, layout-image, views (check_views 0 failed). Stage table: ECO 7 min 41 s at
6.2 GiB, ECO route 1 h 10 min at 35.9 GiB, threshold swaps 1 min 37 s at 3.9 GiB.

SRAM check margin on this final database (``scripts/sram_margin.tcl``, func SDC, 2 threads a
corner): SS setup +45.920 / +50.920 ps (with / without the check derate), SS hold +83.355 /
+88.355 ps, FF setup +440.258 / +445.258 ps, FF hold +6.724 / +11.724 ps, the last at
wr_buffer.banks[0].ram_low ``wd_in[78]``, the SRAM whose clock tap moved (its clock now 33 ps
later at FF).

Slew step (did not converge; set aside)
---------------------------------------

``make eco-slew redo-finish`` in the clone at 0d226b1, from 07:12, on the database signed off
above (kept as 5_2_route_before_slew.odb). flow/eco_slew.tcl found the timer's 18 pins over
their limit, all loads of net24851, and resized their driver place24860 from BUFx10 to BUFx16f
(BUFx12f left 12 pins over; the SLVT BUFx10 of an earlier scratch trial took 2.6 ps off). With
every other cell locked, legalization put it at (47.25, 252.18) um, about 3 um from its place,
and the wires of its two nets (net24851, net24852) were removed, with new guides for them.
flow/eco_route.tcl then routed that database with every other wire kept: its first round met
DRT-1231 on order_sb.park_address[8][33]/SE, a pin that the step had not touched, and routed
again with that scan enable net (net25605) cleared; the second round's router counted 341
violations after its first iteration, then 264, 264, 146, and 146 in each of seven more
iterations, and ended (1 h 8 min 33 s, 35.8 GiB). The violations (M1 40 and M2 71 metal spacing,
shorts on M2 3, M3 11, M4 1, end-of-line keep-outs and one V3 cut spacing) lie where the larger
cell sits over wires of nets that keep them, which the router does not rip up.

The session wrote its database although the count was not 0; flow/eco_route.tcl now reads the
router's last count and stops on anything but 0 (its parse reads 146 on this log and 0 on the
second ECO's whole route). The run was stopped during its final report, the database put
aside, the signed-off database put back and fill and the final stage run again on it, so the
build holds the second ECO's layout before this step. make eco no longer runs the step.

Third ECO: the repair with a slew margin
----------------------------------------

The repair of the electrical miss above, in the clone at 1b73203 (flow/eco.tcl's repair_design
with a slew margin of 15%; the flow's inputs up to the route are those of f1dd5c1): the router's
database (5_2_route_routed.odb) was put back as 5_2_route.odb, the second ECO's route and final
database kept aside under /var/cache, and ``make eco redo-finish`` run from 11:14.

Before the run, a scratch session (its own extraction of the router's database, both corners)
read the loads of net24851 at 277.8 ps (SS) and 284.2 ps (FF) of slew there, against 325.3 ps at
FF after the second ECO's route; 55 pins of that database lay above 272 ps (15% under the
320 ps limit), 9 above 288 ps (three of them output ports).

============== ===========================================================================
Step           Result
============== ===========================================================================
ECO extraction SPEF of the routed database, 1 min 3 s
SRAM clock     as in the second ECO: the same pin (slow 429.6, fast 313.1 ps) moved to
taps           clknet_4_10_0_clk_regs, timed after the SPEF edit at 478.3 / 346.7 ps
ECO            repair_design at a slew margin of 15%: 9 slew violations, 2 instances resized,
               9 buffers in 7 nets (net24851 now has 18 pins, against 87, the rest of its
               loads behind the new buffers; place24860 stays BUFx10); hold repair as before
               (2,058 endpoints under the 8 ps margin, area +0.4%; the log's count reads 1,337
               hold buffers inserted, the second ECO's 560); 2,044 instances new, resized or
               moved; 6 min 52 s, 6.3 GiB
ECO route      0 violations (39,797 after the first iteration, 3,732, 2,025, 35, 3, 3, then 0
               after the seventh); 1 h 9 min 51 s, 36.0 GiB (37,754,716 KiB); closing report
               setup +8.66 ps, hold -1.23 ps
threshold      five registers LVT to RVT (order_sb.np_first[2][2], np_first[4][4],
swaps          np_first[2][6], np_reached[0], wr_buffer.write_data[70]); hold -1.23 -> +2.93
               ps, setup +8.66 ps unchanged; 1 min 39 s, 3.9 GiB
============== ===========================================================================

Whole sign-off of the third ECO (SIGNOFF PASS)
----------------------------------------------

``make signoff-checks SIGNOFF_CORES=8`` in the clone at 1b73203 (signoff/pending empty), from
14:29, with the SRAM margin sessions below beside it for a few minutes.

Verdict: ``SIGNOFF PASS woodlark_iob: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record``; the run took 1 h 8 min 13 s at 16.4 GiB.

electrical passes 13 of 13 (no pin over its slew limit at any corner). slack 42 of 42 (setup
+8.658 ps at SS, hold +2.942 ps at FF), clocks 16 of 16 (clock slew 36.294 ps at TT), power
166.847 mW, ir (2.01% VDD, 14.1 mV at the write buffer's bank 1 high SRAM; 2.26% VSS, 15.8 mV at place24832), routing 6 of 6, drc, lvs, rtl, equiv, gatesim 24 of
24, bench 16 of 16, coverage, mutants, sdc 23 of 23, constrained 19 of 19, exceptions, goals 4 of
4 and faults pass.

The project's checks all passed: check-floorplan, check-chains, scan-shift (16 chains, 1,926
shift cycles, 0 failed), check-skew (slow 57.3 ps: 438.4 to 495.7 ps; fast 51.6 ps: 289.4 to
341.1 ps; limit 80), check-routed (0 of 167,157 signal nets without detailed routing, 52.81% of
the core, aspect 1.5004, SLVT 4.75% of 166,519 cells), fourstate, layout-image, views
(check_views 0 failed).

SRAM check margin on this final database (``scripts/sram_margin.tcl``, func SDC, 6_final.spef,
one corner a session at 2 threads, from 15:07), with / without the check derate:

====== ======= ======================================= ============== ========================
Corner Check   Worst pin                               With it        Without the check derate
====== ======= ======================================= ============== ========================
SS     setup   cpl_buffer.beat_bank[1].ram_low         +50.904 ps     +55.904 ps
               ``addr_in[6]``
SS     hold    cpl_buffer.beat_bank[0].ram_high        +81.395 ps     +86.395 ps
               ``wd_in[12]``
FF     setup   cpl_buffer.beat_bank[1].ram_high        +442.127 ps    +447.127 ps
               ``addr_in[1]``
FF     hold    wr_buffer.banks[0].ram_low ``wd_in[0]`` +7.726 ps      +12.726 ps
====== ======= ======================================= ============== ========================
