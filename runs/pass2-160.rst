Pass2-160: the registered write buffer SRAM inputs, through the clock tree
==========================================================================

Synthesis to global route of commit 6397cca, in which every SRAM input of the write buffer comes
from a register (the fix for the worst path of pass1-160). The flow is that of pass1-160. Its
aim was the setup slack of the new path after global route. The run stopped in the repair after
global route, so that figure does not exist.

=================================== =============================================================
Scan chains                         25,085 scan flops in 16 chains
Setup at SS after placement, clk    +6.7 ps (ideal clocks)
Hold at FF after placement          -13.4 ps (ideal clocks)
Clock tree and repair               9,460 hold buffers, setup +0.3 ps, hold -22.0 ps after
                                    legalization
Global route                        0 overflow, 23.4% of M2 to M7 used
Repair after global route           stopped with GRT-0229
=================================== =============================================================

Global routing itself converged as in pass1-160. The repair that follows it then stopped, after
12,000 of 149,272 nets and before any buffer was inserted::

    [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (50, 153) usage=65535 limit=3400

A usage of 65535 is the top of a 16-bit count, not a real demand, since the same edge was within
its capacity in the router's final report a minute earlier. The cause was not found. The GCell
(50, 153) lies near x 29 um, y 87 um, in the west logic band. A second run of the stage from the
same clock tree database stopped at the same edge with the same count, so the fault is repeatable.
The next step is a hook that reports the nets crossing that edge before the repair.

The RTL of the next pass differs again (commit 3318652, the specified queue sizes), which grew the
outline to 217.566 x 326.43 um and the synthesized netlist to 143,704 cells.
