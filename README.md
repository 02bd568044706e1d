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

The design is not signed off. The latest `make signoff` (record r31, commit 3f371e7) gave
`SIGNOFF PASS` at `ssu_lane` and `SIGNOFF OPEN` at `ssu_top`, whose three goals (beats and
gathered rows per 1000 cycles, and latency) are missed and listed in `signoff/pending`, and our
own macro-path check at the kit's slow-to-typical ratio failed on the staging register files.
RTL is frozen (commit 4440fcb, `doc/plan.rst`, RTL freeze).

## Release

Release 1.0 is commit 56bf2c2 (tag `v1.0`), whose `make signoff` gave `SIGNOFF PASS` at both
levels (record r28). Its testbench measured throughput after a pause of the tensor engine and of
the sender, and took the latency figure only over rows whose first match lies in their first
compare, and its sign-off timed the SRAM macros on their typical views with a 10% derate. Judged
as the targets state, the same RTL misses the testbench's throughput and latency goals and the
macro-path check, so release 1.0 is not signed off either.

The hand-off views and the routed databases are those that record r29 built: `make signoff
NUM_CORES=8 SIGNOFF_JOBS=12` on a clean clone of commit 2e1257d (updated during the lane's build
to commit 80002f3), not stopped, in 4 hours 27 minutes. Their RTL, flow and layout scripts are
those of release 1.0 with the three flow commits after it (f34eaab, a8906fc and cff46af). Record
r31 ran `make signoff` again on a copy of that build at commit 3f371e7, which changes only the
testbench, the documents, `runs/signoff.csv` and hand-run scripts since then. Every layout stage
and the views were found up to date by the content of their inputs, both levels were signed off
again, and 21 of the 22 steps passed or are open. The failed step is `macro-ss-func`, listed under
`macro_ss` in `signoff/pending`.

## Targets and results

Every figure below comes from record r31: the lane's and the top's whole sign-off runs, flat
timing, the IR sum and the macro-path check on those runs, and our own checks on the final
databases of record r29. The utilization and channel rows are the frozen floorplan's, which the
run's floorplan checks passed. Bench figures are the same at both levels.

| target | specification | measured | state |
|---|---|---|---|
| throughput, beats per 1000 cycles | at least 1000, under the conditions below | 898 in the worst window (894 to 899 with seeds 1 to 16), in a first tile whose 32-beat rows meet full staging queues; no window under the conditions holds fewer than 877 (bench, workload run; interface specification, Throughput) | missed: a 32-beat row that meets a full staging queue holds the port for up to 96 cycles |
| throughput, gathered rows per 1000 cycles | at least 4000, under the conditions below | 3839 in the worst window (3836 to 3850 with seeds 1 to 16), where 32-beat rows open a tile after short rows; no window under the conditions holds fewer than 3739 (bench, workload run; interface specification, Throughput) | missed: the lanes behind a refused row run dry, and every lane restarts after a tile change |
| latency, port to port, idle unit | at most 12 cycles | 29 over the 71 rows timed in an idle unit; 12 for the 26 rows whose first match lies in their first compare, 11 + k for a first match in compare k (bench, latency run) | missed for every row whose first match lies after its first compare |
| setup and hold, both modes, SS and FF, lane | closed | setup +18.2 ps, hold +5.4 ps (sign-off, extracted) | met; macro paths are estimates (see below) |
| setup and hold, both modes, SS and FF, top | closed | setup +7.0 ps, hold +3.1 ps (sign-off, extracted) | met; macro paths are estimates (see below) |
| setup and hold of the macro paths at SS, macros at the kit's slow-to-typical ratio | closed | setup -102.5 ps (TNS -413.5 ps) out of the staging register files into the trunk's start-word register; setup +33.5 ps into the macros; hold +53.3 ps; lane macro paths alone setup +50.6 ps, hold +91.2 ps (`make check-macro-ss`; the lane's figures from a copy of its session run by hand with the lanes' macros alone) | missed at the top |
| flat timing across the levels | closed | both modes at both corners pass: func setup +6.97 ps (slow), hold +3.12 ps (fast), no pin over the slew limit (`scripts/check_flat_timing.sh`) | met |
| slew, capacitance, fanout | within Liberty and SDC | none over at either level (sign-off's electrical checks), the lanes' input pins with their 320 ps limit included | met |
| clock slew and port skew | 60 ps, 50 ps | lane 33.1 ps, 10.4 ps; top 56.4 ps, 41.8 ps | met |
| SLVT share of cells | at most 32% | 10.9% (lane 14.9%, top 0.0%) | met |
| starting utilization | 53% lane, 50% top | 53.0% lane, 50.0% top (floorplan) | met |
| plain channels between partitions | at most 12 um | 9.8 um | met |
| static IR drop per rail | 2% for both levels (0.6% lane, 1.4% top) | lane 0.330% VDD, 0.270% VSS; top 1.006% VDD, 0.944% VSS (lanes' power counted); sum 1.336% VDD, 1.214% VSS (`make check-ir-sum`) | met |
| cells as placed, whole unit | about 108,000 | 111,488 (4 x 20,547 + 29,300, +3.2%, placement stages) | met |
| no 256x128 macro | none in any netlist or database | none in 33 netlists, DEFs and databases (`make check-256x128`) | met |
| coverage (sign-off bar) | 90% of lines and branches | lane 100% / 99.3%, top 99.8% / 99.3% | met, in CI |
| DRC, LVS, routing, antenna, grid | clean | both levels: DRC 0 markers, LVS, routing and grid pass; ASAP7 has no antenna rules | met |

The throughput figures are the fewest beats and gathered rows in any window of 1000 cycles between
a tile's first and last A beats (the first tile's from its first gathered row) over the six
streams of the workload run: eight tiles of rows of 1, 32, 32, 16, 32, 1 to 4, 1 to 32 and 32
beats, and five streams in which 32-beat rows meet full and part-full staging queues, at the
start of a first tile, inside a tile and after short rows at a tile change. The windows leave out
the 33 cycles of each tile change and the first tile's start, in which the port takes about 160
beats in about 260 cycles and no row is gathered. The streams keep to the conditions of the
interface specification (Throughput): all four lanes in the mask, `te_ready` held high and a beat
offered every cycle, every A beat eight real entries of which four match, at most four compares a
beat, rows in groups of four of one length and at most 32 beats long, and at least 512 A beats in
every tile but the last, which hides the next fill. The interface specification bounds what a
window can lose from the queue depth, the rates and the latency, with one measured figure (a lane
idles with beats held for at most 27 cycles in a window): at most 123 beats and 261 rows, so no
window holds fewer than 877 beats or 3739 rows. The worst windows measured come within 17 beats
and 97 rows of these bounds, and `make throughput-search` found no stream within the conditions
below 894 beats or 3834 rows in 2,240 tries. Outside the conditions the rate falls further: rows
whose lengths differ within a group of four gave 725 to 821 beats and 3030 to 3305 rows in their
tile's worst window (`+mixed_rows`), and short rows with beats spread over 4 to 40 B entries of a
fiber whose coordinates lie 1 to 3 apart gave 610 to 633 beats and 2548 to 2578 rows
(`+wide_beats`), both with seeds 1 to 3 by hand, not in sign-off.

Sign-off times the SRAM macros on the kit's Liberty files, which are characterized at 0.7 V and
25 C only. In both levels' constraints the macros take a derate of 1.10 late and 0.90 early in
place of an SS view, so every setup and hold figure above that involves a macro path is an
estimate. The kit's own RVT buffers and flip-flops slow by 1.22 to 1.60 from TT to SS
(`scripts/kit_corner_ratio.py`). `make check-macro-ss` times every path into and out of the 24
macros at SS, flat, with the macros derated by that range and the 5% on-chip variation (1.160
early, 1.680 late). At that derate the staging register files' read (366 ps) leaves too little of
the cycle for the trunk's start-word lookup behind it.

## What is closed and what is open

Closed: the interface specification, the plan with floorplan, clocking, bump pattern and RTL
freeze (`doc/plan.rst`), the review table, the verification notes, the rebanking note
(`doc/rebanking.rst`), the RTL of both levels, the reference model and the twelve-run testbench
(passing from random starts and at gate level), the release kit, constraints for both modes, both
levels from synthesis to a routed GDS with their ECOs, sign-off of the lane, flat timing and the
IR sum, the hand-off views (`make views`), the integration notes (`doc/integration.rst`), our own
checks (four-state reset, scan shift, SLVT share, cells, floorplan and frozen outline, withdrawn
macro, flat timing, the IR drop sum and the macro paths at the kit's ratio, each seen to fail on a
bad input), `make signoff` in groups, coverage in CI, and the bounds of the throughput figures
under the stated conditions (interface specification, Throughput) with the hand-run stream search
and loss breakdown behind them.

Open:

- Beats and gathered rows per 1000 cycles: 898 against 1000 and 3839 against 4000 in the worst
  window, listed in `signoff/pending`; under the conditions no window holds fewer than 877 beats
  or 3739 rows. The port and the gathers run at exactly the same rate, so the staging queues keep
  the first fill's backlog and a cycle that the port or a lane loses is not made up
  (`doc/plan.rst`, Throughput). A 32-beat row that meets a full queue holds the port for up to 96
  cycles and the lanes behind it run dry, and each tile change stops the lanes' intersectors for
  the 32 B-store writes. Not mended: while the port and the gathers run at the same rate no change
  of the staging path makes up a lost cycle, and the tile changes alone miss the rows goal. The rows' bound rests on a measured figure, the 27 cycles in a window
  in which a lane idled with beats held (restart after a tile change, refill of its match FIFO and
  late matches), which the queue argument does not derive.
- Latency over every row of an idle unit: 29 cycles against 12, listed in `signoff/pending`. A
  row whose first match lies in compare k takes 11 + k cycles, and the window of four entries
  sets k. Not mended.
- Macro paths at SS at the kit's ratio: setup -102.5 ps from the staging register files into the
  trunk's start-word register, listed in `signoff/pending` under `macro_ss`. Not mended.
- The top's clock slew passes on the ECO's driver sizing, not on the tree stage. One leaf of the
  fill unit's clock gate, three registers spread over 96 um, read 59.0 ps at the typical corner
  on the routed wires and 55.9 ps once its driver was sized up; sign-off read 56.4 ps there. Its
  wire sets its slew, so the tree stage should split such leaves, and it does not yet.
- The ECO's route from the guides takes as long as the first route (58 minutes at the top in
  record r29), because routing only the changed nets stopped on pins without access points
  (DRT-1231) that the ECO had not touched, in records r18, r20, r23 and r28; the cause is not
  found.
- The lane's and the top's tree stages each wrote another file than in record r28, on another
  machine (the lane's with the same figures from there on, the top's with the figures of the two
  trials of record r28). No stage has been run twice on this machine to check that it repeats.
- The tree stage balances the lanes against their insertion measured behind the lane SDC's port
  driver, and the global route times the lanes with that added latency; the ECO corrects both
  with buffers at the register trees' head (two in record r29).
- The reset register's path into the output queues' clock gates is among the worst setup paths
  after the ECO's route (records r23, r24); we left the reset as it is.
- The lane's ECO still reads its SDC before its wires and with both corners, so its port delays
  count from one register for both; no lane port path is among the lane's five worst hold paths
  in sign-off.

## Building and testing

The project needs the installed `signoff` command (the sign-off), OpenROAD, ORFS in `$FLOW_HOME`,
Yosys with `read_slang`, Verilator, KLayout and the ASAP7 kit of ORFS. `build/` holds every result.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off of lock, design, bench, mutants and coverage at both levels, the lane through placement, early sign-off of both levels, the floorplan, withdrawn-macro and other own checks with their bad inputs |
| `make bench` | lock, design and the twelve bench runs of the top |
| `make throughput-search` | the bench on 800 random streams within the throughput condition and on changed copies of the worst, by hand (about 4 minutes) |
| `make throughput-losses` | the loss of each lane in the workload run's worst windows with seeds 1 to 16, from queue traces of a bench built by hand with `THROUGHPUT_TRACE` |
| `make kit` | the release kit under `build/kit/asap7`, without `fakeram_256x128` |
| `make place-lane`, `make place-top` | synthesis and our own stages through placement, one database a stage |
| `make cts-lane`, `make route-lane`, `make final-lane` | the lane's clock tree, routing and GDS stages |
| `make eco-lane` | the hold and slew ECO on the routed lane: extraction, then repair and a detailed route of every signal net from the guides, in two sessions, in the lane's chain to GDS |
| `make eco-top` | the top's ECO on the extracted routed wires: extraction, clock drivers sized for the clock slew at the typical corner, the lanes' clock edge rebalanced at the register trees' head, slew, setup and hold repair, a detailed route of every signal net from the guides, and threshold swaps on the paths still short of setup, each in a session of its own |
| `make lane-views` | the lane's LEF and a Liberty view per corner for the top |
| `make views`, `make views-lane`, `make views-top` | the hand-off views of each level under `build/views/`: GDS, abstract LEF, Liberty per corner, netlists with and without physical cells, SPEF and the SDC of each mode |
| `make port-timing` | the top's slow timing model against the port budgets, for the integration notes |
| `make view-summary` | pins, arcs, clock-to-output ranges and instance counts of every hand-off view, for the integration notes |
| `make cts-top`, `make route-top`, `make final-top` | the top's clock trees, routing and GDS |
| `make signoff` | every level to GDS, both whole sign-off runs and our own checks (hours, outside CI) |
| `make check-floorplan-lane`, `make check-floorplan-top` | the placed database against the floorplan and scan targets |
| `make pictures`, `make pictures-routed` | the layout pictures in `runs/` |
| `make checks` | our own checks: four-state reset simulation, lane scan shift, SLVT share, cells as placed (each has a `-bad` target that shows it failing on a wrong input) |
| `make check-macro-ss` | the macro paths of both sign-off runs at SS, flat, with the macros at the kit's slow-to-typical ratio (`-bad` target: three times slower) |

A stage is rebuilt when the content of its inputs changes. Every OpenROAD stage runs on a fixed
thread count, because repair and the detailed router give other results at another count (record
r16): 6 threads, and 14 for the sessions that route (`ROUTE_THREADS`: both levels' detailed
routes and the lane's ECO). `NUM_CORES` (4 unless given) sets synthesis alone. `make signoff`
runs its steps in five groups (record r24): the lane to GDS beside the top's synthesis, the
lane's views, the lane's sign-off beside the top's build, the top's sign-off beside the hand-off views and our own checks,
and flat timing with the IR sum and the macro-path check; `SIGNOFF_JOBS` sets the sign-off runs' jobs. Each step's log and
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
