# Owerri-SSU

The sparse-dense stream unit takes compressed A-row fibers and B fibers on a 256-bit fiber port,
intersects each A row with the B fiber of its tile, and sends one gathered dense row per match to
the tensor engine on four lanes, reading the dense tiles over an AXI4 read manager. It is a
hierarchical block on ASAP7 at 1.0 GHz: the partition `ssu_lane`, placed four times, under
`ssu_top`, which holds the shared logic and its four staging register files. Each lane holds five
SRAMs, so the unit has 24.

![ssu_lane after routing](runs/ssu_lane_routed.png)

The lane partition after routing (85.6 x 162.3 um): the four dense-tile macros in facing pairs
along the north edge, the B store on the west edge, the logic below and all signal pins on the
south edge.

The design is **not signed off**. RTL is frozen (commit 4440fcb, `doc/plan.rst`, RTL freeze). Both
levels are routed to GDS. The lane's whole sign-off run passes every check but one slew pin
(335.8 ps against 320 ps). The top routes with no router markers. Its whole sign-off run (record
r15) passes the IR drop (1.36% VDD, 1.17% VSS against 1.4%), misses setup by 4.5 ps and hold by
29.3 ps (slow) and 21.0 ps (fast), and has 43 slew pins, 5 clock pins over the clock slew limit,
port skew of 100.5 ps at the output registers and 56 via markers of its new register file grid.
`make signoff` ran from a clean checkout of commit fb404f2, before these top changes, to a verdict
at both levels (record r16). Every miss
stands in `signoff/pending`. The routed unit is in `runs/ssu_top_routed.png`.

## Targets and results

Lane figures come from the whole sign-off run of record r14 (lane built at commit 06175ee, whose
stages are unchanged since) and top figures from that of record r15, on the top built by the flow
scripts of commit 069f200. Bench figures are the same at both levels.

| target | specification | measured | state |
|---|---|---|---|
| throughput, beats per 1000 cycles | at least 1000 | 1000 (bench, workload run; gate level too) | met |
| throughput, gathered rows per 1000 cycles | at least 4000 | 4000 (bench, workload run) | met |
| latency, port to port, idle unit | at most 12 cycles | 12 (bench, latency run) | met |
| setup and hold, both modes, SS and FF, lane | closed | setup +20.1 ps, hold +5.0 ps (sign-off, extracted, r14) | met |
| setup and hold, top | closed | setup -4.5 ps (SS), hold -29.3 ps (SS), -20.2 ps (TT) and -21.0 ps (FF) (sign-off, r15); flat timing across the levels: setup -4.5 ps, hold -37.6 ps (slow) and -15.4 ps (fast) | open (pending) |
| slew, capacitance, fanout | within Liberty and SDC | lane: 1 pin over 320 ps, 335.8 ps; top: 43 pins, worst 510 ps; top clock slew at TT: 5 pins over 60 ps, worst 107.5 ps; port skew 100.5 ps against 50 ps (r15) | open (pending) |
| SLVT share of cells | at most 32% | lane 14.9%, top 0%, unit 11.0% routed (r15) | met |
| starting utilization | 53% lane, 50% top | 53.0% lane, 50.0% top (floorplan) | met |
| plain channels between partitions | at most 12 um | 9.8 um | met |
| static IR drop per rail | 2% for both levels (0.6% lane, 1.4% top) | lane 0.33% VDD, 0.27% VSS (r14); top 1.36% VDD, 1.17% VSS; sum 1.69% and 1.44% (r15) | met |
| cells as placed, whole unit | about 108,000 | 110,926 at placement, +2.7% (4 x 20,547 + 28,738, `make check-cells`); 4 x 22,168 + 31,642 routed | met at placement |
| no 256x128 macro | none in any netlist or database | none (`make check-256x128`) | met |
| coverage (sign-off bar) | 90% of lines and branches | lane 100% / 99.3%, top 99.8% / 99.3% | met, in CI |
| DRC, LVS, routing, antenna, grid | clean | lane: all pass; top: routing, LVS and grid pass, DRC has 56 V7.AUX.1 markers where the register files' M7 straps end (r15); ASAP7 has no antenna rules | open (pending) |

## What is closed and what is open

Closed: the interface specification, the plan with floorplan, clocking, bump pattern and RTL
freeze (`doc/plan.rst`), the review table, integration and verification notes, the RTL of both
levels, the reference model and the twelve-run testbench (passing from random starts and at gate
level), the release kit, constraints for both modes, both levels from synthesis to a routed GDS, the lane with its
views for the top (LEF, Liberty per corner written one corner a session, netlist, GDS), our own
checks (four-state reset, scan shift, SLVT share, cells, floorplan and frozen outline, withdrawn
macro, and the scripts for flat timing across the levels and the IR drop sum per rail, each seen to
fail on a bad input), `make signoff`, and coverage in CI.

Closed as well: the top's IR drop (record r15), and `make signoff` from a clean checkout to a verdict
at both levels (record r16, on commit fb404f2 with 8 threads; its top differed from the working
build's, which is why every OpenROAD stage now runs on 6 threads).

Open: the top's hold misses at the lane edge and in the output queues (the clock balance ECO's
swaps made the slow corner's worse) and its 4.5 ps of setup; 43 slew pins on the output queues'
head multiplexers; 5 clock pins over the clock slew limit and the port skew at the output
registers; the 56 V7 via markers at the register files' grid edge; the lane's last slew pin; flat
timing, which follows from the top's misses. A routed ECO whose detailed route holds exists at
neither level: the top's clock balance ECO swaps threshold voltages only. The top of record r15 was
built by running the flow's commands on a copy of the working build from the floorplan on (the
lane and synthesis unchanged), not by `make signoff` from a clean checkout. No project SDC limits
clock-path slew, so no clock-slew script exists.

## Building and testing

The project needs the installed `signoff` command (the sign-off), OpenROAD, ORFS in `$FLOW_HOME`,
Yosys with `read_slang`, Verilator, KLayout and the ASAP7 kit of ORFS. `build/` holds every result.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off of lock, design, bench, mutants and coverage at both levels, the lane through placement, early sign-off of both levels, the floorplan, withdrawn-macro and other own checks with their bad inputs |
| `make bench` | lock, design and the twelve bench runs of the top |
| `make kit` | the release kit under `build/kit/asap7`, without `fakeram_256x128` |
| `make place-lane`, `make place-top` | synthesis and our own stages through placement, one database a stage |
| `make cts-lane`, `make route-lane`, `make final-lane` | the lane's clock tree, routing and GDS stages |
| `make eco-lane` | the hold and slew ECO on the routed lane (its route does not hold yet) |
| `make eco-top` | the top's clock balance ECO on the routed database (threshold-voltage swaps) |
| `make lane-views` | the lane's LEF and a Liberty view per corner for the top |
| `make cts-top`, `make route-top`, `make final-top` | the top's clock trees, routing and GDS |
| `make signoff` | every level to GDS, both whole sign-off runs and our own checks (hours, outside CI) |
| `make check-floorplan-lane`, `make check-floorplan-top` | the placed database against the floorplan and scan targets |
| `make pictures`, `make pictures-routed` | the layout pictures in `runs/` |
| `make checks` | our own checks: four-state reset simulation, lane scan shift, SLVT share, cells as placed (each has a `-bad` target that shows it failing on a wrong input) |

A stage is rebuilt when the content of its inputs changes. Every OpenROAD stage runs on 6 threads,
because repair and the detailed router give other results at another count (record r16), and
`NUM_CORES` (4 unless given) sets synthesis alone. `make signoff` takes about 4 hours on this
machine.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | `top/`, `lane/`, `common/` (clock gate and synchronizer wrappers) |
| `model/` | the reference model and the behavioural models of the three SRAM shapes |
| `tb/` | the top-level testbench |
| `designs/`, `signoff/` | the design descriptions and sign-off configurations of both levels |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS configurations and our own OpenROAD stages |
| `scripts/` | release kit, pin order, floorplan check, withdrawn-macro check, CI |
| `doc/` | specification, plan, review, integration notes |
| `runs/` | the table of runs, a record of each run that decided something, pictures |
| `tests/cases/` | inputs for our own checks |
