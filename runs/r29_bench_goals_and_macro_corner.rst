Record r29: throughput and latency judged as the targets state, macro paths at the kit ratio
============================================================================================

The change
----------

Until commit aba8af7 the testbench measured throughput in one window of tile 2 after a 16-cycle
``te_ready`` pause and 32 idle cycles of the sender, and took the latency figure only over rows
whose first match lies in their first compare. The sign-off constraints time the SRAM macros on
their typical views with a 10% derate. Each of the three was narrower than its target.

Commit aba8af7 removes the pauses and takes the fewest beats and gathered rows over every window
of 1000 cycles that starts at least 150 cycles after the first A beat of tiles 1 to 4 and ends by
their last A beat (five tiles of 1,400 A beats). The latency figure is now the largest over all 71
rows that the ``latency`` run times in an idle unit. The same commit adds ``make check-macro-ss``,
which times both levels flat at SS with every macro derated by the range of the kit's own RVT
buffers and flip-flops from TT to SS (``scripts/kit_corner_ratio.py``), with the 5% on-chip
variation on top::

    kit_corner_ratio: 1470 table points
    kit_corner_ratio: lowest 1.221 at BUFx12f_ASAP7_75t_R cell_fall point 42
    kit_corner_ratio: highest 1.600 at BUFx2_ASAP7_75t_R cell_rise point 6

That gives 1.160 early and 1.680 late for the macros' delays and their setup and hold checks, in
place of the constraints' 0.90 and 1.10.

The bench without pauses
------------------------

``make bench`` at commit aba8af7 (the RTL of release 1.0)::

    tile 1: fewest beats taken 1000 (window at clk cycle 1768), fewest gathered rows sent 3999 (window at clk cycle 1768, 1768.500 ns)
    tile 2: fewest beats taken 1000 (window at clk cycle 3201), fewest gathered rows sent 3996 (window at clk cycle 3201, 3201.500 ns)
    tile 2: in that window lane 0 sent a gathered row in 998 cycles and none in 2
    tile 3: fewest beats taken 1000 (window at clk cycle 4634), fewest gathered rows sent 3997 (window at clk cycle 4634, 4634.500 ns)
    tile 4: fewest beats taken 1000 (window at clk cycle 6066), fewest gathered rows sent 3997 (window at clk cycle 6066, 6066.500 ns)
    workload: 1008 windows below four gathered rows a cycle
    FIGURE beats_per_kcycle 1000.0
    FIGURE rows_per_kcycle 3996.0

The port never stalls after the first tile, and every window of every tile falls short of 4000
rows by one to four. The worst window of each tile is its first, because the lanes start each tile
empty after the B fiber and lose their cycles before they hold any match to spare. The port and
the four gathers run at exactly the same rate, so a lane whose match FIFO runs dry for a cycle
never makes that cycle up while the load lasts. The cause is in the plan (Throughput), and it is
not mended: work queued to cover those cycles would have to be built by holding matches back,
which the 12-cycle latency does not allow.

Outside the throughput condition, with ``+wide_beats`` (beats spread over 4 to 40 B entries of a
fiber whose coordinates lie 1 to 3 apart, up to 11 compares a beat), seeds 1 to 3 gave 630 to 657
beats and 2590 to 2702 gathered rows in the worst windows of tiles 1 to 4.

Over every row of an idle unit the latency is 29 cycles, for a row of 33 entries without a match
that closes in compare 18. The 26 rows whose first event lies in their first compare take 12::

    latency: tile 6 row 5 on lane 1, 33 entries, first event in compare 18: 29 cycles, model 29
    largest latency of a row whose first event lies in its first compare: 12 cycles
    FIGURE latency_first_compare_cycles 12
    FIGURE latency_cycles 29

Both goals miss and stand in ``signoff/pending``. The mutants checks of both levels passed with the
new bench (top 29 of 30 and 19 of 20, lane as before), with the survivors listed in the
verification notes. ``runs/signoff.csv`` took the new bench figures with ``signoff --record``.

The run
-------

``make signoff NUM_CORES=8 SIGNOFF_JOBS=12`` started at 19:41 on a clean clone of commit 2e1257d,
with ``build/`` a link to an empty folder on a newly set up machine. At 19:47, during the lane's
build, the clone was updated to commit 80002f3, which changes only ``runs/signoff.csv``. Nothing
else was changed in the clone, and the run was not stopped::

    signoff: step synth-top pass (0 min)
    signoff: step final-lane pass (45 min)
    signoff: step lane-views pass (0 min)
    signoff: step signoff-lane pass (5 min)
    signoff: step final-top pass (147 min)
    signoff: step views pass (5 min)
    signoff: step floorplan-lane pass (0 min)
    signoff: step floorplan-top pass (0 min)
    signoff: step slvt pass (0 min)
    signoff: step cells pass (0 min)
    signoff: step scan-lane pass (2 min)
    signoff: step scan-top pass (5 min)
    signoff: step reset-x pass (0 min)
    signoff: step no-256x128 pass (0 min)
    signoff: step signoff-top open (71 min)
    signoff: step ir-sum pass (0 min)
    signoff: step flat-shift-slow pass (2 min)
    signoff: step flat-shift-fast pass (2 min)
    signoff: step macro-ss-shift pass (2 min)
    signoff: step flat-func-slow pass (2 min)
    signoff: step flat-func-fast pass (2 min)
    signoff: step macro-ss-func fail (2 min)
    signoff: FAIL (1 of 22 steps failed)

The run took 4 hours 27 minutes (19:41 to 00:08). The top's two detailed routes took 3062 s and 3509 s,
against 2727 s and 2625 s in record r28, with the mutants of both levels running beside the
lane's build and nothing else beside the top's.

The lane
--------

Every lane figure repeated record r28's except the power, which follows the new workload: 22,173
cells, setup +18.15 ps at SS, hold +5.43 ps at FF, clock slew 33.1 ps, port skew 10.4 ps, IR drop
0.330% on VDD and 0.270% on VSS, and 40.92 mW (40.61 mW in record r28). The lane's tree stage
wrote another file than in record r28 (``65f12407...``), with the same figures from there on::

    lane_final: 22173 cells, 194685 fillers
    SIGNOFF PASS ssu_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top
-------

The top was placed with 29,300 cells, and its tree stage, which now takes the register files in
name order, ended at the figures of the two trials of record r28 (setup -30.9 ps, hold +5.0 ps at
the slow corner). The ECO sized one clock driver for the typical corner's slew, added two register
delay buffers and 195 hold buffers, and routed from the guides with no marker. Seven cells went
to the low threshold::

    top_route: after repair, setup WNS -12.5 ps, TNS -31.2 ps, hold WNS 7.2 ps, TNS 0.0 ps at the slow corner
    top_route: detailed route, 0 DRC markers, 3062 s
    top_eco:   55.9 ps on clknet_4_10__leaf_u_fill.bus_clk, driven by BUFx16f_ASAP7_75t_L, 3 loads over 96.3 um
    top_eco: lanes -45.6 ps (slow) and -36.3 ps (fast) off the register mean's lead
    top_eco: after slew and setup repair, setup WNS 2.9 ps, TNS 0.0 ps, hold WNS -6.7 ps, TNS -6.7 ps at the slow corner
    [INFO RSZ-0032] Inserted 195 hold buffers.
    top_eco: 204 cells added, 4 resized or moved, 190 nets rewired
    top_eco: detailed route from the guides, 0 DRC markers, 3509 s
    top_eco_vt: pass 0, 7 cells swapped, setup WNS 7.0 ps, TNS 0.0 ps, hold WNS 13.7 ps, TNS 0.0 ps at the slow corner
    top_final: 33079 cells, 7886 taps, 1804537 fillers

The top's sign-off passed every check but its goals, in 71 minutes. Setup is +6.97 ps at SS and
hold +3.12 ps at FF, clock slew 56.443 ps at the fill unit's register at TT, port skew 41.8 ps,
IR drop 0.999% on VDD and 0.945% on VSS (1.330% and 1.215% with the lane's), and the power
215.4 mW (214.5 mW in record r28). The record check passed on the renewed bench figures::

    OPEN  goals        3 of 5 items passed, 0 s
            fail bench_rows_per_kcycle: 3996 (at least 4000) [open: ...]
            fail bench_max_latency_cycles: 29 (at most 12) [open: ...]
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF OPEN ssu_top (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults

Flat timing passed in both modes at both corners, with the functional mode's setup at +6.97 ps
and hold at +3.12 ps, the top's own figures.

The macro paths at the kit's ratio
----------------------------------

In the functional mode at SS the check fails on the top's staging register files. Their read takes
366 ps at a derate of 1.680, and the trunk's start-word lookup behind it then misses setup at
``u_trunk.beat_word``. Every other macro path passes, hold with margin, and the shift mode passes::

    check_macro_ss: FAIL func/slow (derate early 1.160 late 1.680; setup out -102.46 ps (u_stage.u_ram.g_bank[0].u_ram -> u_trunk.beat_word[0]$_DFF_P_); setup in 33.49 ps (u_stage.issue_pointer[1][1]$_SDFFCE_PN0P_ -> u_stage.u_ram.g_bank[0].u_ram); hold out 141.44 ps (u_lane2/u_bmem.u_ram -> u_lane2/u_isect.held_scale[98]$_DFF_P_); hold in 53.25 ps (u_fiber_in.head_data[204]$_DFF_P_ -> u_stage.u_ram.g_bank[3].u_ram); whole design setup WNS -102.46, hold WNS 13.74 ps)
    check_macro_ss: pass shift/slow derate early 1.160 late 1.680; ...

The setup TNS at that derate is -413.5 ps. A copy of the session run by hand with the lanes' 20
macros alone gave their worst paths: setup +50.56 ps out of the B store
(``u_lane3/u_bmem.u_ram`` to ``u_lane3/u_isect.max_b[0]``), +46.14 ps into it, and hold +141.44 ps
out of and +91.22 ps into the lanes' macros. ``make check-macro-ss-bad``, with the macros three
times slower than typical, failed on setup out of the register files (-390.22 ps), as it must.

The miss stands in ``signoff/pending`` under ``macro_ss``. Closing it needs the start-word lookup
moved off the staging read's cycle, which adds a cycle of latency to every row, and was not done.

Before and after
----------------

==============================  ===================  =====================
figure                          record r28           record r29
==============================  ===================  =====================
bench rows per 1000 cycles      4000 (after pauses)  3996 (no pause)
bench latency figure            12 (first compare)   29 (every idle row)
lane setup SS / hold FF (ps)    +18.15 / +5.43       +18.15 / +5.43
lane power                      40.61 mW             40.92 mW
top cells, final stage          33,057               33,079
top setup SS / hold FF (ps)     +3.02 / +2.73        +6.97 / +3.12
top clock slew at TT            56.45 ps             56.44 ps
top port skew                   44.6 ps              41.8 ps
top IR drop VDD / VSS           0.976 / 0.944%       0.999 / 0.945%
top power                       214.5 mW             215.4 mW
macro paths at the kit's ratio  not run              setup -102.46 ps
top verdict                     ``SIGNOFF PASS``     ``SIGNOFF OPEN``
``make signoff`` steps          20 of 20 pass        21 of 22 pass or open
==============================  ===================  =====================
