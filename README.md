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
south edge. The unit after placement is in `runs/ssu_top_place.png`.

The design is **not signed off**. RTL is frozen (commit 4440fcb, `doc/plan.rst`, RTL freeze). The
lane is routed to GDS and its whole sign-off run passes every check but one, electrical, where
20 pins miss the slew limit; that row stands in `signoff/pending`. The top has its clock trees,
hold closed and 31,252 cells under its 32,000 ceiling, but its detailed route stops with DRT-0255
at one staging register file and writes no wires, so its whole sign-off run judges an unrouted
database (record r13), and its setup misses by 170 ps on the output queues' clock-gate enables.

## Targets and results

Lane figures come from the whole sign-off run of record r11 on the lane built at commit fc210e5;
top figures come from record r13, on the same commit. Bench figures are the same at both levels.

| target | specification | measured | state |
|---|---|---|---|
| throughput, beats per 1000 cycles | at least 1000 | 1000 (bench, workload run; gate level too) | met |
| throughput, gathered rows per 1000 cycles | at least 4000 | 4000 (bench, workload run) | met |
| latency, port to port, idle unit | at most 12 cycles | 12 (bench, latency run) | met |
| setup and hold, both modes, SS and FF, lane | closed | setup +3.7 ps, hold +4.3 ps (sign-off, extracted, r11) | met |
| setup and hold, top | closed | setup -170.2 ps (slow), hold -21.6 ps (fast) at global route; not extracted, because the route failed (r13) | open |
| slew, capacitance, fanout, lane | within Liberty and SDC | 20 pins over 320 ps, worst 440 ps | open (pending) |
| SLVT share of cells | at most 32% | lane 14.9% routed; top 0%; unit 11.9% at placement (`make check-slvt`) | met |
| starting utilization | 53% lane, 50% top | 53.0% lane, 50.0% top (floorplan) | met |
| plain channels between partitions | at most 12 um | 9.8 um | met |
| static IR drop per rail | 2% for both levels (0.6% lane, 1.4% top) | lane 0.33% VDD, 0.27% VSS (r11); top not measured, no routed top (r13) | lane met |
| cells as placed, whole unit | about 108,000 | 110,909 at placement, +2.7% (4 x 20,547 + 28,721, `make check-cells`); 119,760 after trees and hold repair (4 x 22,127 + 31,252), +10.9% | met at placement |
| no 256x128 macro | none in any netlist or database | none (`make check-256x128`) | met |
| coverage (sign-off bar) | 90% of lines and branches | lane 100% / 99.3%, top 99.8% / 99.3% | met, in CI |
| DRC, LVS, routing, antenna, grid | clean | lane: 0 router markers, DRC and LVS pass; top: no wires (r13) | lane met |

## What is closed and what is open

Closed: the interface specification, the plan with floorplan, clocking, bump pattern and RTL
freeze (`doc/plan.rst`), the review table, integration and verification notes, the RTL of both
levels, the reference model and the twelve-run testbench (passing from random starts and at gate
level), the release kit, constraints for both modes, the lane from synthesis to GDS with its
views for the top (LEF, Liberty per corner written one corner a session, netlist, GDS), our own
checks (four-state reset, scan shift, SLVT share, cells, floorplan and frozen outline, withdrawn
macro, and the scripts for flat timing across the levels and the IR drop sum per rail, each seen to
fail on a bad input), `make signoff`, and coverage in CI.

Open: the top's detailed route (DRT-0255 at `u_stage.u_ram.g_bank[3].u_ram`), its setup on the
clock-gate enables (the gates sit 420 ps ahead of their registers in the tree), and everything of
its sign-off that needs wires; flat timing and the IR sum, which need the top's extracted run; the
lane's 20 slew pins, whose ECO stage (`make eco-lane`) finds and buffers them but whose
detailed route stops with `checkConnectivity`. The unit grows 8% from placement to the routed trees and hold buffers. `make signoff` has not yet been run from a clean checkout;
its stages were run one by one this session. No project SDC limits clock-path slew, so
no clock-slew script exists.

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
| `make lane-views` | the lane's LEF and a Liberty view per corner for the top |
| `make cts-top`, `make route-top`, `make final-top` | the top's clock trees, routing and GDS |
| `make signoff` | every level to GDS, both whole sign-off runs and our own checks (hours, outside CI) |
| `make check-floorplan-lane`, `make check-floorplan-top` | the placed database against the floorplan and scan targets |
| `make pictures`, `make pictures-routed` | the layout pictures in `runs/` |
| `make checks` | our own checks: four-state reset simulation, lane scan shift, SLVT share, cells as placed (each has a `-bad` target that shows it failing on a wrong input) |

A stage is rebuilt when the content of its inputs changes. Runs of the flow use 4 threads
(`NUM_CORES`).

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
