Record r31: throughput figures that hold for every stream within the conditions
================================================================================

The change
----------

The figures of record r30 (908 beats, 3864 rows) were the worst windows of one stream, and streams
within the stated conditions gave fewer. With seeds 1 to 16, a 32-beat tile after a one-beat tile
that followed a 16-beat tile gives 3837 to 3853 rows, and a first tile with 32-beat rows a little
after its first gathered row 894 to 901 beats. Commit 912fd9e makes the workload run six streams, each from a core
reset: the eight tiles of record r30 and five streams written as runs of rows, in which 32-beat
rows meet full and part-full staging queues. The interface specification (Throughput) now bounds
what a window can lose and states the fill-hiding condition as 512 A beats in every tile but the
last. Nothing in the RTL, constraints or flow changed.

``make bench`` at commit 912fd9e (seed 1)::

    32-beat rows after one-beat rows after 16-beat rows, tile 2: fewest beats taken 953 (window at clk cycle 21299, 0 after the tile's first A beat), fewest gathered rows sent 3839 (window at clk cycle 21299, 0 after)
    long rows in the first tile, tile 0: fewest beats taken 898 (window at clk cycle 23861, 258 after the tile's first A beat), fewest gathered rows sent 3920 (window at clk cycle 23861, 258 after)
    FIGURE beats_per_kcycle 898.0
    FIGURE rows_per_kcycle 3839.0

Diagnosis
---------

The port and the four gathers run at the same rate, so the staging queues keep whatever backlog
the earlier rows left. Queue traces of the workload (``make throughput-losses``, seeds 1 to 16)
split the losses of the worst windows:

* Beats. A 32-beat row that meets a full queue enters at its lane's rate of one beat every four
  cycles. The worst window was refused for at most 106 cycles, 96 for the row and the rest while
  the lanes started after the first gathered row.
* Rows. Behind a refused 32-beat row, lanes 2 and 3 ran dry for up to 23 and 54 cycles and then
  waited up to 14 cycles for their first rows. Every lane also idled with beats held for up to
  27 cycles in a window, mostly the 8 to 14 cycles in which its intersector restarts after the
  B fiber before a tile.

::

    restart at a tile's first A beat: 8 to 14 cycles a lane (768 lane starts)
    idle with beats held, other than after running dry: at most 27 cycles a lane in a worst window
    longest wait for the first row after running dry: 14 cycles
    dry: at most 23 cycles in lane 2 and 54 in lane 3 in a worst window
    refused: at most 106 cycles in a worst window

From the queue depth, the rates and the latency, with the 27 cycles as the one measured figure,
a window loses at most 123 beats and 261 rows, so no window within the conditions holds fewer than
877 beats or 3739 rows. ``make throughput-search`` ran the bench on 2,240 streams within the
conditions (800 random, then changed copies of the worst) and found none below 894 beats or 3834
rows. A search stream with tiles of 296 beats made the lanes wait for the next fill, which led to
the 512-beat condition. Neither goal is mended, because no change of the staging path makes up a
cycle while the rates are equal.

The power record
----------------

The new workload moved the activity, so the power figures of ``runs/signoff.csv`` were renewed
first with ``signoff run ... --only power --record`` on a copy of record r30's build (lane 39.742
to 40.028 mW, top 210.918 to 210.564 mW), and the bench figures with ``--only
lock,design,bench --record`` at both levels (commit 3f371e7).

The run
-------

``make signoff NUM_CORES=8 SIGNOFF_JOBS=12`` started at 05:19 on a clone of commit 3f371e7 with
``build/`` a copy of the build of record r30, and ended at 06:48, after 89 minutes. Every layout
stage, the lane's views and the hand-off views were found up to date by the content of their
inputs::

    signoff: step signoff-lane pass (7 min)
    signoff: step signoff-top open (76 min)
    signoff: step ir-sum pass (0 min)
    signoff: step macro-ss-func fail (3 min)
    signoff: FAIL (1 of 22 steps failed)

The lane passed, and the top's sign-off passed every check but its goals::

    SIGNOFF PASS ssu_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    OPEN  goals        2 of 5 items passed, 0 s
            fail bench_beats_per_kcycle: 898 (at least 1000) [open: ...]
            fail bench_rows_per_kcycle: 3839 (at least 4000) [open: ...]
            fail bench_max_latency_cycles: 29 (at most 12) [open: ...]
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF OPEN ssu_top (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults

Every timing, clock, layout and check figure repeats record r30. The bench figures, the power and
the IR drop follow the new workload. The top's sign-off read 211.7 mW against the 210.6 mW of the
power record on the same database, within the record check's margin. The top's worst VDD drop is
7.04 mV at the same cell as in records r29 and r30 (7.00 and 7.22 mV)::

    ir | drop/VDD | 1.0061 % (at most 1.4), 7.04 mV at place9088 (290.574, 84.51)

=====================================  ==================  ==================
figure                                 record r30          record r31
=====================================  ==================  ==================
beats per 1000 cycles, worst window    908                 898
gathered rows per 1000 cycles          3864                3839
bound under the conditions             none                877 beats, 3739 rows
latency over the idle rows             29                  29
lane power                             39.74 mW            40.03 mW
unit power                             210.9 mW            211.7 mW
IR drop, lane                          0.330 / 0.270%      0.330 / 0.270%
IR drop, top                           1.031 / 0.946%      1.006 / 0.944%
IR drop, sum                           1.361 / 1.216%      1.336 / 1.214%
top setup at SS, hold at FF            +6.97 / +3.12 ps    +6.97 / +3.12 ps
macro paths at the kit's ratio         -102.46 ps          -102.46 ps
=====================================  ==================  ==================

The mutants checks of both levels and both draws, run with the new bench, left the survivors that
the verification notes list and no other (top 10 and 95, lane 30, 97, 103 and 109; with
``--seed 2`` top 0, 2, 100, 101 and 102, lane 7, 30, 98 and 105). ``.ci/run`` passed 20 of 20
steps on a clean clone of commit 3f371e7 in 14 minutes, with an empty ``HOME``.

Not run or not checked
----------------------

No layout stage ran. The bound's 27 cycles are the largest seen in the workload with seeds 1 to
16, not derived, and the search is a sample of the streams within the conditions, not all of
them. The bench ranges over seeds 1 to 16, the search and the loss breakdown were made by hand,
not by the sign-off, which runs seed 1. The fill-hiding condition is checked on the stream lists,
not by watching the fills. The survivors' output logs of the verification notes were not made
again with this workload.
