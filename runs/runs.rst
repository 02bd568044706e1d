Runs
====

Placement runs use ideal clocks and placement parasitics at the slow corner, in functional mode.
Rows from record r08 on come from the flow's own timing after the clock tree, and rows marked
sign-off from a whole ``signoff run`` on extracted parasitics.

======  ==========  =================  ==========  ===========  ========  ===========  ==========  ========================  ======================
record  level       stage reached      WNS (ps)    TNS (ps)     hold      overflow     DRC         area (um)                 cells (synth/plc)
======  ==========  =================  ==========  ===========  ========  ===========  ==========  ========================  ======================
r01     ssu_lane    placement          -50.0       -54.2        not run   not run      not run     85.6 x 200.6, W 8         34,653 / 33,712
r02     ssu_lane    synthesis          \-          \-           \-        \-           \-          W 4, 6, 8                 19,086, 26,539, 34,653
r03     ssu_top     placement          -134.9      -339.6       not run   not run      not run     549.5 x 275.7             27,763 / 30,549
r04     ssu_lane    placement          +60.3       0            not run   not run      not run     85.6 x 162.3, W 4         20,190 / 20,359
r06     ssu_top     placement          +6.2        0            not run   not run      not run     499.0 x 250.6             \- / 30,406
r07     ssu_top     scan, placement    +2.3        0            not run   not run      not run     499.0 x 250.6             \- / 30,234
r08     ssu_lane    global route       +3.8        0            -8.0 FF   0            1,000 \*    85.6 x 162.3              \- / 24,009
r10     ssu_top     global route       -189.2      -2,347.5     -22.1 FF  0            DRT-0255    497.2 x 249.5             25,666 / 31,350
r11     ssu_lane    sign-off, run 1    -0.8        -0.8         -20.8 FF  0            0           85.6 x 162.3              20,185 / 22,276
r11     ssu_lane    sign-off, run 2    +3.7        0            +4.3 FF   0            0           85.6 x 162.3              20,301 / 22,127
r13     ssu_top     global route       -170.2      -3,039.6     -21.6 FF  0            DRT-0255    497.2 x 249.5             25,666 / 31,252
r14     ssu_lane    sign-off           +20.1       0            +5.0 FF   0            0           85.6 x 162.3              20,301 / 22,168
r14     ssu_top     global route       -7.1        -11.8        -18.0 FF  0            \-          497.2 x 249.5             25,666 / 31,662
r14     ssu_top     sign-off, ECO      -17.1       -32.4        -15.2 FF  0            25159 \*\*  497.2 x 249.5             25,666 / 31,662
r15     ssu_top     sign-off, ECO      -17.1       -32.4        -15.2 FF  0            0           497.2 x 249.5             25,666 / 31,662
r15     ssu_top     global route       -53.6       -53.6        -9.5 FF   0            \-          497.2 x 249.5             25,666 / 31,642
r15     ssu_top     sign-off, grid     -4.5        -6.5         -29.3 SS  0            56 \*\*\*   497.2 x 249.5             25,666 / 31,642
r16     ssu_top     sign-off, clean    -61.0       -88.5        -10.3 SS  0            0           497.2 x 249.5             25,666 / 31,571
r17     ssu_lane    sign-off, clean    +28.1       0            +3.0 FF   0            0           85.6 x 162.3              20,301 / 22,154
r17     ssu_top     sign-off, clean    +5.6        0            -16.6 SS  0            56 \*\*\*   497.2 x 249.5             25,666 / 31,547
r18     ssu_lane    ECO test           +10.7       0            +4.7 FF   0            0           85.6 x 162.3              20,301 / 22,169
r18     ssu_top     global route       -48.4       -1,496.2     +1.9 FF   0            killed      497.2 x 249.5             25,666 / \-
r19     ssu_lane    sign-off           +19.5       0            +4.7 FF   0            0           85.6 x 162.3              20,301 / 22,173
r19     ssu_top     global route \*4   -78.9       -625.6       -8.4 FF   0            stopped     497.2 x 249.5             25,674 / \-
r19     ssu_top     global route       -15.6       -51.4        -7.5 FF   0            \-          497.2 x 249.5             25,674 / 32,191
r19     ssu_top     routed             -75.0       -1,840.3     -37.6 FF  0            0           497.2 x 249.5             25,674 / 32,191
r20     ssu_lane    sign-off           +19.5       0            +4.7 FF   0            0           85.6 x 162.3              20,301 / 22,173
r20     ssu_top     global route       -29.6       -442.5       -13.3 FF  0            \-          497.2 x 249.5             25,666 / 32,201
r20     ssu_top     global route \*5   -44.4       -290.2       -5.0 FF   0            \-          497.2 x 249.5             25,666 / \-
r20     ssu_top     sign-off \*6       -29.1       -56.1        -28.9 FF  0            0           497.2 x 249.5             25,666 / 32,201
r21     ssu_top     sign-off \*7       -279.3      -536.5       -24.2 FF  0            0           497.2 x 249.5             25,666 / 32,617
r21     ssu_top     tree stage \*8     -22.2       -22.2        -10.3 FF  \-           \-          497.2 x 249.5             25,666 / 31,726
r21     ssu_top     global route \*8   -12.7       -22.7        -2.2 FF   0            \-          497.2 x 249.5             25,666 / \-
r21     ssu_top     routed \*8         -66.1       -1,777.6     -48.8 FF  0            0           497.2 x 249.5             25,666 / \-
r21     ssu_top     sign-off \*10      -43.5       -51.7        -16.3 FF  0            not run     497.2 x 249.5             25,666 / 32,356
r21     ssu_top     tree stage \*9     -57.7       -57.7        +3.6 FF   \-           \-          497.2 x 249.5             25,666 / 31,943
r21     ssu_top     global route \*9   -33.2       -84.9        -1.2 FF   0            \-          497.2 x 249.5             25,666 / \-
r22     ssu_top     routed \*11        -49.9       -107.9       -19.2 FF  0            0           497.2 x 249.5             25,666 / \-
r22     ssu_top     ECO final \*11     -2.8        -2.8         +4.2 FF   0            0           497.2 x 249.5             25,666 / 32,375
r22     ssu_top     sign-off \*11      -2.8        -2.8         +0.3 FF   0            0           497.2 x 249.5             25,666 / 32,375
r22     ssu_top     sign-off \*12      +5.3        0            +0.3 FF   0            not run     497.2 x 249.5             25,666 / 32,375
r23     ssu_top     sign-off \*13      +5.3        0            +0.3 FF   0            0           497.2 x 249.5             25,666 / 32,375
r23     ssu_lane    ECO stopped \*14   +19.4       0            +2.1 FF   0            DRT-1231    85.6 x 162.3              20,301 / \-
r23     ssu_lane    sign-off \*15      +31.0       0            +4.5 FF   0            0           85.6 x 162.3              20,301 / 22,166
r23     ssu_top     tree stage \*16    -27.9       -27.9        +3.9 FF   \-           \-          497.2 x 249.5             25,666 / 32,501
r23     ssu_top     global route \*16  -57.7       -187.8       +1.9 FF   0            \-          497.2 x 249.5             25,666 / \-
r23     ssu_top     routed \*16        -36.6       -71.3        -22.3 FF  0            0           497.2 x 249.5             25,666 / \-
r23     ssu_top     ECO final \*16     +3.4        0            +3.8 FF   0            0           497.2 x 249.5             25,666 / 32,868
r24     ssu_lane    sign-off \*17      +31.0       0            +4.5 FF   0            0           85.6 x 162.3              20,301 / 22,166
r24     ssu_top     ECO final \*18     +11.1       0            -6.5 FF   0            0           497.2 x 249.5             25,666 / 32,938
r24     ssu_top     sign-off \*18      +11.1       0            -6.5 FF   0            not run     497.2 x 249.5             25,666 / 32,938
r24     ssu_top     ECO final \*19     -21.8       -21.8        +3.6 FF   0            0           497.2 x 249.5             25,666 / 33,368
r25     ssu_lane    sign-off \*20      +18.2       0            +5.4 FF   0            0           85.6 x 162.3              20,301 / 22,173
r25     ssu_top     global route \*20  -23.7       -187.6       +1.0 FF   0            \-          497.2 x 249.5             25,666 / \-
r25     ssu_top     routed \*21        -19.1       -90.4        -38.9 FF  0            0           497.2 x 249.5             25,666 / \-
r25     ssu_top     ECO final \*21     +3.3        0            +3.3 FF   0            0           497.2 x 249.5             25,666 / 33,130
r25     ssu_top     sign-off \*21      +3.3        0            +3.3 FF   0            0           497.2 x 249.5             25,666 / 33,130
r26     ssu_lane    sign-off \*22      +31.0       0            +4.5 FF   0            0           85.6 x 162.3              20,301 / 22,166
r26     ssu_top     tree stage \*22    -27.9       -27.9        +3.9 FF   \-           \-          497.2 x 249.5             25,666 / \-
r27     ssu_lane    sign-off \*23      +31.0       0            +4.5 FF   0            0           85.6 x 162.3              20,301 / 22,166
r27     ssu_top     tree stage \*23    -27.9       -27.9        +3.9 FF   \-           \-          497.2 x 249.5             25,666 / 32,501
r27     ssu_top     global route \*23  -49.8       -71.7        -1.3 FF   0            \-          497.2 x 249.5             25,666 / \-
r27     ssu_top     routed \*23        -29.7       -34.6        -7.0 FF   0            0           497.2 x 249.5             25,666 / \-
r27     ssu_top     ECO final \*23     +4.4        0            +4.0 FF   0            0           497.2 x 249.5             25,666 / 32,889
r27     ssu_top     sign-off \*23      +4.4        0            +4.5 FF   0            0           497.2 x 249.5             25,666 / 32,889
r28     ssu_lane    sign-off \*24      +18.2       0            +5.4 FF   0            0           85.6 x 162.3              20,301 / 22,173
r28     ssu_top     tree stage \*24    -30.9       -30.9        +2.6 FF   \-           \-          497.2 x 249.5             25,666 / 32,612
r28     ssu_top     global route \*24  -32.2       -98.7        +2.2 SS   0            \-          497.2 x 249.5             25,666 / \-
r28     ssu_top     routed \*24        -22.0       -88.2        -23.2 FF  0            0           497.2 x 249.5             25,666 / \-
r28     ssu_top     ECO final \*24     +3.0        0            +2.7 FF   0            0           497.2 x 249.5             25,666 / 33,057
r28     ssu_top     sign-off \*24      +3.0        0            +2.7 FF   0            0           497.2 x 249.5             25,666 / 33,057
r29     ssu_lane    sign-off \*25      +18.2       0            +5.4 FF   0            0           85.6 x 162.3              20,301 / 22,173
r29     ssu_top     tree stage \*25    -30.9       -30.9        +2.6 FF   \-           \-          497.2 x 249.5             25,666 / 32,642
r29     ssu_top     global route \*25  -12.5       -31.2        +1.4 FF   0            \-          497.2 x 249.5             25,666 / \-
r29     ssu_top     routed \*25        -7.1        -26.1        -22.1 FF  0            0           497.2 x 249.5             25,666 / \-
r29     ssu_top     ECO final \*25     +7.0        0            +3.1 FF   0            0           497.2 x 249.5             25,666 / 33,079
r29     ssu_top     sign-off \*25      +7.0        0            +3.1 FF   0            0           497.2 x 249.5             25,666 / 33,079
r30     ssu_lane    sign-off \*26      +18.2       0            +5.4 FF   0            0           85.6 x 162.3              20,301 / 22,173
r30     ssu_top     sign-off \*26      +7.0        0            +3.1 FF   0            0           497.2 x 249.5             25,666 / 33,079
r31     ssu_lane    sign-off \*27      +18.2       0            +5.4 FF   0            0           85.6 x 162.3              20,301 / 22,173
r31     ssu_top     sign-off \*27      +7.0        0            +3.1 FF   0            0           497.2 x 249.5             25,666 / 33,079
======  ==========  =================  ==========  ===========  ========  ===========  ==========  ========================  ======================

Records r05, r09 and r12 are bench runs, with no layout. Record r13 holds the top's routed run and
its sign-off, record r14 the routed top, its ECO and both sign-off runs, record r15 the sign-off
of the rebuilt ECO final and the top with its new power grid and clock leaves, record r16 the
first ``make signoff`` from a clean checkout to a verdict, record r17 the first one that ended
``SIGNOFF OPEN`` at both levels, record r18 the ECO stages in two sessions and a top rebuild
whose detailed router ran out of memory, record r19 the lane's sign-off with its ECO in the chain
and the top with its new tree stage, record r20 the rebuild on 12 routing threads, the stopped ECO
route and the clock-gate trials, record r21 the ECO routed from its guides, its sign-off, and the
top rebuilt with its clock gates' groups on the register mean, record r22 the lane edge
rebalanced on the extracted wires, the whole sign-off run of the top and its threshold swaps,
record r23 the top's ``SIGNOFF PASS``, a clean build that stopped in the lane's ECO and the
lane's ECO routed from its guides, record r24 the port delays at each corner's register, the
port hold allowance and the first clean run of ``make signoff`` in groups, record r25 the
clean run of release 1.0, resumed at the top's ECO after the lane edge fix, record r26 a clean
run cut off in the top's route and the lane's tree stage traced to its last legalization, record
r27 an uninterrupted clean run whose top missed one clock slew at the typical corner, record r28
the top's clock drivers sized at the typical corner in the ECO, in a run restarted after the top's
first route, record r29 the testbench's throughput and latency figures judged as the targets
state and the macro paths at the kit's slow-to-typical ratio, record r30 the workload over every
condition that the documents state, signed off again on the build of record r29, and record r31
the workload's streams that meet the staging queues at their costliest levels, with the bounds of
the throughput figures, signed off again on the same build.

\* router markers when the detailed router was stopped, not a DRC deck's count.
\*\* the sign-off deck's V1.M2.EN.2 markers on the final database built from the ECO (record r14).
\*\*\* V7.AUX.1 markers at the register files' grid edge (record r15).

\*4 with port registers moved to leaves of their own, stopped in its detailed route (record r19).

\*5 with clock gate copies hung for their registers, a trial on the tree stage (record r20).

\*6 the routed top before its ECO, whose detailed route stopped on DRT-1231 (record r20).

\*7 the routed ECO of the build of record r20, routed from the guides (record r21).

\*8 the top rebuilt from its tree stage with the clock gates' groups on the register mean
(commit 1c73dcb, record r21).

\*9 a trial with the registers without a gate balanced by leaf buffer as well (commit 0be92a1),
up to global route on 6 threads (record r21).

\*10 the timing checks of sign-off alone on the rebuilt top after its ECO (record r21).

\*11 the top from the tree stage of commit 0be92a1, routed on 12 threads, through the ECO of
commit 81af6fd (the lane edge on the extracted wires, the lanes timed through their views); the
routed row is the ECO's own extraction (record r22).

\*12 the timing checks of sign-off alone after the four threshold swaps of commit 95122af
(record r22).

\*13 the whole sign-off run of the top of record r22 after its swaps, ``SIGNOFF PASS`` on lane
models without an input slew limit; with the limit the database fails on 721 lane input pins
(record r23).

\*14 ``make signoff`` on a clean clone of commit f766bc1, stopped in the lane's ECO route; the row
gives the lane's route after its repair at global route (record r23).

\*15 that clone's lane through the ECO of commit 6673ac6, routed from the guides (record r23).

\*16 the top rebuilt on that lane, with lane models that carry the input slew limit (commit
0ba6fdc), through its ECO; the routed row is the ECO's own extraction, the final row the final
stage's (record r23).

\*17 the lane of the clean run of commit 42ba33a, its routes on 14 threads (record r24).

\*18 the top's ECO of commit 38999bf (port delays at each corner's register) on the clean
clone's routed top of record r23; the sign-off row is its timing and electrical checks alone
(record r24).

\*19 the same ECO with an 8 ps hold allowance on every port, the final stage's figures
(record r24).

\*20 ``make signoff`` on a clean clone of commit 7380166; the top stopped in its ECO (record r25).

\*21 that clone updated to commit 65f693a and ``make signoff`` run on in it, the stages before the
top's ECO kept; the sign-off row is the top's whole sign-off run of release 1.0 (record r25).

\*22 ``make signoff`` on a clean clone of commit 599364d, cut off in the top's first detailed route
when the machine was shut down (record r26).

\*23 ``make signoff`` on a clean clone of commit a68e50d, run once from start to end; the ECO final
row is the final stage's extraction, the sign-off row the top's sign-off run, whose clocks check
failed on one pin's slew at TT (61.03 ps) (record r27).

\*24 ``make signoff`` on a clean clone of commit 06527cd, updated to commits 338cbdf and 56bf2c2
before the top's ECO, stopped after the top's first detailed route and started again; the ECO
final row is the final stage's extraction, the sign-off row the top's sign-off run (record r28).

\*25 ``make signoff`` on a clean clone of commit 2e1257d, updated to commit 80002f3 during the
lane's build and not stopped; the sign-off row is the top's sign-off run, ``SIGNOFF OPEN`` on its
throughput and latency goals (record r29).

\*26 ``make signoff`` at commit a4d9da5 on a copy of the build of record r29, whose layout stages
and views were found up to date; the sign-off rows are the two levels' sign-off runs, the top's
``SIGNOFF OPEN`` on its throughput and latency goals (record r30).

\*27 ``make signoff`` at commit 3f371e7 on a copy of the build of record r30, whose layout stages
and views were found up to date; the sign-off rows are the two levels' sign-off runs, the top's
``SIGNOFF OPEN`` on its throughput and latency goals (record r31).
