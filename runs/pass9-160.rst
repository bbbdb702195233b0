Pass9-160: a clean-checkout ``make signoff`` with the clock tree fix and the 8 ps ECO margin
=========================================================================================

Pass9-160 is the second run of ``make signoff`` from a clean checkout: a fresh clone of commit
211666c under /work, beside the specification's lock, with an empty build folder, all stages at
8 threads, the ECO, the sign-off run with ``--record`` and the project's checks, in one command,
started at 05:36. Its RTL is the closure RTL of pass7-160 and pass8-160. Its flow differs from
pass8-160's by the clock tree of flow/pre_cts.tcl (the north-west strip's row blockages are off
while the tree is built, commit 059e05a) and the ECO's hold margin of 8 ps (15 ps in pass8-160).
The power grid is pass8-160's; the grid of runs/grid-pass9.rst came after this commit.

Its placement is pass8-160's: the two 3_place.odb hold the same instances at the same places with
the same cells (compared instance by instance), and its global route gave, to the buffer, the
figures of ctsy (runs/pass8-160.rst), the same tree on pass7-160's placement.

Flow
----

Wall time and peak memory of each stage, from the stage logs' own time lines. Memory is the peak
resident size in GiB (GNU time's KiB / 1024^2); runs/runs.rst says how earlier records wrote it.

====================== ========== ============ =============================================
Stage                  Wall time  Peak memory  Result
====================== ========== ============ =============================================
synthesis (3 steps)    3 min 38 s 1.1 GiB
floorplan (4 steps)    3 min 43 s 1.6 GiB
placement (5 steps)    19 min 15 s 3.0 GiB
clock tree             16 min 25 s 3.7 GiB     1,149 tree buffers moved off the channels; 6
                                               gated branches delayed one stage; 8,417 hold
                                               buffers (to 5 ps on placement parasitics)
global route           44 min 49 s 5.3 GiB     setup +11.1 ps, hold -2.1 ps after repair
                                               (1,398 hold buffers); 0 overflow
detailed route         1 h 11 min  35.8 GiB    0 violations
ECO                    1 h 19 min  39.3 GiB    before: setup +8.4 ps, hold -5.1 ps
                                               (extracted); repair: 2,437 instances new,
                                               resized or moved (6 slew buffers, hold
                                               buffers); whole new route 0 violations; after:
                                               setup +7.4 ps, hold +1.6 ps
fill, final report,    10 min      5.4 GiB
GDS
====================== ========== ============ =============================================

The flow took 4 h 8 min of stage time (stage_times.py on the run's logs), from 05:36 to 09:44, against
4 h 26 min in pass8-160.

The ECO's peak, 41,184,452 KiB, is 39.3 GiB (42.2 GB in 10^9 bytes), against 40.4 GiB in
pass8-160; the route stage's is 35.8 GiB. Read in GiB, the unit of the machine's 47, every stage
stays under the 40 aimed at, the ECO by 0.7 GiB; read in 10^9 bytes, the ECO is over it.

Clock tree
----------

clk skew on the routed database before the ECO (5_2_route_routed.odb, extracted by OpenRCX; the
project's check script with a dump of each pin's latency added, run by hand beside the ECO):
67.0 ps at SS and 52.5 ps at FF against 80 ps, from 97.7 and 87.1 ps in pass8-160's final
database. The earliest pin at SS is now an SRAM clock pin (``wr_buffer.banks[1].ram_high.ram/clk``,
429.4 ps) and the latest ``hdr_decode.dec_dwen[1]`` (496.4 ps).

Register clock pin slew at TT on the same extraction (a scratch script with the TT Liberty views):
39.3 ps at worst against 60 ps (pass8-160: 115.0 ps, 73 register pins over). The north row's SRAM
clock pins read 131.2, 101.7, 90.4 and 61.9 ps there; their buffers stand beside the nearest leaf
buffer, 42 to 87 um away.

Sign-off
--------

``signoff run signoff/woodlark_iob.toml -j 8 --record`` started at 09:44, with the project's checks
beside it. Its func-mode audit at SS (``timing/func/SS/audit.tcl``, one thread) started at 10:24,
after slack, corners and ir had reported, and ran to 11:00 (36 minutes) without a new line in
the output; the shift-mode audit then started, as in pass8-160. It would have ended after 11:36,
when the working session had to land, so the run was ended by its process id at 11:01, and no
record was written:
runs/signoff.csv still holds pass7-160's figures. What it had reported, in its own words:

============ ======== ==========================================================================
Check        Result   Sign-off's line
============ ======== ==========================================================================
lock         pass     2 of 2 (the clone lay beside the specification's lock)
size         pass     2 of 2
structure    pass     7 of 7
design       pass     14 of 14
placement    pass     4 of 4
equiv        pass     6 of 6 (compared with scan_en = 0)
bench        pass     16 of 16
coverage     pass     3 of 3
lvs          pass     7 of 7 (no device extraction in asap7; metal and vias traced to the cells' pins)
gatesim      pass     24 of 24
grid         pass     7 of 7
drc          pass     3 of 3; 61,051 markers in 19 rules that stock blocks break too, not judged;
                      the deck ran on 146 of the die's 726 windows
mutants      pass     2 of 2; survivors 5 (all), 91 and 92 (control), the three that
                      ``make mutant-proofs`` proves equivalent under the interface's input rules
crossings    pass     8 of 8
rtl          pass     6 of 6
power        pass     4 of 4
corners      pass     11 of 11
slack        FAIL     40 of 42: ``hold/func/FF: -0.005079 ns (at least 0),
                      cpl_buffer.slot_data[5][228]$_DFFE_PP_/QN to
                      cpl_buffer.slot_data[1][228]$_DFFE_PP_/SI; 16 of 57838 endpoints miss, by
                      0.03193 ns in all``, and the same 16 in the shift mode; setup met at every
                      corner in both modes
ir           open     0 of 2 on its pending row: ``drop/VDD: 2.4296 %``, 17 mV at hold33170
                      (217.053, 99.63); ``drop/VSS: 2.7499 %``, 19.2 mV at
                      wr_buffer.wbuf_rdata[8] (192.051, 273.24)
============ ======== ==========================================================================

Not reported when the run was ended: parasitics, clocks, electrical, routing, macros, sdc,
constrained, exceptions, goals, faults, levels and record. pass8-160's run reported electrical and
parasitics as passing on the same flow but for the two changes above.

``make ir-map`` was run by hand in the clone on the ir check's voltage files, as ``make signoff``
runs it after the sign-off run: VDD 17.0 mV (2.43%) and VSS 19.2 mV (2.75%), 3 tiles of about 2,040
over the limit on each net, no SRAM over it (runs/ir_map.png).

Project checks
--------------

All ran beside the sign-off run and passed: check-floorplan (0 failed), check-chains (16 chains, 0
failed), scan-shift (16 chains, 1,925 shift cycles, 0 failed), check-skew (67.7 ps at SS and 52.6
ps at FF against 80 ps), check-routed (utilization 52.80% of the 216.49 x 325.89 um core against
52% +/- 2, aspect 1.5004, SLVT 5.96% of 166,427 cells), fourstate (17 control outputs known after
reset), layout-image (runs/layout.png) and views (check_views 0 failed).

Views in build/views:

=============================== ============= ==============================================
View                            Size (bytes)  What it is
=============================== ============= ==============================================
woodlark_iob.gds                218,349,102   GDS of the final database
woodlark_iob.lef                334,908       LEF abstract
woodlark_iob_slow.lib           1,432,643     Liberty, SS
woodlark_iob_fast.lib           1,429,218     Liberty, FF
woodlark_iob.v                  20,136,040    scan-inserted netlist
woodlark_iob_chains.txt         1,213,362     scan chains
woodlark_iob.spef               261,686,723   SPEF of the final database
woodlark_iob_func_slow.sdc      8,048,615     SDC, func mode, SS
woodlark_iob_func_fast.sdc      8,089,407     SDC, func mode, FF
woodlark_iob_shift_slow.sdc     8,048,887     SDC, shift mode, SS
woodlark_iob_shift_fast.sdc     8,089,701     SDC, shift mode, FF
=============================== ============= ==============================================

Classes, before (pass8-160) and after (pass9-160)
-------------------------------------------------

================ ================================== ==================================
Class            pass8-160                          pass9-160
================ ================================== ==================================
clk skew         97.7 ps SS, 87.1 ps FF (fail)      67.7 ps SS, 52.6 ps FF (pass)
clock slew, TT   not reported (pass7-160: 111.2 ps  not reported; 39.3 ps at worst on
                 on 63 pins)                        register clock pins in the scratch
                                                    measure above
utilization      54.22% (fail)                      52.80% (pass)
hold, sign-off   met at every corner                -5.1 ps at FF on 16 endpoints (fail)
setup, sign-off  met at every corner                met at every corner
IR, sign-off     2.59% VDD, VSS not solved          2.43% VDD, 2.75% VSS (open)
memory, peak     ECO 40.4 GiB                       ECO 39.3 GiB
flow time        4 h 26 min                         4 h 8 min
================ ================================== ==================================

Hold
----

The 16 endpoints are scan-in pins of the completion buffer's slot registers, fed straight from a
neighbouring slot's QN, at about (42 to 49, 55 to 70) um. In sign-off's report the capture clock
reaches its pin 57 ps after the launch clock at FF (late and early derates included), of which
36.2 ps come back as reconvergence pessimism. The ECO ended at +1.6 ps
of hold on its own extraction with its margin of 8 ps (pass8-160: +3.5 ps with 15 ps, met in
sign-off). The flow's own timer, run by hand on pass9-160's final database with sign-off's FF SPEF and the
flow's SDC, first gave this path +10.9 ps, where sign-off gives -5.1 ps: the capture leaf buffer
``clkbuf_leaf_1290_clk_regs`` took 20.9 ps there and 41.2 ps in sign-off's report, and every net
of the path was lighter by its wire (the clk port's net: 2.44 fF against 2.99 fF). Setting the
analysis type to on-chip variation changed nothing. Reading the SPEF with ``-corner fast`` and
``-corner slow`` gave -5.0787 ps, sign-off's figure to the digit: with both corners defined,
``read_spef`` without ``-corner`` annotates the slow corner only, and the fast corner is timed
without wires. The ECO read its SPEF that way, so its hold repair and its "+1.6 ps" were taken
on the fast corner without wire parasitics; only the new and changed nets had placement
estimates there. flow/eco.tcl now reads the SPEF into each corner by name (commit after
cf53196). check-skew and the views already read per corner or in one-corner sessions. The ECO's
hold figures in the records of pass7e-160 and pass8-160 were taken the same way. The ECO's first
steps with the new reading, run by hand on pass9-160's routed database (a copy of flow/eco.tcl cut
after its first report), read hold -8.02 ps (TNS -82.5 ps) before the repair, against -5.09 ps
(TNS -60.1 ps) in the run; setup read +8.39 ps in both.

Power grid
----------

The grid changes of runs/grid-pass9.rst (commits after 211666c) estimate pass9-160's final database
at 14.2 mV (2.03%) VDD and 14.9 mV (2.12%) VSS against 16.8 mV, with this run's sign-off power.
