Rebuild, the top's ECO route and the clock gates' enables
=========================================================

Both levels were rebuilt from synthesis in a new working build, lane first, then the lane's
views, then the top, from commit a4ec272 for the lane and 861e75c for the top (the lane's inputs
are the same in both). Every stage ran on 6 OpenROAD threads, except the top's routing sessions,
which now run on 12.

The lane
--------

The lane came out exactly as in record r19: the same figures at every stage, 0 router markers,
and the ECO's 5 buffers. Its sign-off on commit 861e75c passed again::

    SIGNOFF PASS ssu_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    figures: ... setup_slack_ns=0.0195 hold_slack_ns=0.004668 timed_endpoints=16802 ...

The top's stages
----------------

The tree stage repeated record r19 exactly (the port-register move loop that was removed from it
had never run). Global routing ran on 12 threads and gave other figures than on 6.

=====================================  ==================  ==================
top, slow corner (fast for hold FF)    record r19          record r20
=====================================  ==================  ==================
after the tree stage, setup WNS        -54.5 ps            -54.5 ps
after the tree stage, hold SS / FF     -5.1 / -26.7 ps     -5.1 / -26.7 ps
global route, after repair, setup      -15.6 ps            -29.6 ps
  TNS                                  -51.4 ps            -442.5 ps
global route, after repair, hold       +0.7 / -7.5 ps      +11.2 / -13.3 ps
routed and extracted, setup            -75.0 ps            -63.6 ps
  TNS                                  -1,840.3 ps         -2,383.0 ps
routed and extracted, hold SS / FF     -28.8 / -37.6 ps    -39.7 / -51.9 ps
ECO estimate, setup                    -24.8 ps            -22.7 ps
ECO estimate, hold SS / FF             +6.5 / -22.7 ps     -25.8 / -44.0 ps
cells added by the ECO                 330                 416
detailed route of the first route      101 min, 6 threads  64 min, 12 threads
=====================================  ==================  ==================

The ECO's route
---------------

Without ``pin_access`` the ECO's detailed route still assigned tracks to every wire of the die
(168,492 vertical and 134,155 horizontal) and ran its first pass over the whole die, with 2,991
markers at 40% of it::

    [INFO DRT-0184] Done with 168492 vertical wires in 18 frboxes and 134155 horizontal wires in 9 frboxes.

A detailed route in a new session so works on the whole die whatever was changed, and the
recomputed access points were not what made the route of record r19 long. The router then
stopped on a pin after 10 minutes, on a scan enable pin that the ECO had not touched::

    [ERROR DRT-1231] Pin u_fill_cdc.g_entry\[6\].value\[247\]$_DFF_P_/SE does not have access point

The first round of the new fallback removed that net's wires and routed again from the placed
ECO database. It passed the first two passes (6,702, then 1,037 markers) and stopped in the third,
52 minutes in, on two more pins, one of them a data pin::

    [ERROR DRT-1231] Pin u_trunk.g_context\[1\].g_word\[2\].coordinate\[13\]$_DFF_P_/SE does not have access point
    [ERROR DRT-1231] Pin u_axi_rd.address\[7\]$_DFF_P_/D does not have access point

The second round was stopped, because it could not have ended in time for a sign-off run in this
build. The padding of one site around new and resized cells did not prevent the stops, and the
stops move to other pins from round to round, so the cause is not in the pins named. Two ways
remain untried: the ECO in the same session as the first route, where the router keeps its state,
and the route from the guides (the last round), which takes as long as the first route. The build
of record for the top in this record is therefore its routed database before the ECO, finished by
the final stage (``top_final.tcl`` on ``7_route.odb``) in a build folder of its own.

The worst paths
---------------

After the tree stage the worst setup paths all end at clock gates' enables::

    clone_1_u_te_out.g_lane[0].u_output_gate.u_icg/ENA   -54.53
    u_fiber_in.u_head_gate.u_icg/ENA                     -43.91
    u_fiber_in.u_skid_gate.u_icg/ENA                     -31.46
    u_fill.fill_beats[7]$_DFF_P_/D                       -22.07
    clone_1_u_te_out.g_lane[3].u_output_gate.u_icg/ENA   -15.42

The tree builder treats every clock gate as a sink of a separate tree of its own (the "macro"
tree of 117 sinks) and delays the register tree to the latency that it expects behind the gates,
with ten delay buffers (250 ps) at its root. The gates were clocked at 465 to 500 ps at the slow
corner, the registers without a gate at about 790 ps, and the registers behind the output gates
at about 590 ps. A gate's enable, launched from a register without a gate, so has about 300 ps
less than a cycle. The output gate's enable is sent, ``valid_q`` or reset. It starts at the lane's
``out_valid`` or at ``valid_q`` under the lane's ``te_valid`` pin and must reach the gate's copies
along the 470 um row of output registers, over six buffers.

Trials on the tree stage
------------------------

Three changes were tried on the placement of this build, each up to the end of the tree stage and
one to global route, and none went into the flow.

1. A gate whose registers span more than 60 um got a copy for every group of about 32 registers,
   at the group's centre (267 copies). The gates stayed on the builder's gate tree at about
   445 ps, so their registers came earlier, not the gates later.
2. The same copies, then every gate hung on the tree net (with up to eight buffers in front) whose
   arrival put its registers on the clock's mean (204 gates moved). The fiber port's gates and the
   queues' gates met, but the output gates' enables still missed, from ``valid_q`` at 801 ps to
   the gate at 480 ps.
3. ``-delay_buffer_derate 0`` on the builder changed nothing (the same 69 delay buffers and
   figures), and removing the builder's delay buffers by script before trial 2 left the lane
   branch with a register mean of 815 ps and a hold TNS of -649 ns, so it was stopped.

===================================  ==============  ==============  ==============
after the tree stage (slow corner)   build           trial 1         trial 2
===================================  ==============  ==============  ==============
setup WNS                            -54.5 ps        -84.3 ps        -60.2 ps
setup TNS                            -118.3 ps       -415.1 ps       -259.7 ps
hold WNS SS / FF                     -5.1 / -26.7    +1.4 / -3.4     +15.2 / -7.5
port registers on clk, to the mean   -55 / +100 ps   -108 / +137 ps  -51 / +128 ps
at global route after repair, setup  -29.6 ps        not run         -44.4 ps
  TNS                                -442.5 ps       not run         -290.2 ps
===================================  ==============  ==============  ==============

What limits the output gates is the enable's length along the edge and the gap between the
builder's two trees, which hanging single gates does not close. The next attempts are a
registered copy of the output gate's enable for each group of output registers (an RTL change,
with the enable computed a cycle ahead), or one tree for gates and registers built with the gates
as ordinary sinks of the register tree.

Final and sign-off
------------------

The routed top before its ECO was finished by ``top_final.tcl`` (fill and extraction) and streamed
to GDS, and ``signoff run signoff/ssu_top.toml -j 5`` judged it::

    fail setup/func/SS: -0.029076 ns (at least 0), u_stage.u_ram.g_bank[0].u_ram/rdata_out[5] to u_trunk.beat_word[4]$_DFF_P_/D; 5 of 21628 endpoints miss
    fail hold/func/FF: -0.028863 ns (at least 0), u_fill.lane_fill_data[65]$_DFF_P_/QN to u_lane2/fill_data[65]; 179 of 21615 endpoints miss
    fail port_skew/func/SS/clk: 0.080342 ns (at most 0.05), u_te_out.g_lane[0].valid_q$_SDFF_PN0_/CLK at 0.6826, mean 0.6022; 325 of 1183 port registers over
    fail slew/func/SS: 43 pins over; worst u_te_out.g_lane[0].transfer_q[115]$_DFF_P_/D 0.3999 ns (at most 0.32)
    fail pending/*: nothing fails under the pending row ssu_top:drc: remove the row
    fail ssu_lane: no run of its own has judged this GDS; see 'signoff help levels'
    fail power_mw: 51.362, recorded as 213.42 (within 4.27)
    SIGNOFF FAIL ssu_top (not signed off): 24 passed; failed: drc, levels, record; open: slack, clocks, electrical

The drc failure is the grid's row in the pending list, which this run found cleared (0 judged
markers on 250 of the die's 1,250 windows), so the row was removed. The levels failure comes from
the separate build folder of this top, in which the lane's own passing run was not present. The
record failure compares with the figures that record r17's run wrote into ``runs/signoff.csv``,
and a row in the pending list now says so. The sign-off's setup is 35 ps better than the flow's
extracted figure (-63.6 ps), while its hold at FF (-28.9 ps) is close to it.

==================================  ===========================  ===========================
top, sign-off                       record r17 (clean run)       record r20 (before the ECO)
==================================  ===========================  ===========================
setup WNS, SS                       +5.6 ps                      -29.1 ps
hold WNS, SS / TT / FF              -16.6 / -9.9 / -7.7 ps       -10.8 / -12.9 / -28.9 ps
clock slew, worst pin at TT         100.4 ps                     48.7 ps
port skew, clk, SS / TT / FF        86.8 / 70.3 / 59.9 ps        80.3 / 70.9 / 64.3 ps
signal slew pins over 320 ps, SS    37, worst 377.4 ps           43, worst 399.9 ps
DRC (judged markers)                56 V7.AUX.1                  0
IR drop VDD / VSS                   1.351 / 1.161%               1.205 / 1.056%
cells placed (sign-off)             31,547                       32,201
==================================  ===========================  ===========================

Flat timing (``scripts/check_flat_timing.sh``, on the lane's and the top's runs) failed in both
modes, with setup -29.1 ps (functional) and hold -10.8 ps at the slow corner, and hold -29.7 ps at
the fast corner into ``u_lane2``'s fill input registers. The
own checks on placement and the final databases passed: cells as placed 110,923 (+2.7% against
108,000) and an SLVT share of 10.9%. Scan shift, four-state reset and the floorplan checks were not
run on this build.
