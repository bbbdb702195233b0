# Woodlark-IOB

Woodlark-IOB is the ordered PCIe-to-CHI request bridge of one x8 Gen5 root port. It takes memory
writes and reads from the PCIe controller's transaction layer on a 256-bit TLP interface, issues
them into the mesh as CHI WriteUnique and ReadOnce requests with ordered write observation, and
returns read completions in request order. It is one flat block, `woodlark_iob`, in ASAP7 at
1.0 GHz, with ten SRAMs (write buffer, write table, completion buffer and completion table).

![Routed design, run pass3-160](runs/layout.png)

The picture is the routed design of run pass3-160: write buffer and table in the north row,
completion buffer and table in the south row, SRAM pins facing west, TLP pins on the west edge
and CHI pins on the east edge, with the clock tree's buffers marked. The hatched columns are the
M7 channels left to the top level.

## Status

The design is **not signed off**. Pass3-160 took the RTL of commit eb28ab5 from synthesis to a
routed database and GDS with the flow of commit dbf4499. Detailed routing stopped after its
capped three iterations with 71 violations, setup misses by 92.0 ps at SS and hold by 22.8 ps at
FF on extracted parasitics, and no repair after routing has run yet. runs/pass3-160.rst has the
figures and causes, and the sign-off run on this pass is recorded in runs/signoff.rst.

| Target | Specification | Measured | Run (commit) |
|---|---|---|---|
| Testbench, all runs | pass | 12 of 12 pass | function-4 (3318652) |
| Sustained rate, `sustained_permille` | at least 980 | 992 at depth 160, covered latency 85 cycles | function-4 (3318652), workload run |
| Mutants caught, all / control | 85% / 70% | 93.3% (28 of 30) / 90% (18 of 20) | function-4 (3318652) |
| Line and branch coverage | 90% | 99.6% / 99.6% | function-4 (3318652) |
| Four-state simulation, control outputs known after reset | pass | pass (17 outputs, 601 clk cycles) | `make fourstate` (b2d4f77) |
| Posted write to REQ | at most 6 cycles | 5 and 6 cycles | function-3 (6397cca), write_burst run |
| Non-posted flag with 16 reads held behind a write | low, posted TLPs still taken | pass; one-line reads taken at 400 per 1000 cycles | function-4 (3318652), np_descriptors run |
| Synthesized cells | at most 144,000 (1.5 x 96,000) | 143,619 (sign-off's size check passes) | pass3-160 (eb28ab5 RTL) |
| Placed instances | about 48,000 | 157,051 after routing, fill aside (missed, see Open items) | pass3-160 (dbf4499), layout picture |
| Scan chains | 16, one clock each | 15 on clk (1,711 or 1,712 flops), 1 on hclk (363); `make check-chains` passes on the routed database | pass3-160 (dbf4499) |
| Setup WNS at SS, func | 0 | -92.0 ps, TNS -2,886 ps (flow's final report, extracted) | pass3-160 (dbf4499) |
| Hold at FF, func | 0 | -22.8 ps, TNS -1,020 ps (flow's final report, extracted) | pass3-160 (dbf4499) |
| Global route overflow | 0 | 0 (22.3% of M2 to M7 used) | pass3-160 (dbf4499) |
| Detailed route violations | 0 | 71 after the third (last allowed) iteration | pass3-160 (dbf4499) |
| Antennas | 0 | 0 nets (flow's check after detailed route) | pass3-160 (dbf4499) |
| clk 1.0 GHz, hclk 250 MHz, shift 100 MHz, uncertainty, 5% OCV | SDC | written and read back; early sign-off passes | constraints/ |
| SLVT share | at most 35% | 5.52% of 151,477 cells (`make check-routed`) | pass3-160 (dbf4499) |
| Utilization, aspect | 52%, 1.5 | 50.41% of the core (`make check-routed`), die 217.566 x 326.43 um (1.5004) | pass3-160 (dbf4499) |
| Routing M1 to M7, power M8 and M9, M7 channels | | routed so; M7 carries 862 signal wires | pass3-160 (dbf4499), layout picture |
| Static IR drop at virus power | 2.4% | not run | |
| clk skew | 80 ps | 139.2 ps slow and 121.8 ps fast, extracted; the latest pin is a north-row SRAM | pass3-160 (dbf4499), `make check-skew` |
| Scan shift through every chain | pass | 16 chains, 1,776 shift cycles, 0 failed on the final netlist (`make scan-shift`) | pass3-160 (dbf4499) |

Figures with a run name come from the records in runs/. The run table there gives the commit
of each.

## RTL freeze

The RTL is frozen at commit eb28ab5, the RTL of pass3-160, which was the first pass to run from
synthesis through GDS and a whole sign-off run. From here an RTL change needs a reason from a
report, a review or a failing test, and coverage runs in CI with the rest of `make test`. At 52%
utilization this RTL gives a die of 217.566 x 326.43 um (core 215.41 x 324.27 um).

## Open items

Every miss of the sign-off run on pass3-160 is listed in signoff/pending with its cause, and
runs/signoff.rst gives the figures. The main ones:

- Timing: setup misses by 92 ps at SS on a high-fanout select in `chi_issue`, and hold by 25 ps
  at FF on the write buffer SRAM inputs, because the flow repairs nothing after global route
  (the repair stopped with GRT-0229 in pass2-160). The ECO stage (`make eco`) stopped with
  RSZ-0074 in its first try and is not part of `make signoff` yet.
- Detailed routing was capped at three iterations and left 71 violations, which show as 6 LVS
  shorts. The third iteration took 3.6 minutes, so the cap can be raised.
- DRC: 146 markers in four rules, the M7 ones under the M9 straps, not yet traced.
- clk skew is 139.2 ps slow and 121.8 ps fast on extracted parasitics against 80 ps
  (`make check-skew`). The latest pin is a north-row SRAM, which is fed from a level-7 tree net
  through its own buffer; the row needs a branch of its own.
- The scan enable network has up to 0.447 ns of slew, and the scan ports have no port buffers.
- 197 constant outputs and 161 unread inputs still need [[allow]] entries with their reasons.
- Size: the synthesized netlist (143,619 cells) is about three times the planned size and 381
  cells under the ceiling of 144,000. runs/size.rst has the breakdown. Depth 160, the lowest that
  the specification allows, is used.
- The completion buffer's SRAM address has the same kind of deep path as the write buffer's had.
- Two mutants of the all-modules draw survive (an AHB read-wait value and a parked-flag index of
  the write buffer).
- The classification table gives no precedence for a request that both crosses 4 KB and has an
  address bit of 52 or above; the RTL counts it as malformed and the reference model as UR. No
  bench run sends one.
- Not judged yet: the routing, power, ir, goals and record checks of the whole run, which was
  stopped before they reported (runs/signoff.rst), and with them the virus IR map.
- Not built yet: LEF and Liberty views.
- The top-level bench's mesh model keeps requests to one line in order, so it cannot show the
  same-line write deadlock that the ordering model found. The hold itself is checked at the
  ports in every run, but the deadlock is shown only by the message model.
- Flat timing across a hierarchy does not apply: the block is one flat level, so its sign-off
  timing is the whole of it.

## Required tools

- `signoff` (the machine's sign-off command), which judges the bench, mutants, constraints and
  layout. Only its SIGNOFF PASS counts as signed off.
- OpenROAD-flow-scripts with the asap7 platform (`FLOW_HOME`, default /opt/orfs/flow), Yosys,
  OpenROAD, Verilator, Icarus Verilog and KLayout, as installed on the build machine.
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
| `make model` | The two Murphi ordering models and their broken variants |
| `make signoff` | Every stage from a clean checkout to GDS, then the whole sign-off run |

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
