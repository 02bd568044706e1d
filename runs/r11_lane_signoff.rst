Lane to GDS and its first whole sign-off runs
=============================================

The lane went from placement to GDS three times this session, each time from a change that the
previous run's reports called for. Each sign-off run is ``signoff run signoff/ssu_lane.toml -j 8``
on the release kit, whole.

Clock tree and hold buffers
---------------------------

Record r08's tree needed 3,129 hold buffers and its router did not converge. Reading the hold
paths showed four causes, each fixed in ``lane_cts.tcl`` or the SDC:

* the SRAM clocks were tapped off high tree branches with 80 um of wire, which made about 500
  flops 40 to 100 ps late; each SRAM now has a buffer chain of its own from the port, ending
  40 ps ahead of the registers, so their 50 ps input hold needs no delay cells;
* the scan chains hopped between clock leaves 2,775 times; restitched leaf by leaf after the tree
  they hop 557 times;
* the hold margin of 20 ps put a buffer on almost every scan input, whose natural slack at the
  fast corner is 15 to 20 ps; it is 8 ps now;
* lane inputs had no hold from outside (``-min 0``); every input comes from a top register with at
  least 25 ps of clock to output, so the lane counts on 25 ps, and flat timing checks the top's
  side.

``scan_en`` was also one unbuffered net of 3,850 pins, because case analysis hides it from
``repair_design``; the placement stage now buffers it with the case analysis lifted.

First whole run (routed lane, 0 router markers)
-----------------------------------------------

::

    fail hold/shift/FF: -0.020843 ns (at least 0), scan_in[0] to u_gather.out_data[0]$_SDFF_PN0_/SI; 412 of 8232 endpoints miss
    fail drop/VDD: 1.4721 % (at most 0.6), 10.3 mV at place3780 (5.589, 109.89)
    fail drop/VSS: 0.685 % (at most 0.6), 4.79 mV at clkbuf_sram_u_dense_g_context_0_u_high_5 (18.468, 160.38)
    fail synth/test=workload: fails from seed3: BENCH FAIL the steady window has 516 beats and 2068 rows in 517 cycles

The shift-mode hold misses were input ports with ``-min 0`` in the shift SDC, now 25 ps as in
functional mode. The VDD hot spot was one rail just above the B store: the macro grid's 0.5 um
halo trimmed it, so it was fed through the cells' own rails from 35 um away. The halo is 0.15 um
now, below the 0.18 um from the macro's edge to the next row. The VSS spot was a clock buffer
halfway between M5 straps 5.4 um apart on 18 nm rails (about 46 ohm a micron); the straps stand
2.7 um apart now. The gate-level failure was the testbench's own random stream (record r12).

The first final stage also read the extracted parasitics into one corner only, which gave a mean
insertion of 228 ps against sign-off's 305 ps. Extraction is now written once and read back into
each corner, and the stages agree with sign-off.

Second whole run (output queues of 6 rows, new grid)
----------------------------------------------------

::

    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    fail slew/func/SS: 20 pins over; worst place4379/A 0.4397 ns (at most 0.32)
    SIGNOFF FAIL ssu_lane (not signed off): 26 passed; failed: electrical

The slew misses are long nets behind placement buffers, which ``repair_design`` saw only on
placement estimates. They stand in ``signoff/pending``. The hold and slew ECO stage
(``lane_eco.tcl``) found 5 slew and 1 hold violation on the routed lane and added 9 cells, but its
detailed route stopped with ``checkConnectivity break`` on eight nets near them, with the port nets
held and with every moved or resized cell's nets rewired. The final stage therefore reads the
routed database, and the ECO stays out of the chain until its route holds.

==========================  ============  ============  ============
figure                      r08           first run     second run
==========================  ============  ============  ============
cells as placed             24,009        22,276        22,127
hold buffers after tree     3,129         1,109         1,045
router markers              1,000 *       0             0
setup WNS (sign-off)        \-            -0.8 ps       +3.7 ps
hold WNS (sign-off)         \-            -20.8 ps      +4.3 ps
IR drop VDD / VSS           \-            1.47 / 0.69%  0.33 / 0.27%
slew misses                 \-            29            20
==========================  ============  ============  ============

\* stopped by hand. The power figure is 40.6 mW a lane at the workload, with the macros at the
specification's 3 and 4 mW each; it and the IR drop are estimates because the macros have
typical views only.
