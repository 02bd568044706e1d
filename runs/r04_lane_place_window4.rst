Lane at WINDOW 4
================

The lane at ``WINDOW`` 4 (commit 5747df2) reads the next row's start word ahead into a register of
its own and keeps the B word behind the held one in a second register, so the B-store address no
longer depends on the store's read data. The same stages as in record r01 ran, now with the
committed constraints (scan ports timed in functional mode).

::

    20190 cells                                   (synthesis)
    lane_place: die 85.644 x 162.270 um
    lane_place: 20359 placed cells (3006.8 um2), 2072 taps
    lane_place: setup WNS 60.3 ps, TNS 0.0 ps at the slow corner

=====================  ==============  ==============
figure                 WINDOW 8 (r01)  WINDOW 4
=====================  ==============  ==============
synthesized cells      34,653          20,190
placed cells           33,712          20,359
die (um)               85.6 x 200.6    85.6 x 162.3
setup WNS at SS        -50.0 ps        +60.3 ps
setup TNS at SS        -54.2 ps        0
=====================  ==============  ==============

The path into the B store's address now has +195 ps and the paths from its read data +181 ps. The
worst path is the window drop count into the B window shift. Placement adds no hold buffers yet,
so the placed count will grow at the clock-tree and hold stages.
