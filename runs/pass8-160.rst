Pass8-160: a clean-checkout ``make signoff``, and the clock tree in the north-west strip
========================================================================================

Pass8-160 is the first run of ``make signoff`` from a clean checkout, end to end: a fresh clone of
commit 469f021 with an empty build folder, all stages at 8 threads, the ECO, the sign-off run with
``--record`` and the project's checks, in one command. Its RTL is the closure RTL of pass7-160; the
flow differs from pass7-160's by the SRAM hold uncertainty of 35 ps after global route (20 ps),
the ECO that routes the whole design again and writes its database before extracting (commit
a3d4cef), and the ECO's hold margin of 15 ps (5 ps). It was run in /var/cache, beside the working
checkout, where the repository's parent folder holds no specification lock, so sign-off's lock
check reported N/A ("there is no ../shared/lock, so nothing was compared").

Flow
----

Wall time and peak memory of each stage (the stage logs' own time lines):

====================== ========== ============ =============================================
Stage                  Wall time  Peak memory  Result
====================== ========== ============ =============================================
synthesis (3 steps)    3 min 47 s 1.2 GB
floorplan (4 steps)    3 min 35 s 1.7 GB
placement (5 steps)    18 min 49 s 3.1 GB
clock tree             16 min 30 s 4.0 GB      8,578 + 52 hold buffers (to 5 ps on placement
                                               parasitics)
global route           51 min 7 s  5.7 GB      hold repaired to +0.009 ps with 35 ps on the
                                               SRAM clock pins (1,409 buffers); 0 overflow
detailed route         1 h 12 min  37.5 GB     0 violations
ECO                    1 h 28 min  42.4 GB     before: setup -17.4 ps, hold -20.2 ps
                                               (extracted, both corners); repair: about
                                               16,100 hold buffers, 1 VT swap; whole new
                                               route 0 violations in 66 min; after: setup
                                               +13.2 ps, hold +3.5 ps
fill, final report,    10 min 28 s 5.8 GB      295,986 patch rectangles in the final DEF
GDS                                            (none in pass7e-160's); no "short-edged"
                                               warning in the merge
====================== ========== ============ =============================================

The flow took 4 h 26 min of stage time, from 23:25 to 03:53. The ECO's route peaked at 42.4 GB, over
the 40 GB that the closure asks of every stage; the route stage stayed at 37.5 GB. The hold repair
stopped at +5.6 ps against its 15 ps margin (RSZ-0064). Its closing line counts only its last pass
(``Inserted 327 hold buffers``); the ECO's own count was 16,067 instances new or changed, and the
final netlist holds 26,104 hold buffers against pass7e-160's 9,960. The 17,282 endpoints under
15 ps took them, and they raised the core's utilization to 54.22% (``make check-routed``, target
52% +/- 2).

The repair alone was run again on a copy of pass8-160's routed database with other hold margins
(scratch script with the ECO's first steps, 2 threads):

=========== ================= ============ ===============
Hold margin Instances added   Area         Hold after
=========== ================= ============ ===============
5 ps        773               +0.2%        +5.00 ps
8 ps        2,292             +0.5%        +8.00 ps
15 ps       about 16,100      +3.2%        +5.63 ps (ECO)
=========== ================= ============ ===============

The new route took 2.2 ps from the repaired hold here (+5.6 to +3.5 ps) and 11.8 ps in pass7e-160,
where SRAM data paths made most of it; those now get their margin after global route. The ECO now
keeps 8 ps (commit after 059e05a).

Sign-off and project checks
---------------------------

The sign-off run started at 03:52 with the project's checks beside it. It had reported these
after 80 minutes (its own lines, shortened)::

    N/A   lock         there is no ../shared/lock, so nothing was compared
    PASS  size, structure, design, equiv, placement, bench (16 of 16), coverage, gatesim (24 of 24)
    FAIL  drc          3 of 5 items passed
            fail pending/gds/wires: nothing fails under the pending row woodlark_iob:drc:gds/wires: remove the row
            fail pending/rule/*: nothing fails under the pending row woodlark_iob:drc:rule/*: remove the row
    PASS  mutants, rtl (note: nothing fails under the pending row woodlark_iob:rtl:*)
    FAIL  lvs          7 of 8 items passed
            fail pending/gds/wires: nothing fails under the pending row woodlark_iob:lvs:gds/wires: remove the row
    PASS  power, parasitics, electrical (13 of 13)
    FAIL  slack        42 of 43 items passed
            fail pending/hold/*: nothing fails under the pending row woodlark_iob:slack:hold/*: remove the row
    PASS  corners, grid, crossings

So drc, lvs and slack fail only on rows of signoff/pending that the fixes emptied; those rows and
the rtl row are removed since. The ir check's VDD solve had finished (``Worstcase IR drop:
1.81e-02 V``, ``Percentage drop: 2.59 %``, worst node at 217.5, 94.2 um, the east edge as in
pass7-160); its VSS solve, clocks, routing, macros, sdc, constrained, exceptions, goals and faults
had not reported when the working session had to end. The shift-mode timing audit had run alone
for a few minutes after the func-mode one (33 minutes). The run was ended by its process id, so
nothing was recorded and runs/signoff.csv keeps pass7-160's figures.

Project checks, from the same make run: check-floorplan pass, check-chains pass, scan-shift pass
(16 chains, 1,925 shift cycles, 0 failed), fourstate pass, layout-image drew runs/layout.png, views
pass (check_views 0 failed), check-skew fails::

    FAIL skew_slow: 97.7 ps against 80 ps
    FAIL skew_fast: 87.1 ps against 80 ps

check-routed fails on utilization::

    FAIL utilization: 54.22% of a 216.49 x 325.89 um core, target 52% +/- 2
    PASS slvt_share: 5.43% of 180271 standard cells (4.11% of their area), limit 35%

Views of pass8-160 (build/views): woodlark_iob.gds 226,101,972 bytes, woodlark_iob.lef 334,908,
woodlark_iob_slow.lib 1,432,644, woodlark_iob_fast.lib 1,429,231, woodlark_iob.v 21,230,102,
woodlark_iob.spef 271,645,445, woodlark_iob_chains.txt 1,213,392, and the four SDC files of 8.05
to 8.09 MB. ir-map was not drawn (it follows the sign-off run), so runs/ir_map.png is still
pass7-160's.

Clock tree buffers pushed out of the north-west strip
-----------------------------------------------------

Pass7-160 missed sign-off's clock slew at TT (111.2 ps against 60 ps on 63 register clock pins,
worst ``wr_table.write_data[95]``). The leaf buffers of the write table's gated clock stood at
(26 to 28, 241) um and (52.8, 224) um, 20 to 64 um from their registers at (47 to 55, 215 to 304)
um, and the write buffer's gated branch had eight leaf buffers in the column x = 1.2 um, 20 to 40
um west of theirs. Those positions are already in the tree builder's output, before the clock
tree hook (a dump of every clock buffer at the start of flow/post_cts.tcl, on a rerun of
pass7-160's clock tree stage from its placed database, variant ctsx, which gave the same tree
and skew reports as pass7-160).

Cause: flow/tapcell.tcl blocks every other row of the north-west strip (x < 52.4 um, y > 275.4
um), so that the TLP receive logic spreads south for the IR drop. The tree builder reported "2
blockages from hard placement blockages and placed macros" for the strip's 193 row pieces (one
each side of the tap column at x = 26.1 um), takes each such group as one solid area and moves
every buffer that falls inside to the area's edge: x = 1.2 um, x = 26.1 um or y = 275.4 um and
below. The strip is new in pass7-160; pass6-160 passed clock slew.

Fix: flow/pre_cts.tcl takes the strip's row blockages off before the tree is built and
flow/post_cts.tcl puts them back before the repairs' legalization. Rerun of the clock tree stage
on pass7-160's placed database (variant ctsy, 4 threads), clock pin slew of every register at the
slow corner on placement estimates (/var/cache scratch script, ``get_property slew_max`` on every
CLK pin):

=================================== ============================ ============================
Clock tree stage on pass7-160's     pass7-160 (as built)          ctsy (blockages off for the
placed database                                                   tree)
=================================== ============================ ============================
write table gated branch, leaf      (26 to 28, 241) and           (47 to 55, 236 to 284) um,
buffers                             (52.8, 224) um                among their registers
register CLK pins over 60 ps (SS)   92                           0
worst register CLK pin slew (SS)    123.0 ps,                    38.1 ps,
                                    wr_table.write_data[95]       tlp_rx.capture_dwen[2]
                                                                 (write_data[95]: 26.0 ps)
report_clock_skew -setup, clk       315.5 ps                     260.5 ps
(placement, SRAMs included)
gated branches delayed one stage    0                            6
by flow/clock_balance.tcl
=================================== ============================ ============================

The gated branches now arrive earlier than the free tree (their buffers no longer drive long
wires), and flow/clock_balance.tcl delays six of them by one stage. The SRAM clock pins still hang
41 to 88 um from their nearest free leaf in the north row, as in pass7-160. Pass8-160 (below)
was started before this was found and has the old tree; the fix goes into the next pass.
