Pass3-160: first pass to GDS
============================

Synthesis to GDS of the RTL at commit eb28ab5 (the merge of 3318652, specified queue sizes, with
6397cca, registered write buffer SRAM inputs) with the flow of commit dbf4499, in FLOW_VARIANT pass3 on 8 threads. Sign-off read this
pass through the ``base`` folder of build/flow, which pointed at it.

=================================== ================================ ==============================
Stage                               Pass1-160 (c1befe3)              Pass3-160
=================================== ================================ ==============================
Synthesized cells                   138,550                          143,619
Die                                 215.244 x 322.92 um              217.566 x 326.43 um
Setup at SS after placement         +15.6 ps (ideal clocks)          +14.5 ps (ideal clocks)
Hold buffers at the clock tree      9,455                            10,063 and 191 (second round)
After the clock tree (estimate)     +0.9 / -22.5 ps                  +0.7 / +5.0 ps
M3 resources at global route        2,109,128                        2,732,205
Global route overflow               0 (22.9% used)                   0 (22.3% used)
Setup / hold after global route     -52.7 / +2.9 ps (repaired)       -88.1 / -44.6 ps (no repair)
Detailed route, iteration 0         86,291 violations, 36.6 min      35,209 violations, 24.3 min
Detailed route, iteration 1         31,241 violations, 43 min        2,917 violations, 28.1 min
Detailed route, iteration 2         stopped                          71 violations, 3.6 min
Antennas after detailed route                                        0 nets
Extracted setup at SS (WNS / TNS)                                    -92.0 ps / -2,886 ps
Extracted hold at FF (WNS / TNS)                                     -22.8 ps / -1,020 ps
Utilization after routing                                            50% (35,209 um2)
=================================== ================================ ==============================

Routing
-------

Three changes made detailed routing converge. The supply stacks from the M2 rails to the M9 straps
now take two cut columns instead of the strap's full width, which gave M3 back 30% of its tracks
(its resources at global route rose from 2.11 M to 2.73 M). Global route derates M2 and M3 by
0.45 in place of 0.25, so longer connections go up to M4 and M5. The shorts on M3, which were 23,260
of the 31,241 violations after pass1's second iteration, fell to 818 after the first iteration::

    Viol/Layer      M2     M3     M4     M5     M6
    Short         2772    818     83     34    111
    eolKeepOut   10830    672    352    102    210

The router was capped at three iterations (DETAILED_ROUTE_END_ITERATION) and stopped with 71
violations: 26 end-of-line keep-out, 14 shorts, 13 rechecks, 11 metal spacing, 4 end-of-line
spacing, 2 cut spacing and 1 cut short (5_route_drc.rpt). The third iteration took only 3.6
minutes, so a fourth or fifth would most likely have cleared them. Peak memory was 46.2 GB.

The repair after global route was left out (SKIP_INCREMENTAL_REPAIR) to avoid the GRT-0229 stop of
pass2-160, so the routed design carries the timing of the clock tree stage, measured on routed
wires.

Timing
------

The worst setup path (-92.0 ps at SS, final report) runs from a request-index register of
``chi_issue`` through two BUFx10 buffers with fanouts of 79 and 89 to ``chi_issue.job_home[3][3]``.
The wire between the two buffers alone takes 107.6 ps. Placement estimated it at +14.5 ps. A
repair after routing would rebuffer it.

The worst hold path (-22.8 ps at FF) ends on the address of the write buffer SRAM
``wr_buffer.banks[0].ram_low.ram``. The SRAM's clock comes from its own buffer, fed from a level-7
tree net and not from a leaf, and reaches the pin through 53 ps of wire with a 121 ps slew
(global route figures), so the SRAM is clocked late against its launching registers. This is the
north-row clocking problem of pass1-160 in another form.

ECO
---

The ECO stage (``make eco``) was tried on a copy of the routed database. Extraction gave the same
figures as the final report (-92.03 ps setup, -22.82 ps hold), and repair_timing then stopped::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin '_237115_/Y' and net
    '_090351_' at grid (139935, 184395): found route to 1 pins, expected 2

The repair was started inside ``global_route -start_incremental``, so it estimated parasitics from
global routes that a routed database no longer holds in full. The next try should estimate with
placement parasitics for the changed nets and open the incremental route only around legalization.
