Grid estimates for pass7: row joints, channel M9 straps, clock buffers, rail ends, north-west strip
===================================================================================================

Pass6-160's sign-off run read a static drop of 27.8 mV (VDD, 3.97%) and 24.1 mV (VSS, 3.45%)
against 16.8 mV. Before the next pass, each grid change was put on a copy of pass6-160's routed
database by the flow's own grid scripts (flow/pdn.tcl, pdngen, flow/post_pdn.tcl with
flow/bumps.tcl, flow/row_joints.tcl) and solved with OpenROAD's analyze_power_grid, set up as
sign-off's ir check sets it up: its layer resistances, the feed points that flow/bumps.tcl
derives for the grid (each a square as wide as the strap under it), and the per-instance power
of pass6-160's sign-off run, SRAM load included. These are estimates, not sign-off figures. The
set-up was checked first: on pass6-160's own database it gave 27.8 and 24.1 mV, and every one of
the 381,482 node voltages equalled the sign-off run's, and the grid rebuilt by the scripts on a
copy gave the same figures.

Cause
-----

The drop was split by making layers ideal in the solver, on pass6-160:

=========================================== ================================= ===============================
Solver set-up                               VDD worst                         VSS worst
=========================================== ================================= ===============================
As sign-off                                 27.8 mV at (11.2, 307.0)          24.1 mV at (190.1, 305.6)
M9 ideal                                    17.2 mV at (74.3, 87.2),          14.9 mV at (52.2, 298.1)
                                            north-west corner 9.6 mV
M8 and M9 ideal                             16.5 mV at (74.3, 87.2)           13.6 mV at (52.2, 298.1)
Everything above M2 ideal                   10.4 mV at (186.7, 315.6)         7.5 mV at (138.1, 240.3)
=========================================== ================================= ===============================

At the worst VDD node, 18 mV of the 27.8 lie in M9, 0.5 mV in M8, 2.4 mV in the stacks and 6.7 mV
in the M1 and M2 rails. The current of the north-west block (about 15 mA at y = 270 um) all ran
north along the seven VDD straps west of the write table, from the pad at (25, 225) um. The
nearer VDD pad at (75, 275) um fed none of it, since no M8 joined the write table's row straps
to the core's M8 at the north row's west end: the row-joint step had skipped that end, as it
skipped four of the five ends, because the other net's core straps now run on to the macro edge
(FLW-0946). The worst instances of both corners are BUFx24 leaf buffers standing in M7 channel
columns, where no stack may pass, so the rails under them run 17 um between stacks.

Two nodes over the limit lie outside the strips beyond the last bump row: a rail at y = 87.2 um
above the completion buffer's first SRAM (VDD 18.4 mV at ``clkbuf_leaf_1170_clk_regs``, four
BUFx24 on one rail, and the VDD stacks at x = 77 um stop below y = 87.7 um next to the macro),
and cells at the east end of the rows west of the write table (VSS 20.3 mV at ``hold25115``,
(52.2, 298.1) um, fed by the stacks at x = 48 um alone).

Changes
-------

- flow/row_joints.tcl: the other net's M8 is cut back from each bar, core straps to the bar's
  core side with their M8 to M9 vias, row straps to its macro side. All five ends get a bar.
- flow/post_pdn.tcl: a VDD and a VSS M9 strap, 1.1 um wide, beside the channel pair in each M7
  channel, joined to M8 only. Their outer edges fall on the edges of the bump pads' columns, so
  the feed points and ``make check-bumps`` are unchanged.
- flow/post_cts.tcl: every clock tree buffer over an M7 channel moves to the nearer channel edge,
  0.5 um clear of it, before repair and legalization. On pass6-160's tree (4_cts.odb) this moved
  705 of 1,709 buffers, and detailed placement then left none over a channel.

Estimates
---------

=========================================== ================================= ===============================
Candidate, on pass6-160's database          VDD worst                         VSS worst
=========================================== ================================= ===============================
pass6-160 grid (sign-off run)               27.8 mV (3.97%) at (11.2, 307.0)  24.1 mV (3.45%) at (190.1, 305.6)
Row joints at all five ends                 20.8 mV (2.97%) at (11.2, 307.0)  21.2 mV (3.03%) at (190.1, 305.6)
Same, with the channel M9 straps            20.1 mV (2.88%) at (11.2, 307.0)  20.8 mV (2.97%) at (190.1, 305.6)
Same, clock buffers off the channels        19.0 mV (2.71%) at (74.3, 87.2),  20.1 mV (2.86%) at (193.4, 305.6)
                                            north-west corner 18.5 mV
=========================================== ================================= ===============================

The last line moves the buffers in the database without legalization or timing repair, so it is
a rough figure. The limit is 16.8 mV (2.4% of 0.7 V), so none of these meets it. Over 16.8 mV in
the last candidate: VDD in the north-west corner (x < 40 um, y = 280 to 310 um) and on the rail at
(74.3, 87.2) um, VSS in the north-east column over the last channel (x = 180 to 200 um, y = 260
to 310 um) and at (52.2, 298.1) um.

The grid changes were checked on the built copies: no VDD/VSS overlap and no M8 or M9 spacing
between the nets below the layer tables, no supply shape on M7 inside a channel and the same
stack pads on M3 to M7 as pass6-160's grid, both nets connected in the solver. A KLayout run of
the flow's deck on the supply shapes in windows at every row end and in four channel windows showed
only classes that pass6-160's grid shows there too.

Second round
------------

After the first three changes the estimate read 19.0 mV (VDD) and 20.1 mV (VSS). Three more
candidates were estimated in the same way, each on top of the last one kept. The base is again
pass6-160's database with the clock buffers moved off the channels.

Wider M9 straps. The kit's deck allows M9 up to 2.0 um wide (M9.W.5) at 1.0 um spacing (M9.S.8),
so the pair straps were widened from 1.8 to 1.99 um about the same centres (pair spacing 2.01 um)
and the channel straps filled the room left. At exactly 2.0 um pdngen dropped every strap of the
second pattern that lay 2.0 um from a strap of the other net of the first pattern (18 of its 26
VDD straps left), without a message, so 1.99 um was used. The estimate rose to 21.6 mV (VDD) and
21.7 mV (VSS), although the built grid has more metal and more cuts than before (301,110 against
280,658 VDD M8 to M9 cuts, same stack counts, same feed points). With M9 made ideal in the solver,
the 1.8 um and 1.99 um grids gave the same 17.7 mV, and feed squares held to 1.8 um on the wider
straps gave 21.7 mV, so the rise is in how the solver models the wider M9 straps themselves. We did
not find the cause. Sign-off runs the same solver, so the pair straps stay
at 1.8 um.

Channel straps to the spacing rule. The VDD and VSS straps in the channels now fill the room to
their neighbours less 1.0 um, 1.2 to 1.3 um wide instead of 1.1 um, clipped where they would reach
under a bump pad. The feed points are unchanged (``scripts/check_bumps.py`` against the sign-off
configuration passes on the estimate's feed file).

Rail ends beside the SRAMs. Rows stop at a macro's halo. West of the completion buffer's first
SRAM the VDD strap at x = 77 um crosses the halo, so 78 VDD rails (y = 45.6 to 87.2 um) ended at
x = 75.2 um with their nearest stack at x = 69 um. Eight BUFx24 sit on the rail at y = 87.2 um
between x = 67.5 and 75.1 um. Each such rail is now carried on in M2 over the halo to the strap and
gets a copy of the strap's own stack, 1.2 um from the macro's pin edge. The rule uses only straps
whose stack stays 1 um clear of the macro and outside the M7 channels. No other rail end in this
floorplan qualifies. The VSS rails west of the write table end at x = 52.5 um, and the VSS strap
there (x = 55 to 57 um) lies over the macro's edge, so the spot at (52.2, 298.1) um keeps its feed
from x = 48 um.

North-west strip. Power per 10 um bin there is mostly 340 to 610 uW against a mean of 193 uW,
at a cell utilization of 0.44, while the rows between y = 245 and 279 um west of the write table
hold only 0.07. The flow now puts a partial placement blockage (half the sites) over the strip north of the
last bump row (y = 275 um) and west of the north SRAM row's halo (x = 52.5 um). The estimate
for it is rough: every instance in the strip above y = 279 um was moved south, its distance from
the core's top edge scaled by 1.6, without legalization, so cells overlap and the cells already
in the rows it moves into keep their power.

Clock buffers between the stack columns. The VSS hot spot of the north-east strip lies in the
column of the last channel (x = 183 to 192 um), 5 mV above the columns beside it. The clock tree
hook had moved each buffer out of a channel to 0.5 um from its edge, which left the east-side
buffers 5.4 um from the next VSS stack column (x = 198 um) and the west-side ones 4.6 um from the
next VDD column (x = 177 um). The hook now moves every clock buffer within 3.5 um of a channel to 3.5 um from
its edge, which centres a BUFx24 between the VDD and the VSS stack column beside the channel.
The estimate moves the buffers in the same way, without legalization (1,110 of 1,709 moved).

=========================================== ==================================== ====================================
Candidate, on pass6-160's database          VDD worst                            VSS worst
=========================================== ==================================== ====================================
First round, all three changes              19.0 mV (2.71%) at (74.3, 87.2)      20.1 mV (2.86%) at (193.4, 305.6)
Pair straps 1.99 um (not kept)              21.6 mV (3.08%) at (6.5, 307.0)      21.7 mV (3.10%) at (52.2, 298.1)
Channel straps to the spacing rule          18.9 mV (2.70%) at (74.3, 87.2)      19.8 mV (2.83%) at (193.4, 305.6)
Same, with stacks at the rail ends          18.1 mV (2.59%) at (6.5, 307.0),     19.8 mV (2.83%) at (193.4, 305.6),
                                            (74.3, 87.2) at 10.6 mV              (52.2, 298.1) at 19.6 mV
Same, north-west strip spread (rough)       17.2 mV (2.46%) at (181.6, 315.6),   19.8 mV (2.83%) at (193.4, 305.6),
                                            north-west corner 16.0 mV            north-west corner 16.8 mV
Same, clock buffers 3.5 um off the channels 16.0 mV (2.29%) at (217.3, 105.0)     17.9 mV (2.56%) at (194.3, 305.6)
=========================================== ==================================== ====================================

The same rough spreading was tried on the north-east strip (x > 166 um, y > 283 um, distance from
the top edge scaled by 1.3). VDD fell to 16.5 mV, but VSS rose to 21.8 mV at (190.5, 271.1) um,
because the rows south of that strip are already at a utilization of 0.53 and the moved cells
landed on them. No blockage was added there.

Against the limit of 16.8 mV, VDD now meets it in the estimate (16.0 mV, at a hold buffer on the
east edge) but misses the 15.4 mV aimed at, and VSS misses it by 1.1 mV, at a hold buffer 2.2 um
east of the last channel in the north-east strip beyond the last bump row, where the nearest VSS
pads are at (175, 225) and (125, 275) um. The architecture names the eastmost strip as the first
expected hot spot.

The rail-end stacks were checked on the built copy: no VDD/VSS overlap and no M8 or M9 spacing
between the nets below the layer tables. KLayout runs of the flow's deck on the supply shapes in
two windows over the new stacks, and in two windows over channel straps, showed only the classes
that the same windows show without the change, with counts in proportion to the number of stacks.

Not done or not checked
-----------------------

- No flow run has used these changes, so routing, timing and the full DRC of the new grid and of
  the moved clock buffers are unchecked. The clock buffer move is a timing change too.
- The partial blockage in the north-west strip was estimated only by moving pass6-160's cells.
  How the global placer spreads them, and what that does to timing and to the TLP receive
  paths, is unchecked.
- The rail ends west of the write table (VSS at (52.2, 298.1) um) have no strap in the halo
  that a stack could use away from the SRAM's pins, and were not changed.
- The new stacks in the completion buffer's halo stand 1.2 um from the SRAM's signal pins on
  M4. Pin access there is unchecked until the router has run.
- The north-east strip still reads 17.9 mV (VSS) in the estimate. No grid change for it was
  found in this round.
- The clock buffer moves (3.5 um from the channel edges) and the north-west spreading were both
  estimated without legalization. Their figures are rough, and the last line of the table rests
  on both.
- pdngen drew no strap for a fourth M9 pattern (add_pdn_stripe, with or without trimming), so the
  channel straps are drawn in the post step.
