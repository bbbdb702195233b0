Pass5-160: power grid for the virus drop, repair margins after global route
===========================================================================

The RTL of commit eb28ab5 (frozen) with the flow of commit 2a234bb, in FLOW_VARIANT
pass5 on 8 threads. The synthesized netlist of pass3-160 was used again; synthesis run afresh at
the current commit (FLOW_VARIANT synthcheck, 4 minutes) wrote a byte-identical 1_2_yosys.v.

What changed from pass4-160:

- The power grid (flow/pdn.tcl, flow/post_pdn.tcl). pass4-160's sign-off IR was 13.9% (VDD) and
  14.5% (VSS). The new grid has M9 straps 1.8 um wide (below the 1.805 um two-cut rule), one more
  M9 pair over each M7 channel without stacks, a 0.15 um M8 strap between every pair of rails,
  joined to M9, and 0.3 um M8 straps along every SRAM supply pin row from the first to the last
  macro of a row. The last M7 channel now keeps a whole strap pitch of die east of it, so there
  are 8 channels of 142 tracks instead of 9 of 126, and the east strip has a stacked pair.
- Five feed points along each strap under a bump pad instead of one at its centre
  (scripts/bump_sources.py, flow/bumps.tcl), since the pad touches the strap along 16 um.
- M8 joints at the ends of each SRAM run, drawn in the fill step after routing
  (flow/row_joints.tcl).
- Repair after global route with margins: setup 30 ps, hold 10 ps, slew and capacitance 15%.
  A first try with a 20 ps hold margin found 26,238 endpoints short and was stopped.

Grid estimates
--------------

Before the pass, each grid was put on a copy of pass4-160's routed database and solved with
OpenROAD's analyze_power_grid set up as sign-off's ir check sets it up (layer resistances, feed
points, instance powers of pass4-160's sign-off run). These are design estimates, not sign-off
figures. On a placed copy the same set-up gave 13.1% for pass4-160's grid, where sign-off read
13.9% on the routed design.

======================================= ============ ============ ==========
Grid                                    VDD worst    VSS worst    VDD p99
======================================= ============ ============ ==========
pass3-160                               483 mV       472 mV       81 mV
candidate, last channel at the east     34.0 mV      28.8 mV      22 mV
edge, one feed point a strap
pass5 grid without row joints           27.6 mV      21.3 mV      22.2 mV
pass5 grid with row joints              25.4 mV      19.2 mV      20.0 mV
same, SRAMs at 3 and 2 mW               24.9 mV                   19.6 mV
======================================= ============ ============ ==========

The limit is 16.8 mV (2.4% of 0.7 V). On VDD every node over it lies in the north-west corner
(x < 60 um, y > 260 um), beyond the last bump row and west of the write table SRAM, where the
nearest pad (25, 275) is a VSS pad. On VSS only 52 nodes are over it, in the north-east corner,
whose nearest pad (175, 275) is a VDD pad. The logic
there (the TLP receive capture registers and their clock buffers) draws 2 to 3 times the average
power density, and with M9 made ideal in the solver the corner fell to 13.7 mV, so the drop is
in the M9 run north from the pads at y = 225 and 275 um.

A KLayout probe of the supply shapes in windows at the macro row ends, with the flow's deck,
showed only rules that stock blocks break, after two faults found by the probe were fixed: row
straps carried into the core met the core's M8 and vias in notches (M8.L.1, S.1, S.4, S.5,
V8.S.1-2, V8.W.1), and the first joints left notches of under 40 nm at the bar ends.

Flow
----

===================================== ================================ ================================
Stage                                 Pass4-160 (fc06d28)              Pass5-160 (e18c022)
===================================== ================================ ================================
Hold buffers at the clock tree        5,946 and 122                    10,545 and 118
After the clock tree (estimate)       +0.03 / +5.0 ps                  +0.02 / +4.8 ps
Setup / hold at global route          -80.4 / -46.0 ps                 -69.3 / -15.3 ps
(before repair)
Repair on global routes               setup to +0.09 ps, 1,362 hold    setup to +30.1 ps (303 resized,
                                      buffers, 18.5 min                27 buffers), 33 hold buffers,
                                                                       60 min (RSZ-0064)
After the fresh global route          -27.8 / -16.8 ps, TNS -662 ps    -8.3 / -11.2 ps, TNS -41 ps
Global route overflow                 0 (22.0% used)                   0 (22.3% used)
Detailed route violations by          34,515 / 2,970 / 1,509 / 41 /    34,996 / 3,270 / 1,456 / 48 /
iteration                             3 / 3 / 0                        12 / 12 / 0
Setup at SS, final report             -54.6 ps / -232 ps, 5 endpoints  -17.0 ps / -54 ps, 5 endpoints
(WNS / TNS)
Hold at FF, final report              -9.3 ps, 57 endpoints            -5.8 ps, 48 endpoints
Slew over the limit, final report     22 pins                          12 pins, worst 0.348 ns
Utilization (make check-routed)       50.56%                           50.96%
===================================== ================================ ================================

The hold repair after global route ran for an hour at a 10 ps margin. It worked through all 4,853
endpoints below the margin, then kept only 33 buffers and warned that it could not hold every
path to the margin (RSZ-0064). The estimate after it was +4.1 ps. The first try at 20 ps found
26,238 endpoints below the margin, most of them scan links, and was stopped after 950 buffers.
The setup margin closed with little work and most of the loss of pass4-160 is gone: the final
report reads -17.0 ps against -54.6. The clock tree needed more hold buffers than in pass4-160
(10,545 against 5,946), with the placement that the new grid gave.

The row joints were drawn in the fill step: 4 bars and 381 M8 shapes. The west end of the south
row's second run (cpl_buffer, x = 77.7 um) got no bar, since a VDD via pad stands within the
spacing there, and the step says so in a warning.

Sign-off and project checks
---------------------------

The sign-off run and its figures are in runs/signoff.rst. The main results against pass4-160:

===================================== ================================ ================================
Figure                                Pass4-160                        Pass5-160
===================================== ================================ ================================
IR drop VDD / VSS (sign-off)          13.9% / 14.5%                    3.94% / 3.04%
Worst IR place VDD / VSS              south-row SRAMs                  cells at (48.4, 296.2) and
                                                                       (188.7, 285.7) um
Setup at SS (sign-off)                -54.6 ps, 5 endpoints            -17.0 ps, 5 endpoints
Hold at FF (sign-off)                 -20.5 ps, 29 endpoints           -6.3 ps, 27 endpoints
Slew pins over the limit              22                               12
DRC, LVS, grid                        pass                             pass
clk skew, slow / fast (check-skew)    140.4 / 127.7 ps                 129.0 / 116.6 ps
===================================== ================================ ================================

Sign-off's IR solve agreed with the estimates to within 2 mV (27.5 against 25.4 mV for VDD, 21.3
against 19.2 mV for VSS), so the estimate set-up is good enough to judge the next grid change.
The hot spots are where the estimates put them (runs/ir_map.png).

``make check-routed`` (50.96%, aspect 1.5004, SLVT 5.46% of 156,345 cells), ``make check-chains``
and ``make scan-shift`` pass on the final database and netlist, ``make views`` writes and checks
the LEF abstract (8 channels open) and both Liberty views, and ``make check-skew`` fails (129.0 ps
slow, 116.6 ps fast, against 80 ps; latest pin ``wr_buffer.banks[0].ram_low``).

Next steps for the drop are in the north corners: less power density in the north-west (the TLP
receive capture registers and their clock buffers), or more M9 there. The ECO stage on the routed
database is still the way to the last setup, hold and slew misses.
