Pass11-160: the flow of the repaired RTL with the SRAM check margin
===================================================================

Pass11-160 is the first layout of the RTL repairs (commit 4edfd80, runs/function.rst, function10)
and of the SDC whose 10% on the two SRAM cells also derates their setup and hold checks (commit
fe9379c). It is ``make synth floorplan place cts grt route eco finish``, the flow half of
``make signoff``, from a fresh clone of fe9379c under /work beside the specification's lock, with
an empty build folder and every stage at 8 threads, started at 09:49. The route fix is no longer
part of the flow. Later commits of the session change the bench, documents and records, not the
flow's inputs.

The machine also ran, while the flow was in placement and the clock tree, the bench, coverage
and mutant runs of function10 (4 threads), the mutant proofs, and the early sign-off of this
pass's placed database (3 threads, 12:19 to 12:27, during the detailed route's first
iteration).

Flow
----

Wall time and peak memory of each stage, from the stage logs' own time lines (stage_times.py).

====================== ========= =================
Stage                  Wall time Peak memory (GiB)
====================== ========= =================
1_1_yosys_canonicalize 0:00:08   0.2
1_2_yosys              0:04:20   0.6
1_synth                0:00:22   1.1
2_1_floorplan          0:03:11   1.6
2_2_floorplan_macro    0:00:14   0.9
2_3_floorplan_tapcell  0:00:21   0.9
2_4_floorplan_pdn      0:01:55   1.2
3_1_place_gp_skip_io   0:01:07   1.1
3_2_place_iop          0:00:14   0.9
3_3_place_gp           0:12:39   3.0
3_4_place_resized      0:06:15   1.9
3_5_place_dp           0:07:08   2.2
4_1_cts                0:26:18   3.9
5_1_grt                1:09:33   5.4
5_2_route              1:49:37   36.5
5_2_eco_extract        0:01:23   1.3
5_2_eco                0:10:04   5.7
total                  4:14:48   36.5
====================== ========= =================

The ECO and the final stage ran in a later session on the same build folder (``make eco
redo-finish`` from 15:28, same clone, 8 threads), with the ECO starting again from the routed
database as the router left it; its extraction and repair gave the same figures as the first
try. The stage times of that run, from the table that ``make signoff-checks`` writes:

====================== ========= =================
Stage                  Wall time Peak memory (GiB)
====================== ========= =================
5_2_eco_extract        0:01:17   1.3
5_2_eco                0:07:16   5.7
5_2_eco_route          1:15:41   35.8
5_3_fillcell           0:00:40   1.8
6_1_fill               0:00:15   1.2
6_1_merge              0:00:18   1.2
6_report               0:08:58   5.6
====================== ========= =================

============== ===========================================================================
Stage          Result
============== ===========================================================================
synthesis      156,253 cells (pass10-160: 156,110)
clock tree     7,049 hold buffers (to 5 ps on placement parasitics); setup +3.51 ps, hold
               +5.00 ps in the stage's own timing
global route   before repair setup -117.2 ps, hold -15.5 ps; repair of 1,292 setup endpoints
               (403 resized, 39 buffers) and 1,139 hold endpoints (1,848 hold buffers, with
               35 ps of hold uncertainty on the ten SRAM clock pins); after a fresh global
               route setup +10.52 ps, hold -2.75 ps; 0 overflow (23.70% of resources used)
detailed route 0 violations (38,851 after the first iteration, 3,679, 2,010, 37, 1, 1, then 0
               after the seventh); 1 h 50 min, 36.5 GiB (38,233,532 KiB)
ECO extraction SPEF of the routed database, 1 min 23 s
ECO            before: setup +0.86 ps, hold -6.69 ps (2,051 endpoints under the 8 ps margin);
               repair: 1 cell swapped to a faster Vt, 241 hold buffers, 1,902 instances new,
               resized or moved; hold +8.001 ps at the margin's end; 10 min, 5.7 GiB
ECO route      first try: from 14:06, ended at 14:30 by its process id in its first
               iteration (50% done), since it could not end before the session had to land.
               Second: whole new route of every net from the repaired database, in its own
               session; 0 violations (39,136 after the first iteration, 3,590, 1,892, 32, 3,
               3, then 0 after the seventh); 1 h 16 min, 35.8 GiB (37,586,428 KiB); the
               flow's timer after it: setup +15.58 ps, hold +3.91 ps
fill, final    fill 40 s, final report 9 min, GDS merged
============== ===========================================================================

The detailed route's first iterations ran longer than pass10-160's (40 and 30 minutes against
27), part of it beside the early sign-off above. The stages up to the ECO's repair took 4 h 15
min of stage time. With the ECO's route about as long as the detailed route, the flow would have
ended near 16:00, after the session's landing time, so the ECO's route was ended and the machine
was given to the CI check of the landing commit. 5_2_route.odb is still the routed database as
the router left it (``cmp`` against its copy 5_2_route_routed.odb), and 5_2_eco_repaired.odb
holds the ECO's repair.

To finish the pass in a later session on the same build folder: ``make eco redo-finish`` in a
clone whose flow inputs are those of fe9379c (the ECO starts again from 5_2_route.odb, and the
``redo-`` target does not rebuild the earlier stages from files whose dates are new), then
``make signoff-checks``. With the build lost, the
pass is a new ``make signoff`` from a clean checkout.

SRAM check margin
-----------------

``scripts/sram_margin.tcl`` on the routed database before the ECO (5_2_route_routed.odb) with the
ECO's extraction (5_eco.spef) and the func SDC, one corner a session (OpenROAD, 2 threads). It
reports the worst slack into the 1,316 input pins of the ten SRAMs with the SDC as committed and
again with the SRAMs' check derate set back to 1, which is the SDC of release 1.0:

====== ======= ===================================== ======================= ==============
Corner Check   Worst pin                             Without the check       With it
                                                     derate (release 1.0)    (fe9379c)
====== ======= ===================================== ======================= ==============
SS     setup   cpl_buffer.beat_bank[1].ram_high      +82.324 ps              +77.324 ps
               ``addr_in[3]``
SS     hold    cpl_buffer.beat_bank[1].ram_high      +81.142 ps              +76.142 ps
               ``ce_in``
FF     setup   cpl_buffer.beat_bank[1].ram_high      +459.289 ps             +454.289 ps
               ``addr_in[3]``
FF     hold    wr_table ``addr_in[2]``               +7.266 ps               +2.266 ps
====== ======= ===================================== ======================= ==============

The margin costs each check exactly 5 ps (10% of the typical view's 50 ps), and every SRAM input
of this layout meets it at both corners before the ECO, whose repair then works to the 8 ps hold
margin with the check derate in its SDC. The typical view is the only SRAM model in the kit, so
these slacks are estimates.

Sign-off
--------

The early sign-off of the placed database (``signoff run --early``, 3 threads, 8 min) passed
lock, placement, exceptions, constrained (19 of 19) and sdc (23 of 23), and the floorplan, chain
and bump checks of ``make test`` pass on the placed database (check-floorplan, check-chains,
check-chains-bad, check-bumps, check-bumps-bad).

First whole sign-off (SIGNOFF FAIL on ir and clocks)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff-checks SIGNOFF_CORES=8`` in the same clone, fast-forwarded to 8b7f790 (later
commits than fe9379c change the bench, documents, records and scripts/sram_margin.tcl, not the
flow's inputs), from 17:08; ``signoff run --record`` took 1 h 3 min 35 s at 15.5 GiB. Verdict::

    SIGNOFF FAIL woodlark_iob (not signed off): 27 passed; failed: ir, clocks; not applicable:
    frozen, antenna, rebuilt, levels, record

    FAIL  ir           0 of 2 items passed, 1184 s
            fail drop/VDD: 2.497 % (at most 2.4), 17.5 mV at wire25557 (87.858, 240.57)
            fail drop/VSS: 2.8953 % (at most 2.4), 20.3 mV at place21719 (86.481, 240.3)
    FAIL  clocks       14 of 16 items passed, 3373 s
            fail slew/func/TT: 121.68 ps (at most 60), regs.data_word[6]$_DFFE_PP_/CLK; 1 of 28292 pins over
            fail slew/shift/TT: 121.68 ps (at most 60), regs.data_word[6]$_DFFE_PP_/CLK; 1 of 28292 pins over

Every other check passed: bench 16 of 16, coverage (99.67% lines, 99.61% branches), mutants,
equiv, rtl, lvs, drc, gatesim 24 of 24, electrical 13 of 13, slack 42 of 42 (setup +15.585 ps
at SS, hold +0.470 ps at FF, both modes), corners, power (167.06 mW), routing 6 of 6, sdc 23 of
23, constrained 19 of 19, exceptions, goals 4 of 4, faults. The project's checks beside it all
passed: check-floorplan, check-chains, scan-shift (16 chains), check-skew (61.0 ps slow, 54.6 ps
fast), check-routed (52.69%, aspect 1.5004, SLVT 6.65% of 165,324 cells), fourstate,
layout-image and views (worst hold of the views 0.5 ps at FF, setup 15.6 ps at SS). The record
wrote runs/signoff.csv; that file was not committed from this run, since its layout did not
pass.

SRAM check margin on this final database (scripts/sram_margin.tcl, final SPEF, func SDC), with
and without the check derate: SS setup +77.880 / +82.880 ps, SS hold +74.994 / +79.994 ps, FF
setup +454.209 / +459.209 ps, FF hold +6.579 / +11.579 ps (wr_table ``addr_in[7]``).

Causes
~~~~~~

- ir. Sign-off's voltage file puts both worst nodes on the standard-cell rails of the rows just
  under the write buffer's bank 0 high SRAM (its lower edge at y = 242.928 um), in the span
  from x 77.9 to 93.1 um between two columns of via stacks, across an M7 channel where no stack
  may reach the rails. Along the VSS rail at y = 240.30 um the drop reads under 10 mV at the
  span's ends and 20.2 mV at x = 87; the rest of the die reads at most 15.5 mV (VSS) and 14.0 mV
  (VDD). Those rows held about 30 write-data buffers (place21695 to place21745, BUFx2 LVT, and
  wire25557 to wire25567, BUFx6f LVT, from the placement's repair), which drive the wd_in pins
  of the two low SRAMs of the write buffer from the write data; under the workload they draw 7
  to 9 uW each, all of it along two or three rails of that span. The power (167.06 mW) is that
  of release 1.0 (167.34 mW); the placement put the buffers there.
- clocks. The clock tree left ``regs.data_word[6]`` (an hclk register at 166.3, 42.9 um) on the
  hclk trunk ``clknet_1_0_0_hclk``, which runs from its BUFx24 driver at 120.6, 112.9 um to 13
  leaf buffers. The pin's slew was 121.68 ps at TT on the routed database before the ECO too, so
  the tree made it, not the ECO. Every other register clock pin is behind a leaf buffer.

Second ECO
~~~~~~~~~~

Commits eb1aeb6 and 89cb917 add two steps to the ECO (flow/eco.tcl), both ahead of its
legalization, so that one new route carries them:

- flow/ir_spread.txt lists the rail span (x 78 to 94 um, y 239.7 to 240.4 um); its buffers,
  sorted by x, go round-robin into 12 rows from the span's top row down, keeping their x, and
  legalization places them. On this layout 33 buffers moved; the top row kept 3 of about 20.
- Each register clock pin on a clock net that also drives the tree's buffers gets a buffer of
  the leaf buffers' master beside it, ahead of the timing repair. On this layout that is the one
  pin above (clkbuf_eco_0, BUFx24).

The ECO ran again from the routed database (``make eco redo-finish`` from 18:24): the same
repair but for three hold buffers (238 against 241, one Vt swap), 1,931 instances new, resized or
moved.
Its stage times: extraction 1 min 9 s, repair 6 min 43 s (6.0 GiB), route 1 h 9 min 43 s at
35.7 GiB (37,395,792 KiB; 38,928 violations after the first iteration, 3,618, 2,064, 56, 6, 6,
then 0 after the seventh), fill 38 s, final report 8 min. The flow's timer after the route:
setup +16.29 ps, hold -1.24 ps, the one endpoint below.

SRAM check margin on this final database (scripts/sram_margin.tcl, final SPEF, func SDC), with
and without the check derate: SS setup +73.837 / +78.837 ps, SS hold +76.820 / +81.820 ps, FF
setup +456.304 / +461.304 ps, FF hold +7.573 / +12.573 ps (wr_table ``addr_in[7]``): met at
both corners with the margin.

Second whole sign-off (SIGNOFF FAIL on slack)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff-checks SIGNOFF_CORES=8`` in the same clone at 2e09dd0 (flow inputs of 89cb917),
from 19:51 to 20:53. Verdict: ``SIGNOFF FAIL woodlark_iob (not signed off): 28 passed; failed:
slack; not applicable: frozen, antenna, rebuilt, levels, record``. Sign-off's lines::

    PASS  ir           2 of 2 items passed, 1070 s
    FAIL  slack        40 of 42 items passed, 912 s
            fail hold/func/FF: -0.001243 ns (at least 0), ahb_haddr[8] to regs.data_word[6]$_DFFE_PP_/D; 1 of 57886 endpoints miss, by 0.001243 ns in all
            fail hold/shift/FF: -0.001243 ns (at least 0), ahb_haddr[8] to regs.data_word[6]$_DFFE_PP_/D; 1 of 86181 endpoints miss, by 0.001243 ns in all

clocks now passes 16 of 16 (worst register clock slew 44.89 ps at TT; clock skew 55.7 ps, port
skew 33.2 ps). Setup +16.295 ps, power 167.06 mW, routing 6 of 6 and every other check pass, as
do the project's checks (check-skew 61.2 / 55.7 ps, check-routed 52.69% and SLVT 6.65% of
165,322 cells, scan-shift, fourstate, views with the same hold figure, -1.2 ps at FF).
ir now passes: 2.00% VDD (14.0 mV at the write buffer's bank 1 high SRAM) and 2.21% VSS (15.5
mV at 185.7, 301.3 um), and the spread span reads at most 8.9 mV on either rail (20.3 mV before).
The hold miss is the register that the ECO gave a clock buffer: its capture clock now comes a
buffer later. The repair ended with every hold endpoint at +8.001 ps or more in its own view, so
it saw this path meet the 8 ps margin. The likely cause, worked out from the script and not yet
shown by a run: the repair timed the trunk with its extracted network of before the edit, which
ends at the register's pin and so put no wire ahead of the new buffer. Commit 2e2c015 reads the extraction again without the edited trunks,
so that they take the placement estimate as the repair's other changed nets do. Its ECO has not
run: ECO, route and final stage take about 1 h 30 min and the sign-off 1 h 5 min, more than was
left before the session's landing time. signoff/pending lists the two hold items.

Third ECO (commit 2e2c015), no sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO ran once more from the routed database (``make eco redo-finish`` in a clone of f1dd5c1,
whose flow files equal 2e2c015's, from 22:09, beside the first stages of pass12-160), with the
extraction read again without the edited trunk (FLW-0967). Repair: 237 hold buffers, one Vt swap,
1,940 instances new, resized or moved, 33 buffers of the span spread. Stage times: extraction
1 min 5 s, repair 7 min 2 s (6.0 GiB), route 1 h 11 min 54 s at 35.6 GiB (37,357,236 KiB; 50,
then 3, 3 and 0 violations over its last iterations), fill 39 s, final report 7 min 57 s.

The ECO route's closing timing report reads hold -1.15 ps, and an STA of the final
database (6_final.odb, 6_final.spef and 6_final.sdc at FF, OpenROAD, 4 threads, scratch script)
gives the same hold, -1.149 ps, on the same one endpoint, ahb_haddr[8] to regs.data_word[6]/D,
the next endpoint at +1.156 ps. So the stale extracted trunk was not the cause: with the trunk
on the placement estimate the repair still saw the path meet its margin, and after the route the
capture clock reaches the register through 38.6 ps of trunk wire (slew 116 ps at the new buffer's
input) and a BUFx24 of 27.9 ps. The hold miss of the trunk register's buffer is not mended. This
RTL is no longer the product (pass12-160 is the layout of the RTL since), so no sign-off ran on
this database; the tree of pass12-160 leaves no register on a trunk (scratch scan of 4_cts.odb),
so the step does not act there.
