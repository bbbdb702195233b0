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
