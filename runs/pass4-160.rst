Pass4-160: repair after global route, routing to zero violations
================================================================

The RTL of pass3-160 (commit eb28ab5, unchanged, so the synthesized netlist of pass3-160 was used
as it was) with the flow of commit fc06d28, in FLOW_VARIANT pass4 on 8 threads. Sign-off read this
pass through the ``base`` folder of build/flow, which points at it.

What changed from pass3-160, each for a miss of pass3-160's sign-off run:

- a port buffer on each of the 32 scan ports after stitching (8 scan ports met logic bare);
- ``repair_design`` in the clock tree hook, ahead of the timing repair (scan enable slew 0.447 ns);
- each SRAM's clock buffer placed beside the leaf buffer that shares its parent net, so that the
  parent is not drawn out to the SRAM (north SRAMs clocked 80 ps after the mean);
- one delay stage on clk leaves more than 25 ps ahead of the mean (14 leaves);
- repair on global-route parasitics, then legalization, new pin access and a fresh global route of
  every net (pass3-160 lost 90 ps of setup between the clock tree and global route);
- SRAM supply stacks held to two cut columns (M7.W.2 and M5.W.3 markers over the SRAMs);
- up to ten detailed routing iterations.

===================================== ================================ ================================
Stage                                 Pass3-160 (dbf4499)              Pass4-160 (fc06d28)
===================================== ================================ ================================
Hold buffers at the clock tree        10,063 and 191                   5,946 and 122
After the clock tree (estimate)       +0.7 / +5.0 ps                   +0.03 / +5.0 ps
Global route overflow                 0 (22.3% used)                   0 (22.0% used)
Setup / hold at global route          -88.1 / -44.6 ps (no repair)     -80.4 / -46.0 ps before repair
Repair on global routes                                                setup to +0.09 ps, 1,362 hold
                                                                       buffers, 18.5 min
After the fresh global route                                           -27.8 / -16.8 ps, TNS -662 ps
Detailed route violations by          35,209 / 2,917 / 71 (capped)     34,515 / 2,970 / 1,509 / 41 /
iteration                                                              3 / 3 / 0
Detailed route time, peak memory      66 min, 46.2 GB                  80 min, 45.1 GB
Setup at SS, extracted (WNS / TNS)    -92.0 ps / -2,886 ps             -54.6 ps / -232 ps
Hold at FF, extracted (WNS, count)    -22.8 ps                         -9.3 ps, 57 endpoints
===================================== ================================ ================================

Scan output names
-----------------

The first sign-off run on this pass found 16 combinational loops and 16 nets with fighting drivers,
all at the scan outputs, and equivalence then differed on 387 registers. The first version of
flow/scan_ports.tcl had moved each ``scan_out[i]`` port to the new buffer's output net and left
the last flop's QN net under the name ``scan_out[i]``, and the netlist written from the database
joined that net to the port as well. The database itself was connected correctly. The run was
stopped, ``make scan-out-names`` (flow/scan_out_names.tcl) swapped the two nets' names on the
final database and wrote its DEF and netlist again, and the whole sign-off run was started anew.
That run still found 10 loops: where repair had buffered a long QN net, the segment at the flop
had kept the name ``scan_out[i]`` too. A second version of the step renames those segments as
well (20 nets in all), and structure, equivalence and the RTL comparison were run again on the
result (runs/signoff.rst). The project's scan shift simulation failed 10 chains on the netlist
before the second renaming, which is the same fault seen from the netlist side.
scan_ports.tcl now makes those names itself, so a rebuild does not need the step. Connections,
placement, wires and the GDS are unchanged by it.

Timing figures in the last two rows come from the flow's final report (6_finish.rpt), which agreed
with sign-off's slack check on pass3-160.

Routing
-------

Detailed routing ended with no violation after seven iterations. The first two took 26.6 and
29.4 minutes, the third 10.9 and the rest under four minutes together. The third iteration left
more than pass3-160's (1,509 against 71), so the cap of three would not have served here.

Timing
------

The repair on global-route parasitics closed setup on the estimate (+0.09 ps) and added 1,362 hold
buffers, but the fresh global route after legalization came out 28 ps short, and routing ended at
-54.6 ps. The worst path starts at ``order_sb.rsp_retry``, an SDFHx1 whose QN drives a BUFx6f with
a fanout of 39 and 51.6 ps of wire behind it (105 ps of slew at the flop), and runs through a
chain of AND5 and OR4 gates to ``order_sb.ev_retry``. Only 232 ps of TNS is left, so a repair on the
routed database would most likely close it; the ECO stage (``make eco``) now gets through its
repair on pass3-160's database, but its detailed route needs about 45 GB and most of an hour, and
there was no time for it in this pass.

The worst hold path (-9.3 ps at FF) runs from ``scan_in[6]`` through its port buffer to an SI pin
of ``cpl_buffer``, whose leaf is clocked 10 ps after the mean. The repair had held every hold path
to +5 ps on global-route parasitics.

Clock tree
----------

The clock-balance step delayed 14 leaves by one stage, which moved the estimated earliest pin from
434.5 to 438.7 ps against a mean of 471 ps. With the SRAM clock buffers placed at their leaves the
north SRAMs still get their clock over up to 84 um of their own net; the extracted skew is in the
sign-off record (runs/signoff.rst) and ``make check-skew``.
