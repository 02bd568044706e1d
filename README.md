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
The lane is signed off: `signoff run signoff/ssu_lane.toml` gave `SIGNOFF PASS` on the lane
rebuilt with its routed ECO in the chain (record r19, build of commit c5aaff9, lane stages
unchanged since fb2d316). The top was rebuilt in the same working build with a new clock tree
stage, its grid without the sliver vias and a slew, setup and hold ECO on the extracted wires
(record r19, commit 3328c4f). {{TOP_STATUS}} The last `make signoff` from a clean checkout is
still that of record r17 (commit 0da03a3, `SIGNOFF OPEN` at both levels), and none has been run
on the current commit.

## Targets and results

Lane figures come from the sign-off run of record r19. Top figures come from the top of record r19
(commit 3328c4f) {{TOP_SOURCE}}. Bench figures are the same at both levels.

| target | specification | measured | state |
|---|---|---|---|
| throughput, beats per 1000 cycles | at least 1000 | 1000 (bench, workload run; gate level too) | met |
| throughput, gathered rows per 1000 cycles | at least 4000 | 4000 (bench, workload run) | met |
| latency, port to port, idle unit | at most 12 cycles | 12 (bench, latency run) | met |
| setup and hold, both modes, SS and FF, lane | closed | setup +19.5 ps, hold +4.7 ps (sign-off, extracted) | met, signed off |
| setup and hold, top | closed | {{TOP_TIMING}} | open (pending) |
| slew, capacitance, fanout | within Liberty and SDC | lane: none over; {{TOP_ELECTRICAL}} | lane met; top open (pending) |
| SLVT share of cells | at most 32% | {{SLVT}} | {{SLVT_STATE}} |
| starting utilization | 53% lane, 50% top | 53.0% lane, 50.0% top (floorplan) | met |
| plain channels between partitions | at most 12 um | 9.8 um | met |
| static IR drop per rail | 2% for both levels (0.6% lane, 1.4% top) | lane 0.330% VDD; {{TOP_IR}} | {{IR_STATE}} |
| cells as placed, whole unit | about 108,000 | {{CELLS}} | {{CELLS_STATE}} |
| no 256x128 macro | none in any netlist or database | none (`make check-256x128`) | met |
| coverage (sign-off bar) | 90% of lines and branches | lane 100% / 99.3%, top 99.8% / 99.3% | met, in CI |
| DRC, LVS, routing, antenna, grid | clean | lane: all pass; top: {{TOP_LAYOUT}}; ASAP7 has no antenna rules | {{LAYOUT_STATE}} |

## What is closed and what is open

Closed: the interface specification, the plan with floorplan, clocking, bump pattern and RTL
freeze (`doc/plan.rst`), the review table, integration and verification notes, the RTL of both
levels, the reference model and the twelve-run testbench (passing from random starts and at gate
level), the release kit, constraints for both modes, both levels from synthesis to a routed GDS,
the lane with its views for the top (LEF, Liberty per corner written one corner a session,
netlist, GDS), our own checks (four-state reset, scan shift, SLVT share, cells, floorplan and
frozen outline, withdrawn macro, and the scripts for flat timing across the levels and the IR drop
sum per rail, each seen to fail on a bad input), `make signoff`, and coverage in CI.

Closed in record r19: the lane's sign-off (its slew pins, by the routed ECO now in its chain),
the cap on the top's hold repair at the tree (the locked `cells` figure is the planned
synthesized count, not a bound on added cells), the top's tree stage split by step, and
{{CLOSED_TOP}}

Open: {{OPEN_TOP}}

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
| `make eco-lane` | the hold and slew ECO on the routed lane, extraction and repair in two sessions, in the lane's chain to GDS |
| `make eco-top` | the top's slew, setup and hold ECO on the extracted routed wires: extraction, repair and incremental route in sessions of their own, and a route of every signal net from the guides where the router stops on a pin without an access point |
| `make lane-views` | the lane's LEF and a Liberty view per corner for the top |
| `make views`, `make views-lane`, `make views-top` | the hand-off views of each level under `build/views/`: GDS, abstract LEF, Liberty per corner, netlists with and without physical cells, SPEF and the SDC of each mode |
| `make cts-top`, `make route-top`, `make final-top` | the top's clock trees, routing and GDS |
| `make signoff` | every level to GDS, both whole sign-off runs and our own checks (hours, outside CI) |
| `make check-floorplan-lane`, `make check-floorplan-top` | the placed database against the floorplan and scan targets |
| `make pictures`, `make pictures-routed` | the layout pictures in `runs/` |
| `make checks` | our own checks: four-state reset simulation, lane scan shift, SLVT share, cells as placed (each has a `-bad` target that shows it failing on a wrong input) |

A stage is rebuilt when the content of its inputs changes. Every OpenROAD stage runs on a fixed
thread count, because repair and the detailed router give other results at another count (record
r16): 6 threads, and 12 for the top's routing sessions. `NUM_CORES` (4 unless given) sets
synthesis alone. `make signoff` takes about 4 hours on this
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
