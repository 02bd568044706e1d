The lane edge on the extracted clock tree (record r22)
=====================================================

Why the routed top missed hold into the lanes
---------------------------------------------

On the rebuild of record r21, hold at global route, after its repair, was +13.6 ps at SS and
-2.2 ps at FF, and the same database routed and extracted read -69.6 and -48.8 ps, worst on the
scan inputs and the trunk's beat bus into the lanes. The clock arrivals of the same database at
each step of the flow, read by a probe script in OpenROAD (every tenth register on ``clk``, 758
registers, and the four lanes' clk pins with the lane insertion that the tree stage adds on their
nets)::

    estimate                               register mean    lane clk pins    lead of the registers
                                           SS / FF (ps)     SS / FF (ps)     SS / FF (ps)
    placement, clock wires at M5 (tree)    630.8 / 395.9    411.1 / 245.4    219.7 / 150.5
    placement, clock wires at M6           594.8 / 359.2    386.8 / 220.3
    placement, clock wires at M7           566.4 / 343.9    368.3 / 210.6
    global route                           668.7 / 422.9    453.4 / 279.0    215.3 / 143.9
    routed and extracted                   569.5 / 354.3    439.4 / 271.8    130.2 /  82.5

The tree stage builds the lanes' branch to lead the register mean by the lane view's own tree
(239.7 ps at SS, 153.3 ps at FF). Routed, the register trees came out 61 ps earlier than the tree
stage's estimate at SS and the lane branch 29 ps later, so that the lanes' registers were clocked
about 110 ps (SS) and 70 ps (FF) after the top's. The global route's estimate did not see it
either: it read the register trees 100 ps slower than the extraction. The nets that the tree
builder makes carry its non-default rule (``CTS_NDR_*``, about 280 nets), which no estimate
models, and the extraction read the loads on the register trees' trunk 10 to 37% lighter than
the global route's estimate (``wire11289``: 40.4 fF estimated, 25.5 fF extracted). The lane
branch, built by hand, has no rule, and its longest nets (the split to the lane pairs and the
pairs' nets) matched within 5%. The setup miss of the routed database (-66.1 ps) came from the
same offset, and the hold misses into the lanes that the ECO of record r21 repaired with delay
cells on long nets.

The fix, first version
----------------------

The ECO now measures the lead on its extracted wires and gives the register trees whole buffers
at their head, next to the port, ahead of the tree stage's register delay chain, until the worse
corner is closest to its target (``flow/scripts/top_eco_clock.tcl``, commit a463973). The new
nets are a few microns long, so that their missing parasitics matter little. Tried on the repair
session alone, on the routed database of the rebuild of record r21, with the tree stage's target
(the lane view's tree, on lane clk nets that carry the tree stage's added lane latency)::

    top_eco: lanes -109.5 ps (slow) and -70.8 ps (fast) off the register mean's lead
    top_eco: a register delay buffer is worth 21.9 ps (slow) and 13.2 ps (fast); 5 added
    top_eco: lanes now 0.3 ps (slow) and -4.8 ps (fast) off the register mean's lead
    top_eco: after the lane edge, setup WNS 17.5 ps, TNS 0.0 ps, hold WNS -7.8 ps, TNS -15.0 ps at the slow corner
    top_eco: after the lane edge, setup WNS 263.1 ps, TNS 0.0 ps, hold WNS -9.8 ps, TNS -141.3 ps at the fast corner

Hold repair then put 307 delay cells on the register files' write data and the output queues'
entries, every one with an output net under 50 um (the delay cells of record r21 drove nets of
up to 104 um across two lanes).

The ECO's repair_design left drivers of the beat bus to the lanes over the slew limit at their
own outputs (``place8387/Y`` 331.7 ps, a BUFx2 driving 160 um), since it sizes on its own
estimate, which the extracted nets do not have (EST-0027). Buffers and inverters over the limit
less 5% at their outputs now go up one drive strength at a time, timed on the extracted wires:
45 drivers on that database.

That version, without the slew sizing and routed from the guides on the rebuild of record r21
(8 threads, 81 minutes, no marker), read setup +17.0 ps and hold +6.8/+4.6 ps (SS/FF) in the final stage's extraction. The
timing checks of sign-off on it (``signoff run signoff/ssu_top.toml --only timing -j 4``, in a
separate checkout whose build held that database) read otherwise::

    OPEN  electrical   11 of 13 items passed, 991 s
            fail slew/func/SS: 14 pins over; worst place7971/Y 0.3347 ns (at most 0.32), _35899_/Y 0.3301 ns (at most 0.32)
    OPEN  slack        30 of 36 items passed, 992 s
            fail hold/func/SS: -0.034077 ns (at least 0), u_lane2/out_data[92] to u_te_out.g_lane[2].g_entry[3].stored[92]$_DFF_P_/D; 1318 of 21615 endpoints miss, by 19.31 ns in all
            fail hold/func/TT: -0.014901 ns (at least 0), ...; 716 of 21615 endpoints miss
            fail hold/func/FF: -0.008334 ns (at least 0), u_lane3/out_data[39] to u_te_out.g_lane[3].g_entry[2].stored[39]$_DFF_P_/D; 366 of 21615 endpoints miss

and flat timing on that run agreed (``scripts/check_flat_timing.sh`` on the lane's sign-off run of
record r20 and that run)::

    check_flat_timing: FAIL func/slow (setup WNS 16.97 TNS 0.00, hold WNS -42.98 TNS -31904.54 ps; ... hold u_lane2/u_gather.out_data[92]$_SDFF_PN0_ -> u_te_out.g_lane[2].g_entry[3].stored[92]$_DFF_P_; ...)
    check_flat_timing: FAIL func/fast (setup WNS 266.48 TNS 0.00, hold WNS -14.39 TNS -4224.87 ps; ... hold u_lane3/u_gather.out_data[39]$_SDFF_PN0_ -> u_te_out.g_lane[3].g_entry[2].stored[39]$_DFF_P_; ...)

The lanes now came out early. The tree stage's lane insertion (306.1 ps at SS, 175.3 ps at FF) is
the mean that the lane's final stage measures with its SDC, which drives every input, the clk port
too, from a BUFx2. The lane's views are written without drivers, and the top drives each lane's
clk pin from a BUFx24 a micron away. Measured as the views see it, on the lane's final database
and extraction without the port driver, the lane's mean insertion is 254.3 ps at SS and 153.7 ps
at FF (``flow/scripts/lane_view_insertion.tcl``). The latency that the tree stage adds on the lane
clk nets (66.4 ps at SS, 22.0 ps at FF, the lane's insertion less the mean of the view's shortest
and longest clock tree path) therefore made the top's own timing read the lanes 50 ps (SS) later
than sign-off does.

The fix, second version
-----------------------

Commit 81af6fd: the ECO and the final stage time the lanes through their views alone, as sign-off
does, and the ECO balances the lanes' clk pins against the lane's insertion without a port
driver. The tree stage and the global route still use the older target and the added latency,
since changing them needs a new tree stage; the ECO corrects both on the extracted wires. On the
routed top of the current commit (its tree stage is that of commit 0be92a1)::

    top_eco: lanes -37.5 ps (slow) and -33.7 ps (fast) off the register mean's lead
    top_eco: a register delay buffer is worth 21.9 ps (slow) and 13.2 ps (fast); 2 added
    top_eco: lanes now 6.4 ps (slow) and -7.3 ps (fast) off the register mean's lead
    top_eco: 35 drivers sized up for slew at their outputs; 0 pins left over 304.0 ps:
    top_eco: after hold repair, new nets estimated, setup WNS 4.1 ps, TNS 0.0 ps, hold WNS 6.4 ps, TNS 0.0 ps at the slow corner
    top_eco: after hold repair, new nets estimated, setup WNS 266.2 ps, TNS 0.0 ps, hold WNS 5.1 ps, TNS 0.0 ps at the fast corner
    top_eco: 151 cells added, 66 resized or moved, 287 nets rewired

The routed top of this record
-----------------------------

The top's tree stage is that of commit 0be92a1 (its database was built on 6 threads in record
r21 and is what ``make cts-top`` gives on the current commit). ``make route-top`` on 12 threads:
global route overflow 0; after its repair, setup -33.2 ps (TNS -84.9 ps) and hold +10.1/-1.2 ps
(SS/FF) on the global route's parasitics; the detailed route took 4,428 s with no marker.
``make eco-top`` at commit 81af6fd: the figures above; the ECO's repairs resized 28 cells, added
one buffer and 66 delay cells (460 in record r21); its detailed route from the guides took
3,607 s with no marker. The final stage read setup -2.8 ps (one endpoint) and hold +6.7/+4.2 ps.

The worst path ran from the reset register, whose clock arrives 92 ps later than the capturing
output-queue register's::

     675.4  675.4   clock network delay (propagated)
      73.5  748.9 v core_rst_n$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     150.8 1311.8 ^ _25671_/Y (AO32x2_ASAP7_75t_R)
      84.1 1395.9 ^ wire10372/Y (BUFx12_ASAP7_75t_R)
      61.0 1456.9 ^ wire10371/Y (BUFx12_ASAP7_75t_R)
      63.9 1520.8 ^ wire10370/Y (BUFx10_ASAP7_75t_R)
     582.9 1582.9   clock network delay (propagated)
                -2.8   slack (VIOLATED)

Whole sign-off run, before the swaps
------------------------------------

``signoff run signoff/ssu_top.toml -j 12 --record`` on that database (73 minutes)::

    FAIL  electrical   13 of 14 items passed
            fail pending/*: nothing fails under the pending row ssu_top:electrical: remove the row
    OPEN  slack        35 of 36 items passed
            fail setup/func/SS: -0.002774 ns (at least 0), core_rst_n$_DFF_P_/QN to u_te_out.g_lane[1].transfer_q[145]$_DFF_P_/D; 1 of 21628 endpoints miss
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
    SIGNOFF FAIL ssu_top (not signed off): 27 passed; failed: electrical; open: slack; not applicable: frozen, antenna, rebuilt, faults, record

Every other check passed: DRC with no marker, LVS, routing, grid, levels, power (214.3 mW), IR
drop (1.306% VDD, 1.162% VSS), port skew 36.8 ps and clock slew 49.2 ps. Hold was +6.7 ps at SS,
+7.3 ps at TT and +0.3 ps at FF in both modes, and no pin was over a slew or capacitance limit.
Its figures are in ``runs/signoff.csv``. Flat timing on that run
(``scripts/check_flat_timing.sh`` with the lane's sign-off run of record r20) read the same setup
path, -2.77 ps at the slow corner, and passed the other three runs, hold included.

Threshold swaps and their checks
--------------------------------

The last session of the ECO (commit 95122af, ``flow/scripts/top_eco_vt.tcl``) swapped the four
regular-threshold cells of that path to their low-threshold twins, which keep the outline and the
pins, so that no wire changed::

    top_eco_vt: pass 0, 4 cells swapped, setup WNS 5.3 ps, TNS 0.0 ps, hold WNS 6.7 ps, TNS 0.0 ps at the slow corner
    top_eco_vt: 4 cells swapped to the low threshold: _25671_ wire10372 wire10371 wire10370

The timing checks of sign-off on the swapped database (``--only timing -j 4``, in a separate
checkout whose build held the same final database, byte for byte) passed every item of slack and
electrical: setup +5.3 ps at SS, hold +6.7/+7.3/+0.3 ps (SS/TT/FF); the run failed only on the
pending rows for slack and electrical that it found with nothing under them, which this record
removes. Flat timing on that run::

    check_flat_timing: pass func/slow setup WNS 5.31 TNS 0.00, hold WNS 6.72 TNS 0.00 ps; ...
    check_flat_timing: pass func/fast setup WNS 262.72 TNS 0.00, hold WNS 0.31 TNS 0.00 ps; ...
    check_flat_timing: pass shift/slow setup WNS 767.99 TNS 0.00, hold WNS 6.72 TNS 0.00 ps; ...
    check_flat_timing: pass shift/fast setup WNS 882.30 TNS 0.00, hold WNS 0.31 TNS 0.00 ps; ...

=====================================  ==========================  ==========================
top sign-off                           record r21 rebuild (timing  record r22, before the
                                       checks)                     swaps (whole run)
=====================================  ==========================  ==========================
setup SS                               -43.5 ps                    -2.8 ps (+5.3 ps after)
hold SS / TT / FF                      +1.2 / +2.2 / -16.3 ps      +6.7 / +7.3 / +0.3 ps
port skew SS                           47.4 ps                     36.8 ps
clock slew TT                          49.8 ps                     49.2 ps
pins over the slew limit SS            46                          0
pins over the capacitance limit SS     14                          0
delay cells added by the ECO           460                         66
flat timing                            func slow -204.0 ps setup,  func slow -2.77 ps setup
                                       fast -7.6 ps hold           (all pass after the swaps)
=====================================  ==========================  ==========================

A whole run on the swapped database in the same separate checkout
(``signoff run signoff/ssu_top.toml -j 6 --record --out build/signoff/ssu_top_vt``, 78 minutes)::

    PASS  electrical   13 of 13 items passed, 3024 s
    PASS  slack        36 of 36 items passed, 3025 s
    PASS  ir           2 of 2 items passed, 3470 s
    PASS  drc          3 of 3 items passed, 3585 s
    PASS  clocks       16 of 16 items passed, 4410 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail ssu_lane: no run of its own has judged this GDS; see 'signoff help levels'
    SIGNOFF FAIL ssu_top (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record

That checkout held no sign-off run of the lane, so the levels check failed there and the power
counted no lane (51.9 mW), which makes its power and IR figures unusable; its recorded figures
were not taken into ``runs/signoff.csv``, which holds those of the run before the swaps. Not run
at the time of this record: a whole run after the swaps in the main build, the views and
``make signoff`` from a clean checkout. The tree stage and the global route still target the lane's insertion
behind the port driver and time the lanes with the added latency; the ECO corrects both with two
buffers. The next tree stage should take the insertion of ``ssu_lane_insertion.txt`` and no
added latency. The worst hold is +0.3 ps at FF, and the worst setup is the reset register's, late
in the tree, which local reset registers near the output queues would shorten.
