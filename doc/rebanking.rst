Owerri-SSU dense tile rebanking
===============================

Each lane keeps the dense tiles of its two contexts in a ping-pong pair of buffers. A buffer holds
256 rows of 128 bits (eight 16-bit elements) and is written one row a cycle by the fill bus and
read one row a cycle by the gather. The buffer of one context is filled while the rows of the
other are gathered.

The ASAP7 release kit withdrew the 256x128 single-port macro ``fakeram_256x128``, which was to hold
a whole buffer. Each buffer is now banked on two ``fakeram_256x64``, and no netlist or database of
the unit may hold an instance of the withdrawn shape.

Banking
-------

Each context has one buffer, and each buffer is two macros side by side. The low macro holds row
bits 0 to 63 and the high macro bits 64 to 127. Both take the same address, chip enable and write
enable, so a row is still written in one cycle and read in one cycle.

=======  =================================  ======  ===========================
context  instance                           bits    content
=======  =================================  ======  ===========================
0        ``u_dense.g_context[0].u_low``     63:0    elements 0 to 3 of each row
0        ``u_dense.g_context[0].u_high``    127:64  elements 4 to 7 of each row
1        ``u_dense.g_context[1].u_low``     63:0    elements 0 to 3 of each row
1        ``u_dense.g_context[1].u_high``    127:64  elements 4 to 7 of each row
=======  =================================  ======  ===========================

A buffer's address is the fill row while the buffer is written and the gather's row otherwise.
A buffer is not written and read in the same cycle, because the gather reads a context only while
its ``ctx_ready`` is high, and a context is filled again only after it has been released. A register
keeps the context of the last read and selects which buffer's output reaches the lane's output
register.

Latency
-------

The banking adds no register and no cycle. The address and enables reach both macros of a buffer
in the same cycle, and the two halves come out together. The edges below are those of the
latency table in the Owerri-SSU design plan (Latency), counted from the edge at which the fiber
port takes the row's first beat.

======================================  ===================  ======================
event                                   ``fakeram_256x128``  two ``fakeram_256x64``
======================================  ===================  ======================
match written into the match FIFO       edge 8               edge 8
dense read address taken by the macros  edge 9               edge 9
row in the lane's output register       edge 10              edge 10
the tensor engine takes the row         edge 12              edge 12
======================================  ===================  ======================

A row whose first match lies in its first compare therefore still reaches the tensor engine 12
cycles after its first beat, and a row whose first event lies in compare ``k`` after ``11 + k``
cycles, as the Owerri-SSU interface specification (Latency) states.

Area and power
--------------

==================================  ===================  ======================
figure                              ``fakeram_256x128``  two ``fakeram_256x64``
==================================  ===================  ======================
macros a buffer                     1                    2
dense macros a lane                 2                    4
macros in the unit, all shapes      16                   24
size of one macro (um)              16.72 x 84           16.72 x 42
macro area a buffer (um2)           1,404.5              1,404.5
macro power a buffer                no figure given      6 mW
==================================  ===================  ======================

The macro area is unchanged. For IR analysis the specification takes 3 mW for each
``fakeram_256x64`` and 4 mW for each ``fakeram7_64x256``, with every macro accessed in every
cycle, and it gives no figure for the withdrawn shape. The dense tile then draws 12 mW a lane,
the lane's macros 16 mW with the B store, and the unit's macros 76 mW with the top's four register
files at 3 mW each. These are assumed figures and not the result of a power analysis of the
macros, whose Liberty files are typical only.

IR drop
-------

Static IR drop is analysed by each level's sign-off on the macro power above and on the standard
cells at the activity of the testbench's workload run. In record r31 the lane draws 40.0 mW and
the whole unit 211.7 mW. These are estimates, because the macros have typical views only.

==========================  ===============  ===============  =========
level                       VDD              VSS              limit
==========================  ===============  ===============  =========
``ssu_lane``                0.330%           0.270%           0.6%
``ssu_top``                 1.006%           0.944%           1.4%
both levels, sum per rail   1.336%           1.214%           2%
==========================  ===============  ===============  =========

The dense tile sets the lane's worst points, at the clock buffers of the dense macros' own clock
chain (``clkbuf_sram_u_dense_g_context_0_u_low_5`` on VDD and ``..._u_high_5`` on VSS) along the
lane's north edge. The lane's M5 straps stand 2.7 um apart and the macros keep a halo of 0.15 um,
because with straps 5.4 um apart the lane's drop was 1.47% on VDD and 0.69% on VSS, with the VSS
peak at such a buffer halfway between two straps (record r11).

Placement in the lane
---------------------

The four macros stand in a row along the lane's north edge as two facing pairs, one pair a
buffer, with context 0 in the west. The kit's macros have all their signal pins on the west edge,
so the west macro of each pair is mirrored (MY), and the pins of both face a channel of 8.27 um
between them. The pins stand on M4 tracks, and a strip of 1.30 um along each pin edge is kept
for hold buffers. The B store stands on the west edge below the row. The floorplan stage places
them as follows, on a die of 85.644 x 162.270 um.

==================================  ======  ===========  ===================
instance                            shape   orientation  lower left (um)
==================================  ======  ===========  ===================
``u_dense.g_context[0].u_high``     256x64  MY           (1.080, 118.800)
``u_dense.g_context[0].u_low``      256x64  R0           (26.082, 118.800)
``u_dense.g_context[1].u_high``     256x64  MY           (42.822, 118.800)
``u_dense.g_context[1].u_low``      256x64  R0           (67.824, 118.800)
``u_bmem.u_ram``                    64x256  MY           (1.080, 62.640)
==================================  ======  ===========  ===================

The floorplan stage stops with an error unless the lane holds exactly four ``fakeram_256x64``
and one ``fakeram7_64x256``.

Verification
------------

The ``latency`` run of the testbench times every row sent into an idle unit against ``11 + k``
from the reference model, cycle for cycle, and each row of a train on one lane against the row
ahead (Owerri-SSU verification, Timing checks). Its figure is the largest over every idle row.
Every run also checks the content of each gathered row. The memory model returns each dense
element as a hash of its byte address, so a half row in the wrong macro or from the wrong buffer
fails the scoreboard.

In the top's sign-off of record r31 the ``latency`` run gave these results::

    latency: tile 0 row 1 on lane 1, 2 entries, first event in compare 1: 12 cycles, model 12
    latency: tile 0 row 4 on lane 0, 2 entries, first event in compare 2: 13 cycles, model 13
    FIGURE latency_first_compare_cycles 12
    FIGURE latency_cycles 29

==========================================  ===========================
``latency`` run                             result
==========================================  ===========================
idle rows timed against the model           71, all equal to the model
idle rows in their first compare            26, all 12 cycles
rows in trains timed against the row ahead  140, all as expected
largest latency over the idle rows          29 cycles
==========================================  ===========================

The rebanking keeps the latency of the 256x128 design, and the rows whose first match lies after
their first compare miss the specification's 12 cycles in both, by one cycle for each later
compare.

The withdrawn-macro check (``make check-256x128``) fails when a netlist, DEF, LEF or list of LEF
files names ``fakeram_256x128``, or when a database holds it as a master or an instance, and
``make check-256x128-bad`` shows it failing on a netlist that holds the macro. The top's whole
sign-off checks its own netlists too, and ``make signoff`` runs the script over the whole build
once every level is final. In record r31 it passed on the 33 netlists, DEFs and databases of both
levels, the final ones among them, and ``make view-summary`` found no ``fakeram_256x128`` in
either level's hand-off netlists, LEF or Liberty models.
