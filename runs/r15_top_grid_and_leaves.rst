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
halo). The next top run builds the last grid of the table, and its floorplan keeps three rows
free under each lane instead of one. A register file bank's first M5 strap stands 0.9 um inside its
pin edge, so the edge pins keep their way in. The estimate of 1.31% leaves little margin, and the
register files' own power, which the flow cannot change, sets most of it.

Clock slew at the typical corner
--------------------------------

1,311 register clock pins read more than 60 ps at the typical corner, all behind the tree's leaf
buffers (BUFx12). The worst leaves drive 60 registers over 72 um (101 ps) or 28 registers spread
over 150 um along the output row (116 ps), although the tree stage asked for clusters within
60 um. The register files' clock buffers (BUFx4, two macro pins each) read 83 ps. In the next
top run the tree stage asks for at most 30 registers within 40 um and gives the register files a
BUFx8.

Slew at the output-queue gate clones
------------------------------------

The 39 slew misses sit on the scan enable branch that reaches the gate clones which the tree
builder adds (767 ps at ``clone_1_u_te_out.g_lane[0].u_output_gate.u_icg/SE``). Repair treats
``scan_en`` as a constant under case analysis, so in the next top run the route stage runs
electrical repair once more with it free, as placement already does for the enable's first tree.
