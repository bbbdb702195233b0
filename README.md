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

The design is **not signed off**. Pass6-160 took the RTL of commit 1860af3 (the frozen RTL with
the park queue, see RTL freeze) from synthesis to a routed database and GDS with the flow of
commit 73da9c1, and its whole sign-off run (runs/signoff.rst, runs/signoff.csv) ends SIGNOFF OPEN:
24 checks pass, among them bench, coverage, mutants, gatesim, equivalence, routing, DRC, LVS,
grid, power, clocks and the constraints, and setup is met at every corner. Four checks fail, each
only on items listed in signoff/pending: hold by 8.0 ps at FF on 41 endpoints, 10 pins over the
slew limit, static IR drop of 3.97% (VDD) and 3.45% (VSS) against 2.4%, and the undecided NS bit.
The project's clk skew check also misses, at 84.1 ps against 80. runs/pass6-160.rst has the
figures and causes.

| Target | Specification | Measured | Run (commit) |
|---|---|---|---|
| Testbench, all runs | pass | 16 of 16 items pass | function6 (1860af3), sign-off's bench check |
| Sustained rate, `sustained_permille` | at least 980 | 992 at depth 160, covered latency 84 cycles (the workload's mesh answers within 85) | function-4 (3318652), workload run; again in the sign-off run's activity run |
| Mutants caught, all / control | 85% / 70% | 96.7% (29 of 30) / 90% (18 of 20) | function6 (1860af3) |
| Line and branch coverage | 90% | 99.65% / 99.59% | function6 (1860af3) |
| Four-state simulation, control outputs known after reset | pass | pass (17 outputs, 601 clk cycles) | `make fourstate` (b2d4f77) |
| Posted write to REQ | at most 6 cycles | 5 and 6 cycles | function-3 (6397cca), write_burst run |
| Non-posted flag with 16 reads held behind a write | low, posted TLPs still taken | pass; one-line reads taken at 400 per 1000 cycles | function-4 (3318652), np_descriptors run |
| Synthesized cells | at most 144,000 (1.5 x 96,000), buffers and ties aside | 147,200 in all; sign-off's size check passes | pass6-160 (1860af3 RTL) |
| Placed instances | about 48,000 | 153,264 standard cells after routing, fill aside (missed, see Open items) | pass6-160 (73da9c1), `make check-routed` |
| Scan chains | 16, one clock each | 15 on clk, 1 on hclk; `make check-chains` passes on the routed database | pass6-160 (73da9c1) |
| Setup WNS at SS, func | 0 | met (sign-off, extracted); +18.9 ps in the flow's final report | pass6-160 (73da9c1) |
| Hold at FF, func | 0 | -8.0 ps, 41 endpoints, 77 ps in all (sign-off, extracted); TT met | pass6-160 (73da9c1) |
| Global route overflow | 0 | 0 (21.8% of M2 to M7 used) | pass6-160 (73da9c1) |
| Detailed route violations | 0 | 0 after seven iterations | pass6-160 (73da9c1) |
| DRC and LVS | stock block's classes only | both pass in sign-off | pass6-160 (73da9c1) |
| clk 1.0 GHz, hclk 250 MHz, shift 100 MHz, uncertainty, 5% OCV | SDC | written and read back; early sign-off passes | constraints/ |
| SLVT share | at most 35% | 6.01% of 153,264 cells (`make check-routed`) | pass6-160 (73da9c1) |
| Utilization, aspect | 52%, 1.5 | 50.26% of the core (`make check-routed`), die 218.646 x 328.05 um (1.5004) | pass6-160 (73da9c1) |
| Routing M1 to M7, power M8 and M9, M7 channels | | routed so, 8 channels (33.3% of M7's tracks); sign-off's grid check passes | pass6-160 (73da9c1), layout picture |
| Static IR drop at virus power | 2.4% | 3.97% VDD, 3.45% VSS, worst at clock buffers in the north corners (estimates, SRAM powers assumed) | pass6-160 sign-off, `make ir-map` (runs/ir_map.png) |
| clk skew | 80 ps | 84.1 ps slow and 66.5 ps fast, extracted (`make check-skew`) | pass6-160 (73da9c1) |
| Scan shift through every chain | pass | 16 chains, 0 failed on the final netlist (`make scan-shift`) | pass6-160 (73da9c1) |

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

Every miss of the sign-off run on pass6-160 is listed in signoff/pending with its cause, and
runs/signoff.rst gives the figures. The main ones:

- Static IR drop is 3.97% (VDD) and 3.45% (VSS) against 2.4% in pass6-160's sign-off run
  (pass5-160: 3.94% and 3.04%, pass4-160: 13.9% and 14.5%). The grid was rebuilt for it in
  pass5-160 (runs/pass5-160.rst). Every VDD node over the limit lies in the north-west corner
  beyond the last bump row, whose nearest pad is a VSS pad, and the worst VSS nodes in the
  north-east corner. The TLP receive capture logic and its clock buffers in the north-west draw
  two to three times the average power density, and with M9 made ideal in an estimate the corner
  fell to 13.7 mV, so the drop is mostly in the M9 run north from the pads. In pass6-160 only one
  M8 joint at the SRAM row ends could be drawn, since core M8 stands within the spacing at the
  new row ends. Sign-off counts each SRAM at its Liberty power plus the limits' SRAM load, about
  twice the requirements' figure, though the worst nodes are standard cells.
- Hold misses by 8.0 ps at FF on 41 endpoints (completion builder fetch index registers into the
  completion table's address pins). Setup is met. The hold repair after global route now runs
  to 0 ps, and the paths lose 5 to 9 ps in the fresh global route and detailed route. The ECO
  stage (`make eco`, about 45 GB and most of an hour) has not run on pass6-160. It is now part of
  `make signoff`, between detailed route and fill, and has not yet run there either.
- 10 pins are over the slew limit at SS (up to 0.3704 ns against 0.32), one placement buffer and
  its driver and the write buffer's held data registers.
- clk skew is 84.1 ps slow (66.5 ps fast) against 80 ps (`make check-skew`, pass6-160). The SRAMs
  are no longer the latest pins; the spread is now between the TLP receive capture registers
  (407.3 ps at SS) and `line_split.open_be` (491.4 ps).
- Structure: `chi_txreq_flit[124]` (NS) is tied to 0, so every request goes out as Secure; the
  specification does not decide the security state. Device traffic through a root port is
  normally Non-secure, which would need NS tied to 1 in the RTL and a new pass. TD
  (`tlp_rx_hdr[15]`) is now specified as ignored (the controller removes any ECRC). AT is
  ignored, so a translation request would be served as a plain read.
- Size: the synthesized netlist (147,200 cells with the park queue) is about three times the
  planned size. Sign-off's size check counts it without buffers and ties and passes. runs/size.rst
  has the breakdown. Depth 160, the lowest that the specification allows, is used.
- The completion buffer's SRAM address has the same kind of deep path as the write buffer's had.
- Mutants: one survivor in the all-modules draw (`regs.v:77`, an AHB read-wait value that only
  reloads `hrdata` between data phases, which the interface now leaves undefined) and two in the
  control draw (`line_split.v:125` and `order_sb.v:795`), which are equivalent under the
  interface's input rules as far as was reasoned. The scoreboard's bypass at `order_sb.v:803` is
  unreachable, since a read's first allocation comes at least three cycles after its push.
- The classification table gives no precedence for a request that both crosses 4 KB and has an
  address bit of 52 or above; the RTL counts it as malformed and the reference model as UR. No
  bench run sends one.
- Bench gaps still open: RTL runs start from zeroed registers (random starts only in sign-off's
  netlist runs); `reset_traffic` still uses the older `hresetn` checks (the edge-exact ones are in
  `reset_length`); the posted count includes lines still in the receive path, so a ring that
  stops one or two entries short of full is not caught; the interface gives no wait-state count
  for the register file, so the bench only checks that every OKAY read (and write) takes as many
  as the first; the REQ queue's depth is not specified, so with five lines waiting on one tag the
  bench only requires that a write of another tag is taken behind them. The full-ring release
  (within 8 cycles in ring order, *D* + 8 youngest first) and the aligner's carry-register case
  are now directed cases of the ordering run (runs/function.rst, function7).
- The top-level bench's mesh model keeps requests to one line in order, so it cannot show the
  same-line write deadlock that the ordering model found. The hold itself is checked at the
  ports in every run, but the deadlock is shown only by the message model.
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
- rumur (Debian package) for `make model`, which runs outside CI.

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
| `make eco`, `make scan-out-names` | Repair and incremental route on the routed database; net names of the scan output buffers on a final database made before their fix |
| `make signoff` | Every stage from a clean checkout to GDS with the ECO on the routed database, then the whole sign-off run and the project checks; wall time and peak memory of each stage in build/stage_times.rst |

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
