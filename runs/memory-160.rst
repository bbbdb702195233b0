Memory-160: detailed route memory on pass6-160's database
=========================================================

Pass6-160's detailed route peaked at 47.4 GB on 8 threads, on a machine with 47 GB, and the ECO's
router needs about as much. Every other stage stayed under 6 GB. These tests ran the flow's own
detailed route step (``detail_route.tcl``, 8 threads) on copies of pass6-160's global-routed
database, each stopped after 20% of the first iteration, where the pass6-160 log shows the
growth::

    [INFO DRT-0267] ... elapsed time = 00:00:26, memory = 5648.69 (MB), peak = 5729.05 (MB)
    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 10% with 0 violations.
        elapsed time = 00:02:04, memory = 19438.91 (MB).
        Completing 20% with 0 violations.
        elapsed time = 00:03:46, memory = 30949.20 (MB).

Cause
-----

The router (OpenROAD 26Q2) cuts its first iteration into 4,565 tiles of 7 x 7 global route cells
and routes them in batches of up to 1,024 tiles, a batch size that no command option changes.
Each tile builds a checker holding every shape within 2 um of the tile, and the router keeps it
until the whole batch has been written back. Memory therefore climbs with each finished tile, by
about 28 MB a tile in pass6-160, up to the end of the first batch at 22%. Each later batch raised
it by about 4 GB more, to 45.5 GB at the end of the iteration and 47.4 GB at the peak. We did not
measure how much of that rise is the routes written back and how much is allocator waste.
Violations play no part in the climb, since a batch writes its violations back only when it ends, and
the log counts none up to 20%.

At 20% the memory is live data, not allocator waste. ``malloc_trim(0)``, called through gdb in
the router at 20% of test route-nov1, returned nothing (RSS 21.37 GB before, 21.50 GB a moment later).

Most of the shapes near a tile are supply cuts on V1. pdngen had filled the whole overlap of each
M1 and M2 rail with cuts at the minimum pitch, 5,340,380 of them, 93% of the 5.73 million V1
shapes that the router reads. The M2 to M8 stacks hold 199,565 cuts in all, and the M8 to M9 vias
460,845.

Tests
-----

The tests shared the machine with other work (load 17 to 26 on 15 cores), so their times are
about twice those of pass6-160, which ran on a quieter machine.

=============== ==================================== ========== ========== ========== ==========
Run             Database and setting                 Before     10%        20%        Time to
                                                     iteration                        20%
=============== ==================================== ========== ========== ========== ==========
pass6-160       as built                             5.66 GB    19.4 GB    31.0 GB    3:46
route-arena2    as built, MALLOC_ARENA_MAX=2         stopped    stopped    stopped    stopped
route-nov1      M1-M2 rail cuts removed (diagnostic) 4.96 GB    12.3 GB    19.6 GB    8:35
route-v1pitch   M1-M2 rail cuts at a 0.54 um pitch   5.59 GB    12.8 GB    20.3 GB    6:58
=============== ==================================== ========== ========== ========== ==========

Route-arena2 was stopped in pin access. With two malloc arenas for eight threads it spent most of
its time waiting for the allocator. In a perf sample during pin access, malloc, free and the arena locks took over half of
the samples, and 18 minutes after it started it had finished 30,000 of the 94,982 pin access groups, while
route-nov1, under the same load with the default allocator, finished all of them in 14 minutes.
With the default allocator the eight threads already have eight arenas, so no setting of
MALLOC_ARENA_MAX below that helps, and the trim above shows nothing for it to return. A test with
the M2 to M8 stacks removed was stopped in pin access to make room for route-v1pitch, so the
stacks' share rests on their count alone. Scaled from the rail cuts of route-nov1 (about 2.4 KB a
cut for each tile that holds it), their 199,565 cuts would come to about 0.4 GB at 20%.

Fix
---

The core grid now joins the M1 and M2 rails with one V1 cut every 0.54 um (``add_pdn_connect
-cut_pitch 0.54``). pdngen then draws 357,200 rail cuts instead of 5,340,380, each array over the
same extent as before. Route-v1pitch is pass6-160's database with its rail arrays redrawn so,
which matched pdngen's count exactly. Its growth to 20% was 14.75 GB against 25.29 GB as built,
42% less, and only 0.1 GB above route-nov1, which had no rail cuts at all. Pin access took 10 min
55 s in route-v1pitch and 14 min 17 s in route-nov1 under the shared load (6 min 43 s in
pass6-160).

Scaled by the same 58%, pass6-160's 47.4 GB peak would come to about 30 GB. If the rise after the
first batch did not shrink with the tiles at all, the peak would be 47.4 GB less the 10.5 GB
saved at 20%, about 37 GB. Both are estimates for a whole route, and both are under 40 GB.

The rails stay in parallel. With the platform's 70 and 46 ohm/um for M1 and M2 and 17.2 ohm a V1
cut, the current shares between them within about 0.3 um, against about 15 um between stacks
along a rail.

Not checked
-----------

The grid change takes effect from the floorplan stage, so no whole detailed route, ECO, DRC, LVS
or IR drop run has been made with it. The peak of a whole detailed route and of ``make eco``, the
time per iteration and the violations by iteration need the next full pass. The IR drop of the
new rails is expected to move little but has not been measured.

The ECO's router reads a routed database, so each tile's checker holds the routes as well. The
ECO's detailed route on pass3-160's database (runs/pass4-160.rst) reached 44.8 GB at 20% of its
first iteration, from 8.9 GB before it. The same saving would leave it near 34 GB at 20%, closer to the limit than
the route, and only a run of ``make eco`` on the next pass will show its peak.
