Owerri-SSU integration notes
============================

The chip sees the sparse-dense stream unit as one hard block, ``ssu_top``, placed once in each of
the 16 compute tiles. Inside it are four copies of the hardened partition ``ssu_lane``
(``u_lane0`` to ``u_lane3``), which is built once and placed four times, and the top's logic
and SRAMs. The ports and their behaviour are defined in the Owerri-SSU interface specification,
and the floorplan and clocking in the Owerri-SSU design plan. These notes collect what the chip
team must provide or respect.

Views
-----

Both levels are built from the same checkout on the release kit, in which the withdrawn
``fakeram_256x128`` has no views. The chip must use the same kit.

``make views`` writes the views of both levels from their final databases, into
``build/views/ssu_lane/`` and ``build/views/ssu_top/`` (``make views-lane`` and ``make views-top``
for one level). A view is written again whenever the content of its inputs changes, and views are
not committed. The chip needs only the top's views. The top's own build reads a separate LEF and
Liberty of the lane (``make lane-views``). The names below are those of the top, and the lane's
views are named the same way after ``ssu_lane``.

========================  ============================================  ============================
file                      content                                       used for
========================  ============================================  ============================
``ssu_top.gds``           the final layout, with the lanes' layout      chip assembly, DRC and LVS
``ssu_top.lef``           abstract with signal and supply pins and      chip floorplan and routing
                          obstructions over every layer in use
``ssu_top_slow.lib``      timing model, functional mode, slow corner    chip timing
``ssu_top_typical.lib``   the same at the typical corner                chip timing
``ssu_top_fast.lib``      the same at the fast corner                   chip timing
``ssu_top.v``             netlist without fillers, taps and decaps      gate simulation, equivalence
``ssu_top.pg.v``          netlist with supply pins and every cell       LVS, power analysis
``ssu_top.spef``          parasitics of the final layout                flat timing
``ssu_top.func.sdc``      functional constraints                        chip timing budgets
``ssu_top.shift.sdc``     scan shift constraints                        chip timing budgets
========================  ============================================  ============================

The GDS, the SPEF and the SDC files are copies of the final stage's layout and extraction and of
the constraints. The SRAM macros have no layout in the kit and stay empty cells in the GDS. The
other views are written by OpenROAD from the final database, on 4 threads. The abstract comes from
``write_abstract_lef -bloat_occupied_layers``, so every layer that the block uses carries one
obstruction over the whole block. The two netlists come from ``write_verilog``, once without the
physical cells and once with ``-include_pwr_gnd`` and all of them. The final stage extracts the
routed wires with the kit's RC rules, which hold a single extraction corner, so one SPEF serves
all three timing corners.

Each Liberty model is written with ``write_timing_model`` in a session with only its own corner
loaded, because with several corners loaded every model would get the slow corner's
clock-to-output times and the fast model would hide hold at the chip. The SDC for that step is
the functional one without driving cells, because a driving cell on the clock port would be
counted into every arc (about 25 ps on ASAP7). The session reads the final extraction, and the
top's session also reads the lanes' own model of the same corner, so the top's setup, hold and
clock-to-output arcs are taken against ``clk`` and ``noc_clk`` at the block's pins, through the
built trees and the lanes. The kit's SRAM Liberty files are typical only, and timing on macro
paths at the slow corner is an estimate. With the macros derated by the kit's own RVT range from
TT to SS (1.160 early and 1.680 late, ``make check-macro-ss``), the staging register files' read
into the trunk's start-word register misses setup by 102.5 ps at the slow corner. ``write_timing_model`` gives the input pins no slew limit,
so the flow adds ``max_transition : 320`` to every input pin of each model, the kit's limit for
the cells behind them. The chip must keep the slew at the block's inputs within it.

The SDC files set their port budgets against the registers' mean clock arrival with
``at_mean_arrival``, which they load from the sign-off installation. A chip timing run must
provide that procedure or replace those budgets with fixed latencies. The procedure takes the
register nearest the mean, and with several corners in one session it takes one register for all
of them, where sign-off times each corner alone. On the top of record r23 that choice put the
fast corner's hold at the AXI4 inputs 7.7 ps better than sign-off's (record r24). Time each corner
in a session of its own, read the parasitics before the SDC, or give each corner its own register
as the flow's ``flow/scripts/port_reference.tcl`` does.

The figures below were read from the views that ``make signoff`` wrote in record r29, and found
up to date in records r30 and r31, with ``make view-summary``, which runs ``scripts/view_summary.py`` on ``build/views/``. In that run the
lane passed sign-off, and the top's sign-off passed every check but its throughput and latency
goals. The lane's timing models equal those that the top's build read. The clock-to-output times are those of each model's smallest load (1.44 fF).

=================  ============================================  ============================================
view               ``ssu_lane``                                  ``ssu_top``
=================  ============================================  ============================================
LEF                587 pins, VDD and VSS on M6, one obstruction  1,280 pins, VDD and VSS on M9, one
                   on each of M1 to M6                           obstruction on each of M1 to M9
Liberty            585 signal pins, 169 clock-to-output arcs     1,278 signal pins, 721 clock-to-output arcs
clock-to-output    346 to 511 ps slow, 257 to 373 ps typical,    435 to 1,210 ps slow, 319 to 908 ps typical,
at 1.44 fF         205 to 294 ps fast                            252 to 733 ps fast
netlists           22,178 instances, 218,935 with fillers        33,087 instances (four of them lanes),
                   and taps                                      1,845,510 with fillers and taps
withdrawn macro    none in either netlist, the LEF or a model    none in either netlist, the LEF or a model
=================  ============================================  ============================================

The top's model has no clock-to-output arc on the seven AXI4 outputs that are tied to constants
(``m_axi_araddr[4:0]``, ``m_axi_arsize[1]`` and ``m_axi_arburst[1]``), and none on ``scan_en``,
which the functional mode holds low. The slowest clock-to-output times are those of the scan
outputs, which leave the lanes about 400 um from their west pins. The top's abstract covers M8 and
M9 with obstructions as well, since its grid uses them, and its supply pins are the M9 straps.

Port budgets
------------

The specification gives each interface a delay outside the block, and the SDC counts it from the
mean clock arrival at the block's registers. A port's budget inside the block is therefore the
period less the outside delay and the setup uncertainty, counted from that mean arrival. The chip
meets these budgets when it clocks the logic on the other side of a port with the same latency
as the block's registers, which is the usual way to balance a hard block's clock pin.

The table below is read from the top's slow model (``make port-timing``, which runs
``scripts/port_timing.py`` on ``ssu_top_slow.lib`` and on the mean arrivals that
``scripts/port_clock_means.tcl`` measures on the final database with the same libraries and SDC).
The worst pin of each interface is given. For an input, the time used inside is the model's setup
constraint plus the mean arrival, and the hold margin is the mean arrival less the hold constraint
and the 8 ps hold uncertainty, since data may change at the mean arrival. For an output, the time
used inside is the model's clock-to-output at the SDC's load of 4 fF less the mean arrival. The
mean clock arrival at the registers is 613.2 ps for ``clk`` and 327.9 ps for ``noc_clk`` at SS
(the build of record r29).

=====================  ====  ======  =====  ===========  ======  ======  ======  ===========
interface              pins  setup   hold   clock to     inside  budget  margin  hold margin
                             (ps)    (ps)   output (ps)  (ps)    (ps)    (ps)    (ps)
=====================  ====  ======  =====  ===========  ======  ======  ======  ===========
fiber port, inputs     260   -207.9  503.9               405.4   520     114.6   101.3
``fib_ready``          1                    885.6        272.3   520     247.7
``te_ready``           4     -328.0  501.6               285.2   520     234.8   103.7
tensor-engine outputs  652                  846.2        233.0   520     287.0
AXI4 inputs            261   194.3   260.8               522.2   615     92.8    59.1
AXI4 outputs           55                   579.4        251.5   615     363.5
``rst_n``              1     -368.1  428.7               245.1   470     224.9   176.6
``noc_rst_n``          1     198.1   57.3                526.0   715     189.0   262.6
=====================  ====  ======  =====  ===========  ======  ======  ======  ===========

The reset budgets take the specification's 500 ps outside. ``noc_rst_n`` is timed against
``noc_clk``, whose period is 1,250 ps. Sign-off checks the same budgets on the extracted layout in
every mode and at every corner (its ``slack`` check), and passed them in record r29. The AXI4
inputs have the least margin in both directions, so the chip must neither launch them later than
the budget nor earlier than the mean arrival.

Clocks
------

=============  ===========  ===========  ===================  ======================================
clock          functional   scan shift   uncertainty (s / h)  reaches
=============  ===========  ===========  ===================  ======================================
``clk``        1.0 GHz      100 MHz      30 / 8 ps            all lanes and the top's core logic
``noc_clk``    800 MHz      100 MHz      35 / 8 ps            the AXI4 manager and its FIFO end
=============  ===========  ===========  ===================  ======================================

The two clocks are asynchronous to each other, and the block crosses between them internally.
Both pins are on the west edge. The top's clock tree is balanced against the lanes' insertion
delay, and the block's clock latency is in its Liberty model. In scan shift ``scan_en`` is high.

Resets
------

``rst_n`` resets the core domain and ``noc_rst_n`` the NoC domain. Both are synchronous and active
low, and each must be driven from its clock with an input delay of at most 500 ps. Each must
be held low for at least 16 cycles of its clock. The Owerri-SSU interface specification
(Resets) gives the cycle-exact behaviour, and the points below are those that the chip must
arrange.

* During a core reset ``fib_ready`` and ``te_valid`` are low. After it, the sender must start
  again with a configuration packet.
* A core reset alone stops new bursts, but the manager still takes the data of each burst
  already issued, with ``rready`` high, and drops it. The interconnect must therefore complete
  those bursts normally.
* The interconnect port that the manager is attached to must be reset together with
  ``noc_rst_n``, and must return no data for a burst issued before that reset. The manager uses one
  ID and reissues each unfinished fill from its first row, so it cannot tell data of an earlier
  burst from data of the reissued one, and would write it as dense rows with OKAY responses. A
  data beat that arrives with no burst outstanding is dropped.
* The fiber port and the tensor-engine port keep working during a NoC reset alone, and rows wait
  for their fills.

The tensor-engine port
----------------------

``te_ready[l]`` is a permission two edges ahead, not a same-cycle ready. A high sample at edge T
permits one transfer on lane ``l`` in the cycle from edge T+1 to T+2, and the tensor engine takes
that transfer at edge T+2. The unit raises ``te_valid[l]`` only with a permission, and the engine
must take every transfer on which ``te_valid[l]`` is high.

For example, an engine with room for one more row drives ``te_ready`` high for one cycle and low
after it. A row sent on that permission is taken two edges after the high sample, so the room
must be kept until then. Holding ``te_ready`` high gives one transfer a cycle, and holding it low
for any time loses nothing.

We chose this form because neither ordinary form works at 1 GHz. A registered ``te_ready`` in a
valid/ready port reaches the output registers a cycle late, so a lane sending one row a cycle
either repeats or loses a row when the engine stalls. An unregistered ``te_ready`` arrives 450 ps
into the cycle and cannot reach the 160 output registers of a lane, which are spread along the
whole south edge, in the rest of it.

Pins
----

The south edge faces the tensor engine and the tile router and holds all three wide interfaces,
from west to east: tensor-engine element groups 0 to 4, the fiber port, the AXI4 port, and
element groups 5 to 9. An element group is one 16-bit element of all four lanes, in lane order.
Groups 0 to 7 are the dense elements, group 8 the A values and group 9 the B scales. Each lane's
``te_valid``, ``te_ready``, ``te_last`` and ``te_err`` stand just before that lane's element in
group 0. The Owerri-SSU design plan (Pins) gives the pin counts. The 1,233 south-edge pins are
spread over about 490 um.

The west edge holds ``clk``, ``rst_n``, ``noc_clk``, ``noc_rst_n``, ``scan_en``, ``scan_in[19:0]``
and ``scan_out[19:0]``.

The order is written by ``scripts/pin_order.tcl``, one port bit a line from west to east, and the
top's pin stage places the pins in that order at an even pitch. It needs only ``tclsh`` and runs
from a clean checkout::

    mkdir -p out
    tclsh scripts/pin_order.tcl out/pin_order.txt

It prints the ranges that it wrote (1,233 pins). The build writes the same file to
``build/ssu_top/pin_order.txt``. A chip that needs another element order changes the groups in
the script, and the top's floorplan and every later stage are then built again.

The block routes signals on M1 to M7 and uses M8 and M9 for power. Chip signals must not be
routed over it.

Power and IR drop
-----------------

The static drop is limited to 2% of the supply per rail for the block as a whole. The drops of
the two levels add, and the budget is split between them.

==========  ==========  =============================================================
level       IR budget   grid
==========  ==========  =============================================================
ssu_lane    0.6%        M1 and M2 rails, M5 and M6 straps, supply pins on M6
ssu_top     1.4%        adds M8 and M9 straps over the die, joins the lanes through M7
==========  ==========  =============================================================

The top's supply pins are its M9 straps. Its IR drop is analysed with the chip's bumps as the
only sources: a 40 um bump grid with VDD and VSS in a checkerboard, so that the bumps of one rail
are 56.6 um apart, each 16 um bump pad landing on every M9 strap of its net under it. The chip
must feed the block at least as densely. ``scripts/bump_sources.py`` writes these feed points from
the top's grid into ``signoff/ssu_top.bumps.toml``, and a chip with another pattern runs it again
with its own pitch. The drop in the chip's grid above M9 is outside the 2%. The lane's sources are
its M6 supply pins, where the top's M7 straps meet them.

Power is taken at the activity of the testbench's sustained workload (six streams of rows of 1 to
32 beats, close to one beat and four gathered rows a cycle), which sign-off reads at the typical
corner. For IR analysis each macro is taken as accessed in
each cycle, at 3 mW per ``fakeram_256x64`` or ``fakeregfile_128x64`` and 4 mW per
``fakeram7_64x256``, which is 76 mW of macro power for the block.

===========================  ==========================  ===========================================
figure                       value                       run
===========================  ==========================  ===========================================
power of one lane            40.0 mW                     lane sign-off, record r31
power of the block           211.7 mW (four lanes in     top sign-off, record r31
                             it)
IR drop, lane                0.330% VDD, 0.270% VSS      lane sign-off, record r31
IR drop, top                 1.006% VDD, 0.944% VSS      top sign-off, record r31
IR drop, both levels         1.336% VDD, 1.214% VSS      ``make check-ir-sum``, record r31
===========================  ==========================  ===========================================

These power and IR figures are estimates. The kit's SRAM Liberty files are typical only and carry
no power that the analysis could use, so the macros' share rests on the figures above, and the
standard cells' share on the workload's activity in simulation.

Scan
----

The block is full scan, with 20 chains whose pins are on the west edge. Clock gates are held open
by ``scan_en`` during shift. Chain lengths are set at scan insertion.

========  ===========  ============================================================
chains    clock        through
========  ===========  ============================================================
0 to 15   ``clk``      the lanes, four each (lane ``l`` has chains ``4l`` to ``4l+3``)
16 to 18  ``clk``      the top's core logic
19        ``noc_clk``  the top's NoC logic
========  ===========  ============================================================

Hand-off scripts
----------------

Two scripts of the flow are hand-off items in their own right. Each runs from a clean checkout
with the installed tools alone.

=============================  =================================  ==========================================
script                         input                              output
=============================  =================================  ==========================================
``scripts/pin_order.tcl``      none (the order is in the script)  the south-edge pin order, one port bit a
                                                                  line, west to east, in the file named
``scripts/release_kit.sh``     the installed ASAP7 platform       the release kit: a copy of the platform
                               (``$FLOW_HOME/platforms/asap7``)   without ``fakeram_256x128``
=============================  =================================  ==========================================

For example::

    mkdir -p out
    tclsh scripts/pin_order.tcl out/pin_order.txt
    scripts/release_kit.sh $FLOW_HOME/platforms/asap7 out/kit/asap7

The release kit script copies the platform, deletes every file named after the withdrawn macro
(its LEF, Liberty and Verilog), removes the name from every list and configuration that holds it,
and stops with an error if the name is still found anywhere in the copy. It writes a hash of its
own text and of the source platform into the kit, so that a second run on the same platform does
nothing. The flow calls it as ``make kit``, which writes ``build/kit/asap7``. Both scripts were run
this way from a clean clone of commit f766bc1: the pin order came out equal to the build's, and the
kit script removed the three files named above and edited no other file.

