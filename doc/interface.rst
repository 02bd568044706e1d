Owerri-SSU interface specification
==================================

The sparse-dense stream unit (SSU) takes compressed A-row fibers and B fibers on one fiber port,
intersects every A row with the B fiber of its tile, and sends one gathered dense row for every
match to the tensor engine on one of four lanes. Dense tiles are read over an AXI4 read manager.
This document gives everything that can be seen at the ports of ``ssu_top``, with the rules that a
testbench needs to predict every output. The internal units are described in the plan.

Ports
-----

All core-clock ports are sampled and driven on the rising edge of ``clk``, and every output
comes straight from a register.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - core reset, synchronous, active low
   * - ``noc_clk``
     - in
     - 1
     -
     - NoC clock, 800 MHz, asynchronous to ``clk``
   * - ``noc_rst_n``
     - in
     - 1
     - ``noc_clk``
     - NoC reset, synchronous, active low
   * - ``fib_valid``
     - in
     - 1
     - ``clk``
     - a beat is offered
   * - ``fib_ready``
     - out
     - 1
     - ``clk``
     - the unit takes the beat offered in this cycle
   * - ``fib_kind``
     - in
     - 2
     - ``clk``
     - 0 A-row beat, 1 B-fiber beat, 2 configuration packet, 3 reserved
   * - ``fib_last``
     - in
     - 1
     - ``clk``
     - last beat of an A row or of a B fiber
   * - ``fib_data``
     - in
     - 256
     - ``clk``
     - beat payload
   * - ``te_valid``
     - out
     - 4
     - ``clk``
     - one bit a lane: a transfer takes place in this cycle
   * - ``te_ready``
     - in
     - 4
     - ``clk``
     - one bit a lane: permits a transfer in the cycle after the next edge
   * - ``te_last``
     - out
     - 4
     - ``clk``
     - one bit a lane: last transfer of an A row
   * - ``te_err``
     - out
     - 4
     - ``clk``
     - one bit a lane: the row comes from a tile whose fill failed
   * - ``te_data``
     - out
     - 640
     - ``clk``
     - lane ``l`` at ``[160*l +: 160]``
   * - ``m_axi_ar*``
     - out/in
     -
     - ``noc_clk``
     - AXI4 read address channel: ``araddr[39:0]``, ``arlen[7:0]``, ``arsize[2:0]``,
       ``arburst[1:0]``, ``arvalid`` out, ``arready`` in
   * - ``m_axi_r*``
     - in/out
     -
     - ``noc_clk``
     - AXI4 read data channel: ``rdata[255:0]``, ``rresp[1:0]``, ``rlast``, ``rvalid`` in,
       ``rready`` out
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 20
     - own chain
     - chains 0 to 15 run through the lanes (four each, lane ``l`` has chains ``4l`` to ``4l+3``),
       16 to 18 through the core logic of the top, 19 through the NoC logic

The fiber port
--------------

A beat is taken at every rising edge of ``clk`` at which ``fib_valid`` and ``fib_ready`` are both
high. ``fib_ready`` comes from a register and does not depend on ``fib_valid`` or on the kind of
the beat offered. A beat that the unit cannot use yet is held inside, one more beat is taken
behind it, and ``fib_ready`` then falls. The sender must keep a beat and its side signals stable until it is taken.

Every beat carries eight entries. Entry ``i`` has its coordinate in ``fib_data[16*i +: 16]`` and
its BF16 value (for A) or scale (for B) in ``fib_data[128 + 16*i +: 16]``. Coordinates rise
strictly within a fiber. The coordinate ``0xFFFF`` marks a pad entry, which never matches and is
never a real coordinate. Pads may only fill the end of the last beat of a fiber.

Configuration packet
~~~~~~~~~~~~~~~~~~~~

A configuration packet is one beat with ``fib_kind`` 2. It opens a tile. ``fib_last`` is ignored.

.. list-table::
   :header-rows: 1

   * - bits of ``fib_data``
     - field
     - meaning
   * - ``[39:0]``
     - ``tile_base``
     - byte address of the dense tile, a multiple of 32
   * - ``[48:40]``
     - ``b_length``
     - entries in the B fiber, 1 to 256
   * - ``[79:64]``
     - ``a_rows``
     - A rows in the tile, 0 to 65535
   * - ``[83:80]``
     - ``lane_mask``
     - lanes that take the tile's rows, bit ``l`` for lane ``l``
   * - ``[88]``
     - ``context``
     - tile context, 0 or 1
   * - all others
     -
     - reserved, sent as 0 and ignored

Fibers
~~~~~~

The B fiber of a tile is ``ceil(b_length / 8)`` beats with ``fib_kind`` 1, the last one with
``fib_last``. An A row is one or more beats with ``fib_kind`` 0, the last one with
``fib_last``. An A row without nonzeros is sent as one beat of eight pads with ``fib_last``.
A beat with ``fib_kind`` 3 is taken and dropped.

Stream order
~~~~~~~~~~~~

Tile ``n`` consists of its packet ``P(n)``, its B fiber ``B(n)`` and its ``a_rows`` A rows
``A(n)``. The sender keeps these rules:

1. Packets, B fibers and A rows each come in tile order.
2. ``P(n)`` comes before ``B(n)``, and ``A(n)`` comes after ``B(n)``.
3. ``P(n+1)`` comes after ``B(n)``. ``B(n+1)`` comes after the last row of ``A(n)``.

The order that keeps the fills hidden sends each next packet right after the current B fiber:
``P(0) B(0) P(1) A(0) B(1) P(2) A(1) B(2) ... A(k)``. A packet that arrives after the A rows of the
previous tile is also legal, and its fill then starts later. A packet may come between the beats
of an A row, and a beat of kind 3 anywhere.

Two tiles may name the same context. The later one then waits for the earlier one to be
released (see Contexts below). A tile with ``lane_mask`` 0 has no fill, and its B fiber and A rows
are taken at the port and dropped. A tile with ``a_rows`` 0 has no A rows and is released when
its fill is done.

The tensor-engine port
----------------------

Lane ``l`` uses bit ``l`` of ``te_valid``, ``te_ready``, ``te_last`` and ``te_err`` and
``te_data[160*l +: 160]``.

.. list-table::
   :header-rows: 1

   * - bits of a lane's 160
     - content
   * - ``[16*e +: 16]``, ``e`` = 0 to 7
     - dense element ``e`` of the gathered row (BF16)
   * - ``[143:128]``
     - the A value of the match
   * - ``[159:144]``
     - the B scale of the match

``te_ready[l]`` is sampled at every rising edge of ``clk``. A high sample at edge ``T`` permits
one transfer on lane ``l`` in the cycle that starts at edge ``T+1``, and the unit never raises
``te_valid[l]`` in a cycle without that permission. Every cycle in which ``te_valid[l]`` is high
is a transfer, and the tensor engine must take it. The engine can hold ``te_ready[l]`` low for
any number of cycles, and no row is lost or repeated. With ``te_ready`` held high a lane can
transfer in every cycle. We chose this form because ``te_ready`` arrives late in the cycle and
must reach 160 output registers spread along the whole south edge, which a same-cycle ready
cannot do at 1 GHz.

In a cycle without a transfer, ``te_last``, ``te_err`` and the lane's ``te_data`` are 0.

Rows and transfers
~~~~~~~~~~~~~~~~~~

A match is an A entry and a B entry of the row's tile with equal coordinates. The gathered row of
a match is row ``j`` of the tile's dense tile, where ``j`` is the position of the B entry in its B
fiber (0 for the first entry). A row's matches are sent in rising coordinate order, one transfer
each, with the A value and the B scale of the match.

Every A row ends with exactly one transfer that has ``te_last`` set:

* A row with matches sets ``te_last`` on its last match, or, when that match has already been sent,
  on one extra transfer whose ``te_data`` is all zero.
* A row without a match gives exactly one transfer, with ``te_last`` set and ``te_data`` all zero.

A transfer whose ``te_data`` is all zero and whose ``te_last`` is set is called an empty transfer.
Which of the two forms a row with matches takes depends on timing. The unit sends a match early,
without ``te_last``, when the lane would otherwise idle, so that a row whose next match or end is
still far away does not hold back the rows already found. A testbench must accept both forms.

The rows of a tile go to the lanes of its mask in turn. The first row of every tile goes to the
lowest-numbered lane in the mask, and each following row to the next higher lane of the mask,
wrapping round to the lowest. Each lane sends its rows in the order in which they were steered to
it. There is no order between lanes.

Errors
~~~~~~

``te_err`` is set on every transfer of every row of a tile whose fill failed. A fill fails when
any of its read data beats returns a response other than OKAY, or when ``tile_base`` is not a
multiple of 32 bytes. A misaligned tile is not read at all. In a transfer with ``te_err`` set the
dense elements are undefined, and the A value and B scale are still those of the match. An empty
transfer is all zero with ``te_err`` set as well.

Contexts
--------

The unit has two tile contexts. A context holds the B fiber of one tile in its half of every
masked lane's B store and the tile's dense rows in its ping-pong buffer in every masked lane. The unit
keeps up to three tile descriptors: the tile still being drained, the active tile and the next
tile.

* A context is in use from the packet that names it until its tile is released. A tile is released
  when its fill is done (at once for mask 0 or a misaligned base), all its A rows have been taken
  at the port and every row given to a masked lane has left that lane for its output queue. Rows
  waiting there do not hold the release.
* A packet is taken as soon as a descriptor is free. Its fill starts once every earlier fill has
  started and its context has been released by the previous tile that used it.
* A B fiber waits for its context to be released. Its first beat and the beat behind it are
  taken, and the rest wait at the port.
* A lane sends nothing of a row before the fill of the row's tile is done.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - B beat and A beat for the same lane in one cycle
     - the B beat goes first; B beats of a tile always reach every lane before its A rows
   * - B-store write and intersector read in one lane
     - the write goes first and the read is repeated in the next cycle, and a row waits only when
       its next compare needs that word, so a train of B beats can hold it for the whole train
   * - staged A beats of several lanes
     - one beat a cycle, lanes in round-robin order among those that have a beat and a credit
   * - fill and gather
     - they never touch the same buffer, because a context is filled only after its release and
       gathered only after its fill
   * - a new packet for a context in use
     - the packet is taken, and its fill and B fiber wait for the release
   * - ``te_ready`` low
     - rows wait in the lane's output queue, then in the lane, and in the end the fiber port
       stalls
   * - a row longer than a lane's queue
     - the fiber port stalls until the lane has room; nothing is lost
   * - read data beat with SLVERR, DECERR or EXOKAY
     - the tile's fill fails; the remaining beats are still read and written
   * - misaligned ``tile_base``
     - the fill fails at once and no read is issued
   * - two fills pending
     - they are issued in the order their packets were taken

Read manager
------------

Each fill reads ``ceil(b_length / 2)`` beats of 32 bytes from ``tile_base`` upwards. Beat ``k``
holds dense row ``2k`` in ``rdata[127:0]`` and row ``2k+1`` in ``rdata[255:128]``, element ``e`` of a
row at ``[16*e +: 16]``. The reads are INCR bursts with ``arsize`` 5 and ``arburst`` 1, split so that
no burst crosses a 4 KB boundary, so a fill takes one or two bursts. The manager uses one ID (it
has no ID port), keeps at most two bursts outstanding and takes the data in order. ``rready`` is
low only during a NoC reset and while the crossing FIFO is full. ``rlast`` ends a burst. While ``arvalid`` is low,
``araddr``, ``arlen``, ``arsize`` and ``arburst`` are 0.

The interconnect port that the manager is attached to must be reset together with
``noc_rst_n``, and must return no data for a burst issued before that reset. A data beat that
arrives with no burst outstanding is taken and dropped.

Resets
------

Each reset must be held for at least 16 cycles of its own clock. Both are synchronous and sampled
on the rising edge of their own clock.

Core reset
~~~~~~~~~~

Let ``R`` be the first ``clk`` edge at which ``rst_n`` is sampled low. From edge ``R+1`` until the
reset ends, ``fib_ready`` and ``te_valid`` are low, and all core state is cleared: descriptors,
contexts, queues and the lanes. Let ``E`` be the first edge at which ``rst_n`` is sampled high
again. ``fib_ready`` rises at edge ``E+1``, so the first beat can be taken at edge ``E+2``, and it is
handled as on a new unit. The sender starts again with a packet.

The core reset is passed to the NoC side through a synchronizer, so a burst can still be issued up
to the third ``noc_clk`` edge after edge ``R+1``. After that no new burst is issued, an address
already offered stays until it is accepted, and the data of every burst already issued is taken with
``rready`` high and dropped. Fills from the new tiles start only when that is done.

NoC reset
~~~~~~~~~

From the first ``noc_clk`` edge at which ``noc_rst_n`` is sampled low until the first edge at
which it is sampled high, ``m_axi_arvalid`` and ``m_axi_rready`` are low, and all NoC state is
cleared. The NoC reset is passed to the core side, which drops the beats of its crossing FIFO.
Once the NoC side is out of reset, every fill that was not done is issued again, in the order of
its packets, from its first row and with its error cleared. The fiber port and the tensor-engine
port keep working, and rows wait for their fills.

Both resets
~~~~~~~~~~~

When both are low at once, the result is that of a core reset.

Latency
-------

The latency of a row is counted in ``clk`` cycles from the edge at which the fiber port takes the
row's first beat (edge 0) to the edge at which the tensor engine takes the row's first transfer.
In an idle unit, with the row's context filled, ``te_ready`` high and the row's lane empty, the
latency is ``11 + k``, where ``k`` is the number of the compare (1 for the first) in which the
intersector finds the row's first match, or closes the row when it has none.

With ``WINDOW`` entries a window, a row's first compare sees its first ``WINDOW`` A entries and the
first ``WINDOW`` B entries of the B word where the row starts. That word is the last B word (of
eight entries) whose first coordinate is at most the row's first coordinate, or word 0. Each
further compare drops from both windows every entry that is not above the smaller of the two
window maxima (pads take no part in a maximum) and refills them in order. A row closes in the
compare that drops its last real entry, or in its first compare when it has no real entry. Once
the B fiber has no real entry left, the rest of the row is dropped one beat a compare, and the row
closes in the compare that drops its last beat. Each such compare drops what is left of the beat
that holds the oldest A entry still in the row.

A row therefore reaches the tensor engine within 12 cycles only when its first match lies in its
first compare, or when it has no nonzeros. Every later compare adds a cycle. For example, with a
B fiber of the even coordinates 0 to 510, the row {10, 12} starts at word 0. Its first compare
holds A {10, 12} against B {0, 2, 4, 6} and finds nothing, both matches come in compare 2, and
its first transfer is taken 13 cycles after its beat. A row that waits for earlier rows, for a
fill, for credits or for ``te_ready`` is later by exactly those cycles.

Throughput
----------

The port and the four lanes are built for the same rate. A lane gathers one row a cycle, so with
four matches in each A beat it needs one beat every four cycles, and the four lanes together need
the port's one beat a cycle. Because the rates are equal, a cycle that a lane or the port loses is
never made up. Under the conditions below no window of 1000 cycles holds fewer than 877 beats or
3739 gathered rows, which is 12% and 7% below the full rate. The argument for these bounds rests on
the queue depth, the rates and the latency and on one measured figure, and it follows the
conditions with the streams that test it.

* All four lanes are in the mask, ``te_ready`` is held high and the sender offers a beat in every
  cycle.
* Every A beat has eight real entries of which four match, and takes at most four compares under
  the rule given in Latency. The unit is built with ``WINDOW`` 4, so a beat of eight real entries
  takes at least two compares (one for each half), and four compares always suffice when the
  beat's entries span at most eight B entries beyond the row's previous position (for a row's
  first beat, beyond the first entry of its start word). For example, the beat {10, 12, 14, 16, 30,
  32, 34, 36} against the B entries {11, 12, 15, 16, 29, 32, 33, 36} takes two compares and gives
  four matches.
* Rows come in groups of four of one length, so that every lane gets the same number of beats in
  each turn of the round robin. No row is longer than 32 beats.
* Every tile but the last has at least 512 A beats. The next tile's fill starts when the tile
  before this one is released and takes 256 cycles after the NoC latency (10 to 14 ``noc_clk``
  cycles in the testbench), and with 512 beats it is done before the lanes need it. A shorter tile
  can leave the lanes waiting for the fill.

A window is any 1000 cycles between a tile's first and last A beats. The B fiber and packet that
come between two tiles' A rows fall outside every window. Nothing hides the fill of the first
tile of a stream, so its windows start at its first gathered row. With the testbench's read
latency, that row leaves about 260 cycles after the tile's first A beat, and until then the port
takes about 160 beats (32 in each lane's staging queue and the rest in the lanes' beat FIFOs) and
then waits.

What a window can lose
~~~~~~~~~~~~~~~~~~~~~~

The port loses a beat only when it is refused, which happens only when the staging queue of the
current row's lane holds 32 beats. A lane loses a row only in a cycle in which it has nothing to
gather. Three things cause these losses.

Refused rows. A lane with a full queue takes a beat from it every four cycles on average, so a row
of n beats that meets a full queue is in after at most 4n cycles, and the port loses at most 3n of
them, 96 for a 32-beat row. While the port waits, the other three lanes gather without receiving,
and each of their queues falls by a beat every four cycles. Outside refusals the port and the
lanes move beats at the same rate, so a queue rises again only by the cycles in which its own lane
idles, a quarter of a beat for each. A 32-beat row adds 24 beats to its queue on the way in, so it
is refused only when its queue holds more than 8 beats as the row starts, and refusals lower the
queues until no row of up to 32 beats fills one. Counted from full queues, that takes 96 refused
cycles, as many as one 32-beat row that meets a full queue, and every idle cycle of a lane with
beats held buys at most one more. The idle cycles of a lane that has run dry only bring its queue
back to empty, not towards full. So the refused cycles of a window add up to at most 96, plus one
for each cycle in which the refused lane idles with beats held.

Lanes behind a refused row. In a group of four 32-beat rows, the row of lane l starts 32 times l
cycles after the row of lane 0, and later still by the time the port waits on lane 0's row. That
wait is four cycles longer for every beat that lane 0's queue held when the group began, and after
rows of one length the other queues hold about as many, so the level cancels out. Lanes 2 and 3
run out of work 32 and 64 cycles before their rows arrive, and lane 1 as its row arrives. A lane
that ran dry sends its next row 11 + k cycles after that row's first beat is taken, for a first
match in compare k (Latency), and k is at most 4. Every beat by which lane 0's queue stood above
another lane's, counted as if both had received the same beats, adds four cycles. The queues drift
apart in this sense only by the difference between their lanes' idle cycles, and the dry times of
lanes 2 and 3 in the workload's worst windows (at most 23 and 54 cycles, against 32 and 64 less
the beats they hold beyond their queues) show no such drift. The table allows one beat.

Lanes idle with beats held. Each beat of the B fiber before a tile stops every lane's
intersector for a cycle, and the lanes gather from their match FIFOs until these run dry. From the
tile's first A beat each lane sends no row for 8 to 14 cycles while its intersector restarts, and
more while its match FIFO fills again. A lane also idles with beats held when a beat's matches
come in later compares than those of the beats before it while its match FIFO is low, mostly at
the start of long rows. In the workload run with seeds 1 to 16 no lane idled with beats held for
more than 27 cycles in a window, restart included. A beat of four compares still keeps pace with
the gather: a tile of one-beat rows that all take four compares gave 4000 rows in every window
(``+test=workload +tiles=2000x1 +span_rows +least=4``).

The table adds the largest of each loss. The idle figure with beats held is measured, and the
others follow from the queue depth, the rates and the latency. The rows' bound counts no work
held beyond the queues.

=============================================  ===========  ===============
loss in one window                             beats        gathered rows
=============================================  ===========  ===============
one refused 32-beat row                        96
lanes 1 to 3 behind it, to their rows                       0 + 32 + 64
their first rows after running dry                          3 x 15
queues one beat apart when the group begins                 3 x 4
lanes idle with beats held                     27           4 x 27
total                                          123          261
=============================================  ===========  ===============

Streams that test the bounds
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The testbench's ``workload`` run sends six streams, each from a core reset, and takes the fewest
beats and rows over every window of every tile. The table gives each stream's worst tile with
seeds 1 to 16. A tile is written as runs of rows: 128x16 is 128 rows of 16 beats, and a slash
starts the next tile.

======================================================  =====  ===========  ==============
stream                                                  tile   beats        gathered rows
======================================================  =====  ===========  ==============
eight tiles of 1, 32, 32, 16, 32, 1 to 4, 1 to 32 and   1      908 to 912   3860 to 3876
32 beats
128x16/2000x1/64x32                                     2      953 to 956   3837 to 3853
256x1,12x32,832x1,8x32,512x1,4x32,400x1                 0      894 to 901   3917 to 3929
396x1,4x4,4x16,8x32,32x2,1184x1                         0      896 to 900   3920 to 3926
two tiles of 300x1,12x16,512x1,12x16,280x1,4x32,        0      942 to 947   3919 to 3927
268x1,8x32,272x1,12x16
20x8,40x8,40x8/512x1/40x2,64x32                         2      928 to 932   3836 to 3851
======================================================  =====  ===========  ==============

The other tiles of the first stream took 1000 beats and 3922 to 4000 rows in every window (its
first tile 987 to 991 beats). The run gives 898 beats and 3839 rows with seed 1, the figures that
sign-off records, and 894 to 899 beats and 3836 to 3850 rows with seeds 1 to 16.

The beats come within 17 of their bound in a first tile where 32-beat rows meet the full queues
soon after the first gathered row, and the rows within 97 of theirs where 32-beat rows open a
tile after short rows, with the queues at about 19 beats. The bound takes the largest idle with
beats held, which came after long rows, together with the refused row, which costs most after
short rows. In the worst streams the port was refused for at most 106 cycles, lanes 1 to 3 held
two to three beats in their beat FIFOs and match FIFOs beyond their queues, so they ran dry about
12 cycles later than the bound allows, and their first matches came in the first or second
compare. ``make throughput-search`` runs the bench on 800 random streams within
the conditions and then on changed copies of the worst, and found none below 894 beats or
3834 rows (2,240 streams with its default settings).

Outside the conditions the rate falls further. When each row of a tile draws its own length from
1 to 32 beats, the lanes get unequal work, and the worst windows of that tile held 725 to 821
beats and 3030 to 3305 gathered rows (``+test=workload +mixed_rows``, seeds 1 to 3). When beats of
short rows spread over 4 to 40 B entries of a fiber whose coordinates lie 1 to 3 apart (up to 11
compares a beat), a lane compares one window a cycle and the worst windows held 610 to 633 beats
and 2548 to 2578 gathered rows (``+test=workload +wide_beats``, seeds 1 to 3). A row longer than
32 beats fills its lane's queue, and the port then runs at about a quarter of the rate until the
row has drained.
