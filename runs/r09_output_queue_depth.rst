Output queue depth
==================

The tensor-engine queues in ``ssu_te_out`` held 4 x 8 rows of 162 bits, about 5,200 flops and
9,600 cells, the largest single item of the top's own logic. The top's locked ceiling is 32,000
cells, and its first clock-tree run had to cap hold repair at 536 buffers to stay under it
(31,981 cells, 771 hold endpoints still failing, record r10). So we shortened the queues, with the
lane's starting output credits cut to match (``ssu_gather``).

First trial
-----------

The first trials ran the bench with ``signoff run signoff/ssu_top.toml --only lock,design,bench``::

    depth 6: fail run/test=workload: BENCH FAIL the steady window has 516 beats and 2072 rows in
             518 cycles, below one beat and four rows a cycle
    depth 7: fail run/test=workload: BENCH FAIL the steady window has 516 beats and 2068 rows in
             517 cycles, below one beat and four rows a cycle

We took this for a credit loop longer than the plan's five edges, reverted both trials and kept 8
rows. That diagnosis was wrong. The same lost beat later showed at depth 8 from one random start
of the simulator (record r12): the staging queues still held the backlog of the first tile's fill
when the window began, so a lane queue sometimes filled and the port stalled for a cycle. How
often that happened depended on the stream, and a shorter output queue only moved it.

Second trial
------------

With the bench fixed as record r12 describes, the same command gave::

    depth 6: PASS  bench  16 of 16 items passed
             figures: bench_beats_per_kcycle=1000 bench_rows_per_kcycle=4000 bench_latency_cycles=12
    depth 5: PASS  bench  16 of 16 items passed
             figures: bench_beats_per_kcycle=1000 bench_rows_per_kcycle=4000 bench_latency_cycles=12

Depth 5 matches the five-edge loop exactly. We took 6, which keeps one spare cycle in the loop, and
saves 4 x 2 x 162 = 1,296 flops against depth 8.

=================  ==========  ============  ============  ============
figure             depth 8     depth 6 (1)   depth 6 (2)   depth 5 (2)
=================  ==========  ============  ============  ============
steady cycles      516         518           516           516
workload run       pass        fail          pass          pass
=================  ==========  ============  ============  ============

(1) first bench, (2) bench of record r12.

Only the bench ran on the trial depths. The chosen depth goes through synthesis and layout with the
rest of the RTL.
