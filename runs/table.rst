Runs
====

Every run of the layout flow at full size (146,000 cells after synthesis, 14
SRAMs), with the flow changes of each record. r0 to r7 ran on the netlist of
commit 8ea47fc, r8 on that of commit 86de25c, and r9 onwards on the frozen RTL
of a714145. Setup figures are at the slow corner, hold figures the worst of
both corners (r0 loaded the slow corner alone). Overflow is the total of the
router's final congestion table, in gcell edges. Cell area excludes the SRAMs
(1.50 mm2).

=====  ==========  ===================  ========  ==========  =========  ========  =====  ==========
Run    Date        Stage reached        WNS (ns)  TNS (ns)    Hold (ns)  Overflow  DRC    Cells (mm2)
=====  ==========  ===================  ========  ==========  =========  ========  =====  ==========
r0     2026-12-22  placement            -0.38     -1.08                                   2.48
r0     2026-12-22  clock tree           -3.53     -64.17      -0.24                       2.57
r0     2026-12-22  global route         -4.79     -129.24     -0.39      3,721
r1     2026-12-22  placement            -0.37     -3.57                                   2.48
r1     2026-12-22  clock tree           +0.24     0.00        +0.05                       2.59
r1     2026-12-22  global route         -0.22     -0.69       -0.21      1,752
r2     2026-12-22  placement            -2.71     -4.42
r2     2026-12-22  clock tree           +0.25     0.00        +0.04
r2     2026-12-22  global route         +0.23     0.00        +0.05      570
r3     2026-12-22  clock tree, stopped  -20.30    -6,198.92   -0.56                       2.49
r4     2026-12-22  placement, stopped   -8.69     -2,215.44                               2.49
r5     2026-12-22  placement            -0.31     -0.80                                   2.49
r5     2026-12-22  clock tree           +0.27     0.00        +0.03                       2.58
r5     2026-12-22  global route         +0.21     0.00        +0.03      96
r6     2026-12-22  global route         +0.21     0.00        +0.04      78
r6     2026-12-22  detailed route       +0.67     0.00        -0.38                0
r7     2026-12-22  detailed route       -0.12     -0.58       +0.04                0      2.64
r7     2026-12-22  sign-off slack       -0.41     -12.89      +0.05                       2.64
r8     2026-12-22  placement            -0.06     -0.66                                   2.49
r8     2026-12-22  clock tree           -0.04     -0.11       +0.05
r8     2026-12-22  global route         +0.07     0.00        +0.06      43
r8     2026-12-22  detailed route       +0.14     0.00        +0.03                0      2.61
r8     2026-12-22  sign-off slack       -0.27     -0.29       +0.03                       2.61
r9     2026-12-23  detailed route       -0.02     -0.02       +0.09                0
r10    2026-12-23  placement            -0.05     -0.05                                   2.56
r10    2026-12-23  global route                                          61
r10    2026-12-23  detailed route       +0.17     0.00        +0.09                0      2.59
r10    2026-12-23  sign-off slack       -0.02     -0.02       +0.07                       2.59
r11    2026-12-23  global route, stop   -4.54                 +0.08      132
r12    2026-12-23  clock tree           +0.24     0.00        +0.04
r12    2026-12-23  global route         +0.35     0.00        +0.07      177
r12    2026-12-23  detailed route       +0.35     0.00        +0.07                0
r12    2026-12-23  sign-off slack       +0.10     0.00        +0.006
r13    2026-12-23  placement            -0.59     -0.85                                   2.56
r13    2026-12-23  global route                                          161
r13    2026-12-23  detailed route       +0.12     0.00        +0.08                0
r14    2026-12-23  clock tree           +0.12     0.00        +0.03                       2.63
r14    2026-12-23  global route         -0.12     -0.12       +0.09      170
r14    2026-12-23  detailed route       +0.23     0.00        +0.08                0
r14    2026-12-23  sign-off slack       +0.08     0.00        +0.05
r15    2026-12-23  detailed route       +0.23     0.00        +0.08                0      2.64
r15    2026-12-23  sign-off, whole      +0.07     0.00        +0.05                3      2.64
r16    2026-12-23  global route                                          188
r16    2026-12-23  detailed route       +0.32     0.00        +0.08                0
r16    2026-12-23  sign-off, whole      +0.07     0.00        +0.04                0      2.64
r17    2026-12-23  global route         +0.33     0.00        +0.09      81
r18    2026-12-23  global route         +0.22     0.00        +0.08      51
r19    2026-12-23  global route         +0.23     0.00        +0.07      21
r20    2026-12-23  global route         +0.27     0.00        +0.08      5
r20    2026-12-23  detailed route       +0.02     0.00        +0.03                0      2.63
r20    2026-12-23  sign-off slack       +0.07     0.00        +0.05                       2.63
r20    2026-12-23  sign-off, whole      +0.07     0.00        +0.05                0      2.63
r20 B  2026-12-23  B-step ECO, whole    +0.07     0.00        +0.03                0      2.63
r20    2026-12-23  release, whole       +0.07     0.00        +0.05                0      2.63
r20 B  2026-12-23  release, whole       +0.07     0.00        +0.03                0      2.63
r20    2026-12-24  release 1.0.1        +0.07     0.00        +0.05                0      2.63
r20 B  2026-12-24  release 1.0.1        +0.07     0.00        +0.03                0      2.63
r21    2026-12-23  global route         +0.26     0.00        +0.09      9
r21    2026-12-23  detailed route       +0.05     0.00        +0.05                0
r22    2026-12-24  timing stage         +0.08     0.00        -0.02      108       0
r23    2026-12-24  timing stage         +0.10     0.00        +0.06      84        0
r24    2026-12-24  timing stage         -0.06                 +0.07      1         0
r25    2026-12-24  timing stage         +0.08     0.00        +0.05      1         0      2.55
r26    2026-12-24  timing stage         +0.06     0.00        +0.06      81        0
r26    2026-12-24  record run           +0.06     0.00        +0.06                0      2.56
r26 B  2026-12-24  record run           +0.04     0.00        +0.04                0      2.56
r26    2026-12-24  sign-off, whole      +0.06     0.00        +0.06                0      2.56
r26 B  2026-12-24  B-step ECO           +0.03                 +0.04
r26    2026-12-24  release 1.1          +0.06     0.00        +0.06                0      2.56
r26 B  2026-12-24  release 1.1          +0.04     0.00        +0.04                0      2.56
r27    2026-12-25  global route         +0.31     0.00        +0.09      0
r27    2026-12-25  timing stage         +0.07     0.00        +0.06      0         0
r27    2026-12-25  record run           +0.07     0.00        +0.06                0      2.62
r27 B  2026-12-25  B-step ECO           +0.05                 +0.04
r27 B  2026-12-25  record run           +0.07     0.00        +0.04                0      2.62
r27    2026-12-25  release 1.2          +0.07     0.00        +0.06                0      2.62
r27 B  2026-12-25  release 1.2          +0.07     0.00        +0.04                0      2.62
r28    2026-12-25  placement            -0.44     -2.17
r28    2026-12-25  clock tree           +0.35     0.00        +0.04
r28    2026-12-25  global route         +0.39     0.00        +0.06      0
r28    2026-12-25  timing stage         +0.36     0.00        +0.05      0         0
r28    2026-12-25  record run           +0.36     0.00        +0.05                0      2.61
r28 B  2026-12-25  B-step ECO           +0.29                 +0.03
r28 B  2026-12-25  record run           +0.36     0.00        +0.03                0      2.61
r28    2026-12-25  release 1.3          +0.36     0.00        +0.05                0      2.61
r28 B  2026-12-25  release 1.3          +0.36     0.00        +0.03                0      2.61
=====  ==========  ===================  ========  ==========  =========  ========  =====  ==========

Placement figures are before the clock tree, with ideal clocks. The r3 clock
tree figures are from before its repair, which was stopped. Detailed route
figures up to r16 are the flow's own, on wires extracted with the nominal
rules; up to r8 the flow's timer read no wire after routing (run record r10),
so those rows are on pin loads alone. From r20 the flow times the routed
layout at the RC of the sign-off corners (maximum RC at the slow corner,
minimum at the fast one). r9 reran only the route stage of r8, and r15 only
that of r14. The sign-off slack rows are the sign-off's slack check alone,
and the whole rows whole sign-off runs (all modes and corners, maximum RC at
the slow corner). DRC is the router's count of violations, and on the whole
sign-off rows the kit's deck's markers. "r20 B" is the B-step ECO on r20 (the release rows: with the 0.75 ns transition aim),
whose hold figure is at 60 ps of uncertainty. r22 to r26 carry the clock
gates of release 1.1 (run record r22 to r26); their timing-stage rows are
the flow's timing of the routed layout at the sign-off corners, and r22 to
r25 have a core smaller than release 1.0's. r27 adds the spare cells, the
``scan_en`` tree and the fixed ties of release 1.2 (run record r27). r28
carries release 1.3's RTL, with Metal2 at 0.35 at global route (run record
r28).
