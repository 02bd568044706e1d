Lane clock tree and a first routing attempt
===========================================

The lane's own clock-tree, routing and final stages (``flow/scripts/lane_cts.tcl``,
``lane_route.tcl``, ``lane_final.tcl``) ran on the placed ``WINDOW`` 4 lane of record r04, on 4
threads. The tree was built with ``-dont_use_dummy_load`` (the builder stopped with CTS-0118 on
dummy-load cells without a LEF), the SRAM clock pins each got a buffer of their own matched to the
nearest register leaf, and hold was repaired at both corners.

::

    lane_cts: mean clock insertion 295.1 ps at the slow corner
    lane_cts: after the tree, setup WNS 47.9 ps, hold WNS -73.9 ps at the slow corner
    lane_cts: hold repair stopped at its buffer cap
    lane_cts: 20359 cells placed, 20875 after the tree, 20880 after setup repair, 24009 after hold repair (603 patch buffers)
    lane_cts: setup WNS 12.9 ps, TNS 0.0 ps, hold WNS 11.4 ps, TNS 0.0 ps at the slow corner
    lane_cts: setup WNS 92.2 ps, TNS 0.0 ps, hold WNS -3.6 ps, TNS -4.6 ps at the fast corner
    lane_route: global route overflow 0, 168 s
    lane_route: at global route, setup WNS 3.8 ps, TNS 0.0 ps, hold WNS 10.4 ps, TNS 0.0 ps at the slow corner
    lane_route: at global route, setup WNS 89.6 ps, TNS 0.0 ps, hold WNS -8.0 ps, TNS -49.0 ps at the fast corner

Detailed routing was stopped by hand after 38 minutes in its second optimisation pass: 8,961
markers after the first pass (3,159 of them M2 end-of-line keep-out), 1,371 after the second,
1,000 at 60% of the third. So no routed database and no GDS exist yet, and no sign-off of the
lane's layout was run.

Diagnosis. Hold repair added about 3,100 buffers (15% of the cells), most of them on scan-input
and macro-input paths, and ``repair_timing -hold`` stalled at about 2,000 buffers on one scan input
(``u_in.fill_row_q[7]/SI``), adding buffers without gain, so the stage caps it and then patches
each endpoint still below zero with its own buffer. The lane was placed at 53% and now runs denser,
and the router's markers sit on M2 and M3 in the logic area. The global-route adjustments (M2
0.45, M3 0.3, M4 to M6 0.15) were a first guess and were not compared.

What the next run should change: order the scan chains so that consecutive flops are near
each other at the tree's leaves (most hold buffers sit on scan paths), give the hold repair a
margin with the fast corner loaded and the SRAM inputs' own need of about 50 ps, raise the M2
adjustment, and judge the result at global route before starting the detailed router.

==========================  ===========  =============  ===============
figure                      placement    after CTS      global route
==========================  ===========  =============  ===============
cells                       20,359       24,009         24,009
setup WNS, slow             +60.3 ps     +12.9 ps       +3.8 ps
hold WNS, fast              not run      -3.6 ps        -8.0 ps
overflow                    \-           \-             0
==========================  ===========  =============  ===============
