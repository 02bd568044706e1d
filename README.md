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

The design is **not signed off**. RTL is frozen (commit 4440fcb, `doc/plan.rst`, RTL freeze).
`make signoff` ran from a clean checkout of commit 0da03a3 to `SIGNOFF OPEN` at both levels
(record r17): every failed item stands in `signoff/pending`, and the recorded figures held. Of
our own checks, flat timing failed as pending, and the top's scan shift on a race of the cell
models in simulation, which is fixed and passes on that run's netlist. The lane passes every
check but two slew pins (347.8 ps against 320 ps). The top routes with no router markers and
meets setup (+5.6 ps) and the IR drop (1.351% VDD, 1.161% VSS against 1.4%). It misses hold by 16.6 ps (slow) and 7.7 ps (fast), and has 37 slew pins, 12 clock pins over the
clock slew limit, port skew of 86.8 ps at the output registers and 56 via markers at its register
files' grid edge. The routed unit is in `runs/ssu_top_routed.png`.

## Targets and results

All figures come from the clean `make signoff` run of record r17, on commit 0da03a3. Bench
figures are the same at both levels.

| target | specification | measured | state |
|---|---|---|---|
| throughput, beats per 1000 cycles | at least 1000 | 1000 (bench, workload run; gate level too) | met |
| throughput, gathered rows per 1000 cycles | at least 4000 | 4000 (bench, workload run) | met |
| latency, port to port, idle unit | at most 12 cycles | 12 (bench, latency run) | met |
| setup and hold, both modes, SS and FF, lane | closed | setup +28.1 ps, hold +3.0 ps (sign-off, extracted) | met |
| setup and hold, top | closed | setup +5.6 ps (SS), hold -16.6 ps (SS), -9.9 ps (TT) and -7.7 ps (FF) (sign-off); flat timing across the levels: setup +5.6 ps, hold -25.7 ps (slow) and -7.7 ps (fast) | open (pending) |
| slew, capacitance, fanout | within Liberty and SDC | lane: 2 pins over 320 ps, worst 347.8 ps; top: 37 pins, worst 377.4 ps; top clock slew at TT: 12 pins over 60 ps, worst 100.4 ps; port skew 86.8 ps against 50 ps | open (pending) |
| SLVT share of cells | at most 32% | lane 14.9%, top 0%, unit 11.0% routed | met |
| starting utilization | 53% lane, 50% top | 53.0% lane, 50.0% top (floorplan) | met |
| plain channels between partitions | at most 12 um | 9.8 um | met |
| static IR drop per rail | 2% for both levels (0.6% lane, 1.4% top) | lane 0.330% VDD, 0.270% VSS; top 1.351% VDD, 1.161% VSS; sum 1.681% and 1.431% | met |
| cells as placed, whole unit | about 108,000 | 110,919 at placement, +2.7% (4 x 20,547 + 28,731, `make check-cells`); 4 x 22,154 + 31,547 routed | met at placement |
| no 256x128 macro | none in any netlist or database | none (`make check-256x128`) | met |
| coverage (sign-off bar) | 90% of lines and branches | lane 100% / 99.3%, top 99.8% / 99.3% | met, in CI |
| DRC, LVS, routing, antenna, grid | clean | lane: all pass; top: routing, LVS and grid pass, DRC has 56 V7.AUX.1 markers at the register files' grid edge; ASAP7 has no antenna rules | open (pending) |

## What is closed and what is open

Closed: the interface specification, the plan with floorplan, clocking, bump pattern and RTL
freeze (`doc/plan.rst`), the review table, integration and verification notes, the RTL of both
levels, the reference model and the twelve-run testbench (passing from random starts and at gate
level), the release kit, constraints for both modes, both levels from synthesis to a routed GDS, the lane with its
views for the top (LEF, Liberty per corner written one corner a session, netlist, GDS), our own
checks (four-state reset, scan shift, SLVT share, cells, floorplan and frozen outline, withdrawn
macro, and the scripts for flat timing across the levels and the IR drop sum per rail, each seen to
fail on a bad input), `make signoff`, and coverage in CI.

Closed as well: the top's IR drop (record r15), and `make signoff` from a clean checkout to
`SIGNOFF OPEN` at both levels with every sign-off miss pending and the recorded figures held
(record r17, commit 0da03a3, 253 minutes on 6 OpenROAD threads). The clean build differs from the working
build of records r14 and r15 (its lane has 14 fewer cells), and it is the reference from now on.

Open: the top's hold misses from the lanes' outputs into the output queues and on scan steps
inside them; 37 slew pins on long nets around the output queues; 12 clock pins over the clock
slew limit and the port skew at the output registers; the 56 V7 via markers at the register
files' grid edge; the lane's two slew pins; flat timing, which follows from the top's hold misses.
The top's clock balance ECO (threshold-voltage swaps) costs hold and gains no setup (records r15
and r17). A slew, setup and hold ECO on the extracted routed wires is to replace it in the next
rebuild of the top, with a loop that removes the 56 sliver vias (record r18). Its trial on a copy
of the top of record r15 repaired slew and hold, but its detailed route stopped twice on a pin
without an access point (DRT-1231), so it is not in the flow yet. The lane's ECO now extracts in a session of its own
and then routed clean (record r18); it is not yet in the lane's chain to GDS, because a new lane
means a new top. The top's scan shift check of record r17 failed on a race of the zero-delay
cell models, and passes on the same netlist since the models' flop outputs have a delay (record
r17). No project SDC limits clock-path slew, so no clock-slew script exists.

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
| `make eco-lane` | the hold and slew ECO on the routed lane, extraction and repair in two sessions (routes clean, not yet in the lane's chain to GDS) |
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
