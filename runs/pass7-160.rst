Pass7-160: closure RTL with the new grid, clock and repair settings
===================================================================

The RTL of the closure set (NS 1, 32-byte writes, a park queue of 16 with oldest-ready issue;
runs/function.rst, function9) with the flow of the same merges: the outline fixed at pass6-160's
218.646 x 328.05 um, the grid changes of runs/grid-pass7.rst, M1 to M2 rail vias one cut every
0.54 um (runs/memory-160.rst), clock buffers moved off the M7 channels, the clock balance steps,
10 ps more hold uncertainty on the SRAM clock pins in the repair after global route, and a 25%
slew margin there. FLOW_VARIANT pass7, 8 threads. Detailed routing ended clean. The ECO on the
routed database failed in its routing (below), so pass7-160 went to fill, GDS and a whole
sign-off run without it, and a copy of its routed database (FLOW_VARIANT pass7e) took the ECO
with a whole new detailed route.

Placement took three tries
--------------------------

Synthesis itself stopped once, 14 seconds in (``Command terminated by signal 11`` in Yosys's
OPT_CLEAN pass), and the same command on the same RTL then ran through in 3 min 23 s, as it had
in a check synthesis of that RTL before. We did not find the cause of the crash.

The first placement failed in detailed placement::

    [INFO DPL-0034] Detailed placement failed on the following 1095 instances:
    [INFO DPL-0035]  wr_buffer.write_data\[201\]$_DFF_P_
    [ERROR DPL-0036] Detailed placement failed.

The north-west strip had a partial placement blockage (``-max_density 50``) to spread the TLP
receive capture logic out of the IR hot spot. Global placement honoured it as a density limit,
but the detailed placer took it as a full blockage, and the write path's registers that global
placement had left in the strip were more than its reach (27 um) from a free site. We replaced it
with full blockages on every other row of the strip. The second try then failed the placement
check on the 193 taps and end caps under those row blockages (``DPL-0033``, ``Placed in rows check
failed (289)``), so the row blockages now stop at each row's fixed cells (193 blockages, 1,324 um2,
none over a fixed cell when checked on that placement). The third try placed.

``make check-floorplan`` on the globally placed database failed one rule::

    FAIL supply_layers: 156 supply straps off M1 M2 M8 M9

The stacks added at the rail ends beside the SRAMs copied their M5 and M6 pads as stripes, where
pdngen marks its own pads DRCFILL. Geometry and connectivity are the same, but the rule is right
to count a stripe. flow/post_pdn.tcl now copies the pad's own shape type; this pass still carries
the old marks. The other rules passed (utilization 50.1% placed and 53.2% estimated after
routing, aspect 1.5004, macro rows and orientation, halos, pins, layers, M7 channels 33.5%, 28,264
scan flops), as did check-chains, check-bumps, check-bumps-bad and the early sign-off on the same
database.

Flow
----

===================================== ================================ ================================
Stage                                 Pass6-160                        Pass7-160
===================================== ================================ ================================
Synthesized cells (size check)        147,200 (133,431)                156,120 (141,562)
Flip-flops                            26,300                           28,268
Clock buffers moved off M7 channels   none                             1,122
Hold buffers at the clock tree        5,075 and 53                     8,578 and 52
Clock balance                         10 SRAM moves                    9 SRAM moves, no gated or late
                                                                       branch moved, 2 leaves
                                                                       delayed; spread 499 to 565 ps
                                                                       on placement estimates
Setup / hold at global route          -65.1 / -14.6 ps                 -68.0 / -13.2 ps
(before repair)
Repair on global routes               21 buffers, 95 hold buffers      154 buffers (slew), 20, 452
                                                                       hold buffers
After the fresh global route          +18.6 / -5.5 ps                  +3.5 / -16.8 ps
Global route overflow                 0 (21.8% used)                   0 (23.4% used)
Global route stage                    31 min                           37.5 min
Detailed route, first iteration       35,553 violations, 26.5 min      38,010 violations, 26.0 min
Detailed route memory at 10 / 20 /    19.4 / 31.0 / 34.6 / 43.2 GB     13.3 / 21.1 / 23.8 / 32.2 GB
30 / 80% of the first iteration
Detailed route peak, first iteration  47.3 GB (48.6 GB whole stage)    36.1 GB
Detailed route, second iteration      3,506 violations, 27.3 min,      3,552 violations, 28.1 min,
                                      peak 47.4 GB                     peak 36.7 GB
Detailed route by iteration           35,553 / 3,506 / 1,736 / 35 /    38,010 / 3,552 / 1,829 / 18 /
                                      3 / 3 / 0 in 78 min, 48.6 GB     4 / 1 / 0 in 70 min, 36.7 GB
===================================== ================================ ================================

The hold left after the fresh global route sits on a few write buffer SRAM data pins
(``wr_buffer.banks[0].ram_low.ram/wd_in[10]`` at -16.8 ps, ``wd_in[4]`` at -13.3 ps, then -5.8 ps
and less on eight more pins and some register inputs under -1.5 ps), read with the same
global-route parasitics on 5_1_grt.odb. The SRAM margin of the repair moved the completion
table's address pins, pass6-160's worst, out of the list, but the fresh route moved single SRAM
data nets by more than the margin. The ECO on the routed database is meant for these.

Stage times (wall, peak memory): synthesis 3 min 44 s (1.2 GB), floorplan 4 min 14 s (1.7 GB),
placement 21 min 51 s (3.1 GB), clock tree 19 min 25 s (4.0 GB), global route 37 min 29 s
(5.5 GB), detailed route 69 min 36 s (36.7 GB; pin access 6 min 27 s, first iteration 26 min,
second 28 min).


Fill, final report and GDS took 11 min (fill 39 s, final report 9 min 29 s), on the routed
database without the ECO.

The ECO's routing
-----------------

``make eco`` repaired the routed database on its extracted parasitics as intended::

    eco: before repair
    worst slack max -17.52
    worst slack min -31.60
    [INFO RSZ-0046] Found 892 endpoints with hold violations.
    [INFO FLW-0990] eco: 888 instances new, resized or moved; 882 nets to route again

(setup to +13.4 ps on the estimate, hold to +5.0 ps, 887 new buffers and one resized cell, no
existing cell moved). Its incremental detailed route then failed three ways, each stopped by its
process id:

=============================================== =============================== ================
Try                                             First batch of iteration 0      Memory
=============================================== =============================== ================
Changed nets' wires removed, every net's        1,763,292 violations; track     42.9 GB and rising
guides kept (eco.tcl as committed)              assignment laid 1.33 million
                                                wires, one for every guide
Same, with the guides of the 163,002 nets that  1,763,279 violations; 10,462    45 GB
keep their wires cleared                        track-assignment wires
Same database, global_connect first             1,763,276                       about 45 GB
=============================================== =============================== ================

Two controls on the routed database without the repair, 60 nets' wires removed and the other
nets' guides cleared, ended the same batch with 156 violations (31.5 GB), with and without the
incremental global route around the removal. The ECO's database before routing differs from the
routed one by the 887 new buffers and one resized cell only (instance dump of both), so the
router's trouble comes with the new cells; the cause was not found. The last pass3-160 ECO log
shows the same (1,601,973 violations at 30%). The routed database also has 18,580 supply pins
without a net (9,290 cells, nearly all hold and repair buffers added after the grid was
connected); the route stage runs with them, the fill stage connects them, and sign-off's LVS
passes, but global_connect before the ECO's route did not change the count above.

flow/eco.tcl now removes every signal wire after the repair and routes the whole design again
from the guides, as the route stage does (the fallback that the kit's notes give), with 5 ps of
setup margin in the repair as well as 5 ps of hold, and global_connect before routing. Its run on
pass7e is recorded below.

Sign-off of pass7-160 without the ECO
-------------------------------------

``signoff run -D variant=pass7 -j 10 --record`` (64 min): SIGNOFF FAIL, 24 checks pass, failed
structure, slack, clocks and electrical, open ir. The sign-off's own lines:

::

    FAIL  structure    6 of 7 items passed
            fail listed: 1 [[allow]] names that match no finding: constant_output chi_txreq_flit[124]
    FAIL  electrical   13 of 14 items passed
            fail pending/slew/*: nothing fails under the pending row woodlark_iob:electrical:slew/*: remove the row
    FAIL  slack        39 of 42 items passed
            fail setup/func/SS: -0.017524 ns (at least 0), order_sb.rsp_comp$_DFFE_PP_/QN to order_sb.park_ready[2]$_SDFFCE_PN1P_/D; 10 of 57840 endpoints miss
            fail hold/func/FF: -0.028032 ns (at least 0), wr_buffer.write_data[4]$_DFF_P_/QN to wr_buffer.banks[0].ram_low.ram/wd_in[4]; 109 of 57838 endpoints miss
            fail hold/shift/FF: -0.028032 ns (at least 0), (same path); 109 of 86109 endpoints miss
    OPEN  ir           0 of 2 items passed
            fail drop/VDD: 2.5606 % (at most 2.4), 17.9 mV at hold33420 (217.323, 94.23)
            fail drop/VSS: 2.6493 % (at most 2.4), 18.5 mV at clkload47 (189.918, 273.24)
    FAIL  clocks       14 of 16 items passed
            fail slew/func/TT: 111.19 ps (at most 60), wr_table.write_data[95]$_DFF_P_/CLK; 63 of 28268 pins over
            fail slew/shift/TT: (same)
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  bench        16 of 16 items passed

- Structure: NS is 1 in every request, but the flit register resets to 0, so the port is not a
  constant output, and the [[allow]] entry matched nothing. The entry is removed; structure then
  passes 7 of 7 on the same netlist (``--only structure``).
- Slew: the 25% repair margin after global route left no pin over 0.32 ns at SS (pass6-160: 10).
- Setup and hold are the routed database's before the ECO, and equal the ECO's own extracted
  figures above. Hold: 88 of the 109 endpoints are write buffer SRAM data pins (wd_in). Read with
  the same FF Liberty and the func SDC on global-route parasitics (5_1_grt.odb) and on the routed
  SPEF, their slack falls by 10.6 ps (median) and up to 22.1 ps between the two. On
  ``wr_buffer.banks[1].ram_low.ram/wd_in[93]`` (+10.4 ps on global routes, -11.7 ps extracted)
  8.6 ps of it is clock (the write buffer's gated clock branch, which launches, is 62.5 ps
  earlier extracted and the SRAM clock 53.9 ps earlier) and 11.2 ps the data path's wires, so the
  10 ps of extra SRAM hold uncertainty in the repair after global route covered half of it.
- IR: 2.56% (VDD) and 2.65% (VSS) against 2.4%, from 3.97% and 3.45% in pass6-160; the estimate on
  copies of pass6-160 was 2.29% and 2.56% (runs/grid-pass7.rst). Over the limit now: the east edge
  beyond the last VSS strap (x = 215 to 218.6 um: hold and output buffers, VDD), a cluster of clock
  leaf buffers at (28 to 48, 241) um just south of the north-west strip (both nets), and the
  north-east channel column (VSS). runs/ir_map.png is this run's map (``make ir-map``
  IR_DIR=build/signoff/pass7/ir).
- Clock slew at TT (new): the leaf buffers of the write table's gated clock
  (``clkbuf_3_4_0`` to ``clkbuf_3_7_0_wr_table.write_clk``) stand at (27 to 29, 241) um while their
  9 to 23 registers lie at (29 to 50, 241 to 304) um, up to 64 um away; the four leaves of one
  gated branch share one spot. The same cluster is the IR spot above. The buffers stand 34 um
  south of the north-west strip's blocked rows (y > 275 um), so the blockages are not shown to be
  the cause; the tree builder's placement of a gated branch's leaves is not yet traced.

Project checks on pass7-160 (without the ECO): ``make check-routed`` pass (SLVT 6.00% of 163,248
cells), ``make check-chains`` pass, ``make check-floorplan`` on 3_place.odb fails only
supply_layers on the old pad marks (fixed in the flow since), ``make check-skew`` fails::

    slow: 27913 pins, late latency min 427.8 ps, max 524.7 ps, skew 96.9 ps, mean 484.3 ps
      earliest 427.8 ps wr_buffer.write_data[23]$_DFF_P_/CLK
      latest   524.7 ps wr_buffer.wbuf_rdata[147]$_DFF_P_/CLK
    FAIL skew_slow: 96.9 ps against 80 ps
    fast: 27913 pins, late latency min 275.4 ps, max 360.4 ps, skew 84.9 ps, mean 325.5 ps
    FAIL skew_fast: 84.9 ps against 80 ps

The earliest pins are again the write buffer's gated branch, the one whose early launch costs
the SRAM data pins their hold. The clock balance step judged the tree on placement estimates
(499 to 565 ps, 66 ps) and changed nothing; extracted, the spread is 97 ps.

Pass7e-160: the ECO with a whole new route
------------------------------------------

FLOW_VARIANT pass7e is a copy of pass7-160's results with the routed database as the route stage
left it. ``make FLOW_VARIANT=pass7e eco`` (flow/eco.tcl of commit 6aba914) repaired it on its
extracted parasitics (setup margin 5 ps, hold margin 5 ps: 887 buffers, one AND4 VT swap), removed
every signal wire and routed the whole design again from the guides::

    [INFO DRT-0199]   Number of violations = 38047.   (iteration 0, 27 min)
    3536 / 1839 / 44 / 6 / 1 / 1 / 0                  (iterations 1 to 7)
    [INFO DRT-0267] cpu time = 07:42:40, elapsed time = 01:02:07, memory = 34237.18 (MB), peak = 39907.97 (MB)
    eco: after repair and routing
    worst slack max 15.71
    worst slack min -6.80

The ECO's own run then stopped on ``invalid command name "ng"`` after ``eco: done``: eco.tcl was
edited on disk while the run was in its detailed route, and OpenROAD reads its script as it goes.
The database had been written before, so fill, the final report and GDS were run from it by hand
(the ORFS targets do-5_3_fillcell, do-5_route and finish, 10 min).

Sign-off of pass7e-160 (``signoff run -D variant=pass7e -j 12 --record``), figures as far as the
run had reported them at the time of this record:

::

    PASS  structure    7 of 7 items passed
    PASS  bench        16 of 16 items passed
    PASS  equiv        6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    FAIL  rtl          3 of 6 items passed
            fail outputs: 10 of 1049 outputs differ from the RTL: chi_txdat_flitpend, chi_txrsp_flitpend, chi_txdat_flit[49], chi_txreq_flit[34], chi_txreq_flit[65] and 5 more
            fail registers: 9197 of 28486 registers' next states differ from the RTL
            fail macros: 562 of 1326 macro inputs differ from the RTL: wr_table.ram.ram/addr_in[0], ...
            note: 65 registers of the RTL have no partner: tlp_tx_hdr[27], tlp_tx_hdr[25], tlp_tx.skid_hdr[27], tlp_tx.skid_hdr[25], cpl_build.desc_read_ptr[1] and 60 more
            note: 69 registers of the final netlist have no partner: _279791_, _279792_, _279793_, _279794_, _279795_ and 64 more
    FAIL  lvs          6 of 7 items passed
            fail gds/wires: 40 wires, vias or pins of the database are missing from the GDS: on M2 at 190.374 29.817 um, ... and 35 more
    FAIL  drc          2 of 7 items passed
            fail gds/wires: (the same 40)
            fail rule/M2.S.6: 369 ..., rule/M3.S.6: 2289 ..., rule/V1.M2.EN.2: 42367 ..., rule/V1.S.3: 13 ...; stock blocks have none
    FAIL  electrical   13 of 14 items passed
            fail pending/slew/*: nothing fails under the pending row woodlark_iob:electrical:slew/*: remove the row
    OPEN  slack        40 of 42 items passed
            fail hold/func/FF: -0.002643 ns (at least 0), chi_issue.job_enables[6][50]$_SDFFCE_PN1P_/QN to chi_issue.job_enables[2][43]$_SDFFCE_PN1P_/SI; 11 of 57838 endpoints miss
            fail hold/shift/FF: (same); 11 of 86109 endpoints miss
    PASS  power, parasitics, macros, corners, placement, grid, size, design, coverage, mutants

Setup is met at every corner, and hold is 2.6 ps short on 11 scan inputs (28.0 ps on 109
endpoints before the ECO). The rtl result repeated in a second run of that check alone. The final
netlists of pass7-160 (rtl pass) and pass7e-160 were compared pin by pin (``make
netlist-compare``, scripts/netlist_compare.py): every input pin of every instance in both has the
same driver once the 887 new buffers are looked through, and the one resized cell keeps its
function; ``make netlist-compare-bad`` shows the comparison failing on a moved pin and on a gate of
another function. With equiv passing on both netlists against the same synthesized netlist, the
rtl failure is the check's own pairing of merged registers, and it is listed as a 'tool:' row.

The GDS of the new route lost 40 M2 wires in KLayout's DEF reader (41 warnings "Joining path (or
parts of it) because of short-edged begin or end segments" in 6_1_merge.log; pass7-160's merge had
none), and ``make views`` fails on the same GDS ("views: gds failed, the merge warned as above").
The drc rules above were found on the same GDS; whether they come from the route itself or from
the read is not yet traced.

Project checks on pass7e-160: ``make check-routed`` pass (52.56% of the core, aspect 1.5004, SLVT
5.97% of 164,135 cells, 0 of 164,771 nets unrouted), ``make check-chains`` pass, ``make
scan-shift`` pass (16 chains, 1,925 shift cycles, 0 failed, 568 s), ``make check-skew`` fails
(96.6 ps slow, 86.7 ps fast, earliest wr_buffer.write_data[23] at 427.4 ps, latest
chi_issue.data_queue[3][227] at 524.0 ps), ``make views`` fails (GDS, above), ``make
layout-image`` drew runs/layout.png.

Later findings on pass7e-160
----------------------------

The rtl check alone was run again on pass7e-160 with the machine's signoff 1.6d (``signoff run
-D variant=pass7e --only rtl``, 900 s)::

    PASS  rtl          6 of 6 items passed, 900 s
            note: nothing fails under the pending row woodlark_iob:rtl:* in signoff 1.6d: remove the row if its fault is mended

The 'tool:' row is removed from signoff/pending.

The GDS faults have one cause in flow/eco.tcl: ``extract_parasitics`` rewrites every wire that it
reads and drops the detailed router's patch rectangles, and the ECO wrote its database after
extracting the new route for its log. On pass7-160's routed database, read alone, a DEF written
before extraction holds 283,807 patch rectangles (``RECT`` in the routed nets) and one written
after it 2,227; pass7e-160's 6_final.def has none, pass7-160's 281,580. Without its patches a via
lacks the M2 end enclosure (V1.M2.EN.2) and short M2 pieces remain, which KLayout joined and
dropped. The same extraction had run ahead of each of the three incremental routes that failed
with 1.76 million violations, while the control route on the database read from disk, without
extraction, had 156. flow/eco.tcl (commit a3d4cef) now writes the database before that
extraction, and with nothing to repair writes nothing. Not yet run through a GDS.
