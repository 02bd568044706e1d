Output queue depth
==================

The tensor-engine queues in ``ssu_te_out`` hold 4 x 8 rows of 162 bits, about 5,200 flops and
9,600 cells, the largest single item of the top's own logic. The placed unit is well above its
108,000 cells, so we tried to shorten the queues, with the lane's starting output credits cut to
match (``ssu_gather``). The bench was run with ``signoff run signoff/ssu_top.toml --only
lock,design,bench`` on both trial depths::

    depth 6: fail run/test=workload: BENCH FAIL the steady window has 516 beats and 2072 rows in
             518 cycles, below one beat and four rows a cycle
    depth 7: fail run/test=workload: BENCH FAIL the steady window has 516 beats and 2068 rows in
             517 cycles, below one beat and four rows a cycle

The credit loop is longer than the plan's first estimate of five edges. A credit goes from the
top's credit register through the lane's input register into the credit count, and the row that
it releases goes through the pop, the dense read and the lane's and the top's output registers,
so with fewer than 8 credits a lane sometimes waits for one after the 16-cycle ``te_ready`` pause
of the workload. Both trials were reverted, the queue stays at 8 rows, and the interface plan now
says why.

=================  ==========  ==========  ==========
figure             depth 8     depth 7     depth 6
=================  ==========  ==========  ==========
steady cycles      516         517         518
rows_per_kcycle    4000        4000 *      4000 *
workload run       pass        fail        fail
=================  ==========  ==========  ==========

\* the rows per cycle in the window round to the goal, but the run fails on the lost cycle
because the beats also fall below one a cycle.

Only the bench ran on the trial depths. Neither was synthesized.
