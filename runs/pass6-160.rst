Pass6-160: park queue RTL, SRAM clock balance, hold repair to zero
===================================================================

The RTL of commit 1860af3 (the park queue, the first RTL change after the freeze) with the flow
of commit 73da9c1, in FLOW_VARIANT pass6 on 8 threads, from synthesis to GDS in 2 h 45 min. The
sign-off run and the project checks ran on it afterwards (runs/signoff.rst).

What changed from pass5-160:

- RTL: a write line held by the same-line rule steps into a park queue of four entries, so the
  lines behind it keep issuing (runs/function.rst, function6). Synthesis gave 147,200 cells
  (143,619 before), and the outline that 52% gives grew to 218.646 x 328.05 um.
- Clock tree: each SRAM clock buffer whose SRAM is clocked more than 20 ps after the register
  mean at placement estimates is fed one level higher in the tree, for up to three rounds
  (flow/clock_balance.tcl). In pass5-160 the north-row SRAMs were the latest sinks (513 ps
  extracted against a mean of 433).
- Hold margin of the repair after global route 0 ps instead of 10. At 10 ps pass5-160's repair
  spent an hour on one completion buffer address pin that stayed at +0.8 ps, added 3,952 buffers
  on the way and kept 33.

Flow
----

===================================== ================================ ================================
Stage                                 Pass5-160 (2a234bb)              Pass6-160 (73da9c1)
===================================== ================================ ================================
Synthesized cells                     143,619                          147,200
SRAM clock buffers moved up           none                             10 moves (rounds of 5, 3, 2)
Hold buffers at the clock tree        10,545 and 118                   5,075 and 53
Setup / hold at global route          -69.3 / -15.3 ps                 -65.1 / -14.6 ps
(before repair)
Repair on global routes               setup to +30.1 ps, 33 hold       746 resized, 21 buffers, 95
                                      buffers, 60 min (RSZ-0064)       hold buffers, 5.5 min
After the fresh global route          -8.3 / -11.2 ps                  +18.6 / -5.5 ps, TNS 0
Global route stage                    89 min                           31 min
Global route overflow                 0 (22.3% used)                   0 (21.8% used)
Detailed route violations by          34,996 / 3,270 / 1,456 / 48 /    35,553 / 3,506 / 1,736 / 35 /
iteration                             12 / 12 / 0                      3 / 3 / 0 (78 min, 47.4 GB)
M8 joints at the SRAM row ends        4 bars, 1 end skipped            1 bar, 4 ends skipped
Setup at SS, final report             -17.0 ps, 5 endpoints            +18.9 ps
Hold at FF, final report              -5.8 ps, 48 endpoints            -8.9 ps, 93 endpoints
Slew over the limit, final report     12 pins, worst 0.348 ns          10 pins, worst 0.370 ns
===================================== ================================ ================================

The clock tree needed half the hold buffers of pass5-160. We take that to come from the SRAM
clocks moved up, which makes the SRAM input hold checks easier, though no run separates it from
the other changes. The repair after global route closed setup with 30 ps to spare in 5.5 minutes,
and setup stayed met through detailed route. Hold, repaired to 0 ps, read -5.5 ps after the fresh
global route and -8.9 ps in the final report, on the completion table's address pins. The worst slew pins are one placement
buffer and its driver (0.370 ns) and the write buffer's held data registers.

With the larger outline the macro rows moved, and the row-joint step found core M8 within the
spacing at four run ends, so it drew one bar (its warnings name each end).

Sign-off and project checks
---------------------------

===================================== ================================ ================================
Figure                                Pass5-160                        Pass6-160
===================================== ================================ ================================
Setup at SS (sign-off)                -17.0 ps, 5 endpoints            met
Hold at FF (sign-off)                 -6.3 ps, 27 endpoints            -8.0 ps, 41 endpoints
Slew pins over the limit              12                               10, worst 0.3704 ns
IR drop VDD / VSS (sign-off)          3.94% / 3.04%                    3.97% / 3.45%
clk skew, slow / fast (check-skew)    129.0 / 116.6 ps                 84.1 / 66.5 ps
Utilization, aspect (check-routed)    50.96%, 1.5004                   50.26%, 1.5004
SLVT share                            5.46% of 156,345 cells           6.01% of 153,264 cells
===================================== ================================ ================================

The latest clock pin is now a register (``line_split.open_be[4]``, 491.4 ps at SS) and the
earliest one of the TLP receive capture registers (407.3 ps), so the SRAMs no longer set the skew.
The slow corner still misses 80 ps by 4.1 ps. The VSS drop rose from 3.04% to 3.45%, in the
north-east corner. The east end of the north row, next to it, got no joint this time, which may
account for part of the rise; no run separates the two.

``make check-routed``, ``make check-chains``, ``make scan-shift`` (16 chains, 1,793 shift cycles,
0 failed) and ``make views`` (LEF 218.646 x 328.05 um, 2,009 pins, both Liberty views) pass on the
final database and netlist. ``make check-skew`` fails at SS (84.1 ps against 80).

A clean-checkout CI run on the new RTL failed ``make check-floorplan``: its scan rule allowed a
reset synchronizer stage only when the stage's reset came from the port or the port buffer, and
in the larger outline placement repair put a second buffer on ``hresetn``. The rule now follows
any chain of buffers back to the port (commit 96b8ac3). It passes on that placement and was
seen to fail on a copy with one stage's reset hung on a logic output.

Next: the ECO stage on the routed database for the 41 hold endpoints and 10 slew pins; a delay
stage on the earliest TLP receive leaves for the skew; for the drop, lower the placement density
of the north-west capture logic and bring the row joints back (the joints clash with core M8 at
the new row ends).

Hold, slew and skew after the sign-off run
------------------------------------------

We compared the same paths on pass6-160's databases at FF, each in a session of its own with the
sign-off libraries and the func SDC: 5_1_grt.odb on global-route parasitics (worst hold -5.47 ps,
as the flow's log has it) and 6_final.odb with sign-off's FF.spef (worst -7.97 ps, sign-off's
-8.0). Of the 41 failing endpoints, 22 are SRAM inputs (20 on the completion table, one
``wr_buffer`` data pin and one ``cpl_buffer`` chip enable) and 19 are register inputs. Nine of
those are launched from the TLP receive, write aligner or write buffer registers or captured by
``line_split.open_be``, at the two ends of the clk skew, and the rest are scan links (two
from the ``scan_in`` ports, at -5.1 and -4.1 ps) and CHI issue job enables, within 2.6 ps.

The worst path, start to end (ps):

========================================== ============== ============== ========
``cpl_build.fetch_idx[1]`` to              5_1_grt        6_final        change
``cpl_table`` ``addr_in[1]``               (global route) (extracted)
========================================== ============== ============== ========
Launch clock, from the common buffer       111.95         101.03         -10.92
Capture clock, from the common buffer      138.07         128.49         -9.58
Data path, clock pin to SRAM pin           87.10          79.49          -7.61
``place20577`` load                        17.73 fF       12.72 fF
``place20577`` and wire to the pin         30.60          25.12          -5.48
Slack                                      +0.97          -7.97          -8.94
========================================== ============== ============== ========

The common trunk changes nothing, since reconvergence pessimism follows it. The clock branches
cost 1.3 ps and the data path 7.6 ps, most of it in the last net into the SRAM pin. Every SRAM
endpoint shows the same split (data path -4 to -8 ps, clock -1 to -2 ps), apart from three
data pins (``wd_in[4]``, ``[19]`` and ``[33]``) whose routes came out longer than their global
routes and gained 0.5 to 4.4 ps. Over the whole
design the global-route estimate gave signal nets 23% more wire capacitance than extraction
(177.5 against 137.4 pF) and clock nets 29% more. The SRAM's 50 ps hold time makes its input
paths 80 to 95 ps long at FF, so an estimate a tenth too slow costs them about 8 ps, while a
register input with a few picoseconds of hold loses little. Routed nets came out lighter than
their estimates, not heavier, apart from the three that gained, and the SRAM clock arrival moved
against its launch registers by at most 2 ps.

The fix gives the SRAM clock pins 20 ps of hold uncertainty during the repair after global
route (the SDC's 10 ps and a 10 ps margin) and takes it off afterwards (GRT_SRAM_HOLD_UNCERTAINTY).
We ran the hook on a copy of 5_1_grt.odb, which had been repaired once already (FLOW_VARIANT
holdtest, log grt_repair_test.log, 4 threads). The repair
found 138 endpoints short, worst ``cpl_table`` ``wd_in[19]`` at -15.5 ps with the margin, and
closed them with 200 hold buffers in 5 minutes. After the fresh global route, hold read -0.66 ps
(``wr_table`` ``addr_in[4]``), the next SRAM inputs +2.35 to +4.40 ps and the completion table's
inputs more, against -5.47 ps before. The fresh global route after the repair still moves single SRAM
inputs by about 5 ps either way, so the margin narrows the miss but need not close it. The ECO
repairs the rest on extracted parasitics.

The register-input misses come from the skew. In extraction at SS, the seven gated branches of
the TLP receive, header decode, write aligner, write buffer and write table clocks sat 18 to 28
ps ahead of the register mean (449.8 ps) and held every pin more than 35 ps early, and four leaves
of the free tree in the north-east held every pin more than 30 ps late (``line_split.open_be``
among them). The placement estimates that the balance step reads showed the same branches 14 to
24 ps early, so the step now delays each gated branch more than 12 ps early by one buffer after
its gate, and feeds a free branch that is on average more than 15 ps late one level higher, one
branch to a net (flow/clock_balance.tcl). On a copy of pass6-160's 4_cts.odb at placement
estimates (FLOW_VARIANT holdtest, log balance_test5.log):

=============================== ======================== ========================
Step                            SS                       FF
=============================== ======================== ========================
Tree as pass6-160 left it       462.0 to 533.7, 71.7 ps  308.7 to 368.9, 60.2 ps
Seven gated branches delayed    470.8 to 533.7, 62.9 ps  314.7 to 368.9, 54.2 ps
``clkbuf_7_87__f`` fed higher   470.8 to 522.1, 51.3 ps  314.7 to 371.3, 56.6 ps
=============================== ======================== ========================

Added pin by pin to pass6-160's extracted latencies, these changes give 65.0 ps at SS (84.1
before) and 47.2 ps at FF (66.5). That is an estimate, not a measurement: a new tree and
extraction decide it. Moving all six late branches of that region onto one net gave 52.7 ps at
SS but 63.0 ps at FF, which is why each net now takes one. Worst setup and hold at these
estimates after the balance, before the repair that follows it in the flow, were -19.2 and
-9.7 ps (-36.8 and -18.1 ps with six branches moved).

The ten slew pins are on two kinds of net. ``_157168_`` (INVx1) drives write data 39 to the bank
0 SRAM pin and to ``place20242``, which carries it on to bank 1: 18.4 fF, 0.370 ns at sign-off and
already 0.367 ns after the fresh global route, which follows the repair. ``_155320_`` and
``_155339_`` (AO21x1) take read data from the bank 1 SRAM pins to ``held_data0`` and ``held_data1``
50 um east: 14.6 and 16.4 fF on global routes (0.254 and 0.285 ns), 19.1 and 18.8 fF routed
(0.327 and 0.328 ns), since the routes out of the SRAM pins came out longer.

A slew margin of 25% in the repair after global route (GRT_SLEW_MARGIN, 15% before) covers the
read data nets: on pass6-160's fresh global route 555 pins were over 0.24 ns, 104 over 0.256 and
11 over 0.272. Write data 39 was already over the limit on the fresh route, and we did not measure
what the repair saw on the first route (that run was stopped for memory), so whether the margin
catches it is open. The ECO takes what is left.

The ECO in make signoff
-----------------------

``make signoff`` now runs ``make eco`` between detailed route and fill, so fill, the final
report, the netlist and the GDS come from the repaired database. We ran eco.tcl on a copy of
pass6-160's 5_2_route.odb up to its detailed route (FLOW_VARIANT ecotest, log eco_test.log,
4 threads):

===================================== =================================================
Step                                  Result
===================================== =================================================
Extracted, before repair              setup +18.86 ps, hold -8.86 ps, hold TNS -195 ps
repair_design                         3 slew nets, 4 buffers, 1 resized (78 s)
repair_timing, hold margin 5 ps       843 endpoints, 262 hold buffers (89 s)
After repair (changed nets estimated) setup +18.86 ps, hold +5.00 ps, no slew or cap miss
Legalized and to route again          794 instances, 783 nets with their wires removed
===================================== =================================================

The detailed route of the ECO, about 45 GB, did not run, nor did fill, the final report or a
sign-off run on an ECO'd database. eco.tcl now removes the wires of the nets that DRT-1231 names
and routes again, up to three times; only its message parser was tried, on sample lines.
``scripts/stage_times.py`` puts the wall time and peak memory of every stage and of the sign-off
run into build/stage_times.rst. On pass6-160's logs it gives 2:45:04 in all, with detailed route
at 1:17:31 and 46.3 GB.

What the next pass should show: hold at the SRAM inputs within a few picoseconds of zero after
the fresh global route and none short after the ECO; clk skew well under 80 ps at SS; no slew
pin; setup still met at SS, where the balance moves some paths by a stage (about 20 ps) before
the repair after the clock tree.
