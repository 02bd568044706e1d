Top with its scan chains
========================

The top's scan stage (``flow/scripts/top_scan.tcl``) swaps every top flop, 11,074 of them, for the
kit's scan flop and stitches chains 16 to 18 through the core flops and chain 19 through the NoC
flops, by location from a rough placement, each chain out along the south half of a strip and back
along the north half so both ends lie near the west pins. Each synchronizer's first stage is
stitched right ahead of its second stage, so no chain ends on one. Chains 0 to 15 run through the
lanes and were already stitched there.

=======  ========  ======
chain    clock     flops
=======  ========  ======
16       clk       2,968
17       clk       2,962
18       clk       2,961
19       noc_clk   2,183
=======  ========  ======

=============================  ===========  ===========
figure                         r06          with scan
=============================  ===========  ===========
placed cells, top              30,406       30,234
cell area (um2)                5,414.7      6,177.5
utilization                    50.3%        51.0%
setup WNS, clk                 +6.2 ps      +2.3 ps
setup WNS, noc_clk             +168.1 ps    +152.7 ps
worst crossing (1 ns bound)    +813.1 ps    +749.1 ps
=============================  ===========  ===========

The worst ``clk`` path now ends at ``u_te_out.g_lane[3].transfer_q[161]`` and the worst ``noc_clk``
path at ``m_axi_rready``. ``make check-floorplan-top`` finds all 20 chains (chains 0 to 15 through
the lanes, 11,074 of 11,074 top scan flops on 16 to 19) and ``make check-scan-top`` shifts a pattern
through chains 16 to 19 of the placed netlist with no wrong bit. Its bad input (two scan inputs
swapped in chain 19) gives 516 wrong bits.

Weak points: the chain order comes from a placement that is not timing-driven, so single steps of
up to 264 um remain and will cost routing and hold buffers. Shift-mode timing and hold were not
run, and 2.3 ps of setup margin at placement will not survive the clock tree without work.
