Pass1-160: first pass through clock tree, global route and part of detailed routing
===================================================================================

Synthesis to global route of commit c1befe3 at ``TRACKER_DEPTH`` 160, then detailed routing,
which was stopped in its third iteration. The flow had the scan stitching, the SRAM clock
hookup, the flow constraints with ``scan_en`` free and the 5 ps hold margin in. No GDS, final
report or sign-off run came out of it.

=================================== =============================================================
Synthesized cells                   138,550 (signoff size)
Scan chains                         15 on clk of 1,647 or 1,648 flops, 1 on hclk of 363
Placed (3_place)                    140,340 instances, 6,565 taps, 10 SRAMs, utilization 48.2%
Setup at SS after placement, clk    +15.6 ps (ideal clocks)
Hold at FF after placement          -13.3 ps, TNS -1,398 ps (ideal clocks)
Clock tree and repair               9,455 hold buffers, setup +0.9 ps, hold -22.5 ps after
                                    legalization
Global route                        0 overflow, 22.9% of M2 to M7 used, 1,294,888 um
After global route repair           153,953 instances and 6,565 taps, utilization 50.6%
Setup at SS after global route      -52.7 ps, TNS -82.7 ps
Hold at FF after global route       +2.9 ps
Detailed route, iteration 0         86,291 violations, 36.6 min
Detailed route, iteration 1         31,241 violations, 43.4 min
Detailed route memory               46.8 GB peak, past the machine's 47 GB with other work
=================================== =============================================================

Scan
----

The stitcher cut 25,070 scan flops into 16 chains, and ``make check-chains`` passed all eight of
its rules on the globally placed database and again after the clock tree, where repair had put
up to 329 buffers on a chain. ``make scan-shift`` passed every chain on the netlist of the
globally placed database. The final netlist was never written, so the shift simulation has not
run on it.

Clock tree
----------

The first tree hung each SRAM clock pin directly on the nearest free register leaf. The leaves
near the north row all sit behind clock gates, so the nearest free leaf was up to 80 um away and
the write buffer SRAM clock arrived 220 ps after its flops::

    412.00 source latency wr_buffer.queue_bank[4]$_DFFE_PP_/CLK ^
   -634.18 target latency wr_buffer.banks[0].ram_low.ram/clk ^

Each SRAM now gets a buffer of its own at its clock pin, fed from the net above that leaf. That
brought the same pin to 553 ps, still 140 ps behind the flops near it, but 494 ps against 495 ps
at the launch flop of the worst setup path after global route. The north row is still clocked
late against the register mean and needs its own branch of the tree. ``make check-skew`` on the
clock tree database, with placement estimates, gives 123.8 ps of clk skew at the slow corner
(437.0 to 560.8 ps) and 111.5 ps at the fast one, against 80 ps. The flops alone spread over
82.4 and 71.8 ps, and the latest pin is ``wr_buffer.banks[0].ram_low.ram/clk``.

A hold margin of 20 ps failed every scan link (QN to the next SI is about 30 ps at FF, so the
skew between neighbours decides), 26,576 endpoints in all, and repair crawled. With 5 ps on top
of the 10 ps uncertainty, 4,267 endpoints failed and 9,455 buffers cleared them in 141 s.

Global route
------------

Global routing had no overflow. Repair then put one buffer deep inside the north SRAM row, out of
the legalizer's default reach (DPL-0036 on ``wire31269``), so the legalizer now looks up to
100 um away in that stage. After repair the worst path is the one that the placement record
flagged, the write buffer's SRAM address, now with two hold buffers on it::

    wr_buffer.head[1] -> 14 levels of read selection -> bank_addr[2]
      -> hold31332 (BUFx2) -> rebuffer31313 -> hold31333 (BUFx2, 167 ps slew) -> rebuffer31311
      -> wr_buffer.banks[0].ram_low.ram/addr_in[2]     -52.72 ps (slow corner)

The fix that followed is in commit 6397cca: every SRAM input of the write buffer now comes from a
register, at no cost in latency. The completion buffer has the same kind of path and was not
changed.

The congestion picture (runs/congestion.png) is this run's global route, from the router's own
capacity and usage of each 0.57 um cell (``make congestion-image``). The router counts blockages
and its derating as usage, so an empty cell reads 25 to 36%::

                     cells  blocked  over 80%  over 90% over 100%
    M2 H            171795    41210    22.35%    15.22%     0.00%
    M3 V            155339    57666    30.65%    18.26%     0.00%
    M4 H            172935    40070     4.34%     2.47%     0.00%
    M5 V            182335    30670    13.36%     8.31%     0.00%
    M6 H            213005        0     0.75%     0.27%     0.00%
    M7 V            114710    98295    11.05%     0.13%     0.00%

M2 and M3 carry the load, which matches the detailed route's violations. The hottest window is
the west pin side of the north-west SRAM (x 43 to 50 um, y 282 to 298 um, 91 to 92% both ways).
The via stacks under the M8 and M9 straps block whole columns of M3 and M5 (about 16% of the
columns through the logic) and, with the channels, about 49% of M7, where the plan leaves the
block two thirds of M7. The grid's vias need a lighter pattern on the lower layers.

Detailed route
--------------

Detailed routing ran out of the machine's memory in its first iteration: 45 GB at 20% of
iteration 0. A 48 GB swap file on the build disk let it go on, at a cost in speed. Most
violations after iteration 0 were shorts and end-of-line spacing on M2 and M3::

    Viol/Layer      M2     M3
    EOL           2042   1002
    Short         4045  25989
    eolKeepOut   12342   1431

At about 40 minutes an iteration, clearing them would have taken several more hours, so the run
was stopped in iteration 2 to make room for the next pass with the address fix.

Not reached
-----------

No routed database, GDS, final netlist, extraction, power, IR drop or sign-off run came out of
this pass, so none of those figures exist for it. The clock skew and routed-design scripts ran
only on the clock tree and global route databases, with placement estimates for the skew.
