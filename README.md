# Woodlark-IOB

Woodlark-IOB is the ordered PCIe-to-CHI request bridge of one x8 Gen5 root port. It takes memory
writes and reads from the PCIe controller's transaction layer on a 256-bit TLP interface, issues
them into the mesh as CHI WriteUnique and ReadOnce requests with ordered write observation, and
returns read completions in request order. It is one flat block, `woodlark_iob`, in ASAP7 at
1.0 GHz, with ten SRAMs (write buffer, write table, completion buffer and completion table).

![Placed design, run place-160](runs/place.png)

The picture is the placed design of run place-160: write buffer and table in the north row,
completion buffer and table in the south row, SRAM pins facing west, TLP pins on the west edge and
CHI pins on the east edge. The hatched columns are the M7 channels left to the top level.

## Status

The design is **not signed off**. The RTL, testbench, ordering models, constraints and the flow
through placement are in; clock tree, routing, GDS and the whole sign-off run have not been run.

| Target | Specification | Measured | Run (commit) |
|---|---|---|---|
| Testbench, all runs | pass | 11 of 11 pass, 6.6 s | function (21cca2a) |
| Sustained rate, `sustained_permille` | at least 980 | 992 at depth 160, covered latency 85 cycles | function (21cca2a), workload run |
| Mutants caught, all / control | 85% / 70% | 93.3% (28 of 30) / 85% (17 of 20) | function (21cca2a) |
| Posted write to REQ | at most 6 cycles | 5 and 6 cycles | function (21cca2a), write_burst run |
| Synthesized cells | at most 144,000 (1.5 x 96,000) | 140,178 at depth 160; 154,214 at 256 | place-160, trial-256 |
| Placed instances | about 48,000 | 143,363 at depth 160 (missed, see below) | place-160 (b6c3dc5) |
| Setup WNS at SS after placement, func | no worse than -50 ps | +6.4 ps at depth 160; -58.8 ps at 256 | place-160 (b6c3dc5), trial-256 (eab471d) |
| clk 1.0 GHz, hclk 250 MHz, shift 100 MHz, uncertainty, 5% OCV | SDC | written and read back | constraints/ |
| SLVT share | at most 35% | 6.6% (placed) | place-160 |
| Utilization, aspect | 52%, 1.5 | outline sized for 52% (die 215.19 x 322.92 um) | place-160 |
| Routing M1 to M7, power M8 and M9, M7 channels | | set in the flow, not routed yet | |
| Static IR drop at virus power | 2.4% | not run | |
| clk skew | 80 ps | not run (no clock tree yet) | |

Figures with a run name come from the records in runs/. The run table there gives the commit
of each.

## Open items

- Size: the synthesized netlist is about three times the planned size. Depth 160, the lowest that
  the specification allows, is used because it comes nearest to 48,000 placed instances; the
  placed count is still about 148,500. Most of it is the per-entry state of the write ring (DBID,
  home node, line tag and flags) with its 256-way read multiplexers, and the wide staging of the
  completion buffer. runs/size.rst has the breakdown.
- Timing after placement meets at depth 160, but the worst path (the write buffer reader's SRAM
  address) has only 6.4 ps and no room yet for the clock tree.
- Two mutants of the all-modules draw survive (an AHB read-data hold between transfers that the
  interface leaves open, and a parked-beat flag of the write buffer reader that no run reaches).
- The classification table gives no precedence for a request that both crosses 4 KB and has an
  address bit of 52 or above; the RTL counts it as malformed and the reference model as UR. No
  bench run sends one.
- Not built yet: scan chain stitching, clock tree, routing, GDS, LEF and Liberty views, power and
  IR, the scan shift simulation, the four-state reset simulation and the clk skew script.
- The top-level bench's mesh model keeps requests to one line in order, so it cannot show the
  same-line write deadlock that the ordering model found; only the model and a unit test cover
  the hold.

## Required tools

- `signoff` (the machine's sign-off command), which judges the bench, mutants, constraints and
  layout. Only its SIGNOFF PASS counts as signed off.
- OpenROAD-flow-scripts with the asap7 platform (`FLOW_HOME`, default /opt/orfs/flow), Yosys,
  OpenROAD, Verilator and KLayout, as installed on the build machine.
- rumur (Debian package) for `make model`, which runs outside CI.

## Commands

| Command | What it does |
|---|---|
| `make test` | The test command that CI (.ci/run) calls: bench and mutants through `signoff`, the flow through global placement with its checks, `signoff run --early` on the placed database, and the floorplan check |
| `make bench` | The testbench runs on the RTL |
| `make synth`, `make floorplan`, `make place` | Flow stages; each restarts from the last saved database in build/flow |
| `make model` | The two Murphi ordering models and their broken variants |
| `make signoff` | Every stage from a clean checkout, then the whole sign-off run |

build/ holds every result and is not committed. The sizing parameter `TRACKER_DEPTH` is a
parameter of `woodlark_iob` (default 160).

## Documents

- doc/specification.rst: the design, its sizes and margins, floorplan and clocking
- doc/interface.rst: ports, formats, registers and ordering outcomes
- doc/units.rst: signals between units
- doc/integration.rst: notes for chip integration
- doc/design_review.rst: review table
- doc/ordering_model.rst: the Murphi models and what they found
