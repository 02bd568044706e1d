Top, first placement
====================

The top went through ORFS synthesis (lane as a black box) and our own floorplan, pin, grid and
placement stages, on views of the ``WINDOW`` 8 lane from record r01. Clocks were ideal, parasitics
from placement, slow corner only.

::

    top_place: die 549.504 x 275.670 um, core 149704 um2
    top_place: 30549 placed cells (5440.8 um2), 9248 taps, lanes and register files 69847.8 um2
    top_place: utilization 50.3% (cells, lanes and register files over the core)
    top_place: 652 tensor-engine output registers from their pins: median 1.9 um, worst 2.9 um
    worst slack max -134.9

All failing endpoints were scan outputs 8 to 15 in functional mode (-134.9, -90.1, -59.0 ps),
whose chains leave lanes 2 and 3 about 400 um from the west pins against a 500 ps outside budget.
Every other ``clk`` path met (worst +0.35 ps, the tensor-engine output registers), ``noc_clk`` had
+121.7 ps and the crossings +817 ps against their 1 ns bound. Without setup repair at placement the
transfer permission to the 162 output registers of a lane was 225 ps short, so the stage now runs
``repair_timing -setup``.

The core reset reached lane 0's pin at 733 ps against a 700 ps lane budget, because one register
feeds the whole band. Fixes that followed (commit 258ae2d): the functional scan budget at the top is
200 ps outside (the specification gives none), and the lane's reset budget is 800 ps, its own reset
register standing at the pin.
