Runs
====

One row for each run that decided something. Setup and hold are at the slow and fast corners in
the flow's own timing (ideal clocks at placement, the built tree from the clock tree on, placement
or global route parasitics), in the func mode with ``scan_en`` free. Overflow and DRC are blank
where the run stopped before global and detailed routing. Pass3-160 is the first run to reach a
routed database and GDS; its final figures come from the flow's final report on extracted
parasitics.

Memory figures are the peak resident size that GNU time gives in KiB. Up to pass8-160 the records
divide it by 10^6 and write GB; from pass9-160 on they give GiB (divided by 1024^2), the unit in
which ``free -g`` gives the machine's 47. A figure of the older kind is 4.9% above its GiB value
(pass8-160's ECO: 42,407,120 KiB, written 42.4 GB, is 40.4 GiB).

=========== ======== ========== ========= ========= ========== ========= ======= =================
Run         Commit   Stage      WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC     Area
=========== ======== ========== ========= ========= ========== ========= ======= =================
trial-256   eab471d  placement  -58.8     -220.3    -17.4                        32,392 um2 synth,
                                                                                 37,214 um2 placed
place-160   b6c3dc5  placement  +6.4      0         -17.4                        30,833 um2 synth,
                                                                                 143,363 instances
function    b6c3dc5  bench,                                                      23 of 30 mutants
                     mutants
function-2  21cca2a  bench,                                                      28 of 30 mutants
                     mutants
pass1-160   c1befe3  placement  +15.6     0         -13.3                        140,340 instances
pass1-160   c1befe3  clock tree +0.9      0         -22.5                        143,137 instances
pass1-160   c1befe3  global     -52.7     -82.7     +2.9       0                 153,953 instances,
                     route                                                       34,457 um2
pass1-160   c1befe3  detailed                                            31,241  iteration 1 of
                     route                                                       detailed route,
                     (stopped)                                                   stopped
function-3  6397cca  bench,                                                      28 of 30 mutants,
                     mutants,                                                    coverage 99.6%
                     coverage                                                    lines, 99.4%
                                                                                 branches
function-4  3318652  bench,                                                      28 of 30 and 18 of
                     mutants,                                                    20 mutants, 99.6%
                     coverage                                                    lines and branches,
                                                                                 143,704 cells synth
pass2-160   6397cca  placement  +6.7                -13.4                        141,399 instances
pass2-160   6397cca  clock tree +0.3                -22.0                        144,220 instances
pass2-160   6397cca  global                                    0                 repair stopped,
                     route                                                       GRT-0229
pass3-160   dbf4499  placement  +14.5     0                                  48% utilization
pass3-160   dbf4499  clock tree +0.7      0         +5.0                         10,254 hold buffers
pass3-160   dbf4499  global     -88.1     -7,300.9  -44.6      0                 no repair after
                     route                                                       global route
pass3-160   dbf4499  final,     -92.0     -2,886.4  -22.8      0         71      35,209 um2, 50%,
                     extracted                                                   GDS written
pass4-160   fc06d28  clock tree +0.03     0         +5.0                         6,068 hold buffers
pass4-160   fc06d28  global     -27.8     -662.0    -16.8      0                 after repair and a
                     route                                                       fresh global route
pass4-160   fc06d28  final,     -54.6     -232.2    -9.3       0         0       50.56%, GDS
                     extracted                                                   written
pass5-160   2a234bb  global     -69.3     -6,672.1  -15.3      0                 before repair; new
                     route                                                       power grid
pass5-160   2a234bb  global     -8.3      -41.2     -11.2      0                 after repair and a
                     route                                                       fresh global route
pass5-160   2a234bb  final,     -17.0     -54.0     -5.8       0         0       50.96%, GDS
                     extracted                                                   written
function6   1860af3  bench,                                                      park queue RTL; 29
                     mutants,                                                    of 30 and 18 of 20,
                     coverage                                                    99.65% / 99.59%
function7   f6f782e  bench,                                                      directed park and
                     mutants,                                                    release cases, same
                     coverage                                                    figures
pass6-160   73da9c1  clock tree +0.3      0         +5.0                         5,075 hold buffers,
                                                                                 147,200 cells synth
pass6-160   73da9c1  global     -65.1     -12,039   -14.6      0                 before repair
                     route
pass6-160   73da9c1  global     +18.6     0         -5.5       0                 after repair and a
                     route                                                       fresh global route
pass6-160   73da9c1  final,     +18.9     0         -8.9       0         0       50.26%, GDS
                     extracted                                                   written
memory-160  ce18c54  detailed                                                    pass6-160 copies,
                     route, 20%                                                  31.0 GB at 20% as
                     of first                                                    built, 20.3 GB with
                     iteration                                                   V1 at 0.54 um
function8   457494d  bench,                                                      np_saturation
                     coverage,                                                   failed (bench
                     mutants                                                     stimulus), so
                                                                                 coverage and
                                                                                 mutants stopped
function9   54179e5+ bench,                                                      closure RTL; 29 of
                     mutants,                                                    30 and 18 of 20,
                     coverage,                                                   99.67% / 99.61%,
                     faults                                                      unaligned 1000
pass7-160   733c6bf  placement                                                   DPL-0036, then
                     (twice                                                      DPL-0033; third
                     failed)                                                     try placed
pass7-160   733c6bf  clock tree +0.38     0         +5.0                         8,578 hold buffers,
                                                                                 156,120 cells synth
pass7-160   733c6bf  global     -68.0     -14,640   -13.2      0                 before repair
                     route
pass7-160   733c6bf  global     +3.5      0         -16.8      0                 after repair and a
                     route                                                       fresh global route
pass7-160   733c6bf  detailed                                            0       seven iterations,
                     route                                                       70 min, 36.7 GB
                                                                                 peak
pass7-160   733c6bf  ECO,                                                        stopped three
                     partial                                                     times: 1.76
                     route                                                       million violations
                                                                                 in the first batch
pass7-160   733c6bf  sign-off,  -17.5     -145      -28.0                        no ECO; SIGNOFF
                     extracted                                                   FAIL, IR 2.56% /
                                                                                 2.65%, skew 96.9 ps
clean-1     0ca08c3  make                                                        clean clone;
                     signoff,                                                    Yosys signal 11 in
                     synthesis                                                   OPT_CLEAN after
                                                                                 25 s
clean-2     a86cdbb  make                                                        clean clone, Yosys
                     signoff,                                                    on one thread;
                     placement                                                   stopped by its id
                                                                                 once the ECO's
                                                                                 route was found
                                                                                 broken
pass7e-160  6aba914  ECO,       +15.7     0         -6.8                 0       887 buffers; whole
                     whole new                                                   new route 62 min,
                     route                                                       39.9 GB
pass7e-160  6aba914  sign-off,  met       0         -2.6                         SIGNOFF FAIL (see
                     extracted                                                   signoff.rst)
pass8-160   469f021  global     +2.5      0         -5.2       0                 clean clone; 1,409
                     route                                                       hold buffers, 51
                                                                                 min
pass8-160   469f021  detailed                                            0       72 min, 37.5 GB
                     route
pass8-160   469f021  ECO,       +13.2     0         +3.5                 0       ~16,100 hold
                     whole new                                                   buffers (15 ps);
                     route                                                       88 min, 42.4 GB
ctsy        059e05a  clock tree                                                  pass7-160 placed;
                     (rerun)                                                     clock pins over
                                                                                 60 ps: 92 -> 0
pass9-160   211666c  global     +11.1     0         -2.1       0                 clean clone; 1,398
                     route                                                       hold buffers, 45
                                                                                 min
pass9-160   211666c  detailed                                            0       72 min, 35.8 GiB
                     route
pass9-160   211666c  ECO,       +7.4      0         +1.6                 0       2,437 instances
                     whole new                                                   changed (8 ps);
                     route                                                       79 min, 39.3 GiB
pass9-160   211666c  sign-off,  met                 -5.1                         slack FAIL (16 hold
                     extracted                                                   endpoints), ir
                     (ended)                                                     2.43% / 2.75%;
                                                                                 skew 67.7 ps,
                                                                                 52.80%
grid9       (after   clock tree                                                  new grid
            211666c) and global -16.3     -16.3     -1.6       0                 (grid-pass9.rst) on
                     route                                                       pass8-160's
                                                                                 placement; 1,352
                                                                                 hold buffers
ecoi        a9e645d  ECO trial                                                   pass9-160 routed;
                     (touched                                                    811 hold buffers,
                     nets)                                                       3,850 nets; DRT-1231
                                                                                 after 19.5 min, 39 GB
clocks9     211666c  sign-off,                                                   pass9-160: clock
                     clocks                                                      slew 39.63 ps on
                     only                                                        28,268 register
                                                                                 pins; port skew met
pass10-160  59e5722  global     +13.9     0         -23.5      0                 clean clone; 1,457
                     route                                                       hold buffers, 57
                                                                                 min (shared cores)
pass10-160  59e5722  detailed                                            0       85 min, 36.5 GiB
                     route
pass10-160  59e5722  ECO,       +8.65     0         +4.29                0       1,939 instances
                     whole new                                                   changed (8 ps), SPEF
                     route                                                       in both corners; 89
                                                                                 min, 40.4 GiB
pass10-160  59e5722  sign-off,  met                 met                  pass    slack and ir fail
                     extracted                                                   only on pending
                     (ended)                                                     rows; IR 2.03% /
                                                                                 2.14%; skew 65.8 /
                                                                                 75.1 ps, 52.74%
pass10-160  cccb231  sign-off,  +8.65               +4.29                FAIL    28 checks pass;
                     whole                                                       routing: 1 M2
                     (signoff-                                                   corner spacing that
                     checks)                                                     the ECO route's
                                                                                 count missed; 78 min
route-fix   9ee7f8b  route fix                                           (open)  pass10-160 ECO'd:
                     (ended)                                                     DRT-1231 on a new
                                                                                 untouched pin in
                                                                                 each of 3 rounds
ecosplit    08c7c8e  ECO in two +8.65     0         +4.29                0       pass10-160 routed
                     sessions                                                    copy: same route;
                                                                                 5.6 and 35.7 GiB
route-fix2  8be2056  route fix                                           0       pass10-160 ECO'd:
                     by wire                                                     net25132's M2
                     edit                                                        bridge one track
                                                                                 down; 1 marker
                                                                                 before, 0 after
pass10-160  3c330a8  sign-off,  +8.65               +4.29                PASS    29 checks pass;
                     whole,                                                      routing 6 of 6;
                     after the                                                   85 min
                     route fix
pass10-160  3c330a8  release    +8.65               +4.29                PASS    30 checks pass;
                     run                                                         record 27 of 27;
                     (release)                                                   81 min; v1.0
function10  46729e8  bench,                                                      RTL repairs; 29 of
                     mutants,                                                    30 and 18 of 20,
                     coverage                                                    99.67% / 99.61%
pass11-160  fe9379c  global     +10.52    0         -2.75      0                 clean clone; 1,848
                     route                                                       hold buffers, 70
                                                                                 min
pass11-160  fe9379c  detailed                                            0       110 min, 36.5 GiB
                     route
pass11-160  fe9379c  ECO        +0.86     0         -6.69                        241 hold buffers;
                     repair                                                      hold +8.0 at its
                     (route                                                      margin; its route
                     ended)                                                      ended in its
                                                                                 first iteration
pass11-160  fe9379c  ECO route  +15.58    0         +3.91                0       same repair; 76
                                                                                 min, 35.8 GiB
pass11-160  8b7f790  sign-off   +15.59              +0.47                FAIL    27 pass; ir 2.50%
                     (first                                                      VDD, 2.90% VSS;
                     ECO)                                                        clock slew 121.7
                                                                                 ps on one pin
pass11-160  89cb917  ECO route  +16.29    0         -1.24                0       spread span, trunk
                     (second)                                                    register buffered;
                                                                                 70 min, 35.7 GiB
pass11-160  2e09dd0  sign-off   +16.30              -1.24                FAIL    28 pass; ir 2.00%
                     (second                                                     / 2.21%; hold miss
                     ECO)                                                        on one endpoint
function11  28d1f4d  bench,                                                      ready register
                     mutants,                                                    and link states;
                     coverage                                                    29 of 30, 18 of
                                                                                 20, 99.67% /
                                                                                 99.61%
pass11-160  f1dd5c1  ECO route            0         -1.15                0       third ECO (2e2c015
                     (third)                                                     flow files); 72
                                                                                 min; no sign-off
pass12-160  f1dd5c1  global     +4.38     0         -1.10      0                 clean clone; 2,188
                     route                                                       hold buffers, 49
                                                                                 min
pass12-160  f1dd5c1  detailed                                            0       68 min, 36.5 GiB
                     route
pass12-160  f1dd5c1  ECO route  +10.24    0         +1.28                0       552 hold buffers,
                                                                                 31 spread; 69
                                                                                 min, 36.0 GiB
pass12-160  2d6738a  sign-off   +10.24              +1.28                FAIL    slack: 2 stale
                                                                                 pending rows;
                                                                                 check-skew 83.7
                                                                                 ps (limit 80)
pass12-160  25e102b  ECO route  +2.80     0         -1.67                0       second ECO: SRAM
                     (second)                                                    tap moved, 560
                                                                                 hold buffers; 70
                                                                                 min, 35.9 GiB
pass12-160  4cdce2e  threshold  +2.80     0         +2.07                        5 registers LVT
                     swaps                                                       to RVT
pass12-160  4cdce2e  sign-off   +2.801              +2.069               FAIL    electrical: 18
                                                                                 pins of one net
                                                                                 at 0.3253 ns
                                                                                 (FF); check-skew
                                                                                 58.6 ps
pass12-160  0d226b1  slew step                                           146     BUFx10 ->
                     route                                                       BUFx16f, 2 nets;
                                                                                 1 DRT-1231
                                                                                 round; 69 min;
                                                                                 set aside
pass12-160  1b73203  ECO route  +8.66     0         -1.23                0       third ECO: slew
                     (third)                                                     margin 15%, 9
                                                                                 buffers in 7
                                                                                 nets; 70 min,
                                                                                 36.0 GiB
pass12-160  1b73203  threshold  +8.66     0         +2.93                        5 registers LVT
                     swaps                                                       to RVT
pass12-160  1b73203  sign-off   +8.658              +2.942               PASS    29 passed;
                                                                                 check-skew 57.3
                                                                                 ps; SRAM FF
                                                                                 hold +7.726 ps
=========== ======== ========== ========= ========= ========== ========= ======= =================

Records: trial-256.rst, size.rst, place-160.rst, function.rst, pass1-160.rst, pass2-160.rst,
pass3-160.rst, pass4-160.rst, pass5-160.rst, pass6-160.rst, signoff.rst, memory-160.rst,
grid-pass7.rst, pass7-160.rst, pass8-160.rst, grid-pass9.rst, pass9-160.rst, pass10-160.rst,
pass11-160.rst and pass12-160.rst.

RTL freeze: the RTL is frozen at commit eb28ab5, after pass3-160 ran it from synthesis through GDS
and a whole sign-off run. Later RTL changes each give their reason from a report, a review or a
failing test. The changes since are the park queue (commit 1860af3), for the failing np_saturation
run, the closure RTL (merges f02b392 and 457494d), for the park queue review, and the repairs of
commit 4edfd80, for the bench cases of function10 (runs/function.rst).
