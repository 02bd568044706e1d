Record r30: throughput over every condition that the documents state
=====================================================================

The change
----------

The workload run of record r29 had rows of one to four beats only and left the first tile out of
its windows, while the documents state the throughput figures for rows of up to 32 beats, with
changes of row length between tiles, and the interface specification covers the first tile too.
Commit 0b3ad7d gives the run eight tiles of about 2,000 A beats, on all four lanes, with rows of
1 beat (the first tile), then 32, 32, 16, 32, 1 to 4, 1 to 32 and 32 beats, each in groups of four
of one length so that every lane gets the same beats in each turn of the round robin. Every window
of 1000 cycles between a tile's first and last A beats counts, and the first tile's windows start
at its first gathered row. The run also prints the worst windows from 150 cycles after each
tile's first A beat, and the rows lost at each tile change. Nothing in the RTL, constraints or
flow changed.

``make bench`` at commit 0b3ad7d (seed 1)::

    tile 0: first gathered row 258 cycles after the first A beat, 158 beats taken before it
    tile change 0 to 1: 58 gathered rows short between the A beats, 134 in the next 300 cycles
    tile 1: fewest beats taken 908 (window at clk cycle 2210), fewest gathered rows sent 3864 (window at clk cycle 2210, 2210.500 ns)
    tile 1: from 150 cycles later, fewest beats taken 1000, fewest gathered rows sent 3922
    tile 1: in that window lane 2 sent a gathered row in 957 cycles and none in 43
    tile 1: in that window lane 3 sent a gathered row in 925 cycles and none in 75
    workload: 5519 of 8275 windows below four gathered rows a cycle
    FIGURE beats_per_kcycle 908.0
    FIGURE rows_per_kcycle 3864.0

Both figures fall, from 1000 beats and 3996 rows in record r29, and both goals now miss.

Diagnosis
---------

The worst window is the first of the 32-beat tile that follows the one-beat tile. Nothing hides
the first tile's fill, so the port fills every lane's staging queue and beat FIFO (158 beats)
before the first row is gathered. The port and the four lanes run at exactly one beat and four
rows a cycle, so that backlog stays. A 32-beat row needs 24 free places in its lane's queue,
because its lane takes only one beat every four cycles while the row arrives at one a cycle. The
first row of the 32-beat tile meets a full queue, and the port takes beats at a quarter rate
(two or three beats in every ten cycles) for about 115 cycles. Lanes 2 and 3 run out of work
before their first rows of the tile arrive.

Two smaller losses show in every other tile. The next tile's B fiber takes the trunk for 32
cycles, and each of its beats is written into every lane's B store, which stops the intersector
for that cycle, so 47 to 84 rows are lost between two tiles' A beats and 40 to 77 in the 300
cycles after the next tile's first A beat. Once a tile has settled, a lane still idles for a
cycle whenever its match FIFO runs dry, which costs up to 18 rows a window.

Over seeds 1 to 16, run by hand on the bench of commit 0b3ad7d, the worst windows held 908 to 912
beats and 3860 to 3876 rows. The interface specification (Throughput) gives each tile's range.
Outside the condition, ``+mixed_rows`` (each row draws its own length from 1 to 32 beats) gave 725
to 821 beats and 3030 to 3305 rows in that tile's worst window, and ``+wide_beats`` (short rows
whose beats spread over 4 to 40 B entries) 610 to 633 beats and 2548 to 2578 rows, with seeds 1 to
3 each.

None of the three is mended. Keeping room for a 32-beat row would need the port to hold back
beats while a lane's queue is deep, a change in the staging read and a new layout of the top, and
the tile-change and idle-cycle losses would remain, so both goals would still miss. Both stand in
``signoff/pending`` with their figures and causes.

Mutants
-------

The mutants checks of both levels passed with the new workload, with the survivors that the
verification notes list and no other:

============  =======================  ==============  ==================
level, draw   all mutants caught       control caught  survivors
============  =======================  ==============  ==================
top           29 of 30                 19 of 20        10, 95
lane          29 of 30                 17 of 20        30, 97, 103, 109
top, seed 2   28 of 30 (1 set aside)   17 of 20        0, 2, 100, 101, 102
lane, seed 2  28 of 30                 18 of 20        7, 30, 98, 105
============  =======================  ==============  ==================

The run
-------

Nothing that the layout is built from changed, so the run signs off the databases of record r29
again. ``make signoff NUM_CORES=8 SIGNOFF_JOBS=12`` started at 01:29 on a clone of commit 0b3ad7d,
with ``build/`` a copy of the build of record r29. Every layout stage, the lane's views and the
hand-off views were found up to date by the content of their inputs. The lane's sign-off then
failed its record check on the power, which the new workload's activity had moved by 2.1%::

    FAIL  record       17 of 18 items passed, 0 s
            fail power_mw: 39.742, recorded as 40.612 (within 0.812)

We stopped the run during the top's sign-off, renewed the power figures of both levels with
``signoff run ... --only lock,power --record`` on the same build (lane 40.612 to 39.742 mW in
3 minutes, top 214.307 to 210.918 mW in 5 minutes), committed them as a4d9da5 with the document
changes, and started ``make signoff`` again at 01:47 on that commit. It ended at 03:05, after 78
minutes::

    signoff: step signoff-lane pass (8 min)
    signoff: step views pass (0 min)
    signoff: step scan-top pass (5 min)
    signoff: step signoff-top open (66 min)
    signoff: step ir-sum pass (0 min)
    signoff: step macro-ss-func fail (2 min)
    signoff: FAIL (1 of 22 steps failed)

The lane passed, and the top's sign-off passed every check but its goals::

    SIGNOFF PASS ssu_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    OPEN  goals        2 of 5 items passed, 0 s
            fail bench_beats_per_kcycle: 908 (at least 1000) [open: ...]
            fail bench_rows_per_kcycle: 3864 (at least 4000) [open: ...]
            fail bench_max_latency_cycles: 29 (at most 12) [open: ...]
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF OPEN ssu_top (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults

Every timing, clock, layout and check figure repeats record r29. Only the bench figures, the
power and the IR drop follow the new workload. The top's worst VDD drop rose from 7.00 to 7.22 mV
at the same cell although the total power fell. We did not look into how the activity near that
cell changed::

    ir | drop/VDD | 1.0311 % (at most 1.4), 7.22 mV at place9088 (290.574, 84.51)

=====================================  ==================  ==================
figure                                 record r29          record r30
=====================================  ==================  ==================
beats per 1000 cycles, worst window    1000                908
gathered rows per 1000 cycles          3996                3864
latency over the idle rows             29                  29
lane power                             40.92 mW            39.74 mW
unit power                             215.4 mW            210.9 mW
IR drop, lane                          0.330 / 0.270%      0.330 / 0.270%
IR drop, top                           0.999 / 0.945%      1.031 / 0.946%
IR drop, sum                           1.330 / 1.215%      1.361 / 1.216%
top setup at SS, hold at FF            +6.97 / +3.12 ps    +6.97 / +3.12 ps
macro paths at the kit's ratio         -102.46 ps          -102.46 ps
=====================================  ==================  ==================

Not run or not checked
----------------------

No layout stage ran, so nothing here says that the stages repeat. The bench ranges over seeds 1
to 16 and the runs outside the condition were made by hand with the bench binary of ``make
bench``, not by the sign-off, which runs seed 1. The survivors' output logs of the verification
notes were not made again with the new workload. CI (``.ci/run`` on a clean clone with an empty
``HOME``) passed 20 of 20 steps on commit a4d9da5 in 13 minutes, with the sign-off running beside
it.
