Grid estimates after pass8-160: east edge strap, stacks beside the channels, wider M8 straps
==========================================================================================

Static IR drop is the third attempt at this class. Pass7-160 carried the grid changes of
grid-pass7.rst (first round: row joints, channel M9 straps, clock buffers off the channels; second
round: channel straps to the spacing rule, rail-end stacks, the north-west strip's partial
blockage) and read 2.56% (VDD) and 2.65% (VSS) in its sign-off run; pass8-160 read 2.59% (VDD),
against 2.4%. Each change below was put on a copy of a database by the flow's own grid scripts
(flow/pdn.tcl, pdngen, flow/post_pdn.tcl with flow/bumps.tcl, flow/row_joints.tcl) and solved
with OpenROAD's analyze_power_grid set up as sign-off's ir check sets it up: its layer
resistances, the feed points that flow/bumps.tcl derives (each a square as wide as the strap under
it), and the per-instance power of pass8-160's sign-off run, SRAM load included (169.5 mW).
These are estimates, not sign-off figures.

The set-up was checked first. On pass8-160's final database as it is, it gave 18.1 mV (VDD) at
``hold33420`` (217.3, 94.2 um), as sign-off's own log of that run (18.1 mV, 2.59%). Pass8-160's
sign-off run had not solved VSS; the estimate reads 19.1 mV at ``place20645`` (189.8, 273.2 um).
The grid rebuilt by the scripts on a copy gave the same figures for both nets.

Cause
-----

On pass8-160, by making layers nearly ideal in the solver:

=========================================== ================================= ===============================
Solver set-up                               VDD worst                         VSS worst
=========================================== ================================= ===============================
As sign-off                                 18.1 mV at (217.3, 94.2)          19.1 mV at (189.8, 273.2)
M9 ideal                                    13.2 mV at (47.4, 240.6)          15.1 mV at (44.8, 240.8)
Everything above M2 ideal                   8.7 mV at (136.1, 150.9)          8.2 mV at (165.2, 110.2)
=========================================== ================================= ===============================

Three causes, each local to a place where the rails run far from a stack of their net:

- East edge (VDD). The last M9 strap from the west is VSS (213.0 to 214.8 um) and the core runs on
  to 217.566 um, so the VDD rails run 6.5 um east of their last stack column (211.1 um). The hold
  and output buffers at the edge read 17 to 18 mV, 5 mV above the cells 6 um west.
- Channel columns (both nets). No stack may pass an M7 channel. In each 25 um period the channel
  lies between a VSS stack column on its west side and a VDD column on its east side, so the
  rails of both nets run 17 um between stacks across a channel column. The channel columns read
  2 to 3 mV above their neighbours in the north-east strip, and the worst VSS node of pass8-160,
  and of pass7-160 (``clkload47``), lies in the north-east channel column.
- The tree's dummy loads (``clkload*``, 1,341 buffers and inverters in pass8-160, 20 of them
  BUFx24) have nothing on their output, and the clock tree hook that moves tree buffers off the
  channels took only buffers that drive a clock net, so ``clkload47`` stayed in the channel column
  at (189.9, 273.2) um.

The north-west cluster at (47.4, 240.6) um is the clock tree's leaf buffers pushed out of the
north-west strip's row blockages, which flow/pre_cts.tcl takes off for the tree since pass8-160
(runs/pass8-160.rst).

Changes
-------

- flow/post_pdn.tcl, wider M8 straps: each core M8 strap runs on down over its own rail, whose
  stacks are all of its net, to 0.04 um from the other net's strap (M8.S.1): 0.23 um instead of
  0.15. One box a strap, so later steps cut and extend it whole.
- flow/post_pdn.tcl, east edge strap: the net whose last M9 strap ends farther from the core edge
  (VDD) gets one more strap, 1.0 um from the last one (M9.S.8) and as wide as the others
  (215.8 to 217.6 um), its M8 straps run on to it, and it gets a copy of the column of stacks
  and M8 to M9 vias of the net's last strap (6,643 shapes). It lies east of the last bump column,
  so it adds no feed point (the feed file is unchanged).
- flow/post_pdn.tcl, stacks beside the channels: in the 1.0 um between each channel edge and the
  M9 strap beside it, the other net gets a column of stacks from its rails up to M7, a copy of its
  nearest strap's stacks, with an M7 pad running north to its M8 strap's centre line and an M7
  to M8 via there (6,937 stacks in 16 columns). The rail run across a channel column falls from
  17 um to 11.6 um for both nets. A first form joined the stack to the strap with an M8 patch; its
  80 nm edge stood 40 nm from the other net's strap, a spacing class (M8.S.5) that the grid had
  nowhere else, so M7 carries the joint instead.
- flow/post_cts.tcl: the hook that moves clock tree buffers 3.5 um off the channels also takes
  the tree's dummy loads (a clock net on the input, nothing on the output).

Estimates
---------

On pass8-160's database (its clock tree and its sign-off power):

=========================================== ==================================== ====================================
Grid, on pass8-160's database               VDD worst                            VSS worst
=========================================== ==================================== ====================================
Pass8-160 grid                              18.1 mV (2.59%) at (217.3, 94.2)     19.1 mV (2.73%) at (189.8, 273.2)
East edge strap                             17.3 mV (2.47%) at (47.4, 240.6),    19.1 mV (2.73%) at (189.8, 273.2)
                                            east edge 11.4 mV
Same, dummy loads moved (rough)             18.1 mV (2.58%) at (47.4, 240.6)     18.1 mV (2.58%) at (192.1, 273.2)
East strap, stacks beside the channels      16.4 mV (2.34%) at (47.4, 240.6)     16.0 mV (2.28%) at (202.9, 286.7)
Same, wider M8 straps                       15.7 mV (2.24%) at (47.4, 240.6)     15.0 mV (2.15%) at (178.6, 318.6)
=========================================== ==================================== ====================================

Pass8-160's clock tree still has the north-west cluster at (47.4, 240.6) um. The clock tree of
flow/pre_cts.tcl has not been through a routed pass; ctsy, the clock tree and global route run
again with it on pass7-160's placement (runs/pass8-160.rst), is the nearest database. Its power is
taken from pass8-160's sign-off run by instance name where name and cell agree (162,072
instances), and otherwise from the median power of the cell type in that run (1,921 instances);
167.2 mW in all. That makes these figures rougher than the table above:

=========================================== ==================================== ====================================
Grid, on ctsy (tree of flow/pre_cts.tcl)    VDD worst                            VSS worst
=========================================== ==================================== ====================================
Pass8-160 grid                              18.1 mV (2.59%) at (217.3, 99.6)     20.6 mV (2.95%) at (189.8, 273.2)
East edge strap                             16.6 mV (2.37%) at (35.4, 298.4)     20.6 mV (2.95%) at (189.8, 273.2)
Same, dummy loads moved (rough)             16.6 mV (2.37%) at (35.4, 298.4)     19.3 mV (2.76%) at (196.3, 273.2)
East strap, stacks beside the channels      13.6 mV (1.94%) at (207.7, 94.2)     15.8 mV (2.25%) at (202.9, 286.7)
Same, wider M8 straps                       12.6 mV (1.80%) at (49.5, 309.7)     14.9 mV (2.12%) at (178.6, 318.6)
=========================================== ==================================== ====================================

The lines marked rough move the buffers in the database without legalization, so moved buffers
overlap others at 3.5 um from the channel edge (``clkload49`` over ``clkbuf_4_15_0_clk_regs``) and
draw their current from one spot. The last line of each table has no moved buffers. With M9 or M8
made ideal on the ctsy estimate with the channel stacks, VSS fell from 15.8 to 11.4 and 10.9 mV,
which is what led to the wider M8 straps.

Pass9-160 (runs/pass9-160.rst) then ran the tree of flow/pre_cts.tcl through the ECO on pass8-160's
grid, and its sign-off run gave the power of every instance. With that power, the same set-up on
pass9-160's final database gave sign-off's own figures (17.0 mV VDD at the east edge, 217.1, 99.6
um; 19.2 mV VSS at (192.1, 273.2) um, the north-east channel column's edge), and the new grid on a
copy of it:

=========================================== ==================================== ====================================
Grid, on pass9-160's final database         VDD worst                            VSS worst
=========================================== ==================================== ====================================
Pass8-160 grid (as pass9-160 ran)           17.0 mV (2.43%) at (217.1, 99.6)     19.2 mV (2.75%) at (192.1, 273.2)
All four changes but the dummy-load move    14.2 mV (2.03%) at (47.4, 290.8)     14.9 mV (2.12%) at (178.6, 318.6)
=========================================== ==================================== ====================================

Against the limit of 16.8 mV (2.4% of 0.7 V) and the 15.4 mV (2.2%) aimed at, the grid estimate on
pass9-160 meets both for both nets, by 1.2 and 0.5 mV on the aim. Pass9-160's dummy loads were
not moved in this estimate; the worst VSS node is the SRAM clock buffer ``sram_clkbuf_6``.

Checks on the built grids
-------------------------

- VDD/VSS overlaps and M8/M9 spacing between the nets below the layer tables (the shorts script of
  grid-pass7.rst) on the supply shapes of the last candidate: 0 and 0.
- A KLayout run of the flow's deck on the supply shapes of nine windows (two channel columns over the
  new stacks, the east strap, a plain stack column, and the five row-joint and rail-end windows of
  grid-pass7.rst) gave only rule classes that the same windows show on pass8-160's grid (M8.S.3,
  M8.S.6, M8.S.8, M8.W.2, V2.M3.AUX.2, V4.M5.AUX.2, V5.M6.AUX.2, V7.M8.AUX.2). M8.W.2 and V8.M8.EN.1
  fall away with the wider straps (126 and up to 54 a window before, 0 to 2 after) and M8.S.6 halves;
  the via classes grow in proportion to the number of stacks. The M8 patch form and a first form of
  the wider straps (a second box under each strap, so cut ends did not line up) each brought
  M8.S.5, and neither was kept.
- The feed file that flow/bumps.tcl writes is the same as pass8-160's but for its first line.
- flow/row_joints.tcl still draws all five bars (0 ends without a bar), with 424 M8 shapes
  against 433: at some bar ends the outermost row straps are left out where a wider core strap
  of the net crosses the bar's end.

Not done or not checked
-----------------------

- No routed pass has used these changes: the detailed route around the new stacks (pin access
  beside the channels, where the stacks take a little of M3 to M7), the full DRC and LVS of the
  new grid, and sign-off's own ir figure are unchecked.
- The clock tree and global route were run once with the new grid (the stacks beside the channels in
  their M8 patch form, and without the wider M8 straps; neither difference is seen by the global
  router, whose top layer is M7) and the dummy loads moved, on pass8-160's placement (grid9 in the
  run table), beside pass9-160's global route on the same placement with the old grid:

  ========================= ======================== ========================
  Global route              old grid (pass9-160)     new grid (grid9)
  ========================= ======================== ========================
  M3 / M5 / M7 resources    1,396,125 / 1,695,620 /  1,381,825 / 1,672,455 /
                            841,254                  825,237
  Usage, overflow           23.36%, 0                23.44%, 0
  Clock buffers moved       1,149                    1,450
  Hold buffers              1,398                    1,352
  Setup, hold after repair  +11.1 ps, -2.1 ps        -16.3 ps (one endpoint),
                                                     -1.6 ps
  ========================= ======================== ========================

  The one setup endpoint left at -16.3 ps was not traced; the ECO repairs on extracted
  parasitics after the detailed route.
- The estimate on ctsy rests on power mapped by instance name and cell type.
