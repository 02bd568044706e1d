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

The design is **not signed off**. The lane is: `signoff run signoff/ssu_lane.toml` gave
`SIGNOFF PASS` on the lane of record r20 (commit 861e75c), on a lane built from a clean clone
through the lane's new ECO (record r23), and in the clean `make signoff` of commit 42ba33a
(record r24). The top is not: its last whole sign-off run that passed (record r23) read lane
models without an input slew limit. The top rebuilt on models with the limit has no pin over a
slew limit, and its flow now reads the ports as sign-off does (commit 38999bf, record r24), but
each ECO tried on it since has left one timing miss: hold -6.5 ps at FF on the scan input
`scan_in[16]` after the ECO's route from the guides made that net 11.5 ps faster (sign-off's
timing checks), or, with an 8 ps hold allowance on every port, setup -21.8 ps at SS from the reset
register into a clock gate (final stage). The flow now carries that allowance on the scan ports
alone; its routed ECO held hold (+3.8 ps at FF) with setup at -14.5 ps before the threshold swaps,
whose session then stopped in OpenSTA and has since been fixed (record r24). No `make signoff`
from a clean checkout has passed: the one on commit 42ba33a passed the lane and was stopped in the
top's detailed route (record r24). RTL is frozen (commit 4440fcb, `doc/plan.rst`, RTL freeze).
Release 1.0 waits for a clean `make signoff` that passes at both levels.

## Targets and results

Lane figures come from the lane's sign-off run of record r20 (commit 861e75c), whose setup and
hold the clean runs of records r23 and r24 bettered (+31.0 ps and +4.5 ps). Top timing and slew
come from sign-off's timing and electrical checks on the top of record r24 (commit 38999bf on the
clean clone's routed top of record r23), flat timing from that run and the lane's of record r23,
and the other top figures and the IR sum from the top's whole sign-off run of record r23 on the
checkout of commit f766bc1, whose lane models had no input slew limit. Bench figures are the same
at both levels. No figure below comes from a clean `make signoff`.

| target | specification | measured | state |
|---|---|---|---|
| throughput, beats per 1000 cycles | at least 1000 | 1000 (bench, workload run; gate level too) | met |
| throughput, gathered rows per 1000 cycles | at least 4000 | 4000 (bench, workload run) | met |
| latency, port to port, idle unit | at most 12 cycles | 12 (bench, latency run) | met |
| setup and hold, both modes, SS and FF, lane | closed | setup +19.5 ps, hold +4.7 ps (sign-off, extracted) | met, signed off |
| setup and hold, top | closed | setup +11.1 ps SS; hold -6.5 ps FF at `scan_in[16]`, both modes (sign-off's timing checks, record r24) | **open** |
| flat timing across the levels | closed | slow corner passes in both modes (func setup +5.25 ps, hold +7.18 ps); fast corner hold -5.02 ps at `scan_in[16]`, both modes; no pin over the slew limit | **open** (`signoff/pending`) |
| slew, capacitance, fanout | within Liberty and SDC | lane: none over; top: none over, the lanes' 1,672 input pins with their 320 ps limit included (record r24) | met on the top of record r24 |
| clock slew and port skew | 60 ps, 50 ps | lane 34.3 ps, 10.5 ps; top 49.2 ps, 36.8 ps | met |
| SLVT share of cells | at most 32% | 10.9% (lane 14.9%, top 0.0%, final databases of record r21; the top of record r22 has no SLVT cell either) | met |
| starting utilization | 53% lane, 50% top | 53.0% lane, 50.0% top (floorplan) | met |
| plain channels between partitions | at most 12 um | 9.8 um | met |
| static IR drop per rail | 2% for both levels (0.6% lane, 1.4% top) | lane 0.330% VDD, 0.270% VSS; top 1.306% VDD, 1.162% VSS (lanes' power counted); sum 1.637% VDD, 1.431% VSS (`make check-ir-sum`) | met |
| cells as placed, whole unit | about 108,000 | 110,923 (4 x 20,547 + 28,735, +2.7%, placement stages) | met |
| no 256x128 macro | none in any netlist or database | none in 31 netlists, DEFs and databases (`make check-256x128`) or in the hand-off views | met |
| coverage (sign-off bar) | 90% of lines and branches | lane 100% / 99.3%, top 99.8% / 99.3% | met, in CI |
| DRC, LVS, routing, antenna, grid | clean | both levels: DRC 0 markers, LVS, routing and grid pass; ASAP7 has no antenna rules | met |

## What is closed and what is open

Closed: the interface specification, the plan with floorplan, clocking, bump pattern and RTL
freeze (`doc/plan.rst`), the review table, the verification notes, the rebanking note
(`doc/rebanking.rst`), the RTL of both levels, the reference model and the twelve-run testbench
(passing from random starts and at gate level), the release kit, constraints for both modes, both
levels from synthesis to a routed GDS, the lane with its views for the top, our own checks
(four-state reset, scan shift, SLVT share, cells, floorplan and frozen outline, withdrawn macro,
and the scripts for flat timing across the levels and the IR drop sum per rail, each seen to fail
on a bad input), `make signoff`, and coverage in CI.

Closed in records r19 to r23: the lane's sign-off, the cap on the top's hold repair at the tree,
the top's tree stage split by step, the sliver vias of the top's grid, the top's clock slew and
port skew, the ECO's detailed route from the guides, the levels check, the four mutant survivors
of the draw with seed 2, the top's hold across the lane edge, the slew and capacitance of its own
cells, its setup (threshold swaps on the reset register's path), and in record r23 the lane's ECO
routed from its guides (its clean-clone lane passes sign-off). The hand-off views of both levels
(`make views`) are built and read back, and the integration notes (`doc/integration.rst`) give
the port budgets as the top's slow model reads them (`make port-timing`), the pin order and
release kit scripts as hand-off items, the bump pattern, power and IR drop.

Closed in record r24: the slew at the lanes' input pins (no pin over a limit on the rebuilt top,
the pending row removed), the flow's reading of port hold (each corner's register, equal to
sign-off's to 0.1 ps), and `make signoff` in groups with the routing sessions on 14 threads.

Open:

- The top's timing after its ECO (record r24). The ECO's detailed route from the guides gives
  every net another route, so hold repaired on the first route's wires can move: the scan input
  `scan_in[16]` lost 11.5 ps and missed by 6.5 ps at FF. An 8 ps allowance on every port held
  hold but added 449 delay cells and left setup at -21.8 ps from the reset register into a clock
  gate; the allowance on the scan ports alone held hold (+3.8 ps) with setup at -14.5 ps before
  the threshold swaps, whose session then stopped in OpenSTA (now fixed) and lost that database.
  Flat timing fails on the same scan input (-5.02 ps, `signoff/pending`).
- One `make signoff` from a clean checkout at both levels, and release 1.0 from it. The one on
  commit 42ba33a ran in groups (lane to GDS 75 minutes, lane views and sign-off 6 minutes, the
  top to its tree stage 27 more) and was stopped in the top's detailed route, since the pending
  row for the lanes' input slew, which it still carried, would have failed sign-off once the slew
  was met (record r24). A whole clean run is expected to take 5 to 5.5 hours.
- The ECO's route from the guides takes as long as the first route (51 to 76 minutes at the top),
  because routing only the changed nets stopped on pins without access points (DRT-1231) that
  the ECO had not touched (records r18, r20, r23); the cause is not found.
- The lane's tree stage did not repeat exactly at its fixed thread count in record r23, so a
  clean build can be a new layout and must pass on its own margins; in record r24 it repeated the
  figures of record r23.
- The tree stage still balances the lanes against their insertion measured behind the lane SDC's
  port driver (306.1 ps at SS against 254.3 ps in the views), and the global route times the lanes
  with that added latency; the ECO corrects both, with two buffers at the register trees' head.
- The reset register's path into the output queues' clock gates is the worst setup path after the
  ECO's route (records r23, r24); we left the reset as it is.
- The lane's ECO still reads its SDC before its wires and with both corners, so its port delays
  count from one register for both; no lane port path is among the lane's five worst hold paths
  in sign-off (record r24).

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
| `make eco-lane` | the hold and slew ECO on the routed lane: extraction, then repair and a detailed route of every signal net from the guides, in two sessions, in the lane's chain to GDS |
| `make eco-top` | the top's ECO on the extracted routed wires: extraction, the lanes' clock edge rebalanced at the register trees' head, slew, setup and hold repair, a detailed route of every signal net from the guides, and threshold swaps on the paths still short of setup, each in a session of its own |
| `make lane-views` | the lane's LEF and a Liberty view per corner for the top |
| `make views`, `make views-lane`, `make views-top` | the hand-off views of each level under `build/views/`: GDS, abstract LEF, Liberty per corner, netlists with and without physical cells, SPEF and the SDC of each mode |
| `make port-timing` | the top's slow timing model against the port budgets, for the integration notes |
| `make cts-top`, `make route-top`, `make final-top` | the top's clock trees, routing and GDS |
| `make signoff` | every level to GDS, both whole sign-off runs and our own checks (hours, outside CI) |
| `make check-floorplan-lane`, `make check-floorplan-top` | the placed database against the floorplan and scan targets |
| `make pictures`, `make pictures-routed` | the layout pictures in `runs/` |
| `make checks` | our own checks: four-state reset simulation, lane scan shift, SLVT share, cells as placed (each has a `-bad` target that shows it failing on a wrong input) |

A stage is rebuilt when the content of its inputs changes. Every OpenROAD stage runs on a fixed
thread count, because repair and the detailed router give other results at another count (record
r16): 6 threads, and 14 for the sessions that route (`ROUTE_THREADS`: both levels' detailed
routes and the lane's ECO). `NUM_CORES` (4 unless given) sets synthesis alone. `make signoff`
runs its steps in five groups (record r24): the lane to GDS, the lane's views, the lane's
sign-off beside the top's build, the top's sign-off beside the hand-off views and our own checks,
and flat timing with the IR sum; `SIGNOFF_JOBS` sets the sign-off runs' jobs. Each step's log and
result are in `build/checks/signoff_steps/`.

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
