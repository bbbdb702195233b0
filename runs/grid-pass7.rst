Grid estimates for pass7: row joints, channel M9 straps, clock buffers off the channels
=======================================================================================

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

Not done or not checked
-----------------------

- No flow run has used these changes, so routing, timing and the full DRC of the new grid and of
  the moved clock buffers are unchecked. The clock buffer move is a timing change too.
- A lower placement density or a partial blockage for the north-west capture logic was not
  tried. A placement change can be estimated on pass6-160's placement only roughly.
- The rail at (74.3, 87.2) um and the row ends west of the write table need stacks nearer to
  their loads. Neither was changed.
- pdngen drew no strap for a fourth M9 pattern (add_pdn_stripe, with or without trimming), so the
  channel straps are drawn in the post step.
