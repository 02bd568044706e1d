make signoff from a clean checkout on pinned threads
====================================================

``make signoff NUM_CORES=8 SIGNOFF_JOBS=8`` ran on a clean clone of commit 0da03a3, with an empty
home folder, after the Makefile had pinned every OpenROAD stage to 6 threads (record r16). It ran
every step to a verdict in 253 minutes. Both levels ended ``SIGNOFF OPEN``: every failed item
stands under a row of ``signoff/pending``, and the ``record`` check passed at both levels. Flat
timing failed in all four runs, as its pending row says. The top's scan shift simulation failed
on two chains, which turned out to be a fault of the simulation (below), and every other own
check passed. The summary line was ``signoff: FAIL (5 of 18 steps failed)``.

================  =======  ===================================================================
step              time     result
================  =======  ===================================================================
final-lane        45 min   pass, lane synthesis to GDS, 0 router markers
lane-views        0 min    pass
signoff-lane      7 min    SIGNOFF OPEN, ``record`` 19 of 19
final-top         117 min  pass, top synthesis to GDS, 0 router markers
signoff-top       65 min   SIGNOFF OPEN, ``record`` 20 of 20
flat timing       8 min    fail in all four runs (pending ``flat_timing``)
ir-sum            0 min    pass, 1.681% VDD and 1.431% VSS against 2%
scan-top          4 min    fail on chains 16 and 18 (116 and 134 of about 260 bits wrong)
own checks        2 min    floorplan of both levels, SLVT, cells, lane scan shift, four-state
                           reset and withdrawn macro: pass
================  =======  ===================================================================

The sign-off lines::

    SIGNOFF OPEN ssu_lane (not signed off): 27 passed; open: electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF OPEN ssu_top (not signed off): 25 passed; open: drc, slack, clocks, electrical, levels; not applicable: frozen, antenna, rebuilt, faults

Not the working build
---------------------

The clean build is not the working build of records r14 and r15. Its lane has 22,154 cells
against 22,168, and two slew pins instead of one. Its top was then built against other lane
views. Both still lie within 2% of ``runs/signoff.csv``, whose figures came from the working
build, and the top's setup slack within 2% of the period. We take this clean build as the
reference from now on, and the figures in the README come from it.

======================================  =========================  =========================
figure                                  working build (r14, r15)   clean build (r17)
======================================  =========================  =========================
lane cells routed                       22,168                     22,154
lane slew pins over 320 ps              1, 335.8 ps                2, 347.8 ps
top setup WNS (SS)                      -4.5 ps                    +5.6 ps
top hold WNS, SS / TT / FF              -29.3 / -20.2 / -21.0 ps   -16.6 / -9.9 / -7.7 ps
top hold endpoints missed, SS           234                        364
top slew pins over 320 ps               43, worst 510 ps           37, worst 377.4 ps
top clock pins over 60 ps at TT         5, worst 107.5 ps          12, worst 100.4 ps
top port skew, SS / TT / FF             100.5 / 83.3 / 72.9 ps     86.8 / 70.3 / 59.9 ps
top DRC                                 56 V7.AUX.1                56 V7.AUX.1
top IR drop, VDD / VSS                  1.36 / 1.17%               1.351 / 1.161%
flat timing setup, slow                 -4.5 ps                    +5.6 ps
flat timing hold, slow / fast           -37.6 / -15.4 ps           -25.7 / -7.7 ps
cells as placed, unit                   110,926                    110,919
======================================  =========================  =========================

The clock balance ECO again cost hold and gained no setup. On the routed top it read setup
+5.6 ps and hold -15.5 ps (TNS -59.0 ps) at the slow corner, and after its seven swaps setup
+5.6 ps and hold -16.6 ps (TNS -2,345 ps)::

    top_eco: routed, setup WNS 5.6 ps, TNS 0.0 ps, hold WNS -15.5 ps, TNS -59.0 ps at the slow corner
    top_eco: 7 of 7 chain buffers swapped to RVT, worse corner 20.5 ps from the lane insertion
    top_eco: after the swaps, setup WNS 5.6 ps, TNS 0.0 ps, hold WNS -16.6 ps, TNS -2345.1 ps at the slow corner

The worst hold paths run from a lane's output registers straight into the output queue's entries
(``u_lane0/out_data[95]`` to ``u_te_out.g_lane[0].g_entry[5].stored[95]``), whose clock comes
through the entry's clock gate and two more buffers. The slow-corner flat hold miss (-25.7 ps,
``u_lane2/u_gather.out_data[122]``) is the same path seen through the lane's own netlist. The
fast corner's misses are scan steps inside an output queue (``g_entry[2].stored[11]`` to
``g_entry[4].stored[1]``).

Port skew comes from one leaf. Here ``u_te_out.g_lane[0].valid_q`` is clocked 87 ps after the
port registers' mean at the slow corner. In the database of record r15, where the same register
was the worst, the valid registers of lanes 0, 1 and 3 and the credit register of lane 2 stand in
the die's south-west corner under their pins, and their leaf buffer hangs 125 um from its parent
behind a BUFx24 that the tree's wire repair added. The clean build's tree was not read.

The top's scan shift
--------------------

The scan shift simulation of the top's final netlist failed on two of its four chains::

    SCAN FAIL chain 18: edge 2523 gives 1 where 0 was expected
    SCAN FAIL chain 16: edge 2532 gives 1 where 0 was expected
    SCAN chain 16: 2531 flops on clk, 257 bits compared, 116 wrong
    SCAN chain 18: 2523 flops on clk, 265 bits compared, 134 wrong

About half the bits were wrong after the first few, which is what a chain one flop short gives.
The kit's cell models have no delays, and Icarus passes the clock through each buffer and clock
gate in a delta cycle of its own. A flop behind more clock stages than the flop before it on the
chain then sees its edge after that flop's output has already changed, and takes the new value.
The same chains passed on the working build, whose tree differs. ``check_scan_shift.sh`` now gives
every flop and latch output of the models 50 ps and leaves the clock tree at zero delay. On the
same final netlist of this run all four chains then pass, and the lane's check with two scan
inputs swapped still fails, as it must::

    SCAN chain 16: 2531 flops on clk, 257 bits compared, 0 wrong
    SCAN chain 17: 2525 flops on clk, 263 bits compared, 0 wrong
    SCAN chain 18: 2523 flops on clk, 265 bits compared, 0 wrong
    SCAN chain 19: 2183 flops on noc_clk, 605 bits compared, 0 wrong
    SCAN PASS
