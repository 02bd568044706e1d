Record r27: an uninterrupted clean ``make signoff``, one clock slew over at the top
==================================================================================

The run
-------

``make signoff NUM_CORES=8 SIGNOFF_JOBS=12`` on a clean clone of commit a68e50d, started at 01:34
with ``build/`` a link to an empty folder on a newly set up machine. Commit a68e50d builds from the
same files as commit 65f693a, the commit of record r25. The commits between them change the
README, the integration and rebanking notes, the run records and pictures, remove the last row of
``signoff/pending`` and add the ``make view-summary`` target, which no other target depends on.
For its first 15 minutes the CI check of the same commit ran beside it at the lowest priority
(20 of 20 steps passed), and nothing else ran on the machine after that::

    signoff: step final-lane pass (71 min)
    signoff: step lane-views pass (0 min)
    signoff: step signoff-lane pass (9 min)
    signoff: step final-top pass (198 min)
    signoff: step views pass (6 min)
    signoff: step floorplan-lane pass (0 min)
    signoff: step floorplan-top pass (0 min)
    signoff: step slvt pass (0 min)
    signoff: step cells pass (0 min)
    signoff: step scan-lane pass (3 min)
    signoff: step scan-top pass (7 min)
    signoff: step reset-x pass (0 min)
    signoff: step no-256x128 pass (0 min)

The top's sign-off was still running at 07:40, in its routing check, when this record was written,
so flat timing and the IR sum (group 5) had not started and the run's summary line is not known.

The lane
--------

The lane was built exactly as in record r26. Its tree stage wrote the same ``6_cts.odb``
(``3a396751...``, wire length 190952.1 um after mirroring), which is the second of the two
results that record r26 traced to the stage's last legalization, and every later figure repeated::

    lane_cts: setup WNS 10.6 ps, TNS 0.0 ps, hold WNS 14.6 ps, TNS 0.0 ps at the slow corner
    lane_route: after repair, setup WNS 19.4 ps, TNS 0.0 ps, hold WNS 12.3 ps, TNS 0.0 ps at the slow corner
    lane_route: detailed route, 0 DRC markers, 1554 s
    lane_eco: 12 cells added, 0 resized or moved
    lane_eco: detailed route from the guides, 0 DRC markers, 1765 s
    lane_final: 22166 cells, 194721 fillers
    lane_final: extracted, setup WNS 20.0 ps, TNS 0.0 ps, hold WNS 14.7 ps, TNS 0.0 ps at the slow corner
    lane_final: extracted, setup WNS 92.4 ps, TNS 0.0 ps, hold WNS 4.5 ps, TNS 0.0 ps at the fast corner
    SIGNOFF PASS ssu_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Sign-off read setup +31.04 ps at SS and hold +4.49 ps at FF, a clock slew of 35.3 ps, a port skew
of 13.2 ps, 0.330% IR drop on VDD and 40.61 mW at the workload, with 22,166 cells.

The top
-------

The top was placed with 29,244 cells on this lane's views (29,300 in record r25), and its build
followed that of record r26 as far as that run went. Its tree stage chose one register delay
buffer at the clk port and came out at the figures of records r23 and r26::

    top_cts: lane trunk of 4, register delay of 0 buffers, lane pins 270.6 ps (slow) and 162.0 ps (fast) ahead of the register mean
    top_cts: lane trunk of 4, register delay of 1 buffers, lane pins 307.5 ps (slow) and 181.1 ps (fast) ahead of the register mean
    top_cts: slow corner, lane pins 345.2 ps, register mean 647.5 ps, difference 302.3 ps against a lane insertion of 307.3 ps
    top_cts: final, setup WNS -27.9 ps, TNS -27.9 ps, hold WNS 4.6 ps, TNS 0.0 ps at the slow corner
    top_cts: final, setup WNS 243.1 ps, TNS 0.0 ps, hold WNS 3.9 ps, TNS 0.0 ps at the fast corner
    top_route: after repair, setup WNS -49.8 ps, TNS -71.7 ps, hold WNS 4.9 ps, TNS 0.0 ps at the slow corner
    top_route: after repair, setup WNS 227.7 ps, TNS 0.0 ps, hold WNS -1.3 ps, TNS -1.3 ps at the fast corner
    top_route: detailed route, 0 DRC markers, 4168 s

The ECO read the routed top with the lanes about 20 ps late at both corners, which one register
delay buffer at the port corrected, and setup repair then took the worst path from -29.7 ps to an
estimated +4.3 ps. Hold repair needed 47 buffers (261 in record r25, where the lanes were 57.5 ps
late)::

    top_eco: routed, setup WNS -29.7 ps, TNS -34.6 ps, hold WNS 2.8 ps, TNS 0.0 ps at the slow corner
    top_eco: routed, setup WNS 256.5 ps, TNS 0.0 ps, hold WNS -7.0 ps, TNS -109.6 ps at the fast corner
    top_eco: lanes -19.9 ps (slow) and -22.3 ps (fast) off the register mean's lead
    top_eco: a register delay buffer is worth 21.9 ps (slow) and 13.2 ps (fast); 1 added
    top_eco: lanes now 2.0 ps (slow) and -9.1 ps (fast) off the register mean's lead
    [INFO RSZ-0046] Found 88 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 47 hold buffers.
    top_eco: after hold repair, new nets estimated, setup WNS 4.3 ps, TNS 0.0 ps, hold WNS 8.7 ps, TNS 0.0 ps at the slow corner
    top_eco: after hold repair, new nets estimated, setup WNS 259.7 ps, TNS 0.0 ps, hold WNS 5.1 ps, TNS 0.0 ps at the fast corner
    top_eco: 102 cells added, 4 resized or moved, 82 nets rewired
    top_eco: detailed route from the guides, 0 DRC markers, 4067 s
    top_eco_vt: routed ECO, setup WNS -2.0 ps, TNS -2.0 ps, hold WNS 8.7 ps, TNS 0.0 ps at the slow corner
    top_eco_vt: pass 0, 10 cells swapped, setup WNS 4.4 ps, TNS 0.0 ps, hold WNS 8.7 ps, TNS 0.0 ps at the slow corner
    top_eco_vt: pass 0, 10 cells swapped, setup WNS 254.6 ps, TNS 0.0 ps, hold WNS 4.0 ps, TNS 0.0 ps at the fast corner
    top_final: 32889 cells, 7886 taps, 1805168 fillers
    top_final: extracted, setup WNS 4.4 ps, TNS 0.0 ps, hold WNS 8.7 ps, TNS 0.0 ps at the slow corner
    top_final: extracted, setup WNS 254.8 ps, TNS 0.0 ps, hold WNS 4.0 ps, TNS 0.0 ps at the fast corner

On the routed wires the worst path lost 6.3 ps against the ECO's estimate and missed by 2.0 ps.
The threshold-swap session put ten cells of that path on the low threshold: the copy of lane 0's
output clock gate, two placement buffers, three gates and four wire buffers of the reset
register's long net into that gate, the path that records r23 and r24 found at the top of the list.
That gave +4.4 ps. In record r25 the session had swapped no cell.

The top's sign-off
------------------

The top's whole sign-off run had reported every check but routing after 87 minutes (73 for the
whole run in record r25), and one had failed::

    PASS  slack        36 of 36 items passed, 3273 s
    PASS  ir           2 of 2 items passed, 4705 s
    FAIL  clocks       14 of 16 items passed, 5232 s
            fail slew/func/TT: 61.03 ps (at most 60), u_fill.lane_fill_context$_DFF_P_/CLK; 1 of 9762 pins over
            fail slew/shift/TT: 61.03 ps (at most 60), u_fill.lane_fill_context$_DFF_P_/CLK; 1 of 9762 pins over

Every other check had passed: lock, size, design, structure, equivalence, bench (16 of 16),
coverage, gate simulation, mutants, RTL, crossings, placement, grid, DRC, LVS, macros, power,
parasitics, electrical, slack, corners, IR, exceptions, constraints and SDC. The worst paths of
its timing reports (slack in ps)::

    func SS setup  +4.40  u_te_out.g_lane[0].head_select[2]$_SDFFE_PN0P_ -> u_te_out.g_lane[0].transfer_q[124]$_DFF_P_
    func SS setup +15.80  core_rst_n$_DFF_P_ -> clone_1_u_te_out.g_lane[0].u_output_gate.u_icg
    func SS setup +18.60  u_stage.staged_context$_DFF_P_ -> u_trunk.beat_word[3]$_DFF_P_
    func FF hold   +4.50  u_fill.fill_address[6]$_DFF_P_ -> u_fill.beat_data[31]$_DFF_P_
    func FF hold   +4.90  u_te_out.g_lane[1].g_entry[2].stored[131]$_DFF_P_ -> u_te_out.g_lane[1].g_entry[3].stored[131]$_DFF_P_

The miss is one clock pin at the typical corner, 1.03 ps over the limit, in both modes, since the
tree is the same in both. Sign-off fails it at TT only. We have not read the leaf's driver, load
and wire yet, so its cause is not found. The clean run of record r17 had the same class of miss at
TT (12 pins, worst 100.4 ps).

Before and after
----------------

Record r25 is the resumed run on which release 1.0 stands, on the other lane layout.

===============================  ==================  ==================
figure                           record r25          record r27
===============================  ==================  ==================
run                              resumed at the      one run, start to
                                 top's ECO           end
lane setup SS / hold FF (ps)     +18.15 / +5.43      +31.04 / +4.49
lane cells (sign-off)            22,173              22,166
top cells as placed              29,300              29,244
top register delay, tree stage   0 buffers           1 buffer
lanes late at the ECO (SS / FF)  57.5 / 45.6 ps      19.9 / 22.3 ps
ECO hold buffers                 261                 47
threshold swaps                  0                   10
top cells, final stage           33,130              32,889
top setup SS / hold FF (ps)      +3.29 / +3.33       +4.40 / +4.50
top clock slew                   56.0 ps             61.03 ps at TT
top verdict                      ``SIGNOFF PASS``    clocks failed
===============================  ==================  ==================

What was not done
-----------------

The top's sign-off had not ended, and flat timing and the IR sum had not run, when the session
closed. The clock slew miss is in ``signoff/pending`` as ``ssu_top:clocks`` and is not repaired;
its repair is an ECO on the top's clock leaf followed by the top's ECO route, final stage and
sign-off (about 2.5 hours), which did not fit. Release 1.0 stays on record r25. The views of this
build were read with ``make port-timing`` and ``make view-summary`` but the integration notes keep
the figures of record r25. The lane's tree stage was not changed.
