# Woodlark-IOB

Woodlark-IOB is the ordered PCIe-to-CHI request bridge of one x8 Gen5 root port. It takes memory
writes and reads from the PCIe controller's transaction layer on a 256-bit TLP interface, issues
them into the mesh as CHI WriteUnique and ReadOnce requests with ordered write observation, and
returns read completions in request order. It is one flat block, `woodlark_iob`, in ASAP7 at
1.0 GHz, with ten SRAMs (write buffer, write table, completion buffer and completion table).

![Routed design, run pass12-160](runs/layout.png)

The picture is the routed design of run pass12-160 after its third ECO, the signed-off layout: write buffer and table in the
north row, completion buffer and table in the south row, SRAM pins facing west, TLP pins on the
west edge and CHI pins on the east edge, with the clock tree's buffers marked. The hatched columns
are the M7 channels left to the top level.

## Status

This commit is **signed off** on layout pass12-160 after its third ECO (runs/pass12-160.rst):
`make signoff-checks` at commit 1b73203 ended `SIGNOFF PASS woodlark_iob: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record`, and every project check passed
(check-skew 57.3 ps slow and 51.6 ps fast against 80). It carries the RTL repairs of commits
4edfd80 (runs/function.rst, function10) and f1dd5c1 (function11: the receive port's ready
register set only for a cycle in which both links are in RUN) and the SDC margin on the SRAMs'
setup and hold checks (commit fe9379c). The layout came in parts on one build folder: the flow to
the routed database, then ECOs on it. The first ECO left clk skew at 83.7 ps at the slow corner
on one SRAM clock pin; the second, run again from the routed database, gave that SRAM's buffer a
tap on a level-4 net, but its whole new route pushed the loads of one net to 0.3253 ns of slew
at FF (limit 0.32), and its sign-off failed on electrical alone. The third ECO, again from the
routed database, runs the repair with a 15% slew margin (commit 1b73203), which buffered that net
and six others before the route; its route closed with 0 violations, and five threshold swaps
took hold from -1.23 to +2.93 ps in the flow's timer. The bench, coverage and mutant checks pass
on this RTL (function11, 28d1f4d). The release run (`SIGNOFF_RELEASE=--release`) has not been
run on this layout; release 1.0 (tag v1.0) is the last release.

Pass11-160, the layout of the RTL before f1dd5c1, is superseded (runs/pass11-160.rst), and so
is release 1.0's layout, pass10-160 (the RTL before these repairs, with an SDC whose 10% on the
SRAMs covered their delays but not their setup and hold checks; runs/pass10-160.rst). Its flow
ended with a wire edit (`make route-fix`, which runs at commit 2d3b946 and is no longer part of
`make signoff`).

Layout figures in the table are pass12-160's after its third ECO unless a row names another run.
Timing figures of paths through an SRAM rest on the kit's typical SRAM view and are estimates.

| Target | Specification | Measured | Run (commit) |
|---|---|---|---|
| Testbench, all runs | pass | 16 of 16 items pass | function11 (28d1f4d) |
| Sustained rate, `sustained_permille` | at least 980 | 992 at depth 160, covered latency 80 cycles (the workload's mesh answers within 85); function11 (28d1f4d) workload run; sign-off's goal passed on pass10-160 |
| Unaligned write stream, `unaligned_permille` | at least 980 | 1000 (256-byte writes 32 bytes into a line); consecutive 32-byte writes 400 (no bar) | function11 (28d1f4d), unaligned run |
| Mutants caught, all / control | 85% / 70% | 96.7% (29 of 30) / 90% (18 of 20); the three survivors each proved equivalent under the interface's input rules | function11 (28d1f4d); `make mutant-proofs` (runs/function.rst) |
| Line and branch coverage | 90% | 99.67% (1,518 of 1,523) / 99.61% (775 of 778) | function11 (28d1f4d) |
| Four-state simulation, control outputs known after reset | pass | pass (17 outputs, 601 clk cycles) | `make fourstate` (b2d4f77); passes on the closure RTL |
| Posted write to REQ | at most 6 cycles | 5 and 6 cycles | function-3 (6397cca), write_burst run, checked in every run since |
| Non-posted flag with 16 reads held behind a write | low, posted TLPs still taken | pass; 16 reads held, one-line reads taken at 400 per 1000 cycles | function11 (28d1f4d), np_descriptors run |
| Synthesized cells | at most 144,000 (1.5 x 96,000), buffers and ties aside | 155,976 in all (pass12-160's synthesis), 141,529 counted by sign-off's size check, which passes | pass12-160 sign-off (1b73203) |
| Planned size | about 48,000 placed instances, an estimate | corrected to the size measured at depth 160: 156,110 synthesized cells and 164,135 placed standard cells after the ECO (pass7e-160); runs/size.rst | pass7e-160 |
| Outline | 71,700 to 71,750 um2 | 218.646 x 328.05 um (71,727 um2), fixed in flow/config.mk; sign-off's goal passes | pass12-160 sign-off (1b73203) |
| Scan chains | 16, one clock each | 15 on clk, 1 on hclk; `make check-chains` passes on the final database | pass12-160 |
| Setup WNS at SS, func | 0 | met at every corner in both modes (sign-off, extracted: +8.658 ps), an estimate on SRAM paths; worst slack into an SRAM input with the margin on the SRAMs' checks +50.904 ps at SS (`scripts/sram_margin.tcl`) | pass12-160 sign-off (1b73203) |
| Hold at FF, func and shift | 0 | met at every corner in both modes (sign-off: +2.942 ps), an estimate on SRAM paths; worst hold slack into an SRAM input with the margin on the SRAMs' checks +7.726 ps at FF (`scripts/sram_margin.tcl`) | pass12-160 sign-off (1b73203) |
| Global route overflow | 0 | 0 (23.63% of M2 to M7 used) | pass12-160 |
| Detailed route violations | 0 | 0: the third ECO's whole new route counted 0 after 7 iterations, and sign-off's routing check passes 6 of 6 items | pass12-160 sign-off (1b73203) |
| DRC and LVS | stock block's classes only | both pass (drc 3 of 3, lvs 7 of 7) | pass12-160 sign-off (1b73203) |
| RTL against the final netlist | pass | pass (rtl and equiv) | pass12-160 sign-off (1b73203) |
| clk 1.0 GHz, hclk 250 MHz, shift 100 MHz, uncertainty, 5% OCV | SDC | written and read back; sign-off's sdc, constrained and exceptions checks pass | constraints/, pass12-160 sign-off (1b73203) |
| Clock slew at TT | 60 ps (limits) | 36.294 ps at worst, 0 over (sign-off's clocks check, 16 of 16); the ten SRAM clock pins are not judged by the check | pass12-160 sign-off (1b73203) |
| Data slew at SS | 0.32 ns | no pin over at any corner (sign-off's electrical check passes, 13 of 13) | pass12-160 sign-off (1b73203) |
| SLVT share | at most 35% | 4.75% of 166,519 standard cells (`make check-routed`) | pass12-160 |
| Utilization, aspect | 52%, 1.5 | 52.81% of the core; aspect 1.5004 | pass12-160 |
| Routing M1 to M7, power M8 and M9, M7 channels | | routed so, 8 channels (33.3% of M7's tracks); sign-off's grid check and its routing items for the top layers, opens and shorts pass | pass12-160 sign-off (1b73203), layout picture |
| Static IR drop at virus power | 2.4% | 2.01% VDD (14.1 mV at the write buffer's bank 1 high SRAM, 1.74% on standard cells), 2.26% VSS (15.8 mV at place24832); SRAM powers assumed; 0 tiles over the limit (runs/ir_map.png) | pass12-160 sign-off (1b73203) |
| clk skew | 80 ps | 57.3 ps slow and 51.6 ps fast, extracted (`make check-skew`) | pass12-160 |
| Scan shift through every chain | pass | 16 chains, 1,926 shift cycles, 0 failed on the final netlist (`make scan-shift`) | pass12-160 |
| Detailed route memory | under 40 GB (machine: 47 GiB) | 36.5 GiB peak in the route stage; the third ECO 6.3 GiB in its repair session and 36.0 GiB in its route session (37,754,716 KiB) | pass12-160 |

Figures with a run name come from the records in runs/. The run table there gives the commit
of each.

## RTL freeze

The RTL is frozen at commit eb28ab5, the RTL of pass3-160, which was the first pass to run from
synthesis through GDS and a whole sign-off run. From here an RTL change needs a reason from a
report, a review or a failing test, and coverage runs in CI with the rest of `make test`. At 52%
utilization this RTL gives a die of 217.566 x 326.43 um (core 215.41 x 324.27 um).

Four RTL changes have been made since. The first (commit 1860af3) had a failing run as its reason:
np_saturation (seed 5) refused posted beats with 19 of 160 write ring entries held, because lines
waiting on the same-line rule stopped the in-order REQ queue behind them, so a waiting line
stepped into a park queue of four entries (runs/function.rst, function6). The second (the merges
f02b392 and 457494d) has the park queue's review (doc/design_review.rst, Q1 to Q3) and the
structure check's pending row as its reasons: requests carry NS 1 (Non-secure); a write line whose
bytes lie in one 32-byte half goes out as a 32-byte write with one data beat; the park queue holds
16 waiting lines at depth 160 and issues the oldest ready one first, so a waiting line no longer
holds ready lines behind it while a slot is free (runs/function.rst, function9). It raised the
synthesized count to 156,120 cells (141,562 in the size check, ceiling 144,000). The third
(commit 4edfd80) has failing bench cases as its reasons, each added with it (runs/function.rst,
function10): a TLP whose sop was taken before LINK_EN fell is now received to its eop and
performed before the bridge reports IDLE and takes the transmit link down; a UR completion of an
AtomicOp gives the operand size as Byte Count; a poisoned, unsupported or empty MWr has its eop
checked and counts as malformed when it is wrong; and `rst_n` no longer changes the status
snapshot while hclk may be taking it. It gives 156,253 synthesized cells. The fourth (commit
f1dd5c1) has failing bench checks as its reason, added with it (runs/function.rst, function11):
the receive port's ready register is set only for a cycle in which both links are in RUN, so a
LINK_EN 1 that reaches clk as the teardown starts, or the mesh lowering its receive link
request, no longer leaves it open for a cycle with a link out of RUN. It gives 155,976
synthesized cells. The outline stays as
pass6-160 sized it (218.646 x 328.05 um), fixed in flow/config.mk.

## Open items

signoff/pending is empty. The last sign-off run with no miss is pass12-160's after its third ECO
(runs/pass12-160.rst, runs/signoff.rst). What stays open or was seen and left:

- Release run: `make signoff-checks SIGNOFF_RELEASE=--release` has not been run on pass12-160;
  the last release run is release 1.0's (pass10-160).
- The ECO's whole new route moves every net's parasitics after its repair: on pass12-160 it took
  up to 9.7 ps of hold from two scan hops that the repair had left at 8 ps, and in the second ECO
  it pushed the loads of one net from 284 to 325 ps of slew at FF. The threshold swaps
  (flow/eco_vt.tcl) mend hold without moving a wire; for slew the repair now works to a margin
  of 15% (`ECO_SLEW_MARGIN`), which covered that net in the third ECO; a net that the route
  lengthens by more than that would show only in sign-off's electrical check. The slew step
  on the routed database (flow/eco_slew.tcl, `make eco-slew`, outside `make eco`) did not
  converge on pass12-160: the resized buffer sat over wires that other nets keep, and its route
  stopped at 146 violations (runs/pass12-160.rst).
- SRAM clock taps: flow/post_cts.tcl still feeds each SRAM's clock buffer from the net that drives
  the leaf buffer nearest the SRAM's pin, whatever its level; the ECO moves a buffer whose pin
  then lies outside the register clock pins' window to a nearby net of its tree (one pin moved
  on pass12-160). Mending the hook itself would change the clock tree of every later run.
- Static drop: the ECO spreads the buffers of the rail spans listed in flow/ir_spread.txt, a list
  made from pass11-160's first sign-off. The span's buffers are put there by detailed placement,
  which moves the buffers that the placement's repair set at the SRAM pins out of the macro's
  outline onto the nearest free rows (a scratch count in pass11-160: 169 buffers within the
  SRAM's outline at x 78 to 94 um after the repair, none after detailed placement, and 20 in the
  span's rows; pass12-160: 31 in the span's rows). A new placement can pack buffers into
  another span between stack columns across an M7 channel, which only sign-off's ir check would
  show.
- Clock tree: the tree builder can leave a register on a trunk net (pass11-160: one pin at 121.68
  ps of slew at TT; pass12-160: none). The ECO gives each such pin a buffer of its own, but its
  repair then does not meet hold on that register: pass11-160 kept -1.24 ps after the second ECO
  and -1.149 ps after the third, which timed the edited trunk on the placement estimate
  (runs/pass11-160.rst). The clock tree hook (flow/post_cts.tcl) would be the earlier place for
  the buffer.

- Route fix: `make route-fix` (flow/route_fix.tcl, flow/route_fix.txt) is a wire edit of
  pass10-160's ECO'd route and runs at commit 2d3b946. `make signoff` no longer runs it, since a
  new route has its own wires, so a violation that the router's own count misses shows only in
  sign-off's routing check. The first form of that stage, a new route of the two nets, did not
  converge (DRT-1231 on a new untouched register pin in each of three rounds;
  runs/pass10-160.rst).
- Run length: pass12-160's flow took 4 h 8 min of stage time through its first ECO, and its
  third ECO 1 h 19 min more from the routed database (extraction, repair, ECO route of 1 h 10
  min, threshold swaps); a whole sign-off run takes 1 h 8 min. `make
  signoff` thus needs about 6 to 7 hours, more than a working session leaves. A layout therefore
  runs in parts on one build folder: `make eco redo-finish` resumes from the routed database,
  `make eco-vt redo-finish` runs the ECO's threshold swaps alone, and
  `make signoff-checks` runs the sign-off half alone on a finished flow. It must run from a
  checkout whose parent folder holds the specification's lock, or the lock check reports N/A.
  `SIGNOFF_RELEASE=--release` runs the sign-off with the release bars in place of the record (the
  command refuses the two in one run).
- Clock slew at TT: 36.294 ps at worst, 0 over 60 ps (pass12-160's sign-off). The check does not judge the ten SRAM clock pins, which read 62 to 131 ps at TT in a
  scratch measure on pass9-160 (their buffers stand beside the nearest leaf buffer, 42 to 87 um
  away).
- Memory: the ECO peaked at 40.4 GiB in pass10-160 (42,351,428 KiB), 0.4 GiB over the 40 aimed
  at, because its route ran in the session that also held the timer with the SPEF in both corners
  and the incremental global router; the route stage peaked at 36.5 GiB. Since commit 08c7c8e the
  ECO repairs in one session and routes in another (flow/eco_route.tcl). On a copy of pass10-160's
  routed database that gave the same repair and the same route (the same violation counts in
  every iteration and the same wire length), at 5.6 GiB and 35.7 GiB (37,417,832 KiB) peak, so
  every stage is now under 40 GiB; no whole pass has run with it yet.
- ECO route time: a route of only the nets that the repair touched, with the extraction in its own
  session, was tried on pass9-160's routed database and stopped after 19.5 minutes with DRT-1231
  on a pin that the repair had not touched (runs/pass10-160.rst); the ECO routes every net again
  (89 minutes in pass10-160).
- Mutants: three survive sign-off's draw (`regs.v:77`, `line_split.v:133`, `order_sb.v:973`),
  which compares outputs without the interface's input rules. Each is proved equivalent at the
  ports under those rules by `make mutant-proofs`, and each proof has near misses that
  `make mutant-proofs-bad` shows failing (runs/function.rst).
- Bench: oldest-first order among ready waiting lines is checked only through the issue bound, a
  17th waiting line is not sent, and too few write data beats are caught only through TxnID reuse or
  the drain time-out. The `unaligned` run measures writes 32 bytes into a line; writes whose shifted
  payload needs an extra beat run slower, as the interface states, and no run measures them. The
  LINK_EN case polls LINK_STATUS over AHB, about every 16 ns behind a status crossing of up to 30
  ns, so it can miss an IDLE shorter than that, and a run stops at its failure limit (8), so on a
  faulty RTL the cases after the eighth failure do not run.
- The mesh must grant a DBID to every write of this requester that it accepts (the extended
  message model shows a deadlock otherwise); doc/integration.rst states it for the top.
- The completion buffer's SRAM address has the same kind of deep path as the write buffer's had.
- AT is ignored, so a translation request would be served as a plain read.
- The Liberty views (`make views`) model the func mode only, without OCV or clock uncertainty.
  The SDC views carry both modes with their margins, and doc/integration.rst says what each view
  holds.
- Flat timing across a hierarchy does not apply: the block is one flat level, so its sign-off
  timing is the whole of it.
- Size: the planned 48,000 placed instances was an estimate, and the size that the block is
  planned and judged at is the one measured at depth 160 (runs/size.rst). Depth 256 would not fit.

## Required tools

- `signoff` (the machine's sign-off command), which judges the bench, mutants, constraints and
  layout. Only its SIGNOFF PASS counts as signed off.
- OpenROAD-flow-scripts with the asap7 platform (`FLOW_HOME`, default /opt/orfs/flow), Yosys,
  OpenROAD, Verilator, Icarus Verilog and KLayout, as installed on the build machine. The views'
  check reads the GDS through KLayout's Python module (`klayout.db`).
- rumur (Debian package) for `make model`, and SymbiYosys (`sby`) with ABC for
  `make mutant-proofs`, both outside CI.

## Commands

| Command | What it does |
|---|---|
| `make test` | The test command that CI (.ci/run) calls: bench, coverage and mutants through `signoff`, the four-state simulation, the IR map's self-test, the SPEF edit's test, the flow through global placement with its checks, `signoff run --early` on the placed database, and the floorplan and scan chain checks with their bad-input runs |
| `make bench` | The testbench runs on the RTL |
| `make fourstate`, `make fourstate-bad` | Four-state simulation in Icarus: no control output unknown after reset; the second must catch an undriven input |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `finish` | Flow stages; each restarts from the last saved database in build/flow |
| `make check-floorplan`, `make check-chains` | Floorplan and scan targets, and the chain rules, on a saved database (`CHECK_ODB`) |
| `make scan-shift` | Shift simulation through every chain of the final netlist (`NETLIST`) |
| `make check-skew`, `make check-routed` | clk skew at both corners, and utilization, aspect and SLVT share, on the routed database |
| `make ir-map` | The virus IR map from the sign-off run's voltage files (runs/ir_map.png) |
| `make layout-image`, `make congestion-image` | Pictures of the layout and of global route usage for runs/ |
| `make views`, `make views-bad` | Hand-off views of the final database in build/views (GDS, LEF abstract, Liberty at SS and FF, netlist with its chain list, SPEF, and the SDC of each mode at each corner), checked; the second damages copies that the check must fail |
| `make model` | The two Murphi ordering models and their broken variants |
| `make mutant-proofs`, `make mutant-proofs-bad` | Equivalence proofs (sby) of the surviving mutants under the interface's input rules, and near misses that must fail; all three proofs close and all six near misses fail (runs/function.rst) |
| `make eco`, `make scan-out-names` | Extraction of the routed database in a session of its own, repair on its parasitics (SPEF read into both corners; slew limits less `ECO_SLEW_MARGIN`, 15% by default) with new guides, then a whole new detailed route from them in a third session (skipped when the repair changes nothing); before the repair, a new tap for each SRAM clock buffer whose pin lies outside the register clock pins' latency window (flow/spef_retap.py edits the extraction of the two nets for the repair's timer) and a buffer of its own for each register clock pin that the tree left on a trunk net, and before legalization, the buffers of each rail span in flow/ir_spread.txt spread over more rows; after the route, hold by threshold swaps that move no wire; the route session stops when the router's last count is not 0; net names of the scan output buffers on a final database made before their fix |
| `make eco-slew`, `make eco-vt` | The slew step (drivers of pins over their slew limit resized, the nets on their pins routed again; outside `make eco`, since its route did not converge on pass12-160) with the threshold swaps after it, or the threshold swaps alone, on the ECO'd database, then fill again |
| `make spef-retap-test` | The ECO's SPEF edit for a moved SRAM clock tap on a small hand-written SPEF, each edit checked, and eight moves with a fault that it must refuse |
| `make netlist-compare`, `make netlist-compare-bad` | Connectivity of an ECO'd netlist against the one before it (only new buffers and like-function resizes may differ); it stood in for sign-off's rtl check on pass7e-160 until signoff 1.6d passed rtl there. The second runs it on two damaged copies, which it must fail |
| `make signoff` | Every stage from a clean checkout to GDS with the ECO on the routed database, then the whole sign-off run and the project checks (check-floorplan on the placed database, check-chains, scan-shift, check-skew, check-routed, fourstate, ir-map, layout-image, views); wall time and peak memory of each stage in build/stage_times.rst |
| `make signoff-checks` | The second half of `make signoff` alone (sign-off run with `--record`, project checks, stage table, IR map) on a final database already built, for a run whose flow finished in an earlier session; `SIGNOFF_CORES` sets the sign-off run's cores (default 8), and `SIGNOFF_RELEASE=--release` runs it with the release bars in place of `--record` (the command takes them only in runs of their own) |
| `make route-fix`, `make route-fix-bad` | Wire edits on the ECO'd database at each spot of flow/route_fix.txt where DRT's checker finds a violation, checked by that checker in a new session, then fill again; the second runs it with a bad edit on a copy, which its check must stop. The listed edit belongs to pass10-160's route and runs at commit 2d3b946; `make signoff` no longer runs the stage |
| `signoff run signoff/woodlark_iob.toml -D variant=NAME` | Sign-off of another flow variant's results (default `base`) |

The four-state, scan chain, shift, skew, routed-design and IR map checks each have a `-bad` twin
that runs the check on a broken input and passes only if the check fails there.

build/ holds every result and is not committed. The sizing parameter `TRACKER_DEPTH` is a
parameter of `woodlark_iob` (default 160).

## Documents

- doc/specification.rst: the design, its sizes and margins, floorplan and clocking
- doc/interface.rst: ports, formats, registers and ordering outcomes
- doc/units.rst: signals between units
- doc/integration.rst: notes for chip integration
- doc/design_review.rst: review table
- doc/ordering_model.rst: the Murphi models and what they found
