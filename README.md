# Woodlark-IOB

Woodlark-IOB is the ordered PCIe-to-CHI request bridge of one x8 Gen5 root port. It takes memory
writes and reads from the PCIe controller's transaction layer on a 256-bit TLP interface, issues
them into the mesh as CHI WriteUnique and ReadOnce requests with ordered write observation, and
returns read completions in request order. It is one flat block, `woodlark_iob`, in ASAP7 at
1.0 GHz, with ten SRAMs (write buffer, write table, completion buffer and completion table).

![Routed design, run pass6-160](runs/layout.png)

The picture is the routed design of run pass6-160: write buffer and table in the north row,
completion buffer and table in the south row, SRAM pins facing west, TLP pins on the west edge
and CHI pins on the east edge, with the clock tree's buffers marked. The hatched columns are the
M7 channels left to the top level.

## Status

The design is **not signed off**. The last pass with a whole sign-off run is pass6-160 (RTL of
commit 1860af3, flow of commit 73da9c1; runs/signoff.rst, runs/signoff.csv). It ends SIGNOFF OPEN:
24 checks pass, among them bench, coverage, mutants, gatesim, equivalence, routing, DRC, LVS,
grid, power, clocks and the constraints, setup is met at every corner, and four checks fail only
on items listed in signoff/pending (hold by 8.0 ps at FF, 10 slew pins, static IR drop of 3.97% and
3.45% against 2.4%, and NS, since settled in the RTL). The project's clk skew check misses at
84.1 ps against 80.

Since then the RTL changed once more (NS 1, 32-byte writes, a park queue sized for the round trip;
see RTL freeze), the outline was fixed, and the flow gained the closure changes for IR drop,
hold, slew, skew and memory, with the ECO inside `make signoff`. Pass7-160 ran them from synthesis
through detailed routing (runs/pass7-160.rst): 0 global-route overflow, setup +3.5 ps and hold
-16.8 ps after the fresh global route, and a clean detailed route in seven iterations at 36.7 GB
at most instead of 48.6 GB. It has not reached the ECO, GDS or a sign-off run, so the closure figures for IR,
skew, hold and slew are still estimates. `make signoff` has not yet run end to end from a clean
checkout.

| Target | Specification | Measured | Run (commit) |
|---|---|---|---|
| Testbench, all runs | pass | 16 of 16 items pass | function9 (closure RTL), sign-off's bench check |
| Sustained rate, `sustained_permille` | at least 980 | 992 at depth 160, covered latency 84 cycles (the workload's mesh answers within 85) | function9, workload run |
| Unaligned write stream, `unaligned_permille` | at least 980 | 1000 (256-byte writes 32 bytes into a line); consecutive 32-byte writes 400 (no bar) | function9, unaligned run |
| Mutants caught, all / control | 85% / 70% | 96.7% (29 of 30) / 90% (18 of 20); one survivor proved equivalent, two proofs undecided | function9, `make mutant-proofs` |
| Line and branch coverage | 90% | 99.67% / 99.61% | function9 |
| Four-state simulation, control outputs known after reset | pass | pass (17 outputs, 601 clk cycles) | `make fourstate` (b2d4f77); passes on the closure RTL |
| Posted write to REQ | at most 6 cycles | 5 and 6 cycles | function-3 (6397cca), write_burst run, checked in every run since |
| Non-posted flag with 16 reads held behind a write | low, posted TLPs still taken | pass; one-line reads taken at 400 per 1000 cycles | function9, np_descriptors run |
| Synthesized cells | at most 144,000 (1.5 x 96,000), buffers and ties aside | 156,120 in all, 141,562 counted; sign-off's size check passes | pass7-160 (closure RTL) |
| Planned size | about 48,000 placed instances, an estimate | corrected to the size measured at depth 160: 156,120 synthesized cells (pass7-160) and 153,264 placed standard cells after routing (pass6-160); runs/size.rst | pass6-160, pass7-160 |
| Outline | 71,700 to 71,750 um2 | 218.646 x 328.05 um (71,727 um2), fixed in flow/config.mk | pass7-160 |
| Scan chains | 16, one clock each | 15 on clk, 1 on hclk; `make check-chains` passes on the routed database | pass6-160 (73da9c1); pass7-160 placement |
| Setup WNS at SS, func | 0 | met (sign-off, extracted) | pass6-160 (73da9c1); +3.5 ps at pass7-160's global route |
| Hold at FF, func | 0 | -8.0 ps, 41 endpoints (sign-off, extracted) | pass6-160 (73da9c1); -16.8 ps at pass7-160's global route, before the ECO |
| Global route overflow | 0 | 0 (23.4% of M2 to M7 used) | pass7-160 |
| Detailed route violations | 0 | 0 after seven iterations | pass7-160 (70 min); pass6-160 likewise |
| DRC and LVS | stock block's classes only | both pass in sign-off | pass6-160 (73da9c1) |
| clk 1.0 GHz, hclk 250 MHz, shift 100 MHz, uncertainty, 5% OCV | SDC | written and read back; early sign-off passes | constraints/, pass7-160 placement |
| SLVT share | at most 35% | 6.01% of 153,264 cells (`make check-routed`) | pass6-160 (73da9c1) |
| Utilization, aspect | 52%, 1.5 | 50.26% of the core (`make check-routed`, pass6-160); 53.2% estimated at pass7-160's placement; aspect 1.5004 | pass6-160, pass7-160 |
| Routing M1 to M7, power M8 and M9, M7 channels | | routed so, 8 channels (33.3% of M7's tracks); sign-off's grid check passes | pass6-160 (73da9c1), layout picture |
| Static IR drop at virus power | 2.4% | 3.97% VDD, 3.45% VSS (sign-off, pass6-160); 2.29% VDD and 2.56% VSS estimated for pass7-160's grid on pass6-160's layout (estimates, SRAM powers assumed) | pass6-160 sign-off, runs/grid-pass7.rst, runs/ir_map.png |
| clk skew | 80 ps | 84.1 ps slow and 66.5 ps fast, extracted (`make check-skew`) | pass6-160 (73da9c1) |
| Scan shift through every chain | pass | 16 chains, 0 failed on the final netlist (`make scan-shift`) | pass6-160 (73da9c1) |
| Detailed route memory | (machine: 47 GB) | 36.7 GB peak over the whole stage (48.6 GB in pass6-160) | pass7-160, runs/memory-160.rst |

Figures with a run name come from the records in runs/. The run table there gives the commit
of each.

## RTL freeze

The RTL is frozen at commit eb28ab5, the RTL of pass3-160, which was the first pass to run from
synthesis through GDS and a whole sign-off run. From here an RTL change needs a reason from a
report, a review or a failing test, and coverage runs in CI with the rest of `make test`. At 52%
utilization this RTL gives a die of 217.566 x 326.43 um (core 215.41 x 324.27 um).

Two RTL changes have been made since. The first (commit 1860af3) had a failing run as its reason:
np_saturation (seed 5) refused posted beats with 19 of 160 write ring entries held, because lines
waiting on the same-line rule stopped the in-order REQ queue behind them, so a waiting line
stepped into a park queue of four entries (runs/function.rst, function6). The second (the merges
f02b392 and 457494d) has the park queue's review (doc/design_review.rst, Q1 to Q3) and the
structure check's pending row as its reasons: requests carry NS 1 (Non-secure); a write line whose
bytes lie in one 32-byte half goes out as a 32-byte write with one data beat; the park queue holds
16 waiting lines at depth 160 and issues the oldest ready one first, so a waiting line no longer
holds ready lines behind it while a slot is free (runs/function.rst, function9). It raised the
synthesized count to 156,120 cells (141,562 in the size check, ceiling 144,000). The outline stays
as pass6-160 sized it (218.646 x 328.05 um), fixed in flow/config.mk.

## Open items

Every miss of the last sign-off run (pass6-160) and of the project's checks is listed in
signoff/pending with its figure and cause, and runs/signoff.rst gives the figures. The closure
changes below went into pass7-160, which has not yet reached a sign-off run (runs/pass7-160.rst).

- Static IR drop: 3.97% (VDD) and 3.45% (VSS) against 2.4% in pass6-160's sign-off run. Most of
  it lies in M9 north of the last bump row, where the nearest pad of each corner is of the other
  net. Two rounds of grid and placement changes (all five M8 joints at the SRAM row ends, M9 straps
  in the M7 channels, stacks at rail ends beside the SRAMs, clock buffers 3.5 um off the channels,
  half the rows of the north-west strip blocked) estimate 16.0 mV (2.29%) VDD and 17.9 mV (2.56%)
  VSS on copies of pass6-160 with sign-off's set-up (runs/grid-pass7.rst). VSS still misses in the
  north-east strip east of the last channel, where no full bump pad lies. Wider M9 straps read
  worse in the solver, for a reason not found. Sign-off counts each SRAM at its Liberty power plus
  the limits' SRAM load, about twice the requirements' figure, which we keep as a conservative
  reading.
- Hold: -8.0 ps at FF on 41 endpoints in pass6-160. Global-route parasitics overstate wire
  capacitance by about 23%, so SRAM input paths repaired to 0 ps there lose 5 to 9 ps once
  extracted; the repair now gives the SRAM clock pins 10 ps more hold uncertainty. In pass7-160
  the fresh global route still left -16.8 ps on the write buffer's SRAM data pins. The ECO
  (`make eco`) now runs inside `make signoff` between detailed route and fill; its repair fixed
  every hold and slew miss on a copy of pass6-160, but its routing has not yet run.
- Slew: 10 pins over 0.32 ns at SS in pass6-160. The repair after global route keeps a 25% margin
  now, and the ECO repairs the rest.
- clk skew: 84.1 ps at SS in pass6-160 against 80. flow/clock_balance.tcl now delays early gated
  branches and feeds late branches higher; pass7-160's tree needed neither and spread 66 ps on
  placement estimates. Not yet measured extracted.
- Detailed routing peaked at 48.6 GB in pass6-160. The M1 to M2 rail vias, 93% of the router's
  V1 shapes, are now one cut every 0.54 um (runs/memory-160.rst); pass7-160's detailed route
  peaked at 36.7 GB (runs/pass7-160.rst). The ECO's routing has not yet run with it.
- Size: the planned 48,000 placed instances was an estimate, and the size that the block is
  planned and judged at is the one measured at depth 160 (runs/size.rst): 156,120 synthesized
  cells (141,562 in sign-off's size check, ceiling 144,000). Depth 256 would not fit.
- Mutants: three survive (`regs.v:77`, `line_split.v:132`, `order_sb.v:973`). The first is proved
  equivalent at the ports by `make mutant-proofs` (sby, under the rule that `ahb_hrdata` is read
  only in an OKAY read's last data-phase cycle). The other two are reasoned equivalent under the
  interface's `dwen` rule and the splitter's allocation rule, but their proofs did not finish, so
  `make mutant-proofs` fails on them and they stay listed as misses (runs/function.rst).
- Bench: oldest-first order among ready waiting lines is checked only through the issue bound, a
  17th waiting line is not sent, and too few write data beats are caught only through TxnID reuse
  or the drain time-out. The `unaligned` run measures writes 32 bytes into a line; writes whose
  shifted payload needs an extra beat run slower, as the interface states, and no run measures
  them.
- The mesh must grant a DBID to every write of this requester that it accepts (the extended
  message model shows a deadlock otherwise); doc/integration.rst states it for the top.
- The completion buffer's SRAM address has the same kind of deep path as the write buffer's had.
- AT is ignored, so a translation request would be served as a plain read.
- The Liberty views (`make views`) model the func mode only, without OCV or clock uncertainty.
  The SDC views carry both modes with their margins, and doc/integration.rst says what each view
  holds.
- Flat timing across a hierarchy does not apply: the block is one flat level, so its sign-off
  timing is the whole of it.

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
| `make test` | The test command that CI (.ci/run) calls: bench, coverage and mutants through `signoff`, the four-state simulation, the IR map's self-test, the flow through global placement with its checks, `signoff run --early` on the placed database, and the floorplan and scan chain checks with their bad-input runs |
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
| `make mutant-proofs`, `make mutant-proofs-bad` | Equivalence proofs (sby) of the surviving mutants under the interface's input rules, and near misses that must fail; two proofs are still undecided, so the first fails |
| `make eco`, `make scan-out-names` | Repair and incremental route on the routed database; net names of the scan output buffers on a final database made before their fix |
| `make signoff` | Every stage from a clean checkout to GDS with the ECO on the routed database, then the whole sign-off run and the project checks (check-floorplan on the placed database, check-chains, scan-shift, check-skew, check-routed, fourstate, ir-map, layout-image, views); wall time and peak memory of each stage in build/stage_times.rst |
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
