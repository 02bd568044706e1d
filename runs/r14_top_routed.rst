Lane slew at global route, and the top's register file pins on tracks
=====================================================================

Lane slew
---------

Record r11 left 20 lane pins over the 320 ps slew limit, all on long nets behind placement
buffers that passed at placement. ``lane_route.tcl`` now runs ``repair_design -slew_margin 20
-cap_margin 10`` on the global route's parasitics, ahead of the setup and hold repair that was
already there. The lane was routed again from its clock tree database (6 threads) and signed off
whole (``signoff run signoff/ssu_lane.toml -j 6``)::

    OPEN  electrical   11 of 13 items passed
            fail slew/func/SS: 1 pins over; worst u_gather.out_data[13]$_SDFF_PN0_/D 0.3358 ns (at most 0.32)
    PASS  slack        36 of 36 items passed
    SIGNOFF OPEN ssu_lane (not signed off): 27 passed; open: electrical

==========================  ==============  ==============
figure                      record r11      this run
==========================  ==============  ==============
slew pins over 320 ps       20              1
worst slew                  439.7 ps        335.8 ps
setup WNS (sign-off)        +3.7 ps         +20.1 ps
hold WNS (sign-off)         +4.3 ps         +5.0 ps
IR drop VDD / VSS           0.33 / 0.27%    0.33 / 0.27%
==========================  ==============  ==============

The last pin is a gather output register's D input. Its net passed the repair's 300 ps target on
the global route's estimate and reads 336 ps extracted. It stays in ``signoff/pending``.

Top detailed route
------------------

Records r10 and r13 stopped in the detailed router's first pass::

    [ERROR DRT-0255] Maze Route cannot find path of net staged_data\[195\] in worker of routeBox ( 211470 23940 ) ( 215460 27930 ).
    Failed to find a path between pin u_stage.u_ram.g_bank\[3\].u_ram/wdata_in[48] and source aps:

A first guess was the global-routing cell grid, since bank 3's pin edge stood 0.1 um inside a
router window. Moving the register files so that every pin edge lay mid-cell made it worse: the
same pass then failed on 21 pins of all four banks. The register file's signal pins are 24 nm
squares of M4 on its edge with M3 blocked under them, and with the macros at y = 26.73 um every
pin centre stood 6 nm off the M4 track grid (tracks at 12 + 48k nm, pins at 26,730 + 348 + 48k
nm). ``pin_access`` reported ``DRT-0419 No routing tracks pass through the center of Term`` for
all 840 pins. The floorplan now moves each register file up and east on the placement grid
until its pin centres lie on M4 tracks (and, in R0, on M5 tracks) and its pin edge keeps 0.5 um
from the core grid's M5 strap pairs. The banks now stand at y = 28.08 um, and the router's first
pass went through.

Top clock tree
--------------

Record r13's worst setup paths ended on the output queues' clock-gate enables, with the gates
clocked up to 420 ps ahead of the registers that drive their enables. The expanded clock path of
``u_te_out.g_lane[0].valid_q`` showed the cause: a free leaf of 150 um along the output register
row needed two repeaters and reached that register 180 ps after the mean. Leaves are now kept
within 60 um, and setup repair in the tree stage no longer clones gates. On the same placement
the tree stage's setup WNS went from -108.7 ps to -17.9 ps. The tree stage also passed
``-balance_levels``, which this OpenROAD reports as obsolete (CTS-0132) and ignores.

On the new floorplan's placement the tree stage read -94.6 ps, again on a clone of an output
queue gate (``clone_1_u_te_out.g_lane[3].u_output_gate.u_icg``). The tree builder makes that
clone itself and places it among the gate's registers, 200 um from the enable logic. The route
stage now repairs slew, setup and hold once more on the global route's parasitics before the
detailed router, which brought setup to -7.1 ps; its hold repair stopped at its cap of 1% of the
instances with -18.0 ps left at the fast corner.

Routing and the clock balance ECO
---------------------------------

The detailed router converged in five passes (13,090, 2,009, 14, 10 and 0 markers) and took
72 minutes on 8 threads. The final stage's extraction then read setup -73.8 ps (slow, from
``u_lane1/out_valid``) and hold -42.0 ps (fast, into ``u_lane1``), 423 hold endpoints below zero.
The tree stage had balanced the lane pins against the top's registers on estimated clock wires.
As routed, the lane trunk came out slower and the register trees faster::

    top_eco: slow corner, lane pins 228.7 ps ahead of the register mean, against a lane insertion of 305.9 ps
    top_eco: fast corner, lane pins 123.0 ps ahead of the register mean, against a lane insertion of 175.2 ps

The first ECO inserted four buffers into the register delay chain at the clk port and routed
the changed nets again. Its detailed route did not converge (865,639 markers at 40% of its first
pass) and was stopped. ``top_eco.tcl`` now swaps the chain's buffers from LVT to RVT one by one
while the gap shrinks. The two flavours share one layout, so no wire changes. All seven swaps
took the gap from 77 to 31 ps (slow) and from 52 to 39 ps (fast), 6.5 and 1.9 ps a swap, which
is less than the chain needs.

=====================================  ==============  ==============
ECO's own extraction                   routed          after the ECO
=====================================  ==============  ==============
setup WNS, slow                        -17.1 ps        -17.1 ps
hold WNS / TNS, slow                   -6.3 / -9.2     -12.6 / -202.3
hold WNS / TNS, fast                   -18.6 / -1031   -15.2 / -306.6
=====================================  ==============  ==============

The next tree stage should balance the lane branch on routed clock wires (route the clock nets
first, or measure at global route and set the chain there), and the hold misses left at the lane
edge need buffers from a routed ECO whose detailed route holds, which neither level has yet.

Make signoff from a clean checkout
----------------------------------

``make signoff NUM_CORES=6 SIGNOFF_JOBS=6`` ran on a clean clone of commit 87a84aa. It built the
lane from synthesis to GDS in 52 minutes, wrote the lane views and signed the lane off
(``SIGNOFF OPEN``, the same single slew pin and the same figures to the last digit as the run
above on 6 and 8 threads). It reached the top's detailed route with the same tree and global
route figures as the working build (-94.6 ps at the tree, -7.1 ps and -18.0 ps after repair at
global route), and was stopped there, because its top route and sign-off could not end within
the session. The top's own steps of ``make signoff`` were run one by one in the working build.

Top whole sign-off run
----------------------

``signoff run signoff/ssu_top.toml -j 12 --record`` ran on the final database built from the ECO
database (commit d53467d). A run on the routed database before the ECO had passed ``drc``, ``lvs``
and ``routing``, but most of its timing checks stopped because the lane's typical view was
missing (it had been deleted to force new views and only the slow and fast ones were rebuilt);
its figures are not used. The run after the ECO gave::

    fail setup/func/SS: -0.01713 ns, core_rst_n$_DFF_P_/QN to u_te_out.g_lane[1].transfer_q[157]$_DFF_P_/D; 2 of 21628 endpoints miss
    fail hold/func/SS: -0.012626 ns, u_lane2/out_data[122] to u_te_out.g_lane[2].g_entry[0].stored[122]$_DFF_P_/D; 44 of 21615 endpoints miss
    fail hold/func/FF: -0.015165 ns, u_te_out.g_lane[1].g_entry[1].stored[70]$_DFF_P_/QN to u_te_out.g_lane[1].g_entry[2].stored[70]$_DFF_P_/SI; 95 of 21615 endpoints miss
    fail slew/func/SS: 39 pins over; worst clone_1_u_te_out.g_lane[0].u_output_gate.u_icg/SE 0.7667 ns (at most 0.32)
    fail slew/func/TT: 125.25 ps (at most 60), u_te_out.g_lane[3].ready$_SDFF_PN0_/CLK; 1311 of 9762 pins over
    fail port_skew/func/SS/clk: 0.050379 ns (at most 0.05), u_te_out.g_lane[3].ready$_SDFF_PN0_/CLK
    fail drop/VDD: 5.13 % (at most 1.4), 35.9 mV at u_stage.u_ram.g_bank[1].u_ram (184.756, 45.024)
    fail drop/VSS: 5.5084 % (at most 1.4), 38.6 mV at u_stage.u_ram.g_bank[1].u_ram (184.756, 44.64)
    fail gds/wires: 11 wires, vias or pins of the database are missing from the GDS
    fail rule/V1.M2.EN.2: 25159 of 'enclosure of V1 by M2 on one side : 5nm'

Structure, crossings, equivalence, gate-level simulation, bench, coverage, mutants, placement,
grid, macros, parasitics, corners, power, SDC, constraints and exceptions pass. The DRC markers
and missing wires appeared only with the ECO database, whose session also extracted and read
parasitics before ``write_db``; their cause was not found in this session. The IR drop sits on
register files 1 and 3, whose M4 supply pins meet the band's M5 straps at 44 vias each against 88
on the other two, so the macro grid needs straps of its own over them.

Flat timing (``scripts/check_flat_timing.sh`` on both sign-off runs, each lane copy by its path)::

    check_flat_timing: FAIL func/slow (setup WNS -17.13 TNS -32.36, hold WNS -22.28 TNS -1113.99 ps)
    check_flat_timing: FAIL func/fast (setup WNS 250.94 TNS 0.00, hold WNS -15.16 TNS -251.88 ps)
    check_flat_timing: FAIL shift/slow (setup WNS 760.42 TNS 0.00, hold WNS -22.28 TNS -1113.99 ps)
    check_flat_timing: FAIL shift/fast (setup WNS 879.78 TNS 0.00, hold WNS -15.16 TNS -251.88 ps)

The slow-corner hold is 9.7 ps worse flat than in the top's own run on the lane views, on the
lane outputs into the output queues. Every miss stands in ``signoff/pending``.

=========================  =============  =============
figure                     record r13     this run
=========================  =============  =============
detailed route             DRT-0255       0 markers
setup WNS, slow            not extracted  -17.1 ps
hold WNS, slow / fast      not extracted  -12.6 / -15.2 ps
top IR drop VDD / VSS      not measured   5.13 / 5.51%
cells routed (top)         \-             31,662
=========================  =============  =============

Lost patch shapes in the ECO database
-------------------------------------

The sign-off run above also failed ``routing`` (20,576 M2 and 1,571 M3 min-area markers, 2,007 M3
corner-spacing markers and more), which the routed database had passed. The final stages of both
levels write their database before they extract parasitics, but the first ``top_eco.tcl`` wrote
``7_eco.odb`` after extraction, and its GDS came out 4.2 MB smaller (231,073,116 bytes against
235,302,066). The ECO now writes its swaps to ``7_eco_swaps.tcl``, and ``top_eco_apply.tcl``
applies them to the routed database in a session of its own. The rebuilt final GDS is
235,302,066 bytes again. This final has not been signed off yet, so the routing, DRC and LVS rows
stay in ``signoff/pending``. Rerunning the tree stage without its obsolete flag gave a database of
the same content, so the routed database was not rebuilt.
