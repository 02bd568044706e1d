make signoff from a clean checkout
==================================

``make signoff NUM_CORES=8 SIGNOFF_JOBS=8`` ran on a clean clone of commit fb404f2, with its
``signoff/pending`` brought to commit 0dfe335 (record r15) before the top's sign-off step; that
commit changes no flow input. It ran every step to a verdict in 219 minutes and ended
``signoff: FAIL (6 of 18 steps failed)``, the six being the top's sign-off, the four flat timing
runs and the IR sum.

================  ======  ====================================================================
step              time    result
================  ======  ====================================================================
final-lane        43 min  pass, lane synthesis to GDS
lane-views        1 min   pass
signoff-lane      8 min   SIGNOFF OPEN, the one slew pin of ``signoff/pending`` (335.8 ps)
final-top         92 min  pass, top synthesis to GDS, 0 router markers
signoff-top       57 min  SIGNOFF FAIL on ``record`` alone, every other miss pending
flat timing       8 min   fail in all four runs (pending ``flat_timing``)
ir-sum            0 min   fail (pending ``ir_sum``)
own checks        5 min   floorplan, SLVT, cells, scan shift of both levels, four-state reset and
                          withdrawn macro: pass
================  ======  ====================================================================

The lane came out exactly as in record r14, although r14 had routed it on 6 threads. The top
did not. Its repair at global route read -91.6 ps of setup where the working build on 6 threads
had read -7.1 ps, and its final missed setup by 61.0 ps::

    FAIL  record       19 of 20 items passed
            fail setup_slack_ns: -0.061026, recorded as -0.01713 (within 0.02)

Hold (-10.3 ps slow, -9.9 ps fast), 44 slew pins, the clock slew at the typical corner (155.6 ps,
1,426 pins), the port skew (59.6 ps) and the IR drop (5.13% and 5.51%) all fall under the pending
rows. Repair and the detailed router follow the thread count, so the Makefile now runs every
OpenROAD stage on 6 threads, whatever ``NUM_CORES`` says (``NUM_CORES`` still sets synthesis).
