Record r24: port delays at each corner's own register, and ``make signoff`` in groups
=====================================================================================

The hold miss at the AXI4 read-data inputs
------------------------------------------

Sign-off's timing checks on the top rebuilt in record r23 missed hold by 1.755 ps at FF, in both
modes, on two endpoints behind ``m_axi_rdata[4]``, where the flow's own timing had read +3.8 ps.
Port hold paths had read about 5 ps worse in sign-off than in the flow in every build.

The SDC gives each port delay ``at_mean_arrival``: a ``-reference_pin`` on the register whose clock
arrival is nearest the mean of its clock. Sign-off times each corner in a session of its own, so
its FF run takes the register nearest the FF mean. Its path at FF, from
``timing/func/FF/hold.rpt`` of that run::

    0.1944 ^ u_fill_cdc.g_entry[4].value[173]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    0.1944 v input external delay
    0.2000 v m_axi_rdata[4] (in)
    0.2412 v input724/Y (HB2xp67_ASAP7_75t_R)
    0.2417 v u_fill_cdc.g_entry[2].value[4]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
    0.2314 ^ u_fill_cdc.g_entry[2].value[4]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    0.2435   data required time
    -0.0018  slack (VIOLATED)

The clock up to ``clkbuf_leaf_1_noc_clk`` is common to both sides, but the input delay comes from a
reference pin, so no reconvergence pessimism is removed: the common path is 127.7 ps early and
145.3 ps late under the SDC's 5% derates. The margin at these inputs rests on which register is
the reference.

Three OpenROAD sessions on the clean clone's final database and the flow's own extraction
(``8_final.odb``, ``8_final.spef``) each read that path at FF:

=====================================================  ===========================================  ==========
session                                                FF reference register                        hold (ps)
=====================================================  ===========================================  ==========
FF alone, wires read before and after the SDC          ``u_fill_cdc.g_entry[4].value[173]``, 194.4  -1.76
slow and fast, the SDC read before the wires (the ECO) ``u_fill_cdc.g_entry[0].value[103]``, 202.2  +5.97
slow and fast, wires first, ``port_reference.tcl``     ``u_fill_cdc.g_entry[4].value[173]``, 194.4  -1.76
=====================================================  ===========================================  ==========

The first equals sign-off. The top's ECO, its threshold swaps and its final report read the SDC
before any wires, and with both corners loaded ``at_mean_arrival`` takes one register for both,
the one nearest the mean at the worse of the two. That register's fast arrival was 7.7 ps later
than sign-off's choice, so hold repair judged those inputs 7.7 ps better than sign-off does.

``flow/scripts/port_reference.tcl``, sourced ahead of ``read_sdc`` in a session whose wires are
read, gives each ``-min`` port delay the register nearest the fast corner's mean and each
``-max`` delay that nearest the slow corner's, as sign-off's FF and SS runs take them. It printed,
on that final database::

    port_reference: clk at the slow corner counts from u_te_out.g_lane[3].g_entry[4].stored[119]$_DFF_P_/CLK, 0.00 ps off its mean of 646.5 ps
    port_reference: clk at the fast corner counts from u_te_out.g_lane[2].g_entry[4].stored[120]$_DFF_P_/CLK, 0.00 ps off its mean of 402.0 ps
    port_reference: noc_clk at the slow corner counts from u_fill_cdc.g_entry[5].value[170]$_DFF_P_/CLK, 0.00 ps off its mean of 347.7 ps
    port_reference: noc_clk at the fast corner counts from u_fill_cdc.g_entry[4].value[173]$_DFF_P_/CLK, 0.01 ps off its mean of 208.6 ps

The four registers are those of sign-off's SS and FF runs of that database (their SDCs as the
runs wrote them back, ``effective.sdc``), and the session
read setup +3.37 ps at the slow corner and hold -1.76 ps at the fast one, sign-off's two figures.
The top's ECO (``top_eco_apply.tcl``), its threshold swaps (``top_eco_vt.tcl``) and its final
report (``top_final.tcl``) now read the wires first, then the SDC through this file, then the
wires again for the SDC's loads (commit 38999bf). The tree stage and global route still read the
SDC before any wires, with both corners, and the ECO takes what they leave. The lane's sessions
are unchanged: the lane's worst hold paths in sign-off are between registers (+4.5 ps at FF in
record r23), and no port path is among its five worst.

Flat timing on the top of record r23
------------------------------------

``scripts/check_flat_timing.sh`` on the lane's sign-off run and the timing checks' run of the
rebuilt top of record r23 (before this change)::

    check_flat_timing: pass func/slow setup WNS 2.46 TNS 0.00, hold WNS 7.95 TNS 0.00 ps; setup core_rst_n$_DFF_P_ -> u_lane1/u_in.lane_rst_n$_DFF_P_; hold u_ctx.req_base[39]$_DFF_P_ -> u_fill.g_slot[1].base_value[34]$_DFF_P_; 0 pins over the slew limit; 4 drivers without load
    check_flat_timing: FAIL func/fast (setup WNS 250.29 TNS 0.00, hold WNS -1.76 TNS -2.07 ps; setup fib_valid -> u_fiber_in.u_head_gate.u_icg; hold m_axi_rdata[4] -> u_fill_cdc.g_entry[2].value[4]$_DFF_P_; 0 pins over the slew limit; 4 drivers without load)

With the lane models' input slew limit the flat netlist has no pin over 320 ps (724 in record r23
before the limit), and the one miss at FF is the same AXI4 input.

The ECO with port delays at each corner's register
--------------------------------------------------

The top's ECO of commit 38999bf on the clean clone's routed top of record r23 (``make final-top``
in that build, its ``7_route.odb`` and lane unchanged, route on 12 threads). The registers that
``port_reference.tcl`` took on the ECO's extraction::

    port_reference: noc_clk at the fast corner counts from u_fill_cdc.g_entry[3].value[13]$_DFF_P_/CLK, 0.03 ps off its mean of 208.7 ps
    top_eco: after the lane edge, setup WNS 252.6 ps, TNS 0.0 ps, hold WNS -3.8 ps, TNS -26.4 ps at the fast corner
    top_eco: after hold repair, new nets estimated, setup WNS 257.0 ps, TNS 0.0 ps, hold WNS 5.0 ps, TNS 0.0 ps at the fast corner
    top_eco: 151 cells added, 4 resized or moved, 115 nets rewired
    top_eco: detailed route from the guides, 0 DRC markers, 4589 s
    top_eco_vt: 10 cells swapped to the low threshold: ...
    top_final: extracted, setup WNS 11.1 ps, TNS 0.0 ps, hold WNS 7.2 ps, TNS 0.0 ps at the slow corner
    top_final: extracted, setup WNS 251.4 ps, TNS 0.0 ps, hold WNS -6.5 ps, TNS -6.5 ps at the fast corner
    top_final: 1 hold endpoints below zero at the fast corner

The ECO added 151 cells against 81 in record r23, the AXI4 inputs among them. The route took 4589 s
at a lower priority beside the clean run below. ``signoff run signoff/ssu_top.toml --only
electrical,slack -j 4 --out build/signoff/ssu_top_r24`` on that database::

    FAIL  electrical   13 of 14 items passed, 882 s
            fail pending/*: nothing fails under the pending row ssu_top:electrical: remove the row
    FAIL  slack        34 of 36 items passed, 882 s
            fail hold/func/FF: -0.006469 ns (at least 0), scan_in[16] to u_te_out.g_lane[0].transfer_q[0]$_DFF_P_/SI; 1 of 21615 endpoints miss, by 0.006469 ns in all
            fail hold/shift/FF: -0.006469 ns (at least 0), scan_in[16] to u_te_out.g_lane[0].transfer_q[0]$_DFF_P_/SI; 1 of 21615 endpoints miss, by 0.006469 ns in all
    figures: period_ns=1 setup_slack_ns=0.011055 hold_slack_ns=-0.006469

Sign-off's setup (+11.055 ps) and hold (-6.469 ps) are the final stage's figures to the tenth of a
picosecond: the flow now reads the ports as sign-off does. No pin is over a slew limit, so the
row ``ssu_top:electrical`` is removed from ``signoff/pending``.

``scripts/check_flat_timing.sh`` on that run and the lane's sign-off run of record r23::

    check_flat_timing: pass func/slow setup WNS 5.25 TNS 0.00, hold WNS 7.18 TNS 0.00 ps; ... 0 pins over the slew limit; 4 drivers without load
    check_flat_timing: FAIL func/fast (setup WNS 247.51 TNS 0.00, hold WNS -5.02 TNS -5.02 ps; ... hold scan_in[16] -> u_te_out.g_lane[0].transfer_q[0]$_DFF_P_; 0 pins over the slew limit; 4 drivers without load)
    check_flat_timing: pass shift/slow setup WNS 750.22 TNS 0.00, hold WNS 7.18 TNS 0.00 ps; ... 0 pins over the slew limit; 4 drivers without load
    check_flat_timing: FAIL shift/fast (setup WNS 874.73 TNS 0.00, hold WNS -5.02 TNS -5.02 ps; ... hold scan_in[16] -> u_te_out.g_lane[0].transfer_q[0]$_DFF_P_; 0 pins over the slew limit; 4 drivers without load)

The one miss is new. Before the ECO, on the first route's extraction, that path held +8.6 ps; the
ECO's route from the guides gave its net another route, and the input buffer and the wire to the
flop's scan input became 11.5 ps faster (52.35 + 10.92 ps against 56.79 + 17.95 ps at FF), while
the two clock delay buffers that the ECO put at the head of the tree moved the reference register
and the capture flop alike. The net runs from the west pin of ``scan_in[16]`` to an output
register of lane 0 of the output queue. Hold repair had judged it on wires that the route then
replaced.

An allowance for port hold in the ECO
-------------------------------------

Repair had judged that one net on wires that the route then replaced, and the route from the
guides can move any unchanged net. The nets from the ports are the die's longest. The ECO's
session now sets ``::port_hold_allowance`` before it sources ``port_reference.tcl``: the ``-min``
delay of the ports that it names is that much lower for the session, so that hold repair leaves
those paths that much more margin. Sign-off and the later sessions have no allowance.

With 8 ps on every port (the miss of 6.5 ps and the margin of 5 ps against the 11.5 ps that the
route took), the ECO on the same routed top (its first session, then route, threshold swaps and
final stage)::

    [INFO RSZ-0046] Found 653 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 559 hold buffers.
    top_eco: 581 cells added, 4 resized or moved, 271 nets rewired
    top_eco: detailed route from the guides, 0 DRC markers, 4353 s
    top_eco_vt: routed ECO, setup WNS -38.6 ps, TNS -38.6 ps, hold WNS 8.6 ps, TNS 0.0 ps at the slow corner
    top_eco_vt: routed ECO, setup WNS 254.3 ps, TNS 0.0 ps, hold WNS 3.6 ps, TNS 0.0 ps at the fast corner
    top_eco_vt: no regular-threshold cell left on the paths below the margin
    top_final: extracted, setup WNS -21.8 ps, TNS -21.8 ps, hold WNS 8.6 ps, TNS 0.0 ps at the slow corner
    top_final: extracted, setup WNS 252.9 ps, TNS 0.0 ps, hold WNS 3.6 ps, TNS 0.0 ps at the fast corner

Hold held (+3.6 ps at FF), but 449 more delay cells than without the allowance went in around
the fiber and AXI4 inputs (110 hold buffers then), and the worst setup went from the ECO's
estimate of +10.0 ps to -38.6 ps on the routed wires, against -6.7 ps in the ECO without the
allowance. The worst path runs from the reset register into the copy of lane 0's output clock
gate, through a BUFx2 that slew repair had put on that long net (``wire14526``, 72.8 ps, then
69.6 ps of wire into the gate's enable), and has no regular-threshold cell left to swap::

    core_rst_n$_DFF_P_/QN -> place10692 -> _23260_ -> place10362 -> place10360 -> _35117_ -> _35137_
      -> wire11652 -> _35138_ -> wire12360 -> wire12359 -> wire14526 -> clone_1_u_te_out.g_lane[0].u_output_gate.u_icg/ENA
    -21.8   slack (VIOLATED)

These figures are the final stage's; sign-off was not run on this database, since the stage and
sign-off read alike (above). In the build of record r24 without the allowance, only the scan input
missed hold, and the AXI4 inputs held +4.8 ps and more after the route (sign-off's FF reports).
The allowance therefore goes on the scan ports alone (``::port_hold_allowance_ports``).

``make signoff`` in groups
--------------------------

A clean ``make signoff`` took about 6 hours with its steps one at a time (record r23), the lane's
first detailed route 42 minutes on 6 threads and each of the top's two about 55 on 12. Since
commit b987116 the steps run in five groups, one after another, and within a group its chains side
by side, each chain's steps one after another:

=====  ==========================================================================================
group  chains
=====  ==========================================================================================
1      the lane to GDS
2      the lane's LEF and three timing models, side by side
3      the lane's sign-off; the top to GDS
4      the top's sign-off; the hand-off views, then our own checks of the final databases
5      flat timing in both modes at both corners, and the IR sum, side by side
=====  ==========================================================================================

A step writes its log and result to ``build/checks/signoff_steps`` and always ends well, so that a
chain goes on after a failed step; the summary then counts the failures. With stand-in commands
(one failing, one open) the group of the top's sign-off listed each step's result and the summary
counted them. The sessions that route (both levels' detailed routes and the lane's ECO) run on
``ROUTE_THREADS`` = 14, a fixed count that their stages' hashes hold. In the first clean run of
that commit the setting reached the lane's placement as well, since a target-specific variable is
inherited by the prerequisites that the target builds; that run was stopped in its placement, and
the setting is private since commit 42ba33a.

The clean run of commit 42ba33a
-------------------------------

``make signoff NUM_CORES=8 SIGNOFF_JOBS=12`` on a clean clone with an empty home folder, started
at 12:05, beside the ECO runs above (at a lower priority)::

    signoff: step final-lane pass (75 min)
    signoff: step lane-views pass (0 min)
    signoff: step signoff-lane pass (6 min)
    lane_route: detailed route, 0 DRC markers, 1876 s
    lane_eco: detailed route from the guides, 0 DRC markers, 1734 s
    lane_eco: after the ECO, setup WNS 20.0 ps, TNS 0.0 ps, hold WNS 14.7 ps, TNS 0.0 ps at the slow corner
    lane_eco: after the ECO, setup WNS 92.4 ps, TNS 0.0 ps, hold WNS 4.5 ps, TNS 0.0 ps at the fast corner
    SIGNOFF PASS ssu_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The lane passed sign-off with setup +31.0 ps and hold +4.5 ps, the figures of the clean clone's
lane of record r23, with its routes on 14 threads. The top reached its tree stage 27 minutes
after the lane's sign-off began, with the tree stage's and global route's figures of record r23
to the tenth of a picosecond (setup -57.7 ps and hold +7.7/+1.9 ps after repair at global route).
Its detailed route, beside the ECO route of the all-port allowance above, still had 2 markers to
clear after 80 minutes. We stopped the run there, at 15:15: the commit carried the pending row
``ssu_top:electrical``, which sign-off fails once nothing falls under it (above), so the top could
not have ended in ``SIGNOFF PASS``, and the top's ECO in it has no port allowance.

The allowance on the scan ports
-------------------------------

With 8 ps on ``scan_in*`` and ``scan_out*`` alone (the same routed top, ECO on 12 threads), hold
repair found one more endpoint than without the allowance (117 against 116) and put in one more
buffer, and the route from the guides ended clean::

    [INFO RSZ-0046] Found 117 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 110 hold buffers.
    top_eco: 152 cells added, 4 resized or moved, 116 nets rewired
    top_eco: detailed route from the guides, 0 DRC markers, 3067 s
    top_eco_vt: routed ECO, setup WNS -14.5 ps, TNS -14.5 ps, hold WNS 7.5 ps, TNS 0.0 ps at the slow corner
    top_eco_vt: routed ECO, setup WNS 250.5 ps, TNS 0.0 ps, hold WNS 3.8 ps, TNS 0.0 ps at the fast corner

On the routed ECO's extraction hold held at both corners (+3.8 ps at FF, where the ECO without the
allowance read -6.4 ps), and setup stood at -14.5 ps at SS, as in record r23 before its threshold
swaps (-14.4 ps, then +3.4 ps). The threshold-swap session then stopped in OpenSTA::

    Assertion '__n < this->size()' failed.
    Signal 6 received
     6# sta::Path::prevArc(sta::StaState const*) const
     9# sta::Properties::getProperty(sta::PathEnd*, std::basic_string_view<char, std::char_traits<char> >)

The session swapped cells while it read the points of the path ends found before the first swap;
a swap rebuilds the timing graph under those ends. It now reads every path first and swaps
after. With its margin raised to 15 ps on a copy, the session swapped 23 cells on the database of
the ECO without the allowance in one pass and ended normally; at its margin of 3 ps on the
database of the all-port allowance it found no regular-threshold cell to swap and ended normally.
Make deleted ``7_eco.odb``, which the route had written and the failed session was to replace, so
this routed ECO is lost and has no final stage or sign-off run. The route now writes
``7_eco_routed.odb`` and the swaps ``7_eco.odb``.

What stands
-----------

===========================================  ========  ========  =========  ========  ==========
top ECO on the routed top of record r23      cells     setup SS  hold FF    source    sign-off
===========================================  ========  ========  =========  ========  ==========
record r23, SDC before the wires             81        +3.4      +3.8       final     -1.755 FF
port delays at each corner's register        151       +11.1     -6.5       final     -6.469 FF
the same, 8 ps allowance on every port       581       -21.8     +3.6       final     not run
the same, 8 ps allowance on the scan ports   152       -14.5     +3.8       routed    not run
===========================================  ========  ========  =========  ========  ==========

The last row is before its threshold swaps, which took the same figure to +3.4 ps in record r23.
No database of this record passes sign-off. The flow at the end of this record carries the port
delays at each corner's register, the allowance on the scan ports, the swap session that reads
before it swaps and the separate routed database; none of the four has been through a clean
``make signoff``, and the last three have not been through sign-off at all.
