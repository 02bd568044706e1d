The ECO routed from its guides, the delay cells and the gate groups
===================================================================

This record continues the working build of record r20. It routes that build's ECO from the
guides, signs the result off, finds two causes of the top's misses in that run, and rebuilds the
top from its tree stage with both fixes. The lane is unchanged (record r20, signed off on
861e75c). Every OpenROAD stage ran on 6 threads and the top's routing sessions on 12.

The ECO routed from the guides
------------------------------

The ECO of record r20 had stopped on a pin without an access point (DRT-1231) at a scan enable
pin that it had not touched. Its placed database (``7_eco_placed.odb``, repair as in record r20)
was routed again with every signal net's wires removed, which is the last step of the fallback of
commit 861e75c::

    top_eco: round all, wires of 33082 nets removed
    [INFO DRT-0199]   Number of violations = 0.
    top_eco: detailed route in round all, 0 DRC markers, 3590 s

The route from the guides took 60 minutes on 12 threads, as long as the first route. The rounds
that reroute only the named pins' nets are gone from the flow (commit 924f0b0), and since commit
5325234 the ECO's detailed route always runs from the guides in a session of its own, because a
detailed route in a new session works on the whole die anyway (record r20).

Sign-off of the routed ECO
--------------------------

``signoff run signoff/ssu_top.toml -j 5 --record`` on this database (and the lane's run of record
r20 under ``build/signoff/ssu_lane``) gave::

    SIGNOFF FAIL ssu_top (not signed off): 26 passed; failed: record; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults

The record check failed only because the pending row for the old figures had nothing left to
cover: the run wrote its 18 figures to ``runs/signoff.csv``, and the row is removed. Levels
passed now that the lane's run lies in the same build folder. DRC passed with no judged marker on
250 of the 1,250 windows, and LVS, routing and grid passed.

=============================  =========================  =========================
top sign-off                   record r20, before ECO     record r21, routed ECO
=============================  =========================  =========================
setup SS                       -29.1 ps                   -279.3 ps (2 endpoints)
hold SS / TT / FF              -10.8 / -12.9 / -28.9 ps   -10.0 / -12.7 / -24.2 ps
hold endpoints FF              179                        21
port skew SS / TT / FF         80.3 / 70.9 / 64.3 ps      81.1 / 71.7 / 65.1 ps
clock slew TT                  48.7 ps                    46.9 ps
pins over the slew limit SS    43                         65
pins over the capacitance      0                          14
IR drop VDD / VSS              1.205 / 1.056%             1.371 / 1.226%
power                          51.4 mW (lanes not read)   213.9 mW
=============================  =========================  =========================

The ECO's hold repair brought the fast corner from 179 failing endpoints to 21, but setup fell
to -279 ps on two endpoints and the slew and capacitance misses grew. The IR drop now counts the
lanes' power, which the run of record r20 could not read, and stays under the top's share of
1.4%.

Delay cells as wire buffers
---------------------------

The worst setup path runs from ``u_lane0/out_valid`` to ``u_te_out.g_lane[0].transfer_q[115]``
through two HB1xp67 cells that electrical repair had put on the net as wire buffers::

     1   18.3  434.6  216.0 1422.8 ^ wire13746/Y (HB1xp67_ASAP7_75t_R)
     1   16.8  399.7  287.3 1710.0 ^ wire13745/Y (HB1xp67_ASAP7_75t_R)
                            -349.2   slack (VIOLATED)

That is the flow's own report on the final database, and the same pin was the worst slew of the
sign-off of record r20 (399.9 ps). The delay cells are barred everywhere but were freed before
``repair_design`` at global route and stayed free for the tree stage's last electrical repair and
for the whole ECO. Routed again from the guides, the weak cells' nets grew and the path lost
another 320 ps. Hold repair also put a delay cell on a loaded net, the enable of a copy of an
output gate (``hold13819``, 31 fF against 23, 711 ps of slew).

The delay cells are now freed for hold repair alone at every stage and barred again right after
it (commit 1c73dcb), and the ECO runs electrical repair once more after its hold repair (commit
e00ae90).

The gate groups
---------------

The port skew fails at 325 of 1,183 port registers. We read the clock arrival of every register
of ``clk`` from the sign-off's slow-corner parasitics (``parasitics/SS.spef`` of the run of record
r20) and grouped the registers by their clock gate. The registers of one gate arrive within 10 ps
of each other, but the groups spread from 71 ps before the mean to 75 ps after it. Of the 325
misses, 320 are the two halves of the four output gates: the tree builder copies each output gate
(``clone_1_...``) and hangs one half about 70 ps earlier than the other. The same groups sit at
the same offsets on the tree stage's placement wires, within about 10 ps:

==============================================  ==========  =========  ==========
group (registers)                               tree stage  routed     registers
==============================================  ==========  =========  ==========
u_te_out.g_lane[3].u_output_gate                -72 ps      -71 ps     80
clone_1_u_te_out.g_lane[1].u_output_gate        -71 ps      -69 ps     80
u_fill.u_beat_gate                              -59 ps      -51 ps     258
u_te_out.g_lane[3].g_entry[4].u_gate            -48 ps      -49 ps     162
u_fill.u_bus_gate                               -41 ps      -51 ps     137
registers without a gate                        -15 ps      +7 ps      478
u_trunk.u_beat_gate                             -6 ps       -6 ps      265
u_trunk.g_context[0].g_word[12].u_gate          +83 ps      +74 ps     16
==============================================  ==========  =========  ==========

The fill bus that misses hold into ``u_lane2`` at the fast corner leaves ``u_fill.u_bus_gate``'s
registers, 51 ps early, and the late groups are the trunk's B-word gates, most of them behind the
tree builder's delay buffers. So the spread is set at the tree stage and can be fixed
there.

The gate balance
----------------

The tree stage now moves every gate onto the register mean after the register files are hung. A
gate whose registers come early gets a chain of BUFx2 at its clock pin, one for each 15 ps, and a
gate whose registers come late is moved ahead of the delay buffers in front of it. Six passes,
each measured on fresh placement parasitics, took the worst group from 84 to 40 ps off the mean
(the late B-word groups, which have no delay buffer to skip). Three versions were stopped on the
way:

1. Gates hung on any tree net within 60 um moved the register mean by 170 ps, because gates on
   nets near the root made those nets slow.
2. With the slew repair run once more after the balance, the repair went on splitting nets that
   were still over its limit (its 16 rounds had ended before), up to the root, whose copies then
   hung on the port's own net (1,096 ps of slew at ``clk``). The chains need no slew repair, so
   it is not run there.
3. Aimed at the mean of the registers without a gate (558.8 ps) instead of all registers, the
   late groups could not follow, and the port registers spread to +83 ps.

The balance as committed (commit 1c73dcb) against the build of record r20:

======================================  ==================  ==================
top, slow corner (fast for hold FF)     record r20          record r21
======================================  ==================  ==================
after the tree stage, setup WNS         -54.5 ps            -22.2 ps
  TNS                                   -118.3 ps           -22.2 ps
after the tree stage, hold SS / FF      -5.1 / -26.7 ps     +10.7 / -10.3 ps
port registers on clk, to the mean      -55 / +100 ps       -58 / +35 ps
global route, after repair, setup       -29.6 ps            -12.7 ps
  TNS                                   -442.5 ps           -22.7 ps
global route, after repair, hold        +11.2 / -13.3 ps    +13.6 / -2.2 ps
======================================  ==================  ==================

The early end of the port registers are now the registers without a gate, left 63 ps before the
mean, which moved up by 45 ps with the delayed gates. Twelve of them are port registers.

Flat timing of both levels (``make check-flat-timing`` on the lane's run of record r20 and this
run) failed on the same paths::

    check_flat_timing: FAIL func/slow (setup WNS -284.23 TNS -543.72, hold WNS 9.21 TNS 0.00 ps; ...)
    check_flat_timing: FAIL func/fast (setup WNS 251.83 TNS 0.00, hold WNS -18.83 TNS -54.86 ps; ...)
    check_flat_timing: pass shift/slow setup WNS 765.64 TNS 0.00, hold WNS 9.21 TNS 0.00 ps; ...
    check_flat_timing: FAIL shift/fast (setup WNS 883.06 TNS 0.00, hold WNS -18.83 TNS -54.86 ps; ...)

The registers without a gate
----------------------------

With the balance of commit 1c73dcb the registers without a gate kept their arrival while the mean
moved up. Two further versions were tried on the tree stage of the same placement:

1. A chain of tree buffers between the free registers' common net (``delaynet_43_clk``) and its
   loads took their mean onto the register mean (three BUFx12, 63.7 to 0.9 ps), but clock gates
   hang below that net too, and the port registers spread to +104 ps.
2. Every leaf buffer that drives registers alone became a group of its own, with its chain in
   front of the leaf (commit 0be92a1). The first run of this version lost the clock of some
   registers, because a leaf's chain cells were found by name and the names of one leaf's chain
   can start with another leaf's (``..._split_0``). The chain cells are now kept by gate.

==========================================  ==================  ==================
top, slow corner (fast for hold FF)         commit 1c73dcb      commit 0be92a1
==========================================  ==================  ==================
groups hung again in the first pass         36                  52
after the tree stage, setup WNS             -22.2 ps            -57.7 ps
after the tree stage, hold SS / FF          +10.7 / -10.3 ps    +7.5 / +3.6 ps
port registers on clk, to the mean, SS      -58 / +35 ps        -15 / +18 ps
port registers on clk, to the mean, FF      -34 / +37 ps        -11 / +26 ps
cells after the tree stage                  31,726              31,943
global route, after repair, setup           -12.7 ps            -33.2 ps (6 threads)
  TNS                                       -22.7 ps            -84.9 ps
global route, after repair, hold SS / FF    +13.6 / -2.2 ps     +10.1 / -1.2 ps
==========================================  ==================  ==================

The worst setup of both is the enable of a copy of an output gate, which now waits for
registers that are clocked later. A global route run again from the saved database of the trial
read that endpoint at -11.7 ps, so the global router's own variation is of the same size as the
difference. The leaf-group version went into the flow for its port skew. It has not been routed.

The rebuilt top
---------------

The top was rebuilt in the working build from its tree stage with the balance of commit 1c73dcb,
the delay cells kept to hold repair, and the ECO of commits e00ae90 and 5325234 (electrical
repair after hold repair, and the detailed route from the guides). Its routing took 61 minutes
and the ECO's route 58, both with no marker.

======================================  ==================  ==================
top, slow corner (fast for hold FF)     record r20          record r21 rebuild
======================================  ==================  ==================
routed and extracted, setup             -63.6 ps            -66.1 ps
  TNS                                   -2,383.0 ps         -1,777.6 ps
routed and extracted, hold SS / FF      -39.7 / -51.9 ps    -69.6 / -48.8 ps
ECO estimate, setup                     -22.7 ps            -17.6 ps
ECO estimate, hold SS / FF              -25.8 / -44.0 ps    -9.5 / -41.0 ps
cells added by the ECO                  416                 464
final database, extracted, setup        -349.2 ps *         -4.8 ps
final database, extracted, hold SS/FF   -29.3 / -47.4 ps *  -4.9 / -39.6 ps
cells as placed, top                    32,617 *            32,356
======================================  ==================  ==================

\* the ECO of the build of record r20, routed from the guides as above.

The ECO's own extraction reads hold about 20 ps worse than sign-off (fast corner: -44.0 ps
estimated against -24.2 ps signed off on the build of record r20). Hold repair in the ECO stopped
at -41.0 ps with 460 cells (RSZ-0064), worst at ``u_lane1/beat_data[175]``.

The sign-off's timing checks on the rebuilt top (``signoff run signoff/ssu_top.toml --only timing
-j 12 --out build/signoff/ssu_top_timing``, no whole run, since the build ended too late in the
session for one)::

    SIGNOFF FAIL ssu_top (not signed off): 5 passed; failed: clocks; open: slack, electrical; not run: lock, design, ...

The clocks check failed only because its pending row now covers nothing: the port skew passes at
every corner.

=============================  =========================  =========================
top sign-off                   record r21, routed ECO     record r21 rebuild
                               of the r20 build (whole)   (timing checks only)
=============================  =========================  =========================
setup SS                       -279.3 ps                  -43.5 ps (2 endpoints)
hold SS / TT / FF              -10.0 / -12.7 / -24.2 ps   +1.2 / +2.2 / -16.3 ps
hold endpoints FF              21                         9
port skew SS / TT / FF         81.1 / 71.7 / 65.1 ps      47.4 / 32.5 / 26.4 ps
clock slew TT                  46.9 ps                    49.8 ps
clock skew                     156.2 ps                   102.7 ps
pins over the slew limit SS    65                         46
pins over the capacitance SS   14                         14
=============================  =========================  =========================

The worst port register is now ``u_fiber_in.skid_valid``, a register without a gate, 47 ps
before the mean at SS, as the tree stage predicted for that group. The remaining misses have one
cause. The ECO reads the routed nets from the extraction but has no parasitics for the nets of
the cells that it adds (``[WARNING EST-0027] no estimated parasitics. Using wire load models.``
before each repair), so it times them as if they had no wire. Its delay cells on long nets then
break the slew and capacitance limits once routed (``hold13458/Y`` 898.7 ps and 38.2 fF), and
two of them on the scan input of ``u_lane1`` cost the functional setup there::

     1    9.7377    0.2371    0.2013    1.0517 ^ hold13700/Y (HB4xp67_ASAP7_75t_R)
     1   27.7342    0.6515    0.4352    1.4869 ^ hold13637/Y (HB4xp67_ASAP7_75t_R)
                    0.6580    0.0387    1.5256 ^ u_lane1/scan_in[3] (ssu_lane)
                                        -0.0435   slack (VIOLATED)

The hold that is left is the trunk's beat bus into ``u_lane1`` at the fast corner. Flat timing
(``make check-flat-timing SIGNOFF_TOP_RUN=build/signoff/ssu_top_timing``) read the same two
causes::

    check_flat_timing: FAIL func/slow (setup WNS -203.99 TNS -512.77, hold WNS 1.18 TNS 0.00 ps; setup scan_in[7] -> u_lane1/u_in.fill_data_q[59]$_DFF_P_; ...)
    check_flat_timing: FAIL func/fast (setup WNS 228.96 TNS 0.00, hold WNS -7.57 TNS -14.45 ps; ... hold u_trunk.beat_data[175]$_DFF_P_ -> u_lane1/u_in.b_write_data[175]$_DFF_P_; ...)
    check_flat_timing: pass shift/slow setup WNS 763.94 TNS 0.00, hold WNS 1.18 TNS 0.00 ps; ...
    check_flat_timing: FAIL shift/fast (setup WNS 881.99 TNS 0.00, hold WNS -7.57 TNS -14.45 ps; ...)

Flat timing reads that scan input path 160 ps worse than the top's own run does through the
lane's view, so the delay cells cost more there than the top's run shows. The delay cells at
fault sit on long nets: ``hold13458`` drives the trunk bit 203 into both ``u_lane1`` and
``u_lane0``, 104 um apart, and ``hold13637`` drives ``u_lane1/scan_in[3]`` from 104 um away.

One way to give those nets parasitics was tried on the ECO's repair session alone, without a
route: ``estimate_parasitics -placement`` ahead of ``read_spef``. It removed the EST-0027
warnings and left the routed figures as they were (-66.1 ps setup, as the extraction says), but
the new nets still carried no wire afterwards (``report_net net13451``: wire capacitance 0.00),
so ``read_spef`` drops the estimate of the nets that it does not annotate. The change was not
kept. Estimating every net from the global route after ``global_route -end_incremental``, or
keeping hold repair's delay cells off nets that reach more than one lane, remain to be tried.

Not run on the rebuild: the whole sign-off (drc, lvs, ir, power, grid, routing and the checks of
function and structure), the views and our own checks other than flat timing. The CI's command
(``.ci/run`` on a clean clone of commit f0c8756 with an empty HOME) passed, 20 of 20 steps in
7 min 55 s. The tree stage's
log of the rebuild (``6_cts.log``) was overwritten when a picture target started the tree stage
of the next commit and was stopped, and its figures above were read from it before that. The
database itself was not touched.

