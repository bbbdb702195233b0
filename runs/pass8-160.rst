Pass8-160: `make signoff` from a clean checkout, and the clock tree in the north-west strip
==========================================================================================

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
