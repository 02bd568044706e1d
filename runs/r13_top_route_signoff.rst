Top on the routed lane's views, and its first whole sign-off run
================================================================

The top was rebuilt from synthesis on the frozen RTL (output queues of 6 rows) and on views written
from the routed lane (``make final-top``, 8 threads). Against record r10 the placement stage now
buffers ``scan_en`` with its case analysis lifted and repairs setup without cloning clock gates, the
register files' clock buffers stand 3 um outside their pin edge, and the lane's views carry its
built tree, so the lane pin's load is a buffer input instead of the bare 492 fF clock net.

::

    top_place: 28721 placed cells (5730.6 um2), 7899 taps, lanes and register files 56713.4 um2
    top_cts: 28721 cells placed, ... 31220 after hold repair, 31252 after the last electrical repair (limit 32000)
    top_cts: final, setup WNS -108.7 ps, TNS -277.7 ps, hold WNS 10.2 ps at the slow corner
    top_route: global route overflow 0, 166 s
    top_route: at global route, setup WNS -170.2 ps, TNS -3039.6 ps, hold WNS 2.2 ps at the slow corner
    top_route: at global route, setup WNS 179.5 ps, hold WNS -21.6 ps, TNS -132.2 ps at the fast corner
    top_route: detailed route FAILED: DRT-0255

Setup. The worst paths end on the output queues' clock-gate enables::

    927.3  clock network delay (propagated)  u_te_out.g_lane[0].valid_q/CLK
    503.9  clock network delay (propagated)  clone_1_u_te_out.g_lane[0].u_output_gate.u_icg/CLK
   -170.2  slack (VIOLATED)

The gates hang near the root of the tree, 420 ps ahead of the registers that drive their enables,
because the register trees wait behind a delay chain at the port that lines the top's registers up
with the lanes'. The gate's enable check loses the whole difference. The next tree must put that
chain ahead of the clock gates, or place the gates at the leaf level of the trees they feed. The
clones come from the tree stage's own setup repair, which still clones gates.

Detailed routing. The router stopped after 647 s with DRT-0255 on every pin of the west edge of
``u_stage.u_ram.g_bank[3].u_ram`` (x = 211.47 um), signal and clock pins alike, and wrote no wires
at all. The register file's own clock buffer, moved off the pins, was not the cause. The pin column
against the macro's edge, its straps and the M3 track grid at that x are the next things to read.

Whole sign-off run. ``signoff run signoff/ssu_top.toml -j 12`` ran on this unrouted final
database, so every check that needs extracted wires stopped at::

    error run: extraction found no routed net
    fail opens: 32734 of 32734 signal nets open

The checks that pass without layout passed (lock, size, design, equivalence, bench, coverage,
gate-level simulation, mutants, RTL, placement). Two configuration faults showed as well and were
fixed in ``signoff/ssu_top.toml`` after the run: the clk and noc_clk crossings had no
``[[crossing]]`` entries (2,120 crossings), and the outputs that the specification fixes (the low
AXI4 address bits of 32-byte bursts) were not listed as constant outputs. With both entries added,
``signoff run signoff/ssu_top.toml --only lock,structure,crossings`` passes (structure 7 of 7,
crossings 5 of 5). Every check that stopped for want of wires stands in ``signoff/pending``, as do
flat timing and the IR sum, which need the top's extracted run.

=========================  =============  =============
figure                     record r10     this run
=========================  =============  =============
cells as placed (top)      31,350         31,252
setup WNS, slow, GRT       -189.2 ps      -170.2 ps
hold WNS, fast, GRT        -22.1 ps       -21.6 ps
overflow                   0              0
detailed route             DRT-0255       DRT-0255
=========================  =============  =============

The final stage's own extracted figures in ``8_final.log`` came from one corner's parasitics only
(the same fault as the lane's first final stage) and are not quoted; the stage now reads the
extraction back into each corner. ``runs/ssu_top_final_unrouted.png`` shows this final database,
placed and filled, without signal wires.
