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

The design is **not signed off** until one `make signoff` from a clean checkout passes at both
levels. RTL is frozen (commit 4440fcb, `doc/plan.rst`, RTL freeze). The lane is signed off:
`signoff run signoff/ssu_lane.toml` gave `SIGNOFF PASS` on the lane rebuilt in record r20 (commit
861e75c; the lane's stages and figures are those of record r19). The top was rebuilt in record
r22 from the tree stage of commit 0be92a1, routed on 12 threads, and taken through the ECO of
commits a463973 to 95122af: the lanes' clock edge rebalanced on the extracted wires against the
lane's insertion as its views hold it, electrical, setup and hold repair, the detailed route from
the guides, and four threshold swaps on the routed database. The whole sign-off run on that
database before the swaps (`signoff run signoff/ssu_top.toml -j 12 --record`) failed only on setup,
-2.8 ps at SS on one endpoint, and on the stale pending rows; the timing checks of sign-off and
flat timing across the levels then passed on the swapped database. A whole run on the swapped
database, in a separate checkout whose build held it, passed 28 checks (slack, electrical, DRC,
LVS, IR, clocks among them) and failed only the levels check, since that checkout held no sign-off
run of the lane; for the same reason it counted no lane power, so its power and IR figures are
not used. The figures below name their run. No `make signoff` from a clean checkout has been run on the current commit; the last one is
that of record r17 (commit 0da03a3, `SIGNOFF OPEN` at both levels).

## Targets and results

Lane figures come from the lane's sign-off run of record r20 (commit 861e75c). Top figures come
from record r22 (commits 95122af and after): the whole sign-off run on the top before its four
threshold swaps, and, where the row says so, the timing checks of sign-off (`--only timing`) and
flat timing on the final database after them. The two databases differ only in the masters of
those four cells, which keep their outlines and pins. Bench figures are the same at both levels.

| target | specification | measured | state |
|---|---|---|---|
| throughput, beats per 1000 cycles | at least 1000 | 1000 (bench, workload run; gate level too) | met |
| throughput, gathered rows per 1000 cycles | at least 4000 | 4000 (bench, workload run) | met |
| latency, port to port, idle unit | at most 12 cycles | 12 (bench, latency run) | met |
| setup and hold, both modes, SS and FF, lane | closed | setup +19.5 ps, hold +4.7 ps (sign-off, extracted) | met, signed off |
| setup and hold, top | closed | after the swaps, timing checks: every item of slack passed (setup +5.3 ps SS in the final stage's extraction and in flat timing); before them, whole run: setup -2.8 ps SS on one endpoint, hold +6.7 ps SS, +7.3 ps TT, +0.3 ps FF | met (timing checks, and the whole run in a separate checkout) |
| flat timing across the levels | closed | after the swaps: func slow setup +5.31 ps, hold +6.72 ps; func fast hold +0.31 ps; shift passes | met |
| slew, capacitance, fanout | within Liberty and SDC | lane: none over; top: none over (whole run and timing checks) | met |
| clock slew and port skew | 60 ps, 50 ps | lane 34.3 ps, 10.5 ps; top 49.2 ps, 36.8 ps (whole run) | met |
| SLVT share of cells | at most 32% | 10.9% (lane 14.9%, top 0.0%, final databases of record r21; the top of record r22 has no SLVT cell either) | met |
| starting utilization | 53% lane, 50% top | 53.0% lane, 50.0% top (floorplan) | met |
| plain channels between partitions | at most 12 um | 9.8 um | met |
| static IR drop per rail | 2% for both levels (0.6% lane, 1.4% top) | lane 0.330% VDD, 0.270% VSS; top 1.306% VDD, 1.162% VSS (whole run, lanes' power counted); sum 1.637% VDD, 1.431% VSS (`make check-ir-sum`) | met |
| cells as placed, whole unit | about 108,000 | 110,923 (4 x 20,547 + 28,735, +2.7%, placement stages) | met |
| no 256x128 macro | none in any netlist or database | none (`make check-256x128`) | met |
| coverage (sign-off bar) | 90% of lines and branches | lane 100% / 99.3%, top 99.8% / 99.3% | met, in CI |
| DRC, LVS, routing, antenna, grid | clean | lane: all pass; top (whole run): DRC 0 markers, LVS, routing and grid pass; ASAP7 has no antenna rules | met |

## What is closed and what is open

Closed: the interface specification, the plan with floorplan, clocking, bump pattern and RTL
freeze (`doc/plan.rst`), the review table, integration and verification notes, the rebanking note
(`doc/rebanking.rst`), the RTL of both levels, the reference model and the twelve-run testbench
(passing from random starts and at gate level), the release kit, constraints for both modes, both
levels from synthesis to a routed GDS, the lane with its views for the top, `make views` for the
hand-off views of both levels (the lane's built and read back, the top's not yet built), our own
checks (four-state reset, scan shift, SLVT share, cells, floorplan and frozen outline, withdrawn
macro, and the scripts for flat timing across the levels and the IR drop sum per rail, each seen
to fail on a bad input), `make signoff`, and coverage in CI.

Closed in records r19 to r22: the lane's sign-off, the cap on the top's hold repair at the tree,
the top's tree stage split by step, the sliver vias of the top's grid, the top's clock slew and
port skew, the ECO's detailed route (from the guides, with no marker), the levels check, the four
mutant survivors of the draw with seed 2, and in record r22 the top's hold across the lane edge
(the ECO rebalances the lanes' clock edge on the extracted wires against the lane's insertion as
its views hold it), the top's signal slew and capacitance (the ECO sizes drivers on their
extracted wires), the top's setup (four threshold swaps on the reset register's path into the
output queues) and flat timing across the levels. `signoff/pending` is empty.

Open:

- A whole sign-off run on the top after its threshold swaps in the main build, beside the lane's
  own run, and one `make signoff` from a clean checkout at both levels (about 4 hours). The whole
  run before the swaps passed every check but setup (-2.8 ps at SS) and the pending rows that
  record r22 removes; the one after them, in a separate checkout, failed only the levels check.
- The tree stage still balances the lanes against their insertion measured behind the lane SDC's
  port driver (306.1 ps at SS against 254.3 ps in the views), and the global route times the lanes
  with that added latency; the ECO corrects both, with two buffers at the register trees' head.
- The reset register's paths into the output queues are the worst setup paths (its clock is
  92 ps later than their capture); hold at FF is +0.3 ps after the ECO.
- The top's views (`make views-top`) and the release.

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
| `make eco-top` | the top's ECO on the extracted routed wires: extraction, the lanes' clock edge rebalanced at the register trees' head, slew, setup and hold repair, a detailed route of every signal net from the guides, and threshold swaps on the paths still short of setup, each in a session of its own |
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
