Pass7-160: closure RTL with the new grid, clock and repair settings (stopped after detailed route)
==================================================================================================

The RTL of the closure set (NS 1, 32-byte writes, a park queue of 16 with oldest-ready issue;
runs/function.rst, function9) with the flow of the same merges: the outline fixed at pass6-160's
218.646 x 328.05 um, the grid changes of runs/grid-pass7.rst, M1 to M2 rail vias one cut every
0.54 um (runs/memory-160.rst), clock buffers moved off the M7 channels, the clock balance steps,
10 ps more hold uncertainty on the SRAM clock pins in the repair after global route, and a 25%
slew margin there. FLOW_VARIANT pass7, 8 threads. Detailed routing ended clean, and the run was
stopped after it, when the working session ended, so it has no ECO, final report, sign-off run or
project checks on the routed database yet.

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

Not done on this pass: the ECO, fill, the final report, GDS, the
sign-off run, check-skew, check-routed, check-chains on the routed database, scan-shift, the IR
map and the layout picture. The IR, skew, slew and hold figures of the closure changes are
therefore still estimates.
