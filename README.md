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

The design is **not signed off**. Pass3-160 took the RTL of commit 3318652 from synthesis to a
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
| Synthesized cells | at most 144,000 (1.5 x 96,000) | 138,550 at depth 160 (c1befe3); 143,704 with the specified queue sizes (3318652), 296 under the limit | pass1-160, function-4 |
| Placed instances | about 48,000 | 140,340 after placement, 153,953 after global route (missed, see below) | pass1-160 (c1befe3) |
| Scan chains | 16, one clock each | 15 on clk (1,647 or 1,648 flops), 1 on hclk (363); rules and shift simulation pass on the placed netlist | pass1-160 (c1befe3) |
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
| clk skew | 80 ps | 123.8 ps slow and 111.5 ps fast after the clock tree (placement estimate); flops alone 82.4 and 71.8 ps, the rest is the north SRAM row, clocked late | pass1-160 (c1befe3), `make check-skew` on the clock tree database |

Figures with a run name come from the records in runs/. The run table there gives the commit
of each.

## Open items

- Size: the synthesized netlist is about three times the planned size. Depth 160, the lowest that
  the specification allows, is used because it comes nearest to 48,000 placed instances. Most of
  it is the per-entry state of the write ring (DBID, home node, line tag and flags) with its
  256-way read multiplexers, and the wide staging of the completion buffer. runs/size.rst has
  the breakdown. The size also sets the pace of the flow: detailed routing needed about 47 GB
  and 40 minutes an iteration (pass1-160).
- Detailed routing of pass1-160 had 31,241 violations after its second iteration, most of them
  shorts and end-of-line spacing on M2 and M3, and was stopped. No GDS, final netlist, parasitics,
  power, IR drop or whole sign-off run exist yet.
- The write buffer's SRAM address missed setup by 52.7 ps after global route. Commit 6397cca
  drives every SRAM input of the write buffer from a register. Its pass (pass2-160) stopped in
  the repair after global route on a router error (GRT-0229, an edge usage of 65535), so its
  routed timing is not known. The completion buffer's SRAM address has the same kind of path and
  was not changed.
- The grid's via stacks under the M8 and M9 straps block whole columns of M3 and M5 (about 16%
  through the logic) and, with the channels, about 49% of M7, where the plan leaves the block two
  thirds of M7 (pass1-160, congestion picture).
- RTL freeze has not been declared, since no pass has run end to end.
- The north SRAM row is clocked late: its nearest free register leaves sit up to 80 um away,
  because the flops near it are behind clock gates. It needs a branch of its own.
- Two mutants of the all-modules draw survive (an AHB read-data hold between transfers that the
  interface leaves open, and a reorder-register release select of the write buffer that costs at
  most a cycle and loses no data, which no run can see).
- The classification table gives no precedence for a request that both crosses 4 KB and has an
  address bit of 52 or above; the RTL counts it as malformed and the reference model as UR. No
  bench run sends one.
- Not built yet: LEF and Liberty views. Not run yet for want of a routed design: the virus IR
  map, the shift simulation on the final netlist, and the skew and routed checks on extracted
  parasitics (they ran on the clock tree and global route databases).
- The top-level bench's mesh model keeps requests to one line in order, so it cannot show the
  same-line write deadlock that the ordering model found. The hold itself is checked at the
  ports in every run (a write REQ never arrives before the Comp of an older write to its line),
  but the deadlock is shown only by the model and a unit test.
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
