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
repair is a later tap for that buffer, as an ECO on the routed database, and a new sign-off; it
has not run.
