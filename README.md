# Owerri-SSU

The sparse-dense stream unit takes compressed A-row fibers and B fibers on a 256-bit fiber port,
intersects each A row with the B fiber of its tile, and sends one gathered dense row per match to
the tensor engine on four lanes, reading the dense tiles over an AXI4 read manager. It is a
hierarchical block on ASAP7 at 1.0 GHz: the partition `ssu_lane`, placed four times, under
`ssu_top`, which holds the shared logic and its four staging register files. Each lane holds five
SRAMs, so the unit has 24.

![ssu_top after placement](runs/ssu_top_place.png)

The unit after placement (499 x 251 um): the four lanes in a row along the north edge with 9.8 um
channels, the top's logic and its four staging register files in the band below, and the
tensor-engine, fiber and AXI4 pins on the south edge. The lane's own picture is
`runs/ssu_lane_place.png`.

The design is **not signed off**. It has been synthesized and placed at both levels; clock trees,
routing, GDS and the whole sign-off run are the next work.

## Targets and results

Figures come from the runs named in `runs/`, made at commit d66870d (the RTL is unchanged since 4ed285e).

| target | specification | measured | state |
|---|---|---|---|
| throughput, beats taken per 1000 cycles | at least 1000 | 1000 (bench run workload) | met on RTL |
| throughput, gathered rows per 1000 cycles | at least 4000 | 4000 (bench run workload) | met on RTL |
| latency, port to port, idle unit | at most 12 cycles | 12 (bench run latency) | met on RTL |
| cells as placed, whole unit | about 108,000 | 4 x 20,359 + 30,234 = 111,670 at placement with scan, before clock trees and hold buffers (r04, r07) | open until routed |
| setup, slow corner, func, at placement | within 5% of the period | lane +60.3 ps; top +2.3 ps on clk, +152.7 ps on noc_clk (ideal clocks, with scan, r04, r07) | met at placement |
| setup and hold in both modes, both corners, routed | closed | not run | open |
| SLVT share of cells | at most 32% | lane 17.5%, top 0%, unit 12.8% at placement (`make check-slvt`) | met at placement |
| starting utilization | 53% lane, 50% top | 53.0% lane, 50.0% top (floorplan) | met |
| plain channels between partitions | at most 12 um | 9.8 um | met |
| static IR drop | 2% per rail (0.6% lane, 1.4% top) | not measured | open |
| no 256x128 macro | none in any netlist or database | none (`make check-256x128`) | met |
| coverage of the RTL (sign-off bar) | 90% of lines and branches | passes (`signoff run --only coverage` at the top) | met |

## What is closed and what is open

Closed: the interface specification (`doc/interface.rst`), the plan with floorplan and clocking
(`doc/plan.rst`), the review table (`doc/design_review.rst`), integration notes, the full RTL of both
levels at `WINDOW` 4, the reference model and the twelve-run testbench (all runs pass, mutants at
both levels and coverage above the bars), the release kit, constraints for both modes, both levels
through placement on the designed floorplan with all 20 scan chains stitched, and our own checks of
reset X states, scan shift through the placed chains, SLVT share and cells as placed.

Open, in the order they come next: clock trees (the lane's is built, with hold still 8 ps short at
the fast corner, record r08), the top's; routing (the lane's first detailed route was stopped at 1,000 markers), fill and GDS;
the hand-off views (LEF, Liberty per corner, netlist, SPEF); the whole `signoff run` at both levels;
our own scripts for flat timing, IR drop and clock-tree slew; coverage in CI
and RTL freeze. No whole sign-off run has been made yet, so `signoff/pending` does not exist, and
every check that CI runs passes.

## Building and testing

The project needs the installed `signoff` command (the sign-off), OpenROAD, ORFS in `$FLOW_HOME`,
Yosys with `read_slang`, Verilator, KLayout and the ASAP7 kit of ORFS. `build/` holds every result.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off of lock, design, bench and mutants at both levels, the lane through placement, early sign-off of both levels, the floorplan and withdrawn-macro checks |
| `make bench` | lock, design and the twelve bench runs of the top |
| `make kit` | the release kit under `build/kit/asap7`, without `fakeram_256x128` |
| `make place-lane`, `make place-top` | synthesis and our own stages through placement, one database a stage |
| `make cts-lane`, `make route-lane`, `make final-lane` | the lane's clock tree, routing and GDS stages (routing does not converge yet) |
| `make check-floorplan-lane`, `make check-floorplan-top` | the placed database against the floorplan and scan targets |
| `make pictures` | the placement pictures in `runs/` |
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
