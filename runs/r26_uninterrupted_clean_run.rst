Record r26: a clean ``make signoff`` cut off in the top's route, and the lane's tree stage run again
===================================================================================================

The clean run
-------------

``make signoff NUM_CORES=8 SIGNOFF_JOBS=12`` on a clean clone of commit 599364d, started at 23:03
with ``build/`` a link to an empty folder. Commit 599364d builds from the same files as commit
65f693a, the commit of record r25: the commits between them change only the README, the run
records, the routed pictures and an empty ``signoff/pending``. For its first 20 minutes the CI
check of commit 63446ce ran beside it at the lowest priority, and later the tree-stage runs below.

The run reached the top's detailed route and was then cut off, because the machine was shut down
at about 01:30. Its build folder was lost with the machine, so the figures below are the lines that
we had copied from its log while it ran::

    signoff: step final-lane pass (65 min)
    signoff: step lane-views pass (0 min)
    signoff: step signoff-lane pass (7 min)

The lane
--------

The lane passed sign-off on its own margins::

    lane_cts: setup WNS 10.6 ps, TNS 0.0 ps, hold WNS 14.6 ps, TNS 0.0 ps at the slow corner
    lane_route: detailed route, 0 DRC markers, 1535 s
    lane_eco: 12 cells added, 0 resized or moved
    lane_eco: detailed route from the guides, 0 DRC markers, 1491 s
    lane_eco: after the ECO, setup WNS 20.0 ps, TNS 0.0 ps, hold WNS 14.7 ps, TNS 0.0 ps at the slow corner
    lane_eco: after the ECO, setup WNS 92.4 ps, TNS 0.0 ps, hold WNS 4.5 ps, TNS 0.0 ps at the fast corner
    lane_final: mean clock insertion 307.3 ps at the slow corner
    SIGNOFF PASS ssu_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Sign-off read setup +31.04 ps at SS and hold +4.49 ps at FF, with 22,166 cells, a clock slew of
35.3 ps and a port skew of 13.2 ps. Record r25's lane read +18.15 ps and +5.43 ps with 22,173
cells, and the clean run of record r24 read +31.0 ps and +4.5 ps with 22,166 cells, so this lane
looks like that of record r24. The lane took 65 minutes to GDS and its sign-off 7.

The lane's tree stage
---------------------

The clean run's lane was placed exactly as in record r25 (``5_place.odb`` equal byte for byte,
and every stage up to it too), and its tree stage hashed its inputs alike, but its ``6_cts.odb``
was not the same. The two logs agree line for line up to the stage's last detailed placement::

    record r25   [INFO DPL-0021] HPWL before          192682.6 u
                 [INFO DPL-0022] HPWL after           190952.5 u
    record r26   [INFO DPL-0021] HPWL before          192682.6 u
                 [INFO DPL-0022] HPWL after           190952.1 u

Every figure after that differs a little (setup +10.6 against +10.8 ps at SS after the tree).
These are the same two results that record r23 found between its working build and its clean
clone, down to both wire lengths and both slacks.
To find what the stage depends on, we ran ``flow/scripts/lane_cts.tcl`` six more times on 6
threads from the same ``5_place.odb``, each into a folder of its own, while the clean run went
on: twice side by side at the lowest priority from the checkout of record r25, once from the
clean run's own checkout and kit, once more from the checkout of record r25, once at normal
priority from the clean run's checkout, and once with the exact environment of the clean run's
``openroad`` process (read from ``/proc``, with ``MAKEFLAGS``, ``HOME`` and the exported view
scripts). All six ``6_cts.odb`` were equal byte for byte to that of record r25
(``46caffe0...``), and the clean run's was not (``3a396751...``).

So the stage depends neither on the checkout's path, the kit copy, the environment nor the load.
To find the step, a copy of the stage (kept outside the repository) wrote a database after the
tree, after the first legalization, after setup repair, after hold repair and after the last
legalization with its mirroring, and ran eight times in a row at the lowest priority::

    run  tree      legal     setup     hold      mirrored  wire after mirroring
    1-4  653e7e48  ccabf73d  dd604b40  e5f5cf8c  55f11c26  190952.1 um
    5-7  653e7e48  ccabf73d  dd604b40  e5f5cf8c  3d7dd71e  190952.5 um
    8    653e7e48  ccabf73d  dd604b40  e5f5cf8c  55f11c26  190952.1 um

Every database up to the one after hold repair was equal in all eight runs, and the last
legalization with its mirroring (``detailed_placement`` and ``optimize_mirroring``) gave either
result from that same database. Both commands read from it in a fresh session gave the first
result of record r25 every time (five runs, and thirteen more with the two commands in sessions
of their own, on 1, 6 and 14 threads). So the two commands, run late in a long session, depend on
some state that the database does not hold, most likely the order of objects that the session
allocated during the tree and the repairs. The extra ``write_db`` calls of the copy made the
second result more frequent (five of eight, against one of eight for the stage as committed).

The stage would repeat if it wrote its database after hold repair and ran the last legalization
and everything after it in a session of its own, as the ECOs already do for their routes. We have
not made that change, because it rebuilds the lane and every later stage of both levels, and this
run's release had to rest on the files that it built.

The top
-------

The top was built on this lane's views. Its tree stage chose one register delay buffer at the clk
port, where record r25's chose none, and read setup -27.9 ps at SS and hold +3.9 ps at FF after the
tree, the same figures as the top of record r23, which was built on the same lane layout. The run
was in the top's first detailed route when it stopped, so the top's ECO, its final stage and its
sign-off were not reached.


What was not done
-----------------

The top was not routed, and neither the top's sign-off, the views, flat timing, the IR sum nor our
own checks ran. Release 1.0 still rests on record r25. The next clean run was started from the
same files (record r27). The change to the lane's tree stage proposed above is not made.
