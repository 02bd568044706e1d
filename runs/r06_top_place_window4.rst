Top on the WINDOW 4 lane
========================

The top was synthesized again and placed on views of the ``WINDOW`` 4 lane (record r04), with the
scan and reset budgets of record r03 (commit 4ed285e). Clocks were ideal, parasitics from
placement, slow corner only.

::

    top_place: die 498.960 x 250.560 um, core 123405 um2
    top_place: 30406 placed cells (5414.7 um2), 7945 taps, lanes and register files 56713.4 um2
    top_place: utilization 50.3% (cells, lanes and register files over the core)
    top_place: 652 tensor-engine output registers from their pins: median 2.1 um, worst 3.5 um
    worst slack max 6.2

=====================  ===============  ===============
figure                 r03 (WINDOW 8)   WINDOW 4
=====================  ===============  ===============
die (um)               549.5 x 275.7    499.0 x 250.6
placed cells, top      30,549           30,406
setup WNS, clk         -134.9 ps        +6.2 ps
setup WNS, noc_clk     +121.7 ps        +168.1 ps
=====================  ===============  ===============

The die is close to the plan's 490 x 245 um. The worst ``clk`` paths run from the core reset
register to the tensor-engine output registers of lane 2 (+6.2 ps), and the crossings keep about
813 ps of their 1 ns bound. The unit as placed has 4 x 20,359 + 30,406 = 111,842 cells, before the
clock trees and hold buffers, against the specification's 108,000.

Not checked: hold, the fast corner, shift mode, routing and congestion. The lane's timing model is
written from a lane without a clock tree, so the clock arrival at the lane's registers is an
estimate.
