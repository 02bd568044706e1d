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
never made up, and the unit runs below one beat and four gathered rows a cycle, in the worst
window of 1000 cycles by about 9% and 3.5%. The figures below were measured under these conditions:

* All four lanes are in the mask and ``te_ready`` is held high.
* Every A beat has eight real entries of which four match, and takes at most four compares under
  the rule given in Latency. The unit is built with ``WINDOW`` 4, so a beat of eight real entries
  takes at least two compares (one for each half), and four compares always suffice when the
  beat's entries span at most eight B entries beyond the row's previous position (for a row's
  first beat, beyond the first entry of its start word). For example, the beat {10, 12, 14, 16, 30,
  32, 34, 36} against the B entries {11, 12, 15, 16, 29, 32, 33, 36} takes two compares and gives
  four matches.
* Rows come in groups of four of one length, so that every lane gets the same number of beats in
  each turn of the round robin. No row is longer than 32 beats.
* Each tile is gathered for at least 256 cycles plus the NoC latency (from a fill's first read
  address to its first data beat), so that the fill of the next tile is hidden.

A window is any 1000 cycles between a tile's first and last A beats. The B fiber and packet that
come between two tiles' A rows fall outside every window. Nothing hides the fill of the first
tile of a stream, so its windows start at its first gathered row. With the testbench's read
latency of 10 to 14 ``noc_clk`` cycles, that row leaves about 260 cycles after the tile's first A
beat, and until then the port takes about 160 beats (32 in each lane's staging queue and the rest
in the lanes' beat FIFOs) and then waits.

The table gives the fewest beats and gathered rows in any window of each tile of the testbench's
``workload`` run with seeds 1 to 16. These are measured figures for these streams and not bounds.
The last column counts only the windows that start at least 150 cycles after the tile's first A
beat.

==================  ===================  ===========  ==============  ===================
row length          row length of the    beats        gathered rows   gathered rows, from
                    tile before                                       150 cycles on
==================  ===================  ===========  ==============  ===================
1 beat              none (first tile)    987 to 991   4000            4000
32 beats            1 beat               908 to 912   3860 to 3876    3919 to 3932
32 beats            32 beats             1000         3925 to 3936    3994 to 4000
16 beats            32 beats             1000         3950 to 3960    3997 to 4000
32 beats            16 beats             1000         3931 to 3943    3996 to 4000
1 to 4 beats        32 beats             1000         3947 to 3955    3997 to 4000
1 to 32 beats       1 to 4 beats         1000         3927 to 3954    3982 to 3999
32 beats            1 to 32 beats        1000         3922 to 3933    3993 to 3998
==================  ===================  ===========  ==============  ===================

Over these streams the unit took at least 908 beats and delivered at least 3860 gathered rows in
every window, and at least 1000 beats and 3919 rows from 150 cycles after a tile's first A beat.
Three things cost the missing beats and rows:

* The staging queues stay full. While the first tile's fill runs, the port fills every lane's
  queue, and because the port and the lanes run at the same rate the backlog stays for as long as
  the load lasts. A row enters its queue at one beat a cycle and leaves at one beat every four
  cycles, so a 32-beat row needs 24 free places. When it meets a full queue, the port takes its
  beats at the lane's quarter rate until the row is in, and the other lanes run dry before their
  own rows of the tile arrive. In the 32-beat tile after the one-beat tile, the port took one beat
  every four cycles for about 115 cycles, and with seed 1 two lanes sent no row in 43 and 75
  cycles of the worst window.
* A tile change stalls the lanes. The next tile's B fiber takes the trunk for 32 cycles, and each
  of its beats is written into the B store of every lane, which stops the lane's intersector for
  that cycle. The lanes gather from their match FIFOs meanwhile, and these run dry. About 100 to
  150 rows are lost around each B fiber, 47 to 84 of them before the next tile's first A beat and
  40 to 77 in the 300 cycles after it (tile changes into the 32-beat tile after one-beat rows
  aside, whose loss the staging queues add to).
* A lane idles for a cycle when its match FIFO runs dry, which happens when a beat's matches come
  in later compares than those of the beats before it. This costs up to 18 rows a window once a
  tile has settled.

Outside the conditions the rate falls further. When each row of a tile draws its own length from
1 to 32 beats, the lanes get unequal work, and the worst windows of that tile held 725 to 821
beats and 3030 to 3305 gathered rows (``+test=workload +mixed_rows``, seeds 1 to 3). When beats of
short rows spread over 4 to 40 B entries of a fiber whose coordinates lie 1 to 3 apart (up to 11
compares a beat), a lane compares one window a cycle and the worst windows held 610 to 633 beats
and 2548 to 2578 gathered rows (``+test=workload +wide_beats``, seeds 1 to 3). A row longer than
32 beats fills its lane's queue, and the port then runs at about a quarter of the rate until the
row has drained.
