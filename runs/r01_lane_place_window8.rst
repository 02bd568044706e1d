Lane at WINDOW 8, first placement
=================================

The first full-size lane went through ORFS synthesis and our own floorplan, pin, grid, scan and
placement stages at ``WINDOW`` 8 (commit cf44a18, with a scratch copy of the lane's functional SDC
that gave the scan ports delays). Placement ran ``repair_design`` only, without setup repair.

::

    34653  8680.27 cells                           (synthesis, 4,467 flops, 40 ICGx1)
    lane_place: die 85.644 x 200.610 um
    lane_place: 33712 placed cells (4716.0 um2), 2572 taps
    lane_place: setup WNS -50.0 ps, TNS -54.2 ps at the slow corner

The worst path ran from the B store's read data (``u_bmem.u_ram/rd_out``, 240 ps clock to
output) through about 15 gates back to the B store's address (``addr_in[0]``), where a weak
AOI221x1 drove the macro pin with a 188 ps slew. The next endpoint had +60 ps.

The lane was 50% over the plan's 23,000 cells, which made it 200 um tall instead of 165. This run
decided two things: the window size (record r02) and a lane change that takes the B-store address
off the store's own read data (record r04).

The placed database also showed that the committed SDC stopped the stage: ``set_false_path -from
[get_ports scan_in*]`` left the scan input of each chain's first flop unconstrained once the
chains were stitched, and ``check_setup`` failed. The scan ports are now timed in functional mode
(commit b6da1f6).

Not checked: hold, the fast corner, routing, IR drop (a rough pre-tree estimate gave 0.31% on one
grid build and 1.35% on another, against the lane's 0.6%, and the difference was not explained).
