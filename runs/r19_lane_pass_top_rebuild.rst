Lane signed off, top rebuilt with new clock and ECO stages
==========================================================

Both levels were rebuilt from synthesis on a new build machine, in the working build, lane first,
then the lane's views, then the top. Every stage ran on 6 OpenROAD threads.

The lane
--------

The lane's ECO is now in its chain to GDS: the final stage reads ``7_eco.odb``. Its repair took a
10% slew margin, found six nets on the extracted wires that repair at global route had passed,
and buffered them::

    [INFO RSZ-0034] Found 6 slew violations.
    [INFO RSZ-0038] Inserted 5 buffers in 6 nets.
    lane_eco: 5 cells added, 0 resized or moved, 5 nets rewired
    lane_eco: detailed route, 0 DRC markers
    lane_eco: after the ECO, setup WNS 10.7 ps, TNS 0.0 ps, hold WNS 13.1 ps, TNS 0.0 ps at the slow corner
    lane_eco: after the ECO, setup WNS 92.8 ps, TNS 0.0 ps, hold WNS 4.7 ps, TNS 0.0 ps at the fast corner

The first sign-off run on commit fb2d316 failed only because the pending list still held the two
slew rows that the ECO had cleared. With those rows removed, the second run signed the lane off::

    SIGNOFF PASS ssu_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

==============================  ==========================  ==========================
figure                          record r17                  record r19
==============================  ==========================  ==========================
cells routed                    22,154                      22,173
slew pins over 320 ps           2, worst 347.8 ps           0
setup WNS (sign-off)            +28.1 ps                    +19.5 ps
hold WNS (sign-off)             +3.0 ps                     +4.7 ps
clock slew, worst pin           not read                    34.3 ps
port skew                       not read                    10.5 ps
IR drop                         0.330%                      0.330%
verdict                         SIGNOFF OPEN                SIGNOFF PASS
==============================  ==========================  ==========================

The top's clock tree
--------------------

The tree stage is now four files, one a step (trees, lane branch, scan order, repair), with the
procedures they share in ``top_clock.tcl``. Three things changed in it.

Clock slew. After the builder's trees, a pass sizes up the driver of every clock net whose loads
see more than 55 ps at the slow corner, and splits a buffer's net in two where it is longer than
80 um or its driver is already the largest. The builder's leaves along the output registers were
up to 141 um long (26 flops on a BUFx24), which no size mends. The first pass left 9 nets over
55 ps, the worst a wire-repair net at 137.6 ps that the builder hung to the south-west corner::

    clock slew: 61 driver steps, 37 net splits, 9 nets left over 55 ps

A last pass after timing repair first also sized and split, which undid the hold repair (hold at
the fast corner went from +5.0 to -56.0 ps, 2,245 endpoints), so it now only reports.

Hold repair at the tree has no cap. In the build of record it added 1,871 cells and left the slow
corner at +10.4 ps and the fast one at +5.0 ps. The last electrical repair and legalization then
left 2 endpoints below zero at the slow corner (-5.1 ps) and 5 at the fast one (-26.7 ps), which
repair at global route takes. The report after repair found 25 clock nets over 55 ps on placement
wires.

Port registers. A step moved each port register more than 35 ps from its clock's mean arrival at
the slow corner onto a new leaf of its own clock gate's tree. On the same placement, with and
without the move:

======================================  ===================  ===================
figure (slow corner)                    without the move     with the move
======================================  ===================  ===================
port registers on clk, against mean     -57 / +100 ps        -27 / +64 ps
registers moved                         0                    346 on 23 leaves
setup WNS after repair at global route  -15.6 ps             -78.9 ps
setup TNS after repair at global route  -51.4 ps             -625.6 ps
======================================  ===================  ===================

The move did not bring the spread within the 50 ps of sign-off, and it cost 63 ps of setup on the
output gates' enable paths, so the build of record keeps the builder's leaves (commit 3328c4f)
and the run with the move was stopped in its detailed route. What limits the spread is the late
side, registers behind gated branches (the trunk's coordinate words and output-queue entries)
whose clock gates themselves are clocked late, which a move of their registers cannot mend.

The top's grid
--------------

``top_pdn.tcl`` now removes every M7 to M8 via array whose cuts do not lie inside an M7 and an M8
strap of its own net. On the rebuilt grid it found exactly the 16 arrays of record r18, and the
grid check after it passed on both nets::

    top_pdn: 16 M7 to M8 via arrays outside their straps removed
    [INFO PSM-0040] All shapes on net VDD are connected.

Routing and the ECO
-------------------

Repair at global route estimated the top at -15.6 ps of setup, but the routed and extracted top
read -75.0 ps (TNS -1,840 ps). The worst paths run from the core reset register and the output
queue's counters to the enable of a copy of an output queue's clock gate, over three wire
buffers, and the gate is clocked about 260 ps before the launching registers. Repair at global
route had found 107 slew violations with a 10% margin and mended them, and the ECO then found 112
more on the extracted wires with the same margin, so the global route's parasitics read the long
nets short.

The ECO's repair on the extracted wires then estimated::

    top_eco: routed, setup WNS -75.0 ps, TNS -1840.3 ps, hold WNS -28.8 ps, TNS -335.2 ps at the slow corner
    top_eco: routed, setup WNS 239.8 ps, TNS 0.0 ps, hold WNS -37.6 ps, TNS -1950.2 ps at the fast corner
    top_eco: after hold repair, new nets estimated, setup WNS -24.8 ps, TNS -24.8 ps, hold WNS 6.5 ps, TNS 0.0 ps at the slow corner
    top_eco: after hold repair, new nets estimated, setup WNS 239.8 ps, TNS 0.0 ps, hold WNS -22.7 ps, TNS -203.9 ps at the fast corner
    top_eco: 330 cells added, 69 resized or moved, 463 nets rewired

Its detailed route, after ``pin_access`` had recomputed every cell's access points, ended its
first pass with 13,416 markers, as many as the first route (13,273), so it routes the whole die
again and takes as long as the first route (101 minutes). It had not finished when this record
was written, and nothing of it is signed off.
