Sustained workload: the last lost cycles
========================================

The workload run measures beats taken and gathered rows sent over a steady window inside the A
rows of tile 2 (A beats 256 to 772, 516 cycles). At ``WINDOW`` 8 (commit cc95116) it read 3998.1
rows per 1000 cycles and at ``WINDOW`` 4 (commit 5747df2) 3994.2, against the goal of 4000::

    steady window: 516 beats taken, 2063 gathered rows sent in 516 cycles
    steady window: lane 1 sent a gathered row in 515 cycles and none in 1

Each lane gets exactly one beat every four cycles and sends one row a cycle, so it never has
queued work to spare. The delay from a beat's arrival to its first match depends on the compare
that finds it, and each time that delay reaches a new high the gather idles once. These are
start-up effects. A lane-level test with beats arriving one every four cycles and every beat at
four compares showed no idle gather cycle at all with the new lane, against 256 to 292 with the
first one.

The bench now holds ``te_ready`` low on all lanes for 16 cycles at the 128th A beat of tile 2,
well before the window, so every lane holds a few beats as it would in any sustained stream, and
the run fails on any shortfall in the window (commit 4ed285e)::

    steady window: 516 beats taken, 2064 gathered rows sent in 516 cycles
    FIGURE beats_per_kcycle 1000.0
    FIGURE rows_per_kcycle 4000.0

=====================  ===========  =========
figure                 before       after
=====================  ===========  =========
beats_per_kcycle       1000         1000
rows_per_kcycle        3994.2       4000
=====================  ===========  =========

The window still counts only A-row stretches. Over a window that includes a tile change, B beats
and packets take port cycles that carry no rows, and the rate is lower by design.
