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

The design is **not signed off**. RTL is frozen (commit 4440fcb, `doc/plan.rst`, RTL freeze). The
lane is signed off: `signoff run signoff/ssu_lane.toml` gave `SIGNOFF PASS` on the lane rebuilt in
record r20 (commit 861e75c; the lane's stages and figures are those of record r19). The top's last
whole sign-off run is that of record r21 on the ECO of the build of record r20, routed from its
guides: `SIGNOFF FAIL`, with slack, clocks and electrical open and the record check failed only on
its stale pending row (removed), its figures recorded in `runs/signoff.csv`. The top was then
rebuilt from its tree stage with its clock gates' groups on the register mean and the delay cells
kept to hold repair (commits 1c73dcb to 5325234, record r21). Only the timing checks of sign-off
were run on that build, and they passed the clocks check (port skew 47.4 ps at SS) and left setup
-43.5 ps, hold -16.3 ps at FF and 46 slew pins open. The current commit also balances the
registers without a gate by leaf buffer (commit 0be92a1), judged on the tree stage and at global
route only. No `make signoff` from a clean checkout has been run on the current commit. The last
one is that of record r17 (commit 0da03a3, `SIGNOFF OPEN` at both levels).

## Targets and results

Lane figures come from the lane's sign-off run of record r20 (commit 861e75c). Top figures come
from the timing checks of sign-off on the top rebuilt in record r21 (commit 5325234) where the row
says so, and otherwise from the whole sign-off run of record r21 on the ECO of the build of record
r20 (commit 861e75c, routed from its guides). Bench figures are the same at both levels.

| target | specification | measured | state |
|---|---|---|---|
| throughput, beats per 1000 cycles | at least 1000 | 1000 (bench, workload run; gate level too) | met |
| throughput, gathered rows per 1000 cycles | at least 4000 | 4000 (bench, workload run) | met |
| latency, port to port, idle unit | at most 12 cycles | 12 (bench, latency run) | met |
| setup and hold, both modes, SS and FF, lane | closed | setup +19.5 ps, hold +4.7 ps (sign-off, extracted) | met, signed off |
| setup and hold, top | closed | rebuild, timing checks: setup -43.5 ps SS; hold +1.2 ps SS, +2.2 ps TT, -16.3 ps FF (extracted, both modes) | open (pending) |
| slew, capacitance, fanout | within Liberty and SDC | lane: none over; top rebuild: 46 pins over 320 ps at SS, worst 898.7 ps, 14 over capacitance | lane met; top open (pending) |
| clock slew and port skew | 60 ps, 50 ps | lane 34.3 ps, 10.5 ps; top rebuild: 49.8 ps, 47.4 ps SS (32.5 TT, 26.4 FF) | met |
| SLVT share of cells | at most 32% | 10.9% (lane 14.9%, top 0.0%, final databases) | met |
| starting utilization | 53% lane, 50% top | 53.0% lane, 50.0% top (floorplan) | met |
| plain channels between partitions | at most 12 um | 9.8 um | met |
| static IR drop per rail | 2% for both levels (0.6% lane, 1.4% top) | lane 0.330% VDD, 0.270% VSS; top 1.371% VDD, 1.226% VSS (whole run, lanes' power counted); sum 1.701% VDD | met |
| cells as placed, whole unit | about 108,000 | 110,923 (4 x 20,547 + 28,735, +2.7%) | met |
| no 256x128 macro | none in any netlist or database | none (`make check-256x128`) | met |
| coverage (sign-off bar) | 90% of lines and branches | lane 100% / 99.3%, top 99.8% / 99.3% | met, in CI |
| DRC, LVS, routing, antenna, grid | clean | lane: all pass; top (whole run): DRC 0 judged markers on 250 of 1,250 windows, LVS, routing and grid pass; ASAP7 has no antenna rules | met |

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

Closed in records r19 to r21: the lane's sign-off, the cap on the top's hold repair at the tree
(the locked `cells` figure is the planned synthesized count, not a bound on added cells), the top's
tree stage split by step, the sliver vias of the top's grid (the V7.AUX.1 markers), the top's
clock slew, the top's port skew (47.4 ps at SS on the rebuild of record r21, with every clock
gate's registers put on the register mean, before the leaf groups), the ECO's detailed route
(from the guides, with no marker, in place of the incremental route that stopped on DRT-1231), the
levels check, the recorded sign-off figures, and the four mutant survivors of the draw with seed
2 (top mutant 90 now caught by the latency run, the other three shown equivalent in
`doc/verification.rst`).

Open (each has a row in signoff/pending):

- Setup at the top, -43.5 ps at SS on two scan inputs into `u_lane1`, and hold, -16.3 ps at FF
  on the trunk's beat bus into `u_lane1`, both on the rebuild of record r21. The ECO times the
  nets of the cells that it adds without parasitics (EST-0027), so its delay cells on long nets
  cost setup and break the slew limits once routed.
- Signal slew and capacitance at the top, 46 pins over 320 ps at SS and 14 over the capacitance
  limit, from the same delay cells.
- Flat timing across the levels, which failed on the ECO of the build of record r20 and is run
  again on the rebuild.
- The output gates' enables are the worst setup paths after the tree stage (-57.7 ps with the
  leaf groups), because the enable and the reset run along the 470 um row of output registers.
- A clean `make signoff` on the current commit, the top's views, and the release.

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
| `make eco-top` | the top's slew, setup and hold ECO on the extracted routed wires: extraction, repair, and a detailed route of every signal net from the guides, each in a session of its own |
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
