Top clock trees, routing and final views
========================================

The top's own stages after placement ran for the first time, on 4 threads: the clock trees and
timing repair (``flow/scripts/top_cts.tcl``), routing (``top_route.tcl``) and the final views
(``top_final.tcl``), driven by ``flow/top_backend.mk``. The first runs took the top as placed
before the output queues went from 8 to 6 rows, and the last one the top rebuilt after that change
(28,177 placed cells, setup -2.6 ps at the slow corner with ideal clocks). The lane's clock tree
was rebuilt alongside, so its insertion delay changed between runs. The last run read 314.9 ps
(slow) and 178.8 ps (fast). The lane views still come from the placed lane.

Clock trees
-----------

The register trees come from the tree builder with larger sink clusters (60 sinks, 150 um, a
buffer every 200 um at most). Against the stock settings this took the tree from 1,598 to 1,131
buffers on the old netlist, for a spread of 20 ps instead of 17 ps (standard deviation of the
register arrivals at the slow corner). The builder treats the clock gates (128 of them now) as macros and delays
the free registers to match them.

The lanes' clock pins and the register files' clock pins are taken off before the tree is built.
Each register file gets one buffer, fed from the tree net whose arrival comes nearest the register
mean. The lanes get a branch of their own from the ``clk`` pin: a trunk of four buffers north along
the west edge and east under the lanes, then a split to the middle of each lane pair and a second
split to the four pins. The four lanes see the same stages and lengths and arrive within 1 ps of
each other. A lane pin must lead the top's register mean by the lane's own insertion delay, and the
lane pins cannot come earlier than about 508 ps at the slow corner, so a chain of buffers at the
port delays the register trees instead. The stage measures what one buffer is worth and picks the
length that leaves the worse corner closest to the lane's figures.

==========================  ==========  ==========
clk (ps)                    slow        fast
==========================  ==========  ==========
lane pins, mean of four     507.7       347.1
register mean               842.2       515.7
difference                  334.5       168.6
lane insertion              314.9       178.8
registers, p5 to p95        804-881     496-537
registers, all              780-1021    480-659
==========================  ==========  ==========

The register chain has 15 buffers, and the stage took about 8 minutes. ``noc_clk`` has its own
tree from its west pin to the AXI4 region: three repeaters along the south edge, then 97 buffers
between x = 202 and 342 um (the AXI4 pins span 241 to 368 um). Its mean is 397.9 ps (slow) and
237.8 ps (fast), with all 2,183 registers within 47 ps of each other at the slow corner.

The lane pins are late because of the lane's timing view, not the branch. A view written from the
placed lane carries the bare clock net as the ``clk`` pin's load, 492 fF. The last buffer at each
lane pin (``BUFx24``) then takes 205 ps at the slow corner and 151 ps at the fast corner, where about
20 ps would be expected on a lane with its tree built, and its output slew (403 ps) breaks the
320 ps limit. The register chain exists only to wait for that load (about 340 ps at the slow
corner), and the derates count it on every path from a port or into a lane. With views written from
the lane's tree database, the stage should pick a chain of about seven buffers.

These views also have no clock insertion of their own, so in our sessions the lane's measured
insertion is added onto the net into each lane ``clk`` pin, per corner, by ``set_assigned_delay``
(``build/ssu_top/6_lane_latency.tcl``, which the later stages source too). The stage reads the
view's own clock tree path and adds only the difference, so a view with the tree built needs no
change. Sign-off reads the lane's finished views and none of this.

Hold and the cell limit
-----------------------

The locked limit is 32,000 cells. On the old netlist placement left 1,763 of them and the tree took
1,132, and a first complete run ended with 4,836 hold endpoints below zero at the fast corner and
no room to repair them. Three causes stood out:

- Scan steps. The chains were stitched by location before the tree existed, so neighbours on a
  chain sat on different gated branches, and such an SI step missed hold by up to 70 ps. The SI
  checks hold in functional mode too, where ``scan_en`` is 0.
- Port inputs. Each fiber and AXI4 input reaches its registers through its port buffer alone,
  with ``-min 0`` against the register mean, and the derates on about 500 ps of insertion at the
  fast corner get no common-path credit against the reference pin. Each ``m_axi_rdata`` bit feeds
  all eight FIFO entries.
- Scan enable. Electrical repair with ``scan_en`` free buffered its 11,210 loads with 874 buffers.
  The stage now frees ``scan_en`` for hold repair only.

So the stage now restitches chains 16 to 19 leaf by leaf. Each chain keeps its ends and its flops,
the leaves come in the order the chain first reached them, the flops of a leaf go by nearest
neighbour, and a synchronizer's first stage stays right ahead of its second stage. Every chain is
traced again afterwards. Before repair, existing buffers are replaced by the kit's delay cells
where the hold slack below them is negative and the setup slack is at least 120 ps, which costs no
cells. Hold repair then gets what is left of the limit, less 60 cells for a last electrical repair.

::

    top_cts: chain 17, 2525 flops in 397 leaf groups, 6 scan buffers removed, scan wire 4825 um before and 9378 um after
    top_cts: 1970 buffer steps towards delay cells for hold
    top_cts: hold repair capped at 2721 buffers (7.33% of the instances)
    top_cts: 28177 cells placed, 29174 after the register trees, 29204 after the lane branch, 29199 after electrical repair, 29219 after setup repair, 31322 after hold repair, 31350 after the last electrical repair (limit 32000)
    top_cts: final, setup WNS -164.2 ps, TNS -383.1 ps, hold WNS 3.2 ps, TNS 0.0 ps at the slow corner
    top_cts: final, setup WNS 183.8 ps, TNS 0.0 ps, hold WNS -0.3 ps, TNS -0.3 ps at the fast corner

=============================  ===============  ===============  ===============
after the tree stage           8 rows           8 rows           6 rows
                               no restitch      restitch         restitch
=============================  ===============  ===============  ===============
lane insertion, slow / fast    311.2 / 177.4    311.2 / 177.4    314.9 / 178.8
register chain                 15 buffers       15 buffers       15 buffers
cells (placed 30,237; 28,177)  31,981           31,981           31,350
hold buffers                   522 (capped)     534 (capped)     2,103
setup WNS, slow                -26.8 ps         -30.1 ps         -164.2 ps
hold WNS, slow / fast          -52.6 / -76.7    -40.7 / -60.1    +3.2 / -0.3
hold endpoints, slow / fast    2,531 / 3,627    1,300 / 899      0 / 1
=============================  ===============  ===============  ===============

The first two columns count hold with ``scan_en`` free, the last in functional mode as sign-off
reads it. With 1,296 fewer flops the hold repair fitted under the limit and finished.

The setup misses that remain are four clock gate enables of the tensor-engine output queues:
``clone_1_u_te_out.g_lane[3].u_output_gate`` (-164.2 ps), ``u_te_out.g_lane[3].u_output_gate``
(-133.6 ps), and the clones of lanes 0 (-69.2 ps) and 1 (-16.1 ps). Every other endpoint has at
least +3.5 ps. Placement cloned these gates, and a clone sits up to 360 um from the logic that drives
its enable, while its clock comes about 240 ps ahead of the register mean because the gated branch
spans half the edge. Setup repair could not close them.

Routing
-------

Global routing used M2 to M7 for signals and M4 to M7 for clocks, with 0.45 of M2, 0.3 of M3 and
0.15 of M4 to M7 taken off, as in the lane. It has no overflow.

::

    top_route: global route overflow 0, 292 s
    top_route: at global route, setup WNS -189.2 ps, TNS -2347.5 ps, hold WNS -14.0 ps, TNS -713.4 ps at the slow corner
    top_route: at global route, setup WNS 157.8 ps, TNS 0.0 ps, hold WNS -22.1 ps, TNS -365.6 ps at the fast corner

At global route the two output-queue gates of lane 3 lose another 25 ps (-189.2 and -147.8 ps), and
two ``noc_clk`` FIFO entry gates (enable from ``m_axi_rvalid``) come in at -20.8 and -13.4 ps. Hold
is 14 ps short at the slow corner and 22 ps at the fast corner, on estimated wires.

Detailed routing stopped with an error 19 minutes in, at 60% of its first pass with 6,124 markers.
The router found no path into five pins of ``u_stage.u_ram.g_bank[3].u_ram``, all on its pin edge
at x = 211.47 um: its ``wclk`` (net ``clknet_regfile_u_stage_u_ram_g_bank_3_u_ram``) and four data
nets (``staged_data[193]``, ``staged_data[228]``, ``head_data[219]``, ``net201``).

::

    [ERROR DRT-0255] Maze Route cannot find path of net staged_data\[228\] in worker of routeBox ( 211470 31920 ) ( 215460 35910 ).
    [ERROR DRT-0255] Maze Route cannot find path of net clknet_regfile_u_stage_u_ram_g_bank_3_u_ram in worker of routeBox ( 211470 55860 ) ( 215460 59850 ).

A second run of the same database, capped at one pass, stopped on the same pins. No error named
the other three register files. Why this one fails was not found in the time left. The first things to look
at are the cells legalized against that edge (the register file's clock buffer is placed at its
pins) and the M5 straps over the pin column.

What failed or was not checked
------------------------------

- Detailed routing failed (DRT-0255 at register file bank 3), so there is no routed database, no
  DRC count, no extracted timing and no GDS of the top. ``top_final.tcl`` and the stream-out were
  only tried in a scratch folder on the unrouted tree database: 1,837,975 fillers, a 433 MB
  database and a 177 MB DEF, and a 191 MB GDS that merges the kit's cells and the lane's GDS with
  only the fake macros empty and no orphan cell.
- The make targets ran with ``-o build/ssu_lane/5_place.odb``, so that they would not descend into
  the lane's stages while the lane was being rebuilt. The views are from the lane as placed before
  its own change for the 6-row queues. ``final-top`` depends on the lane's GDS through the lane's
  own rules and was not run.
- The four output-queue gate enables miss setup (above). We suggest keeping clock gates out of gate
  cloning in placement (``repair_timing -skip_gate_cloning``), or registering each half's enable
  next to its gate.
- The lane views' 492 fF ``clk`` load puts the four lane drivers at 403 ps of slew, over the 320 ps
  limit, and costs the register chain. The views should come from the lane's tree database.
- ``scan_en`` is one port on 9,894 pins without a buffer, as placed, at 71 ns of slew. It is held
  constant in both modes, so repair leaves it alone. One more net (``_35578_``, 345 ps) breaks the
  slew limit.
- The restitched chains are traced in the stage (ends and flop count), but no shift simulation was
  run on them, and the chains now carry about twice the scan wire (35 mm against 16 mm).
- 2,728 delay cells (``HB1xp67`` to ``HB4xp67``) are in the netlist. They are barred for synthesis
  and placement by ``*xp*`` and freed here for hold. Whether sign-off accepts them was not checked.
- Shift mode was not timed. OpenSTA stops the clock at a gate whose test enable is held at 1, so it
  leaves the gated registers untimed there. The SI hold checks are active in functional mode and
  were repaired there.
- Sign-off was not run.
