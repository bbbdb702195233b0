Woodlark-IOB integration notes
==============================

Woodlark-IOB sits between one x8 Gen5 port of the PCIe controller and a mesh stop, and the chip
has sixteen of them. It abuts the controller's transaction layer on its west edge and reaches the
mesh stop from its east edge. Its registers sit on the fabric's AHB-Lite bus on the south edge,
with the clocks, resets and test ports. The ports and registers are given in *Woodlark-IOB
interface*, and the sizes behind these notes in *Woodlark-IOB specification*.

Clocks
------

============ ========== ===================================================================
Clock        Frequency  Notes
============ ========== ===================================================================
``clk``      1.0 GHz    Link side and mesh side. It must be at least 0.985 GHz to keep up
                        with a Gen5 x8 link
``hclk``     250 MHz    AHB-Lite and registers, asynchronous to ``clk``
Both, shift  100 MHz    Scan shift, with ``test_mode`` at 1
============ ========== ===================================================================

The block needs no relationship between the two clocks. Every crossing inside is a two-stage
synchronizer or data qualified by one. Both clocks must run whenever either reset is asserted.

Resets and sequencing
---------------------

``rst_n`` (clk domain) and ``hresetn`` (hclk domain) are active low, asserted asynchronously and
released inside the block through two-stage synchronizers. Each must be held low for at least
16 ns with both clocks running. A domain runs from the third rising edge of its clock after its
pin rises.

At power-up, assert both resets, start both clocks, and release them in either order. Then
program the registers as below.

The mesh port of this requester must be reset together with ``rst_n``, because ``rst_n`` loses
every outstanding CHI transaction. After that reset the mesh port must raise
``chi_rxlinkactivereq`` only once it has discarded every transaction of this requester. A mesh
that keeps running across ``rst_n`` alone, with this requester's transactions still live, is not
supported, since its late responses can match TxnIDs that new requests reuse. The bridge drops and
counts (UNEXPECTED) any flit for an idle entry, but cannot detect a late flit for a reused one.

``hresetn`` alone may be asserted at any time. The registers return to their reset values,
LINK_EN becomes 0, and the clk side drains what is outstanding and takes the transmit link down.
The registers must then be programmed again.

Link bring-up
-------------

The bridge raises ``chi_txlinkactivereq`` once LINK_EN is set and the configuration has reached
clk (LINK_STATUS.CONFIG_LOADED). The mesh acknowledges with ``chi_txlinkactiveack`` and grants
credits on REQ, RSP and DAT. For the receive direction the mesh raises ``chi_rxlinkactivereq``,
the bridge acknowledges and grants the mesh 15 credits on RXRSP and RXDAT, one a cycle.
``tlp_rx_ready`` stays low until both directions are in RUN.

For full rate, the mesh must grant 15 credits on each transmit channel and return each within
8 cycles. The mesh must be configured never to retry this requester. The bridge does not replay
requests, and a RetryAck is counted as an error.

Clearing LINK_EN stops new TLPs, drains everything outstanding and takes the transmit link down,
returning held credits with link credit return flits. LINK_STATUS.IDLE and the transmit link state
show when this has finished.

Register programming order
--------------------------

#. Read ID (0x574C4B01) to check the block is present.
#. Write NODE_ID (this requester's SrcID and the home's TgtID), COMPLETER_ID and MEM_ATTR.
#. Write CTRL.LINK_EN = 1.
#. Poll LINK_STATUS until CONFIG_LOADED is set and both link states read RUN.

Change NODE_ID, COMPLETER_ID or MEM_ATTR only with LINK_EN at 0 and LINK_STATUS.IDLE set. The clk
side takes new values only while nothing is outstanding, so a change made while traffic flows takes
effect at some later idle point. After ``rst_n`` alone the registers keep their values and the
configuration is sent to clk again without software action.

Port timing and loads
---------------------

The block's port timing assumes the budgets below, counted from the mean clock arrival at its port
registers. The top must meet the outside part.

========== ============== =============== ============================ ===========
Ports      Input delay    Output delay    Driver                       Load
========== ============== =============== ============================ ===========
``tlp_*``  400 ps         400 ps          BUFx4_ASAP7_75t_R            4 fF
``chi_*``  500 ps         550 ps          BUFx4_ASAP7_75t_R            10 fF
``ahb_*``  1.6 ns         1.6 ns          BUFx4_ASAP7_75t_R            4 fF
========== ============== =============== ============================ ===========

Every port is registered inside the block, so no path runs through it. ``rst_n`` and ``hresetn``
are asynchronous inputs. ``scan_en`` is timed as an input on the 100 MHz shift clocks, and
``test_mode`` is static.

Scan
----

The block has 16 scan chains on ``scan_in[15:0]`` and ``scan_out[15:0]``. One chain carries the
hclk flops and fifteen carry the clk flops, and no chain mixes clocks. Every link inverts, because
ASAP7 scan flops have only QN, so a chain's polarity is that of its length (and of any inverter
on it). The chain list that ``make check-chains`` writes gives each chain's flops, clock, length
and polarity. Shift with ``test_mode`` at 1 and ``scan_en`` at 1, both clocks at
up to 100 MHz. With ``test_mode`` at 1 the reset synchronizers are bypassed, so the reset pins act
directly. Clock gates pass the clock while ``scan_en`` is high, and the SRAMs are disabled while
``scan_en`` is high. In function ``scan_en`` and ``test_mode`` must be 0.

Power and bumps
---------------

The block's grid uses M8 and M9 only above the cell rails. It expects package bumps on a 50 um grid
anchored at (25 um, 25 um) from its die origin, VDD where the sum of the column and row index is
even and VSS where it is odd, each on a 16 um square pad on M9. Its static IR drop is kept within
3% per rail at 1.25 times the virus power, which is its own share of the supply budget. The drop in
the package and in any grid above the block adds to it, so the chip's budget must leave the block
its 3%.

Routing over the block
----------------------

Signals use M1 to M7. A third of the M7 tracks are left free for the top's mesh wiring, as evenly
spaced vertical channels that the LEF abstract leaves open. M8 and M9 carry the block's power grid
and are not available over the block.

Hand-off views
--------------

======================================= ===================================================
View                                    Contents
======================================= ===================================================
GDS                                     Routed layout of ``woodlark_iob``
LEF abstract                            Outline, pins, blockages on M1 to M6, M7 outside the
                                        channels, and the M8 and M9 grid
Liberty                                 Timing model of the block at SS and FF
Netlist                                 Scan-inserted gate-level Verilog
SPEF                                    Extracted parasitics of the routed block
SDC                                     Constraints for ``func`` and ``shift``
Virus IR map                            Static IR drop per rail at the virus power
======================================= ===================================================

All views are built by ``make`` from the repository. ``make views`` writes the LEF abstract and
the two Liberty views into build/views and checks them against the database and the netlist. IR
figures that rest on the SRAM power figures (3 mW for each 256x128 and 2 mW for the 256x64) are
estimates.

A few things to know about the Liberty views:

- Each corner is written in an OpenSTA session of its own, with only that corner's libraries
  loaded, so the FF view carries the fast clock-to-output delays.
- They are written without the input driving cell of the block's SDC, which would otherwise be
  counted into every arc a second time at the top.
- The clock-to-output arcs include the block's clk tree latency (about 490 ps at SS), so the input
  hold requirements are large (257 ps at SS on ``tlp_rx_valid``, for example). The top's tree
  should allow for that latency.
- They model the ``func`` mode only. ``scan_en`` and ``test_mode`` are held by case analysis and
  have no arcs, and there is no shift-mode view.
- The 5% OCV derates and clock uncertainty of the block's SDC are not in the model, and only the
  late clock-to-output delay is written, also in the FF view.

The LEF abstract obstructs M1 to M6 over the whole block and M7 outside the channels. M8 and M9
are obstructed over the whole block, the supply pins included, as ``write_abstract_lef`` gives
them.
