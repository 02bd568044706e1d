Record r25: the clean ``make signoff`` of commit 7380166, and the lane edge without a delay chain
=================================================================================================

The clean run
-------------

``make signoff NUM_CORES=8 SIGNOFF_JOBS=12`` on a clean clone of commit 7380166 with an empty home
folder, started at 16:55 with nothing else running on the machine::

    signoff: step final-lane pass (62 min)
    signoff: step lane-views pass (0 min)
    signoff: step signoff-lane pass (7 min)
    signoff: step final-top fail (106 min)
    signoff: FAIL (10 of 19 steps failed)

The lane
--------

The lane passed sign-off on its own margins::

    lane_cts: setup WNS 10.8 ps, TNS 0.0 ps, hold WNS 14.8 ps, TNS 0.0 ps at the slow corner
    lane_route: detailed route, 0 DRC markers, 1518 s
    lane_eco: 5 cells added, 0 resized or moved
    lane_eco: detailed route from the guides, 0 DRC markers, 1379 s
    lane_eco: after the ECO, setup WNS 10.1 ps, TNS 0.0 ps, hold WNS 14.3 ps, TNS 0.0 ps at the slow corner
    lane_eco: after the ECO, setup WNS 92.6 ps, TNS 0.0 ps, hold WNS 5.4 ps, TNS 0.0 ps at the fast corner
    SIGNOFF PASS ssu_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Sign-off read setup +18.15 ps at SS and hold +5.43 ps at FF, against +31.0 ps and +4.5 ps in the
clean run of record r24, whose lane flow was the same. The lane's tree stage does not repeat
exactly at its fixed thread count (record r23), so each clean build is a layout of its own. This
one's mean clock insertion at the tree stage was 314.9 ps at SS and 178.8 ps at FF.

The top's ECO stopped on the lane edge
--------------------------------------

The top was placed with 29,300 cells (28,735 in record r23, on the other lane's views). Its tree
stage balanced the lane branch against the lane insertion that this lane's tree stage measured,
and for the first time found the shortest trunk closest without a delay chain at the clk port::

    top_cts: lane trunk of 4, register delay of 0 buffers, lane pins 298.0 ps (slow) and 183.3 ps (fast) ahead of the register mean
    top_cts: lane trunk of 4, register delay of 1 buffers, lane pins 327.0 ps (slow) and 199.4 ps (fast) ahead of the register mean
    top_cts: slow corner, lane pins 353.5 ps, register mean 653.8 ps, difference 300.3 ps against a lane insertion of 306.0 ps
    top_route: global route overflow 0, 133 s
    top_route: after repair, setup WNS -23.7 ps, TNS -187.6 ps, hold WNS 6.1 ps, TNS 0.0 ps at the slow corner
    top_route: after repair, setup WNS 226.3 ps, TNS 0.0 ps, hold WNS 1.0 ps, TNS 0.0 ps at the fast corner
    top_route: detailed route, 0 DRC markers, 3797 s

With no buffer the worse corner is 8.1 ps off the target, with one 24.2 ps. The ECO then read the
routed top with the lanes' clk pins 57.5 ps (slow) and 45.6 ps (fast) late against the views'
insertion, and stopped where it was to add register delay::

    top_eco: routed, setup WNS -19.1 ps, TNS -90.4 ps, hold WNS -11.6 ps, TNS -19.4 ps at the slow corner
    top_eco: routed, setup WNS 275.8 ps, TNS 0.0 ps, hold WNS -38.9 ps, TNS -2308.2 ps at the fast corner
    Error: top_eco_apply.tcl, 146 top_eco: the register trees have no delay chain at the port to extend

The ECO's lane edge step (``top_eco_clock.tcl``) put its buffers ahead of ``clkbuf_core_delay_0``,
the head of the tree stage's chain, which every earlier build had. The steps after it that need the
top's final database (its sign-off, the views, flat timing, the IR sum, the top's scan shift and
the SLVT share) failed for want of it, and the others passed: the lane's sign-off, both floorplan
checks, the cell count (111,488 cells, 4 x 20,547 + 29,300, +3.2%), the lane's scan shift, the
four-state reset simulation and the withdrawn-macro check.

The fix
-------

The step now takes as the register side every load of the clk port's net except the lane trunk:
the chain's head where there is a chain, otherwise the tree's roots themselves (here one wire
buffer, ``wire12389``, that repair at global route had put on the long net to the register trees).
Its buffers go next to the port as before (commit 65f693a). On the clean run's ``7_route.odb`` a
session that added two buffers and removed them again left the port's net with the loads it had.

The run resumed at the top's ECO
--------------------------------

The clean clone was updated to commit 65f693a and ``make signoff`` started again in it at 20:12.
The stages hash their inputs' content, so the lane, its views and the top up to its detailed route
were kept, and the top's ECO ran again::

    top_eco: lanes -57.5 ps (slow) and -45.6 ps (fast) off the register mean's lead
    top_eco: a register delay buffer is worth 21.3 ps (slow) and 12.5 ps (fast); 3 added
    top_eco: lanes now 7.7 ps (slow) and -6.7 ps (fast) off the register mean's lead
    top_eco: after slew and setup repair, setup WNS 3.6 ps, TNS 0.0 ps, hold WNS -11.6 ps, TNS -19.4 ps at the slow corner
    [INFO RSZ-0046] Found 242 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 261 hold buffers.
    top_eco: after hold repair, new nets estimated, setup WNS 3.6 ps, TNS 0.0 ps, hold WNS 11.5 ps, TNS 0.0 ps at the slow corner
    top_eco: after hold repair, new nets estimated, setup WNS 271.7 ps, TNS 0.0 ps, hold WNS 5.0 ps, TNS 0.0 ps at the fast corner
    top_eco: 273 cells added, 10 resized or moved, 260 nets rewired
    top_eco: detailed route from the guides, 0 DRC markers, 3193 s
    top_eco_vt: routed ECO, setup WNS 3.3 ps, TNS 0.0 ps, hold WNS 11.8 ps, TNS 0.0 ps at the slow corner
    top_eco_vt: routed ECO, setup WNS 271.4 ps, TNS 0.0 ps, hold WNS 3.3 ps, TNS 0.0 ps at the fast corner
    top_eco_vt: 0 cells swapped to the low threshold: 
    top_final: 33130 cells, 7886 taps, 1804339 fillers
    top_final: extracted, setup WNS 3.3 ps, TNS 0.0 ps, hold WNS 11.8 ps, TNS 0.0 ps at the slow corner
    top_final: extracted, setup WNS 271.4 ps, TNS 0.0 ps, hold WNS 3.3 ps, TNS 0.0 ps at the fast corner

The ECO took the lanes from 57.5 ps late to within 7.7 ps at both corners, and hold repair put in
261 buffers (110 in record r24, on a top whose tree stage had a chain). After the route from the
guides, on its extraction, setup held +3.3 ps and hold +3.3 ps at FF, so no threshold swap was
needed, and the final stage read the same.

Sign-off of release 1.0
-----------------------

The top's whole sign-off run, from sign-off's own extraction, each corner a session of its own
(``timing/*/*/sta.tsv`` of that run, worst slack in ps)::

    mode   corner  setup     hold
    func   SS      +3.29     +11.79
    func   TT      +189.12   +9.39
    func   FF      +271.35   +3.33
    shift  SS      +752.50   +11.79
    shift  TT      +830.98   +9.39
    shift  FF      +875.89   +3.33

The worst setup path runs from the output queue's head select into lane 0's transfer register
(``u_te_out.g_lane[0].head_select[1]`` to ``transfer_q[118]``), and the worst hold path is a scan
step in the fiber input (``u_fiber_in.head_data[95]`` to ``next_length[0]``/SI), followed by the
staging register files' write data. The reset register's first path into the output queues
holds +19.5 ps (13th of the worst setup paths). The scan input that missed in record r24 holds
+16.6 ps at FF into the same flop (``scan_in[16]`` to ``u_te_out.g_lane[0].transfer_q[0]``/SI).

The verdicts, from ``build/checks/signoff_steps``::

    SIGNOFF PASS ssu_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ssu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    figures: ... power_mw=214.48 period_ns=1 setup_slack_ns=0.00329 hold_slack_ns=0.003333 timed_endpoints=44698 exceptions=10 excepted_endpoints=1256
    check_flat_timing: pass func/slow setup WNS 3.29 TNS 0.00, hold WNS 9.52 TNS 0.00 ps; ... 0 pins over the slew limit; 4 drivers without load
    check_flat_timing: pass func/fast setup WNS 266.79 TNS 0.00, hold WNS 3.33 TNS 0.00 ps; ... 0 pins over the slew limit; 4 drivers without load
    check_flat_timing: pass shift/slow setup WNS 752.50 TNS 0.00, hold WNS 9.52 TNS 0.00 ps; ... 0 pins over the slew limit; 4 drivers without load
    check_flat_timing: pass shift/fast setup WNS 875.89 TNS 0.00, hold WNS 3.33 TNS 0.00 ps; ... 0 pins over the slew limit; 4 drivers without load
    check_ir_sum: pass  VDD    lane 0.330% + top 0.991% = 1.322% (at most 2.0%)
    check_ir_sum: pass  VSS    lane 0.270% + top 0.941% = 1.211% (at most 2.0%)
    check_slvt_share: together: SLVT 13,220, LVT 41,015, RVT 67,587, SLVT share 10.9% (limit 32%)
    check_cell_count: unit      111,488 cells = 4 x 20,547 + 29,300, +3.2% against 108,000 (allowed 97,200 to 118,800)
    signoff: every step passed or is open

Every one of the 19 steps passed: both levels to GDS, the lane's views, both sign-off runs, the
hand-off views, flat timing in both modes at both corners, the IR sum, both floorplan checks, the
SLVT share, the cell count, the scan shift of both levels, the four-state reset simulation and the
withdrawn-macro check. The top's clock slew was 56.0 ps against 60 ps and its port skew 45.9 ps
against 50 ps. With flat timing met, the row ``flat_timing`` is removed and ``signoff/pending`` is
empty.

Times of the resumed run: the lane's sign-off 7 minutes beside the top's ECO, the top's ECO to
GDS 65 minutes (its route from the guides 3193 s), the top's sign-off 73 minutes beside the views
and our own checks, flat timing and the IR sum 2 minutes. The first part of the run, on commit
7380166, took 62 minutes for the lane to GDS and 106 minutes for the top up to its ECO.

What was not done
-----------------

Release 1.0 rests on this one run, which was resumed once: no uninterrupted ``make signoff`` of
commit 65f693a from a clean clone has been made. Such a run would build the same inputs, but the
lane's tree stage does not repeat exactly, so it would be a new layout that must pass on its own
margins. The top's setup and hold margins at sign-off are 3.3 ps each. The hand-off views were
built by the views step of this run. The integration notes' figures come from earlier records and
were not compared with these views.
