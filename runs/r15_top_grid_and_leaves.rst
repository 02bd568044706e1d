Top sign-off of the rebuilt ECO final, its power grid and its clock leaves
==========================================================================

Sign-off of the rebuilt ECO final
---------------------------------

``signoff run signoff/ssu_top.toml -j 6 --record`` ran on the final built at commit fb404f2, where
the ECO applies its swaps to the routed database in a session of its own. Routing, DRC and LVS now
pass, and the run failed only on the three pending rows that named them::

    FAIL  routing      7 of 8 items passed
            fail pending/*: nothing fails under the pending row ssu_top:routing: remove the row
    FAIL  drc          3 of 4 items passed
            fail pending/*: nothing fails under the pending row ssu_top:drc: remove the row
    FAIL  lvs          7 of 8 items passed
            fail pending/*: nothing fails under the pending row ssu_top:lvs: remove the row

Every timing, slew, clock and IR figure equals record r14's, as the ECO changes only threshold
voltages. The three rows are removed from ``signoff/pending``.

IR drop
-------

Sign-off reads 35.9 mV (5.13%) on VDD at register file 1, against the top's 1.4%. Its voltage
file shows the whole region around the register files sunk, not only the macros' own pins: the
cells just above the banks read 31 mV. The M9 strap at the nearest bump carries 16 mA, and the
register files draw 12 mA each (3 mW for the macro and the rest from their Liberty power).

To find which layers limit, we rebuilt the grid on a copy of the final database and solved VDD
with OpenROAD's ``analyze_power_grid``, with the instance powers of the sign-off run, the
sign-off's layer resistances and the bump pattern of ``doc/plan.rst`` (every M9 strap under a
16 um pad fed at three points). These are estimates from a scratch script, kept out of the
project, and the current grid read 5.13%, as sign-off did.

=============================================================  ==========  ========
grid                                                           worst drop  average
=============================================================  ==========  ========
as built (M7 every 10.8 um, M8 and M9 every 21.6 um)           35.9 mV     5.6 mV
M8 and M9 every 5.4 um                                         14.7 mV     0.7 mV
and a register file grid (M5 every 1.08, M6, M7), lanes M7     9.8 mV      0.6 mV
and band M7 every 5.4 um                                       9.2 mV      0.5 mV
=============================================================  ==========  ========

With M8 and M9 at 5.4 um the worst spots were the banks and the top two rows under each lane,
whose rails sit above the last via of the band's M5 straps (the straps stop at the lane's grid
halo). The flow now builds the last grid of the table, and the floorplan keeps three rows free
under each lane instead of one. A register file bank's first M5 strap stands 0.9 um inside its
pin edge, so the edge pins keep their way in. The estimate of 1.31% leaves little margin, and the
register files' own power, which the flow cannot change, sets most of it.

Clock slew at the typical corner
--------------------------------

1,311 register clock pins read more than 60 ps at the typical corner, all behind the tree's leaf
buffers (BUFx12). The worst leaves drive 60 registers over 72 um (101 ps) or 28 registers spread
over 150 um along the output row (116 ps), although the tree stage asked for clusters within
60 um. The register files' clock buffers (BUFx4, two macro pins each) read 83 ps. The tree stage
now asks for at most 30 registers within 40 um and gives the register files a BUFx8.

Slew at the output-queue gate clones
------------------------------------

The 39 slew misses sit on the scan enable branch that reaches the gate clones which the tree
builder adds (767 ps at ``clone_1_u_te_out.g_lane[0].u_output_gate.u_icg/SE``). Repair treats
``scan_en`` as a constant under case analysis, so the route stage now runs electrical repair
once more with it free, as placement already does for the enable's first tree.

The top run with these changes
------------------------------

The top was built again from its floorplan on 6 threads (synthesis, the lane and its views
unchanged), with ``bump_sources.py`` now feeding every M9 strap under a pad (360 VDD and 351
VSS points), and signed off whole (``signoff run signoff/ssu_top.toml -j 8 --record``). The
detailed router took 100 minutes to 0 markers. The run ended SIGNOFF FAIL on two checks::

    FAIL  ir           2 of 3 items passed
            fail pending/*: nothing fails under the pending row ssu_top:ir: remove the row
    FAIL  drc          3 of 4 items passed
            fail rule/V7.AUX.1: 56 of 'V7 must be inside M7 and M8' at (159.45, 62.28) in ssu_top, ...

The IR drop now passes, and its row and the IR sum's are removed. The DRC markers are new: the
register files' own M7 straps end at their grid's halo, and where an M8 strap crosses that end
the via array reaches past the M7 strap. They stand in ``signoff/pending``, and the fix is to end
that grid between two M8 straps or to leave the M7 to M8 vias to straps that cross whole.

=============================  =====================  =====================
figure                         record r14 (fb404f2)   this run
=============================  =====================  =====================
setup WNS, SS                  -17.1 ps (2)           -4.5 ps (2)
hold WNS, SS / TT / FF         -12.6 / -8.4 / -15.2   -29.3 / -20.2 / -21.0
slew pins over 320 ps, SS      39, worst 767 ps       43, worst 510 ps
clock pins over 60 ps, TT      1,311, worst 125 ps    5, worst 107.5 ps
port skew, SS                  50.4 ps (1 register)   100.5 ps (8 registers)
IR drop VDD / VSS              5.13 / 5.51%           1.36 / 1.17%
IR sum with the lane           5.46 / 5.78%           1.69 / 1.44%
DRC                            pass                   56 V7.AUX.1
flat setup, slow               -17.1 ps               -4.5 ps
flat hold, slow / fast         -22.3 / -15.2 ps       -37.6 / -15.4 ps
cells routed (top)             31,662                 31,642
=============================  =====================  =====================

The IR estimate of 1.31% above came within 0.05% of sign-off's VDD figure. The gate clones'
scan enable is repaired, and the slew misses left are on the output queues' head multiplexers.
The smaller leaves took the clock slew misses from 1,311 pins to 5, but they split the output
row's registers over more branches, and eight port registers now stand up to 100 ps from the
mean. Hold got worse at the slow corner: the ECO stage read -13.8 ps on the routed database before its
chain swaps and -29.3 ps after them, on the lane outputs into the output queues, so the swaps
that bring the lane pins towards the lanes' insertion cost the slow corner's hold there.
