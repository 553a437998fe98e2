# Topaz-ISP pixel cluster

The Topaz-ISP pixel cluster is the programmable SIMD stage of a smartphone camera
ISP, built in ASAP7 for 800 MHz at the slow corner (SS, 0.63 V, 100 C). Six
identical tiles sit behind a registered stream switch. Each tile has a
neighborhood controller with four line buffers, a sequencer with a program
memory and two processing elements that execute 64-bit bundles of two RV32E
instructions on adjacent pixels. An AHB-Lite register block on its own clock
loads programs and tables and reads per-tile status counters. The cluster holds
42 SRAMs.

![routed cluster](doc/topaz_cluster.png)

The routed cluster: six tiles in two rows facing the spine, the north row mirrored,
clock at the southwest corner, stream input west and output east at the spine.

Both revisions pass the full sign-off (`SIGNOFF PASS`) at both levels, with
the project's own checks: A0 on the layouts of commit 2769f7e, and B0, the hold
and transition ECO on those routed A0 databases, on the layouts of commit
45cc065. The RTL was frozen at 43f51c1 and changed once since, at c989c48, for
the cases T1 to T5 of the design review (stopping and rerouting tiles of a fork,
dummy pixels); both levels were laid out and signed off again after it, and the
RTL is frozen at that commit.

## Targets and results

A0 figures come from the full sign-off runs of both levels (runs/signoff-2.rst)
and the project's own checks on the same layouts (`make own-checks`), unless
the run column names another record in [runs/](runs/README.rst).

| target (specification) | tile | cluster | run |
| --- | --- | --- | --- |
| clock 800 MHz at SS, setup with 30 ps uncertainty and 5% OCV | +44.7 ps | +71.6 ps, flat +59.0 ps | signoff-2, flat timing |
| hold at SS and FF, 5 ps uncertainty | +12.5 ps | +14.9 ps, flat +15.2 ps | signoff-2, flat timing |
| AHB-Lite clock 400 MHz, scan shift 100 MHz, both modes | met | met | signoff-2 |
| clock insertion: tile 350 ps, cluster 595 ps | 255.9 ps | 586.0 ps flat | clock-tree check |
| skew: tile 80 ps (65 planned), cluster 100 ps flat | 29.8 ps | 59.9 ps flat | clock-tree check |
| tile clock pins spread at most 30 ps | | 13.7 ps (SS), 20.9 ps (FF) | clock-tree check |
| max transition: data 150 ps, clock 80 ps | 131.0 ps, 72.8 ps | 122.2 ps, 72.8 ps | signoff-2, clock-transition check |
| hold buffers under 8% of cell area | 1.32% | 0.33% | hold-buffer check |
| SLVT at most 35% of cells | 1.6% | 9.8% | SLVT check |
| utilization 54% per tile | 53.1% | | signoff-2 |
| channels between tiles at most 12 um | | 11.664 um | utilization check |
| layers: tile M1-M6, top M1-M7, power M8-M9 | met | met | signoff-2, floorplan check |
| static IR drop: 0.8% tile, 1.7% top (2.5% together) | 0.55% | 1.39% (VDD), 1.46% (VSS) | signoff-2 |
| throughput at least 133 Msample/s | | 133.59 | testbench, workload run |
| about 180,000 placed cells (plan corrected to 219,000) | 32,646 | 215,290 in all | placed-cell check |
| 42 SRAMs | 7 | 42 | signoff-2 |
| coverage 90% of lines and branches | 100%, 99.8% | 99.6%, 99.5% | signoff-2 |
| mutants 26 of 30 and 14 of 20 caught | 28, 18 | 29, 19; with the final bench 29, 20 and the second draw 29, 19 | signoff-2, tb/README.rst |
| no control output unknown after reset | | 67 outputs, none unknown | four-state reset check |
| scan shift through every chain | 4 chains | 32 chains | scan shift check |

Revision B0 (runs/eco-b0-1.rst): the B0 sign-off runs and `make own-checks-b0`.

| B0 target | tile | cluster | run |
| --- | --- | --- | --- |
| hold at SS and FF, 10 ps uncertainty | +7.6 ps | +9.9 ps, flat +10.2 ps | signoff-b0-1, flat timing |
| data transition at most 100 ps | 89.4 ps | 88.9 ps | signoff-b0-1 |
| setup with 30 ps uncertainty | +44.7 ps | +72.3 ps, flat +35.3 ps | signoff-b0-1, flat timing |
| logic equal to A0 | proved | proved | signoff-b0-1, equivalence |
| clock tree, ports, pins and outline frozen | met | met | signoff-b0-1, frozen check |
| at most 3% of A0 standard cells moved, SRAMs and tiles in place | 1 moved (0.003%) | none moved | ECO-change check |
| cells added and resized | 71, 36 | 91, 83 | ECO-change check |
| hold buffers under 8%, SLVT at most 35% | 1.40%, 1.7% | 0.40%, 10.0% | hold-buffer and SLVT checks |

## Documents

- [Topaz-ISP pixel cluster specification](doc/specification.rst): the plan, with floorplan, clocking, budgets and sizes.
- [Topaz-ISP pixel cluster interface](doc/interface.rst): ports, registers, address map and programming model.
- [Topaz-ISP pixel cluster integration notes](doc/integration.rst): what a chip integrator needs, with the hand-off views and the pin order tables ([tile](doc/pin_order_topaz_tile.csv), [cluster](doc/pin_order_topaz_cluster.csv)).
- [Design review](doc/design_review.rst): the review findings and the test or run that covers each.
- [runs/](runs/): the run table and the records of the runs that decided something.
- [tools/](tools/README.rst): which tool runs each step, and everything that names the tools.

## Tools the project needs

The sign-off is the installed `signoff` command, configured in `signoff/` for the
tile (`topaz_tile.toml`) and the cluster (`topaz_cluster.toml`). The limits of
the specification stand in `signoff/*.limits.toml` and are not edited here.
Synthesis, place and route, simulation and equivalence use the tools listed in
[tools/README.rst](tools/README.rst), with OpenROAD-flow-scripts for the stages
of the flow and OpenROAD, Verilator, Yosys and KLayout for the rest. Python 3
with pytest runs the reference model's tests.

## Test command

```
make ci
```

`.ci/run` installs what CI needs and calls it. It runs the model's unit tests,
the testbench on both levels (`signoff run --only lock,design,bench`), the
coverage and mutants, the tile and the cluster through placement with the checks on
unconstrained endpoints, unmatched constraints, illegal macros and unconnected
supplies, the equivalence proof of the placed tile netlist against the RTL, the
early sign-off of both levels, the floorplan check, and every own check on its
bad input.

Other targets: `make place-tile`, `make place-cluster`, `make synth`,
`make layout`, `make eco`, `make own-checks`, `make own-checks-b0`,
`make pictures`, `make check-floorplan`, `make views` for the hand-off views of
both levels and revisions ("Topaz-ISP pixel cluster integration notes",
"Hand-off views"), and
`make views-selftest`.

## Status

The figures of every run are in [runs/](runs/README.rst), with the report
lines of the full sign-off runs in runs/signoff-2.rst (A0) and
runs/eco-b0-1.rst (B0). `make signoff` rebuilds both levels from the RTL to
GDS, runs the B0 ECO on them, writes the hand-off views, and runs the sign-off
of each level and revision and the own checks; `make layout` stops before the
ECO and `make eco` builds B0.

Closed:

- full-size RTL (six tiles, 42 SRAMs, N_PE = 2) with its reference model and
  self-checking testbench (12 runs, 133.59 Msample/s on the workload run);
- constraints of both levels in both modes, floorplan, power grid, scan
  stitching (4 chains a tile, 32 at the cluster), clock trees, routing, GDS and
  the tile's hand-off views;
- the full sign-off of A0 and B0 at the tile and the cluster, and the own
  checks listed in [checks/README.rst](checks/README.rst);
- the design review's cases T1 to T5, each with its test in the `streams` run
  and, for the faults that the design had, a planted fault in the cluster's
  sign-off.

Open:

- the flat clock insertion is 586.0 ps against the cap of 595 ps, 9 ps of
  margin (runs/signoff-2.rst says where it grew);
- one mutant of the default draw and two of the second draw survive; the
  bench's notes (tb/README.rst) give the reasons;
- an `hresetn` shorter than one clk cycle (hclk more than about nine times
  as fast as clk) could let the replayed access take the abandoned one's
  answer; this was found by reading the design and no run checks it;
- the SRAM views are typical-only, so timing through the SRAMs, power and IR
  drop are estimates;
- the planned size of about 180,000 placed cells was corrected to 219,000 from
  the first synthesis ("Topaz-ISP pixel cluster specification", "Sizing").
