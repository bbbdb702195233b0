# Woodlark-IOB

Woodlark-IOB is the ordered PCIe-to-CHI request bridge of one x8 Gen5 root port. It takes memory
writes and reads from the PCIe controller's transaction layer on a 256-bit TLP interface, issues
them into the mesh as CHI WriteUnique and ReadOnce requests with ordered write observation, and
returns read completions in request order. It is one flat block, `woodlark_iob`, in ASAP7 at
1.0 GHz, with ten SRAMs (write buffer, write table, completion buffer and completion table).

![Design after global route, run pass1-160](runs/layout.png)

The picture is the design after global route in run pass1-160: write buffer and table in the
north row, completion buffer and table in the south row, SRAM pins facing west, TLP pins on the
west edge and CHI pins on the east edge, with the clock tree's buffers marked. The hatched
columns are the M7 channels left to the top level. Detailed routing has not finished, so no
signal wires are drawn.

## Status

The design is **not signed off**. The RTL, testbench, ordering models, constraints, scan
stitching, clock tree and global route are in. The first pass (pass1-160) reached detailed
routing, which did not converge in the time it had, and the second (pass2-160) stopped after
global route, so there is no routed database, GDS or whole sign-off run yet. The RTL has changed
since both passes (commits 6397cca and 3318652).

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
| Setup WNS at SS, func | 0 | +15.6 ps placed (ideal clocks), -52.7 ps after global route | pass1-160 (c1befe3) |
| Hold at FF, func | 0 | +2.9 ps after global route | pass1-160 (c1befe3) |
| Global route overflow | 0 | 0 (22.9% of M2 to M7 used) | pass1-160 (c1befe3) |
| Detailed route violations | 0 | 31,241 after iteration 1, stopped | pass1-160 (c1befe3) |
| clk 1.0 GHz, hclk 250 MHz, shift 100 MHz, uncertainty, 5% OCV | SDC | written and read back; early sign-off passes | constraints/ |
| SLVT share | at most 35% | 6.6% of cells after global route (`make check-routed`) | pass1-160 (c1befe3) |
| Utilization, aspect | 52%, 1.5 | 50.6% of the core after global route (cells and SRAMs, taps left out), die 215.244 x 322.92 um (1.5003) | pass1-160 (c1befe3) |
| Routing M1 to M7, power M8 and M9, M7 channels | | set in the flow; not routed to the end | |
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
