Routed ECOs in two sessions, and a lost top rebuild
===================================================

Why the ECO routes did not hold
-------------------------------

Both levels had an ECO stage whose detailed route never converged: the lane's stopped with
``checkConnectivity`` (record r11), and the top's first ECO reached 865,639 markers at 40% of the
first pass (record r14). Both ran ``extract_parasitics`` in the session that then repaired and
routed. We ran the lane's ECO (``make eco-lane`` as committed) on a copy of the routed lane of
record r14, at 3 threads, and stopped it in its first pass::

    lane_eco: 1 cells added, 0 resized or moved, 1 nets rewired
        Completing 40% with 365108 violations.

The same script on the same database, with the extraction taken out and the parasitics read from
the file that the first run had written, routed clean::

        Completing 100% with 204 violations.     (first pass, 12.7 min)
        Completing 100% with 185 violations.
        Completing 100% with 184 violations.
        Completing 100% with 0 violations.
    lane_eco: detailed route, 0 DRC markers
    lane_eco: after the ECO, setup WNS 10.7 ps, TNS 0.0 ps, hold WNS 13.1 ps, TNS 0.0 ps at the slow corner
    lane_eco: after the ECO, setup WNS 92.8 ps, TNS 0.0 ps, hold WNS 4.7 ps, TNS 0.0 ps at the fast corner

The extraction leaves the wires in memory in a state that the detailed router reads as
violations all over the die, as a database written after extraction lost the router's patches
(record r14). The lane's ECO stage now extracts in a session of its own and writes the
parasitics to a file, which the repair session reads with ``read_spef``. The top's new ECO below
does the same. The lane's ECO found the one slew
violation that sign-off also reports (``RSZ-0034 Found 1 slew violations``) and buffered it. It
stays out of the lane's chain to GDS in this commit, because the lane's views feed the top and a
new lane means a new top; it joins with the next rebuild of both levels. Nothing of this lane
ECO run was signed off.

The top's ECO
-------------

The clock balance ECO (threshold-voltage swaps in the register delay chain) cost hold and gained
no setup on both tops it ran on (records r15 and r17). Its replacement, tried on the routed top of
record r15 and not in this commit, is a slew, setup and hold repair on the extracted routed
wires: ``repair_design`` with 5% margins, ``repair_timing -setup`` with 2 ps and
``repair_timing -hold`` with 12 ps, the extra 8 ps because flat timing read that much less hold
across the lane edge than the top did with the lane's views (record r15). Every existing cell is
locked through legalization, the nets of new and resized cells are routed again, and the ports'
nets are left as routed. On the extracted wires of record r15, before routing the new cells::

    top_eco: routed, setup WNS -4.5 ps, TNS -6.5 ps, hold WNS -13.8 ps, TNS -13.8 ps at the slow corner
    top_eco: routed, setup WNS 265.3 ps, TNS 0.0 ps, hold WNS -23.2 ps, TNS -566.4 ps at the fast corner
    top_eco: after repair, new nets estimated, setup WNS 10.2 ps, TNS 0.0 ps, hold WNS 19.8 ps, TNS 0.0 ps at the slow corner
    top_eco: after repair, new nets estimated, setup WNS 290.6 ps, TNS 0.0 ps, hold WNS -7.9 ps, TNS -23.6 ps at the fast corner
    top_eco: 692 cells added, 10 resized or moved, 685 nets rewired

The fast corner keeps a few misses that run from ports, whose nets stay as routed. The first
attempt's detailed route stopped in its third pass with ``DRT-1231`` (a scan-enable pin without an
access point), and the final stage then found a resized inverter on top of its neighbour
(``DPL-0033``): repair had resized locked cells, which legalization then could not move. In the
second attempt resized cells were set free for legalization, and the final stage's placement
check passed, but the detailed route stopped again after 59 minutes, in the same pass and on the
same pin, with 939 markers left::

    [ERROR DRT-1231] Pin u_fiber_in.next_rows\[0\]$_DFF_P_/SE does not have access point
    top_eco: detailed route FAILED: DRT-1231

That flop's scan-enable net was not touched by the ECO. The next step is to route such a net
again from its guides and restart the router, as far as the router names pins. This ECO is not
in the chain, and the top's final stage still reads the clock balance ECO's database.

A lost rebuild
--------------

We also rebuilt the top from its power grid with two more changes. pdngen had dropped a one-row
V7 array where a band M7 strap starts at a register file's halo and overlaps an M8 strap of its
net by only 30 nm, so the cuts stood 1 to 2 nm outside both straps (the 56 V7.AUX.1 markers of
record r15). A loop after pdngen removed every M7 to M8 array outside its straps, and it found
exactly the 16 arrays (two per marker group) at the eight marker positions::

    top_pdn: 16 M7 to M8 via arrays outside their straps removed

Hold repair at global route took a 20 ps margin in place of 5 ps and a cap of 3% in place of 1%.
It found 10,768 endpoints under the margin, stopped at its cap with 1,176 buffers and left the
slow corner's setup at -48.4 ps with a TNS of -1,496 ps, against -53.6 and -53.6 ps with the old
margin (record r15)::

    top_route: after repair, setup WNS -48.4 ps, TNS -1496.2 ps, hold WNS 13.9 ps, TNS 0.0 ps at the slow corner
    top_route: after repair, setup WNS 236.6 ps, TNS 0.0 ps, hold WNS 1.9 ps, TNS 0.0 ps at the fast corner

Its detailed router was killed by the kernel for lack of memory in its second pass, while the
clean ``make signoff`` run (record r17) and the lane ECO test above were routing beside it
(about 50 GB together on a 47 GB machine). Run on the routed database of record r15, the same
loop found the same 16 arrays. It is not in this commit, because every stage after it would
change with it; it goes into the next rebuild of the top, with the new ECO. The larger hold margin
at global route is dropped, since it cost setup on many paths for hold that the ECO repairs on the
extracted wires.
