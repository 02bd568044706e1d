Record r28: the top's clock slew sized at the typical corner in the ECO
======================================================================

The run
-------

``make signoff NUM_CORES=8 SIGNOFF_JOBS=12`` started at 08:11 on a clean clone of commit 06527cd,
with ``build/`` a link to an empty folder on a newly set up machine. Commit 06527cd holds a session
to the top's ECO that reads the routed wires at the typical corner and sizes up clock drivers,
tries a detailed route of the changed nets before the route from the guides, and runs the top's
synthesis beside the lane's build. At 09:05, while the top was being placed, the clone was updated
to commit 338cbdf, which counts only the registers' clock pins in that session (below), and later
to commit 56bf2c2, which empties ``signoff/pending``. Neither changes a file that a stage before
the top's ECO reads. The sub-make that built the top had read the makefiles of commit 06527cd,
whose ECO recipe lacks the new session, so the run was stopped when that recipe began, right
after the top's first detailed route had written ``7_route.odb`` (10:10), and ``make signoff`` was
started again in the same clone. Every stage before the top's ECO hashed alike and was kept, the
lane's sign-off ran again beside the top, and everything from the top's ECO on was built by
commit 56bf2c2::

    signoff: step final-lane pass (45 min)
    signoff: step synth-top pass (0 min)
    signoff: step lane-views pass (0 min)
    signoff: step signoff-lane pass (5 min)
    (stopped at 10:10, started again in the same clone)
    signoff: step final-lane pass (0 min)
    signoff: step synth-top pass (0 min)
    signoff: step lane-views pass (0 min)
    signoff: step signoff-lane pass (5 min)
    signoff: step final-top pass (77 min)
    signoff: step views pass (3 min)
    signoff: step floorplan-lane pass (0 min)
    signoff: step floorplan-top pass (0 min)
    signoff: step slvt pass (0 min)
    signoff: step cells pass (0 min)
    signoff: step scan-lane pass (1 min)
    signoff: step scan-top pass (4 min)
    signoff: step reset-x pass (0 min)
    signoff: step no-256x128 pass (0 min)
    signoff: step signoff-top pass (63 min)
    signoff: step ir-sum pass (0 min)
    signoff: step flat-shift-slow pass (2 min)
    signoff: step flat-shift-fast pass (2 min)
    signoff: step flat-func-slow pass (2 min)
    signoff: step flat-func-fast pass (3 min)
    signoff: every step passed or is open

The run took 4 hours 25 minutes (08:11 to 12:36), of which the top's first detailed route took 45
minutes and the ECO's two routes 70. Nothing else ran on the machine but two trials of the lane's
tree stage (below), a CI check of commit 338cbdf at the lowest priority, and the views' port
timing and pictures once the top was final.

The lane
--------

The lane's tree stage wrote the database of record r25 (``46caffe0...``, wire length 190952.5 um
after mirroring), not that of records r24, r26 and r27, and every later lane figure repeated
record r25's: 5 cells added by the ECO, 22,173 cells, sign-off setup +18.15 ps at SS, hold
+5.43 ps at FF, clock slew 33.1 ps, port skew 10.4 ps, 0.330% IR drop on VDD and 40.61 mW::

    lane_eco: 5 cells added, 0 resized or moved
    lane_eco: detailed route from the guides, 0 DRC markers, 1060 s
    lane_final: 22173 cells, 194685 fillers
    SIGNOFF PASS ssu_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The tree stage gives one of its two results in its last legalization, run at the end of a long
session, and always the same one in a new session (record r26). Commit f34eaab moves that
legalization into a session of its own. Run by hand twice on this build's placed lane, with the
same libraries and settings, the two sessions wrote a ``6_cts.odb`` byte for byte equal to this
run's (``46caffe0...``) both times, so the lane of this run is the one that commit f34eaab builds.

The top to its first route
--------------------------

The top was placed with 29,300 cells, as in record r25, and its tree stage chose one register
delay buffer at the clk port (none in record r25, whose tree stage ran on an earlier commit)::

    top_cts: lane trunk of 4, register delay of 1 buffers, lane pins 326.9 ps (slow) and 199.3 ps (fast) ahead of the register mean
    top_cts: final, setup WNS -30.9 ps, TNS -30.9 ps, hold WNS 6.7 ps, TNS 0.0 ps at the slow corner
    top_cts: final, setup WNS 216.2 ps, TNS 0.0 ps, hold WNS 2.6 ps, TNS 0.0 ps at the fast corner
    top_route: after repair, setup WNS -32.2 ps, TNS -98.7 ps, hold WNS 2.2 ps, TNS 0.0 ps at the slow corner
    top_route: after repair, setup WNS 235.4 ps, TNS 0.0 ps, hold WNS 2.9 ps, TNS 0.0 ps at the fast corner
    top_route: detailed route, 0 DRC markers, 2727 s

Clock slew at the typical corner
--------------------------------

Sign-off reads clock slew at the typical corner only, at the registers' clock pins (3,823 of them
in the lane, 9,762 at the top), and the flow's sessions load the slow and fast corners. The new
session reads the routed top at the typical corner alone, with the extraction that the ECO reads.
Its first version took the worst load of each clock net, buffers included, and on this run's lane
it read 81.6 ps behind the port driver where sign-off had read 33.1 ps. Counted at the registers'
clock pins alone it read 33.128 ps at ``u_compact.g_bank[0].g_row[0].entry_q[32]``, sign-off's
figure and pin exactly, so the session counts those pins only.

On the routed top one leaf was over the limit, a clock gate's leaf in the fill unit with three
registers spread over 96 um. Its BUFx12 went to a BUFx24, the largest buffer, which left it at
56.4 ps, 0.4 ps over the session's target of 56 ps::

    top_eco: typical corner, as routed, 1554 clock nets, 1 over 56 ps and 1 over 60 ps at their registers
    top_eco:   60.5 ps on clknet_4_10__leaf_u_fill.bus_clk, driven by BUFx12_ASAP7_75t_L, 3 loads over 96.3 um
    top_eco: typical corner, after 1 drivers sized up, 1554 clock nets, 1 over 56 ps and 0 over 60 ps at their registers
    top_eco:   56.4 ps on clknet_4_10__leaf_u_fill.bus_clk, driven by BUFx24_ASAP7_75t_L, 3 loads over 96.3 um

The tree stage had sized that leaf for 55 ps at the slow corner on placement wires. A leaf whose
few registers lie far apart is the cause: its wire, not its driver, sets the slew. The register of
record r27's miss, ``u_fill.lane_fill_context``, belongs to the same unit.

The top's ECO
-------------

The ECO read the lanes 40 ps late at the slow corner and 34 ps at the fast one, and two register
delay buffers at the port brought them to +3.0 and -8.0 ps. Setup repair took the worst path from
-22.0 ps to +2.1 ps, and hold repair needed 230 buffers::

    top_eco: lanes -40.2 ps (slow) and -33.7 ps (fast) off the register mean's lead
    top_eco: a register delay buffer is worth 21.3 ps (slow) and 12.5 ps (fast); 2 added
    top_eco: after slew and setup repair, setup WNS 2.1 ps, TNS 0.0 ps, hold WNS -2.9 ps, TNS -4.0 ps at the slow corner
    [INFO RSZ-0032] Inserted 230 hold buffers.
    top_eco: after hold repair, new nets estimated, setup WNS 2.1 ps, TNS 0.0 ps, hold WNS 6.9 ps, TNS 0.0 ps at the slow corner
    top_eco: after hold repair, new nets estimated, setup WNS 272.6 ps, TNS 0.0 ps, hold WNS 5.0 ps, TNS 0.0 ps at the fast corner
    top_eco: 239 cells added, 7 resized or moved, 248 nets rewired

The route of the 487 changed nets, with every other wire kept, stopped in its third pass after
about 25 minutes, on a scan-enable pin that the ECO had not touched, as in records r18 and r20::

    [ERROR DRT-1231] Pin u_trunk.g_context\[0\].g_word\[12\].coordinate\[1\]$_DFF_P_/SE does not have access point

The route from the guides followed in a new session. Since that attempt cost 25 minutes and
gained nothing, commit a8906fc takes it out again.

The route from the guides in the new session took 2625 s and left no marker. On those wires the
clock slew session read the same 56.4 ps at the fill unit's leaf, the worst path missed setup by
1.3 ps, and the threshold-swap session put nine cells of it on the low threshold::

    top_eco: detailed route from the guides, 0 DRC markers, 2625 s
    top_eco: typical corner, as routed, 1556 clock nets, 1 over 56 ps and 0 over 60 ps at their registers
    top_eco_vt: routed ECO, setup WNS -1.3 ps, TNS -1.3 ps, hold WNS 6.7 ps, TNS 0.0 ps at the slow corner
    top_eco_vt: pass 0, 9 cells swapped, setup WNS 3.0 ps, TNS 0.0 ps, hold WNS 6.7 ps, TNS 0.0 ps at the slow corner
    top_final: 33057 cells, 7886 taps, 1804605 fillers
    top_final: extracted, setup WNS 3.0 ps, TNS 0.0 ps, hold WNS 6.7 ps, TNS 0.0 ps at the slow corner
    top_final: extracted, setup WNS 272.7 ps, TNS 0.0 ps, hold WNS 2.7 ps, TNS 0.0 ps at the fast corner

The top's sign-off
------------------

Every check passed, in 63 minutes::

    PASS  slack        36 of 36 items passed, 2235 s
    PASS  ir           2 of 2 items passed, 2827 s
    PASS  clocks       16 of 16 items passed, 3293 s
            slew/func/TT: 56.445 ps (at most 60), u_fill.lane_fill_context$_DFF_P_/CLK; 0 of 9762 pins over
            port_skew/func/SS/clk: 0.044553 ns (at most 0.05), u_te_out.g_lane[0].ready$_SDFF_PN0_/CLK
    PASS  routing      7 of 7 items passed, 3772 s
    SIGNOFF PASS ssu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Sign-off's slew at the fill unit's register equals the session's own reading, 56.445 ps against
56.4, and its worst pin is the register of record r27's miss. Setup is +3.02 ps at SS and hold
+2.73 ps at FF, and flat timing gave the same figures in the functional mode (setup
``u_te_out.g_lane[3].head_select[1]`` to ``u_te_out.g_lane[3].transfer_q[128]``, hold
``u_fiber_in.skid_data[252]`` to ``u_fiber_in.head_data[252]``), with no pin over the slew limit.
The top's IR drop is 0.976% on VDD and 0.944% on VSS, 1.306% and 1.214% with the lane's, and the
block's power 214.5 mW.

Before and after
----------------

===============================  ==================  ==================
figure                           record r27          record r28
===============================  ==================  ==================
lane layout (tree stage)         190952.1 um         190952.5 um, as r25
lane setup SS / hold FF (ps)     +31.04 / +4.49      +18.15 / +5.43
top register delay, tree stage   1 buffer            1 buffer
clock drivers sized at TT        none                1 (BUFx12 to BUFx24)
lanes late at the ECO (SS / FF)  19.9 / 22.3 ps      40.2 / 33.7 ps
ECO hold buffers                 47                  230
threshold swaps                  10                  9
top cells, final stage           32,889              33,057
top setup SS / hold FF (ps)      +4.40 / +4.50       +3.02 / +2.73
top clock slew at TT             61.03 ps            56.45 ps
top port skew                    \-                  44.6 ps
top IR drop VDD / VSS            not run             0.976 / 0.944%
top verdict                      clocks failed       ``SIGNOFF PASS``
===============================  ==================  ==================

Repeatability of the top's tree stage
-------------------------------------

After the run, the top's placement and tree stage were run again by hand in a copy of the build,
on commit 56bf2c2. Placement wrote the same ``5_place.odb`` (``dd440e73...``), but the tree stage
wrote another ``6_cts.odb`` (``cc20b0d6...`` against ``cb5ee078...``). The first difference in
its log is the order of the register files: the stage took them in the order of their object
handles, which follows their memory addresses, and each buffer it hangs changes the arrivals that
the next one is matched to::

    run of record r28: g_bank[2] (on the split leaf), g_bank[0], g_bank[3], g_bank[1]
    second run:        g_bank[3] (on the split leaf), g_bank[1], g_bank[2], g_bank[0]

Commit cff46af takes them in name order. Two runs of that stage, side by side on the same placed
top, wrote the same database (``3e4525c3...``), with setup at -30.9 ps and hold at +5.0 ps at the
slow corner after the stage. That database is not this run's, so a clean build of the current
flow makes a top of its own from the tree stage on, which has not been routed or signed off.

What was not done
-----------------

The run is not one uninterrupted clean run: it was started again after the top's first detailed
route, and its clone moved between three commits before the top's ECO (above). The fill unit's
leaf is 3.6 ps under the limit on its driver alone. The tree stage still builds leaves whose
registers lie far apart and does not split them, and it was not changed. Commits f34eaab (the
lane's legalization in its own session) and a8906fc (the ECO route from the guides only) were
not run end to end; the first was run twice by hand on this build's placed lane, and the second
gives the route that this run's fallback made. Commit cff46af was run only to the top's tree
stage, twice. No other stage was run twice to see that it repeats.
