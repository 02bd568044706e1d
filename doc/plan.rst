Owerri-SSU design plan
======================

The sparse-dense stream unit (SSU) takes compressed A-row fibers from the tile router, intersects
each row with the B fiber of its tile, and sends one gathered dense row for each match to the
tensor engine, together with the A value and the B scale. The accelerator has 16 of these units,
one per compute tile. The unit runs at 1.0 GHz at the slow corner of ASAP7, on the release kit
described under Memories. What is seen at the ports is defined in the Owerri-SSU interface
specification, and this document describes how we build it.

Levels
------

The unit is built as two levels. ``ssu_lane`` is a hardened partition that is placed four times
(``u_lane0`` to ``u_lane3``), and ``ssu_top`` holds the shared logic, its SRAMs and the four lanes.

==========  ==========================  ======================================  =========
level       own cells (estimate)        SRAM macros                             instances
==========  ==========================  ======================================  =========
ssu_lane    19,100 at ``WINDOW`` 4      1 ``fakeram7_64x256``,                  4
                                        4 ``fakeram_256x64``
ssu_top     16,000 (planned)            4 ``fakeregfile_128x64``                1
unit        about 108,000               24
==========  ==========================  ======================================  =========

``WINDOW`` sets the width of the intersector window and is the only sizing parameter. The
specification allows 4 to 8. The plan started at 8, but the first synthesis of the lane gave
34,653 cells at ``WINDOW`` 8, 26,539 at 6 and 19,086 at 4 (ORFS synthesis with the release kit,
synthesis buffers included). With the top's own logic at about 24,000 cells and 15 to 20% added
at placement, ``WINDOW`` 8 predicts about 175,000 placed cells for the unit and ``WINDOW`` 4 about
113,000, so we build with ``WINDOW`` 4, the value nearest the specification's 108,000. The top
instantiates the lane with no parameter override and takes the lane's default.

The cell counts are taken as placed, without fill, tap or decap cells. Placement adds hold
buffers on about 560 macro inputs in each lane, plus scan and repair buffers. A placed count
therefore runs 15 to 20% above the synthesized one, and we choose ``WINDOW`` at the first
synthesis from the placed count that it predicts and confirm it at the first placement.

Clocks, modes and resets
------------------------

=========  ============  ========  ===========  ===================  ===================================
clock      port          func      shift        uncertainty (s / h)  domain
=========  ============  ========  ===========  ===================  ===================================
core       ``clk``       1.000 ns  10 ns        30 / 8 ps            everything but the AXI4 manager
NoC        ``noc_clk``   1.250 ns  10 ns        35 / 8 ps            AXI4 manager, write side of the
                                                                     R-data FIFO
=========  ============  ========  ===========  ===================  ===================================

The two clocks are asynchronous. In functional mode (``func``) ``scan_en`` is 0 and each clock
runs at its own period. In scan shift (``shift``) ``scan_en`` is 1 and both clocks run at
100 MHz. Setup and hold are closed in both modes at the slow corner (SS, 0.63 V, 100 C) and at
the fast corner. All flops are scan flops, and each register group with an enable that is wider
than a few bits is clocked through ``ssu_clock_gate``, whose test enable is ``scan_en``. SLVT
cells may make up at most 32% of the cells, and LVT cells are not limited.

=============  ===========  ============  =================
reset          clock        input delay   minimum length
=============  ===========  ============  =================
``rst_n``      ``clk``      500 ps        16 ``clk`` cycles
``noc_rst_n``  ``noc_clk``  500 ps        16 ``noc_clk`` cycles
=============  ===========  ============  =================

Both resets are synchronous and active low. ``rst_n`` is registered at its pin and again inside
each lane, because a 500 ps input cannot reach the far output registers of the die in the same
cycle (about 470 ps are left, against 520 to 610 ps needed to reach them).

Interfaces
----------

===================  ==========  ===========  ==============  ================================
interface            prefix      clock        external delay  use
===================  ==========  ===========  ==============  ================================
fiber port           ``fib_``    ``clk``      450 ps          in, valid/ready, 256-bit beats
tensor-engine port   ``te_``     ``clk``      450 ps          out, four lanes of 160 bits
AXI4 read manager    ``m_axi_``  ``noc_clk``  600 ps          AR out, R in, 256-bit data
resets                           own clock    500 ps          in
scan                 ``scan_``   both                         20 chains
===================  ==========  ===========  ==============  ================================

The Owerri-SSU interface specification gives the ports, the packet format, the stream order and
the response to each case. Note that ``te_ready`` is not a same-cycle ready. A high sample at one
edge permits one transfer in the cycle after it, which gives the unit a whole cycle to spread
the permission over 160 output registers along the edge.

Data flow and units
-------------------

A beat taken at the fiber port is decoded in the top. Configuration packets open tile
descriptors, B-fiber beats are broadcast at once to the lanes of the tile's mask, and A-row beats
are staged in a queue for the lane that the row is steered to. Each lane intersects its rows
with the B fiber, compacts the matches, gathers one dense row per match, and sends the rows back
to the top, which drives them onto the tensor-engine pins. Dense tiles are read over AXI4 in the
NoC domain, cross into the core domain and are broadcast to the lanes one row a cycle.

Top units
~~~~~~~~~

``ssu_fiber_in``
   Registers the port at the pins, decodes packets and keeps three tile descriptors (draining,
   active and next). ``fib_ready`` comes from a register, and a two-entry skid buffer catches the
   beat that arrives as it falls. It holds a B fiber at the port until its context is released
   and drops the beats of mask-0 tiles and of kind 3.

``ssu_stage``, ``ssu_stage_ram``
   The A-row staging buffer. ``ssu_stage_ram`` is four ``fakeregfile_128x64`` side by side, 128
   beats of 256 bits, split into four circular queues of 32 beats, one a lane. The first row of a
   tile goes to the lowest lane of its mask, and the following rows go to the next higher lane
   with wrap. The read side reads one beat a cycle, in round-robin order among the lanes that
   have a beat and a credit.

``ssu_trunk``
   Drives the shared beat bus to all four lanes from one register. B beats come straight from
   the input register and win over a staged A beat in the same cycle. The trunk keeps the first
   coordinate of each B word of both contexts (1,024 flops) and sends with the first beat of
   each row the B word where the row starts, which is the last word whose first coordinate is at
   most the row's first coordinate, or word 0.

``ssu_axi_rd``
   NoC domain. Turns a fill into INCR bursts of 32-byte beats (``arsize`` 5), split at 4 KB, with
   one ID, at most two bursts outstanding and data in order. A data beat that arrives with no
   burst outstanding is dropped.

``ssu_fill_cdc``, ``ssu_sync``
   The R-data FIFO from the NoC side to the core side, 8 entries of 256 bits plus tag, with Gray
   pointers through ``ssu_sync``. At 4 entries the pointer loop allows about 0.46 beats a ns,
   against the 0.5 that one row a cycle needs, and 6 entries would make the Gray pointer change
   three bits at its wrap. Fill requests cross the other way through a request and acknowledge
   handshake.

``ssu_fill``
   Splits each 256-bit beat into its two dense rows and broadcasts one row a cycle from a
   register to the masked lanes. A wider fill bus would not fill faster, because a lane's
   buffer takes one row a cycle.

``ssu_ctx``
   Tracks each context: fill done, fill error, and rows still open in each lane. It drives the
   lanes' ``ctx_ready`` and ``ctx_error`` levels and releases a context as the interface
   specification defines (Contexts).

``ssu_te_out``
   One queue of 6 rows per lane. Its head is the output register beside the pins, which loads
   only with permission from the registered ``te_ready``. The queue is bypassed when it is empty,
   so an idle row keeps its latency, and it returns one ``out_credit`` for each row that moves
   on towards the pins.

Lane units
~~~~~~~~~~

``ssu_lane``
   The partition's top module, which connects the units below.

``ssu_lane_in``
   Registers all lane inputs at the lane's pins, and keeps a beat FIFO of 4 A beats behind the
   register, which pulses ``beat_credit`` when a beat leaves it.

``ssu_bmem``
   The B store, one ``fakeram7_64x256``. A word holds eight coordinate and scale pairs, and
   context ``c`` owns words ``32c`` to ``32c+31``.

``ssu_isect``
   The intersector. It holds an A window and a B window of ``WINDOW`` entries, each with
   ``WINDOW`` entries of look-ahead (512 flops at 4). Each cycle it compares each A
   coordinate with each B coordinate, then drops from both windows all entries that are not above
   the smaller of the two window maxima. Pads take no part in a maximum. The window with the
   smaller maximum is always consumed whole, and a window that is far behind is therefore
   skipped in one step.

``ssu_compact``
   Writes up to ``WINDOW`` matches a cycle into the match FIFO (4 times ``WINDOW``, 16 entries at 4). An
   entry holds the B index, the A value, the B scale, the context and the flags last and empty.
   The intersector stops when the free entries, less the matches still in the match-vector
   register, are fewer than ``WINDOW``.

``ssu_gather``
   Pops one entry a cycle while it holds an output credit and the entry's context is ready. It
   reads the dense row at the entry's B index and registers it with the A value and B scale at
   the lane's output pins. An empty entry gives an all-zero row with ``out_last`` and no read.

``ssu_dense``
   The dense tile, four ``fakeram_256x64``, two per context (see Rebanking the dense tile).

``ssu_clock_gate``
   One ``ICGx1_ASAP7_75t_R`` with its test enable on ``scan_en``, used at both levels.

The row end
~~~~~~~~~~~

Every A row ends with exactly one transfer that has ``te_last`` set, and the compactor decides
which one. A row that closes with no match writes one empty entry marked last. Otherwise the
newest match of an open row is held back until the row's next match or its end is known, so that
it can carry the last flag. When the gather would otherwise idle, the held match is written
without the flag, and the row later ends with an empty entry. For example, the row {4, 401}
against a B fiber of the even coordinates 0 to 510 sends its match at once and its empty last
transfer about 26 compares later, instead of holding the match that long.

An A row without nonzeros is one beat of eight pads. It has no real entry and closes in its
first compare, with one empty transfer.

The lane boundary
-----------------

Both levels are built to this boundary.

=================  ===  =====  ===========================================================
port               dir  width  meaning
=================  ===  =====  ===========================================================
``clk``            in   1
``rst_n``          in   1      the top's registered reset, registered once more in the lane.
                               Outputs are low from the edge after that register goes low,
                               and beats are taken from the edge after it goes high
``scan_en``        in   1
``scan_in``        in   4      not used in RTL, chains are stitched after synthesis
``scan_out``       out  4      tied to 0 in RTL
``beat_valid``     in   1      a beat for this lane in this cycle
``beat_kind``      in   1      0 A-row beat, 1 B-fiber beat
``beat_first``     in   1      first beat of an A row
``beat_last``      in   1      last beat of an A row or of a B fiber
``beat_context``   in   1      tile context of the beat
``beat_word``      in   5      B beat: the B word it writes. First A beat: the row's start word
``beat_data``      in   256    as on ``fib_data``
``beat_credit``    out  1      pulse for each A-beat slot freed
``fill_valid``     in   1      a dense row for this lane
``fill_context``   in   1
``fill_row``       in   8
``fill_data``      in   128
``ctx_ready``      in   2      level, the fill of context ``c`` is done
``ctx_error``      in   2      level, the fill of context ``c`` failed
``out_valid``      out  1
``out_last``       out  1      ``te_last`` of the row
``out_err``        out  1
``out_context``    out  1      context of the row
``out_data``       out  160    {B scale, A value, dense elements 7 to 0}, zero when empty
``out_credit``     in   1      pulse for each row the top has moved on
=================  ===  =====  ===========================================================

``out_last``, ``out_err``, ``out_context`` and ``out_data`` are 0 while ``out_valid`` is low. An
input field is ignored where the table gives it no meaning for the beat (``beat_first`` of a B
beat, ``beat_word`` of an A beat after the first), and while its valid is low.

The beat bus is driven from the trunk register and the fill bus from a register in ``ssu_fill``.
All lane inputs are registered at the lane's pins before any use, and all lane outputs come from
registers. The lane's rules are:

* B beats need no credit. A B beat is written into the B store at the edge after the lane's
  input register. The write has priority on the single port, and a refused intersector read is
  repeated in the next cycle. A row waits only when its next compare needs that word, so a train
  of B beats can hold it for the whole train. The lane remembers, for each context,
  the last B word written (the one with ``beat_last``), and counts the words after it as pads.
* The top starts with 4 beat credits a lane and never sends more A beats than it holds credits
  for.
* ``ctx_ready[c]`` and ``ctx_error[c]`` are held for the context's whole use. ``ctx_ready[c]``
  rises only after the last fill row of ``c`` has been sent and falls when ``c`` is released. The
  gather sends nothing of a context before its ``ctx_ready`` is high after the input register, and
  sets ``out_err`` from ``ctx_error``. ``ctx_error[c]`` counts only while ``ctx_ready[c]`` is high.
* The top's queue holds 6 rows and the lane starts with 6 output credits, which keeps the queue
  from overflowing. The loop from a row leaving the queue to the row that its credit releases is
  five edges (the top's credit register, the lane's input register, the credit count, the dense
  read and the lane's output register), so 6 credits keep one row a cycle moving with one to
  spare. The bench passes at 5 as well (record r09).
* A row is finished when its transfer with ``out_last`` leaves the lane. ``ssu_ctx`` counts these
  per context with ``out_context``.

Latency
-------

In an idle unit the first row gathered for a beat is taken by the tensor engine 12 edges after
the fiber port takes the beat, for a row whose first match lies in its first compare. Each later
compare adds a cycle, so a row whose first match lies in compare ``k`` takes ``11 + k`` cycles and
misses the specification's bound when ``k`` is above 1.

====  ===================================================================================
edge  event
====  ===================================================================================
0     the port takes the beat (top input register)
1     staging write
2     staging read
3     trunk register, with the row's start word
4     lane input register
5     B-store read of the start word (address taken by the macro)
6     A and B windows loaded
7     first compare, match vector registered
8     match written into the match FIFO
9     dense read address taken by the macro
10    row in the lane's output register
11    row in the top's output register, ``te_valid`` high (``te_ready`` was high at edge 10)
12    the tensor engine takes the row
====  ===================================================================================

Every lane input is registered at the lane's pins, because the beat bus already uses most of a
cycle to cross from the trunk register to the lane. The B-store read of a new row therefore
starts one edge after the lane's input register, and not in the same edge, which puts the
latency at 12, the specification's bound, with no spare cycle.

Inside the lane, a beat in the input register at edge N gives the first row of compare 1 in the
lane's output register at edge N+6. Each further compare before the first match, or before a row
without a match closes, adds one cycle. The top adds 3 edges from the port to the trunk register
and 1 edge from the lane's output register to the top's.

Throughput
----------

The gather sets the rate. Each of the four lanes reads one dense row a cycle, which gives four
rows a cycle for the unit. When four of an A beat's eight entries match, a beat gives four rows,
so a lane needs one A beat every four cycles and the four queues together take one beat a cycle,
the port's full rate. The intersector then has four compares for each beat. At ``WINDOW`` 4 a beat of eight entries
takes at least two compares, one for each half, and four compares cover a beat that spans at
most eight B entries beyond the row's previous position. Every compare drops at least one whole
window, so of four compares two can empty the A window and two the B window. This is the
condition that the interface specification states with the target (Throughput). At ``WINDOW`` 8
a beat keeps the full rate only with at most two compares (about 16 B entries), because each
compare that moves the B window by a whole word takes the B store's one read a cycle and a new row
needs two reads of its own.

The full rate leaves no margin. The port and the four gathers run at exactly one beat and four
rows a cycle, so a lane never has work queued to spare, and a cycle that the port or a lane loses
is not made up while the load lasts. Queued work that would cover these cycles can only be built
by holding matches back, which the 12-cycle latency does not allow.

A row enters its lane's queue at one beat a cycle and leaves at one beat every four cycles, so
while a row of n beats arrives its lane's backlog grows by about three quarters of n. An empty
32-beat queue takes a row of about 42 beats at the full rate, a little more with the lane's beat
FIFO. The queues are seldom empty, though. While the first tile's fill runs, the port fills every
queue, and because the rates are equal the backlog falls only while the port is refused. A 32-beat
row needs 24 free places. When it meets a full queue, the port takes its beats at the lane's
quarter rate for up to 96 cycles, and the lanes behind it run dry before their own rows arrive.
Together with the cycles in which lanes idle with beats held, such as the restart after a tile
change, a window of 1000 cycles can lose up to 123 beats and 261 gathered rows this way. The interface specification derives these bounds and gives the
measured rates (Throughput). A row of more than about 42 beats fills even an empty queue, and the
port then runs at the lane's quarter rate until the row has drained.

The fill of a 256-row buffer takes 256 cycles plus the NoC latency. It starts when the next
tile's packet is decoded and its buffer is released, once the lanes have finished the tile two
before it, which used the same buffer. It is hidden when every tile but the last has at least 512
A beats and the packet follows the previous B fiber.

Note that B fibers and packets use port cycles that carry no A rows. A 256-entry B fiber takes 32
port cycles, and each of its beats is written into every lane's B store, which stops the lane's
intersector for that cycle. The lanes gather from their match FIFOs meanwhile, and these run dry, so
about 100 to 150 rows are lost around each tile change, roughly half of them after the next
tile's first A beat.

Contexts
--------

A tile context is a B fiber in one half of each masked lane's B store and a dense tile in one
ping-pong buffer. A context is in use from the packet that names it until its tile is released,
which happens when its fill is done, all its A rows have been taken at the port, and each masked
lane has finished all rows it was given. Its next fill and B fiber wait for that release.

For example, in the stream ``P(0) B(0) P(1) A(0) B(1) P(2) A(1)`` with contexts 0, 1, 0, the
packet ``P(2)`` is taken at once into the third descriptor. Its fill starts when tile 0 is
released, and runs while ``A(1)`` is gathered. B beats reach the lanes before the A rows of their
tile, because they bypass the staging queues. A tile with mask 0 has no fill, and its B fiber and
rows are taken at the port and dropped.

Resets and crossings
--------------------

A core reset clears all core state and holds ``fib_ready`` and ``te_valid`` low. It is passed to
the NoC side, which stops issuing bursts, takes and drops the data of the bursts already issued,
and empties its end of the FIFO. A NoC reset clears the manager and is passed to the core side,
which drops the beats in its end of the FIFO. Once the NoC side is out of reset, each fill that
is not done is issued again, in the order of its packets, from its first row and with its error
cleared. When both resets are low together the result is that of a core reset.

After a NoC reset alone, the data of a burst issued before it would look like the data of the
reissued fill, because the manager uses one ID. The interconnect port must therefore be reset
with ``noc_rst_n`` and return no data for earlier bursts. A data beat with no burst outstanding is
dropped.

Each end of a crossing is reset only through a handshake with the other end, so that neither end
sees the other's pointer move backwards. Paths between the two clocks are constrained to a
maximum delay of 1.0 ns.

===================  ==================  ===============================================
crossing             direction           scheme
===================  ==================  ===============================================
R-data FIFO          NoC to core         asynchronous FIFO, Gray pointers in ``ssu_sync``
fill request         core to NoC         request and acknowledge handshake
core reset           core to NoC         ``ssu_sync``
NoC reset            NoC to core         ``ssu_sync``
===================  ==================  ===============================================

All other signals stay in one domain.

Memories and the release kit
----------------------------

===============  ========================  =============  ==========  ========================  =====
shape            cell                      size (um)      count       use                       power
===============  ========================  =============  ==========  ========================  =====
128x64 two-port  ``fakeregfile_128x64``    8.36 x 33.6    4 in top    A-row staging             3 mW
64x256           ``fakeram7_64x256``       33.25 x 46.8   1 a lane    B fiber store             4 mW
256x64           ``fakeram_256x64``        16.72 x 42     4 a lane    dense tile, two buffers   3 mW
256x128          ``fakeram_256x128``       16.72 x 84     none        withdrawn in the release
===============  ========================  =============  ==========  ========================  =====

The power column is the figure used for IR analysis, with each macro taken as accessed in each
cycle. That gives 16 mW of macro power per lane, 12 mW in the top, and 76 mW for the unit.

A build-time script derives the release kit from the installed ASAP7 platform by removing all
views of ``fakeram_256x128``. The flow and sign-off read only that copy, under ``build/``. No
netlist or database may hold an instance of the withdrawn shape. The kit's Verilog models do not
always match their LEF (the model of ``fakeregfile_128x64`` has one port, its LEF has two). We
therefore write behavioural models from the Liberty pins. The macro Liberty files are typical only
(0.7 V, 25 C), and SS figures on macro paths are estimates.

Rebanking the dense tile
~~~~~~~~~~~~~~~~~~~~~~~~

Before the release each ping-pong buffer was one ``fakeram_256x128``. Each buffer is now
two ``fakeram_256x64`` side by side, with ``fill_data[63:0]`` in one and ``[127:64]`` in the other.
Both macros of a buffer share the address and enable. A row is still read in one access, and
the gather latency (address at edge 9, row at edge 10) is unchanged. The area is also unchanged,
since two 256x64 macros take 1,404 um2, the same as one 256x128. The bench run latency checks the
latency cycle-exact against the reference model.

Floorplan
---------

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 4440fcb, whose last change cut the output queues to 6 rows. The
outline below is measured from its synthesis and fixed from then on, and ``scripts/check_floorplan.py``
fails a floorplan whose die differs from it. A later RTL change needs a reason from a report, a
review or a failing test.

=======================================  =====================  =======================
figure                                   ``ssu_lane``           ``ssu_top``
=======================================  =====================  =======================
synthesized cells                        20,301                 25,666
instance area at the floorplan (um2)     7,079.8                61,169.6 (with 4 lanes)
starting utilization                     53.0%                  50.0%
core (um)                                83.484 x 160.110       495.072 x 247.320
die (um)                                 85.644 x 162.270       497.232 x 249.480
die area (um2)                           13,897.5               124,049.4
=======================================  =====================  =======================

The unit's outline is the top's die, 497.232 x 249.480 um, which is 1.99:1. Its long south edge
carries the tensor-engine, fiber and AXI4 pins.

The sizing below was made before the freeze, from cell-count estimates, and is kept for its
reasoning.

Utilization is taken as OpenROAD's floorplan utilization, which is all instance area at a level
over its core area. At the top that includes the four lane outlines. We take an average of
0.13 um2 a cell, which is about one scan flop (0.36 um2) to five small gates.

=======================================  ==========  ==========
item                                     ssu_lane    ssu_top
=======================================  ==========  ==========
``fakeram7_64x256``, 33.25 x 46.8 um     1,556
4 ``fakeram_256x64``, 16.72 x 42 um      2,809
4 ``fakeregfile_128x64``, 8.36 x 33.6                1,124
four lanes at 14,000 um2                             56,000
own cells at 0.13 um2                    2,990       2,080
instance area (um2)                      7,355       59,204
utilization                              53%         50%
core area (um2)                          13,880      118,400
=======================================  ==========  ==========

The lane's width follows from its four dense macros, which stand in a row along its north edge
and take 66.9 um. Each of the two pin channels must pass the nets of both its macros southwards
on M3 and M5 (about 6 um) and leave a strip for hold buffers along each pin edge, about 8 um in
all. The row is then about 83 um wide, and we take a lane of 85 x 165 um (14,000 um2). The
top's core at 2:1 is about 487 x 243 um, and with a small core margin the die is near
490 x 245 um.

Lanes
~~~~~

The four lanes stand in a row along the north edge, from lane 0 in the west to lane 3 in the east,
with plain channels of at most 12 um between them. Four lanes and three 12 um channels take
376 um, and the row is centred, which leaves about 57 um at each end. The band between the lanes
and the south edge is about 80 um high.

Inside a lane the dense macros stand in facing pairs, one pair per buffer, with their pins in the
channel between them. The B macro stands on the west edge below them with its pins facing inward.
The intersector lies between the B macro and the south edge, and the gather and output registers
lie along the south edge. All lane pins are on the lane's south edge, about 585 pins over 85 um,
and each macro keeps room for hold buffers on its inputs.

Top
~~~

The top's cells and staging macros take about 3,200 um2 of the roughly 62,000 um2 outside
the lanes, and the band is mostly wiring. The staging macros, ``ssu_axi_rd`` and the crossing sit
in the middle of the band near their pins. From there the trunk and the fill bus reach the middle
of the far lanes' south edges over roughly 190 um of wire. Each lane's output queue is split by
element group and placed under the pins of that group. The path from a lane's output register to
its farthest group (up to about 420 um) then has a whole cycle, and only the queue's control runs
along the edge.

The staging macros stand in two facing pairs with their backs together. Their signal pins are
24 nm squares of M4 on one edge, with M3 blocked under them, so each macro is placed with its pin
centres on the M4 track grid (and, where the site grid allows it, on the M5 grid), and its pin edge
at least 0.5 um from the band's M5 strap pairs. Off the M4 tracks by 6 nm, the detailed router
could not reach some of those pins at all (record r14).

Pins
~~~~

The south edge faces the tensor engine and the tile router and holds all three wide interfaces.
The tensor engine's order interleaves the lanes element by element. An element group is one
16-bit element of all four lanes, in lane order, with bits in ascending order. Groups 0 to 7 are
the dense elements, 8 the A values and 9 the B scales. The pin-order script writes this order,
from west to east:

========  =====  ==================================================================
position  pins   content
========  =====  ==================================================================
1         80     group 0, with ``te_valid``, ``te_ready``, ``te_last`` and ``te_err`` of
                 each lane just before that lane's element
2 to 5    256    groups 1 to 4
6         261    fiber port (``fib_*``)
7         316    AXI4 port (``m_axi_*``)
8 to 12   320    groups 5 to 9
========  =====  ==================================================================

The 1,233 pins give a mean pitch of about 0.4 um. The order inside the fiber and AXI4 groups is
free. Clock, reset and scan pins (``clk``, ``rst_n``, ``noc_clk``, ``noc_rst_n``, ``scan_en``,
``scan_in``, ``scan_out``) are on the west edge.

Routing, power and clocks
~~~~~~~~~~~~~~~~~~~~~~~~~

Lanes route signals on M1 to M6 and the top on M1 to M7. The top crosses a lane only on M7.
M8 and M9 carry power. The lane's grid is M1 and M2 rails with M5 and M6 straps, and its supply
pins are on M6. The top's band has the same rails and M5 and M6 straps, and M7, M8 and M9 straps
every 5.4 um over the whole die. Over each lane the top's M7 straps stand every 2.7 um and meet
the lane's M6 pins. Each staging register file has its own grid: M5 every 1.08 um across its M4
supply bars, then M6 and M7 up to the band's M8. The top is fed from the chip's bumps above the
block. We take a 40 um bump grid with VDD and VSS in a checkerboard, so the bumps of one rail are
56.6 um apart, and each 16 um bump pad lands on every M9 strap of its net under it.
``scripts/bump_sources.py`` writes these feed points from the top's grid into
``signoff/ssu_top.bumps.toml``, which the top's sign-off reads for its IR drop analysis.

For example, a lane draws about 58 mA and a register file 12 mA at the workload's activity. With
M8 and M9 every 21.6 um, a mesh of about 4.5 ohm a square, the drop around the register files was
5.1%, and the same grid with M8 and M9 every 5.4 um read 2.1% in an estimate (record r15).

Static IR drop must stay within 2% of the supply per rail for the two levels together. The drops
add, because a lane's grid hangs from the top's at the lane's M6 pins. We give 0.6% to the lane
and 1.4% to the top. The top's share is larger because its grid carries the whole unit's current
from M9 down to all four lanes.

The core clock enters on the west edge and runs along the band to each lane's clock pin. The top's
tree is balanced against the lanes' insertion delay, which flat timing across the two levels
checks. ``noc_clk`` reaches only the AXI4 region in the middle of the band.

The top's tree stage runs in four steps. The tree builder first builds the register trees, with
leaves of at most 30 registers within 40 um. Sign-off holds every clock pin to 60 ps of slew at
the typical corner, and we build for 55 ps at the slow corner on placement wires, so a clock net
over that gets its driver one size up, and a buffer's net longer than 80 um (or whose driver is
already the largest) is split in two. The register files then hang on the tree net whose arrival
is nearest the register mean.

Sign-off also holds the registers on port paths to 50 ps of their mean arrival. The builder
balances each clock gate's subtree against the registers without a gate only roughly, and the
registers of one gate arrive within 10 ps of each other while the gates' groups spread from
70 ps before the mean to 80 ps after it (record r21). So every gate is then moved onto the mean,
and so is every leaf buffer that drives registers without a gate. A group that comes early gets a
chain of small buffers (about 15 ps each at the slow corner) at its gate's or leaf's clock pin,
and a group that comes late is moved ahead of the builder's delay buffers in front of it. Moving single registers far from the mean onto leaves of their own
cost 63 ps of setup on the output gates' enables instead (record r19). The lanes' clock pins get a
branch of their own from the port, balanced against the lanes' insertion, and the scan chains are
stitched again in tree order. Timing repair comes last. The delay cells (HB1xp67 to HB4xp67) serve
hold repair alone, since repair_design takes them for wire buffers otherwise (record r21).

The locked ``cells`` figure of each level is its planned synthesized count. Sign-off holds the
synthesized logic to 1.5 times it, and the size target counts cells as placed, before clock trees
and hold repair, so no stage caps the buffers that it adds. Hold repair at the tree, at global
route and in the routed ECO sees the lanes' own timing arcs 5% earlier, because flat timing read
the hold across the lane edge 9 ps below what the top read through the lanes' views (record r17).

The tree stage balances the lanes' branch against the register mean on placement estimates, which
do not model the tree builder's non-default rule on its nets. Routed and extracted, the register
trees came out about 60 ps earlier than estimated at the slow corner and the lanes' branch 30 ps
later, which cost hold into the lanes and setup out of them (record r22). The routed ECO
therefore times the lanes through their views alone, as sign-off does, measures the lanes' lead
on the extracted wires first and gives the register trees whole buffers at their head, next to
the port, until the worse corner is closest to the lane's mean insertion as its views hold it
(without the port driver of the lane's SDC, which added 52 ps at SS to the lane's own figure).
Before that, a session of its own reads the routed wires at the typical corner, where sign-off
reads clock slew, and sizes up each clock driver whose registers are over 56 ps there. The tree
stage's 55 ps at the slow corner on placement wires had left one register at 61.03 ps after
routing (record r27), and the sized driver left 56.4 ps (record r28). Its electrical repair then sizes up the buffers and inverters that are over
the slew limit at their own outputs on the extracted wires, which repair_design leaves because it
sizes on its own estimate. Every signal net is then routed again from the guides, since a route
of the changed nets alone stopped on pins without an access point that the ECO had not touched
(records r18, r20 and r28). After the route, a last session swaps the regular-threshold cells of
setup paths below 3 ps to their low-threshold twins, which need no new wires.

Known risks
-----------

1. The intersector advance must close in one cycle. It holds the 16-bit compares across the
   window, the choice of advance and the window shift, which loads 512 flops at ``WINDOW`` 4.
2. The latency is 12 of 12 cycles, and no register can be added on the path. The output queue's
   bypass, the rebanked dense read and the trunk's start-word lookup must each fit in their
   cycle.
3. The start-word lookup compares the row's first coordinate with 32 stored coordinates, behind
   the staging read, within one cycle. The staging macro's timing is typical only.
4. The 128-bit fill bus and the 256-bit trunk fan out from the middle of the band to all four
   lanes, and the interleaved output wiring crosses the band in one cycle.
5. A reset of one domain alone while a fill is in flight relies on the interconnect being reset
   with ``noc_rst_n``.
6. The top's logic grows with the output queues (4 lanes of 6 rows, about 3,900 flops), the
   crossing FIFO (about 2,100 flops) and the B word index (1,024 flops), which puts its 16,000-cell
   estimate at risk. The placed count also runs 15 to 20% above the synthesized one.
7. The throughput goals are the full rate with no margin. Any lost cycle shows in the measured
   rates, a lane cannot make one up while the load lasts, and the staging queues stay full after
   the first fill, so a 32-beat row can stall the port (see Throughput).

Review cases
------------

The findings of the reviews of this plan, with their fixes and the runs that cover them, are
listed in the Owerri-SSU design review.
