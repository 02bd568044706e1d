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
record r20 (commit 861e75c; the lane's stages and figures are those of record r19). The top was
rebuilt in the same working build (record r20, commit 861e75c). Its ECO's detailed route stopped
twice on pins without an access point (DRT-1231), so the top of record was finished from its routed
database before the ECO, and its sign-off run gave `SIGNOFF FAIL` (record r20). Of its three failed
checks, drc failed only because the pending list still held the grid's sliver-via row, which that
run found cleared, levels because the lane's own run lay in another build folder, and record because
the recorded figures are those of record r17. No `make signoff` from a clean checkout has been run
on the current commit. The last one is that of record r17 (commit 0da03a3, `SIGNOFF OPEN` at both
levels).

## Targets and results

Lane figures come from the lane's sign-off run of record r20, top figures from the top's sign-off
run of record r20 on its database before the ECO, both built from commit 861e75c. Bench figures
are the same at both levels.

| target | specification | measured | state |
|---|---|---|---|
| throughput, beats per 1000 cycles | at least 1000 | 1000 (bench, workload run; gate level too) | met |
| throughput, gathered rows per 1000 cycles | at least 4000 | 4000 (bench, workload run) | met |
| latency, port to port, idle unit | at most 12 cycles | 12 (bench, latency run) | met |
| setup and hold, both modes, SS and FF, lane | closed | setup +19.5 ps, hold +4.7 ps (sign-off, extracted) | met, signed off |
| setup and hold, top | closed | setup -29.1 ps SS; hold -10.8 ps SS, -12.9 ps TT, -28.9 ps FF (sign-off, extracted, both modes) | open (pending) |
| slew, capacitance, fanout | within Liberty and SDC | lane: none over; top: 43 pins over 320 ps at SS, worst 399.9 ps | lane met; top open (pending) |
| clock slew and port skew | 60 ps, 50 ps | lane 34.3 ps, 10.5 ps; top: clock slew 48.7 ps (met), port skew 80.3 ps SS | lane met; top port skew open (pending) |
| SLVT share of cells | at most 32% | 10.9% (lane 14.9%, top 0.0%, final databases) | met |
| starting utilization | 53% lane, 50% top | 53.0% lane, 50.0% top (floorplan) | met |
| plain channels between partitions | at most 12 um | 9.8 um | met |
| static IR drop per rail | 2% for both levels (0.6% lane, 1.4% top) | lane 0.330% VDD, 0.270% VSS; top 1.205% VDD, 1.056% VSS; sum 1.535% VDD | met |
| cells as placed, whole unit | about 108,000 | 110,923 (4 x 20,547 + 28,735, +2.7%) | met |
| no 256x128 macro | none in any netlist or database | none (`make check-256x128`) | met |
| coverage (sign-off bar) | 90% of lines and branches | lane 100% / 99.3%, top 99.8% / 99.3% | met, in CI |
| DRC, LVS, routing, antenna, grid | clean | lane: all pass; top: DRC 0 judged markers on 250 of 1,250 windows, LVS, routing and grid pass; ASAP7 has no antenna rules | met |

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

Closed in records r19 and r20: the lane's sign-off, the cap on the top's hold repair at the tree
(the locked `cells` figure is the planned synthesized count, not a bound on added cells), the top's
tree stage split by step with its unused port-register move removed, the sliver vias of the top's
grid (the V7.AUX.1 markers, gone in record r20) and the top's clock slew (48.7 ps at TT against 60
ps, record r20).

Open (the first five items and the recorded figures have rows in signoff/pending):

- Setup at the top, -29.1 ps at SS. The flow's own timing after the tree stage is worst at clock
  gates' enables: the tree builder clocks the gates 300 ps ahead of the registers that drive them
  (record r20). Three trials on the tree stage did not close it.
- Hold at the top, -28.9 ps at FF into the lanes' fill inputs and -10.8 ps at SS. The ECO that
  was to repair it and the slew pins stopped in its detailed route on pins without an access point
  (DRT-1231) in records r18 and r20.
- Port skew at the top, 80.3 ps at SS against 50 ps, from the same tree balance.
- Signal slew at the top, 43 pins over 320 ps at SS.
- Flat timing across the levels fails in both modes, with hold -29.7 ps at the fast corner into
  the lanes' fill input registers.
- The sign-off figures in `runs/signoff.csv` are those of record r17 and are to be recorded again
  on the next whole run.
- A clean `make signoff` on the current commit, the top's views, and the release.
- Mutant survivors drawn with seed 2 (lane 7, top 0, 90 and 102) have not been studied. The
  default draw passes at both levels.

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
