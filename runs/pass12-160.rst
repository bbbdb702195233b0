Pass12-160: the flow of the RTL with both link repairs
=====================================================

Pass12-160 is the layout of the RTL of commit f1dd5c1: the repairs of function10 (commit 4edfd80)
and the receive port's ready register set only for a cycle in which both links are in RUN
(function11, runs/function.rst), with the SDC whose 10% on the two SRAM cells also derates their
setup and hold checks (commit fe9379c). It replaces pass11-160, whose RTL lacks the second link
repair. It is ``make synth floorplan place cts grt route eco finish``, the flow half of ``make
signoff``, from a fresh clone of f1dd5c1 under /work beside the specification's lock, with an
empty build folder and every stage at 8 threads, started at 22:04. Later commits of the session
change the bench, documents and records, not the flow's inputs.

Beside it the machine ran pass11-160's third ECO (8 threads, 22:09 to 23:31, during this pass's
placement, clock tree and global route), local bench builds and runs (one thread each), and the
CI check of the landing commit (pinned to seven cores, this flow to eight, from 23:34, during the
detailed route).

Flow
----

Wall time and peak memory of each stage, from the stage logs' own time lines (stage_times.py).

====================== ========= =================
Stage                  Wall time Peak memory (GiB)
====================== ========= =================
1_1_yosys_canonicalize 0:00:06   0.2
1_2_yosys              0:03:12   0.6
1_synth                0:00:17   1.1
2_1_floorplan          0:02:20   1.6
2_2_floorplan_macro    0:00:12   0.9
2_3_floorplan_tapcell  0:00:12   0.9
2_4_floorplan_pdn      0:01:22   1.2
3_1_place_gp_skip_io   0:00:54   1.1
3_2_place_iop          0:00:12   0.9
3_3_place_gp           0:08:52   3.0
3_4_place_resized      0:04:04   1.8
3_5_place_dp           0:04:18   2.2
4_1_cts                0:18:45   3.9
5_1_grt                0:48:41   5.6
total                  1:33:27   5.6
====================== ========= =================

============== ===========================================================================
Stage          Result
============== ===========================================================================
synthesis      155,976 cells (pass11-160: 156,253)
clock tree     3,967 hold buffers (to 5 ps on placement parasitics); setup +0.15 ps, hold
               +5.00 ps in the stage's own timing. No register clock pin is left on a net that
               also drives the tree's buffers (scratch scan of 4_cts.odb), so the ECO's trunk
               step does not act on this layout.
global route   before repair setup -84.44 ps, hold -8.61 ps; repair of 2,493 setup endpoints
               (747 resized, 61 buffers) and 1,195 hold endpoints (2,188 hold buffers, with 35
               ps of hold uncertainty on the ten SRAM clock pins); after a fresh global route
               setup +4.38 ps, hold -1.10 ps; 0 overflow (23.63% of resources used)
detailed route running when this record was written
============== ===========================================================================

The rail span under the write buffer's bank 0 high SRAM that flow/ir_spread.txt lists (x 78 to
94 um, y 239.7 to 240.4 um) holds 31 buffers after detailed placement here, against 20 in
pass11-160 at the same stage and 33 in its ECO (scratch count on 3_5_place_dp.odb), so the ECO's
spread step acts on this layout as well.
