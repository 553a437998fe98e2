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

Both levels pass the full sign-off (`SIGNOFF PASS`) and the project's own
checks at commit 43f51c1: revision A0 is signed off at its targets. The RTL is
frozen at that commit. The B0 hold and transition ECO is not started.

## Targets and results

Figures come from the full sign-off runs of both levels (runs/signoff-1.rst)
and the project's own checks on the same layouts (`make own-checks`), unless
the run column names another record in [runs/](runs/README.rst).

| target (specification) | tile | cluster | run |
| --- | --- | --- | --- |
| clock 800 MHz at SS, setup with 30 ps uncertainty and 5% OCV | +35.1 ps | +141.5 ps, flat +33.0 ps | signoff-1, flat timing |
| hold at SS and FF, 5 ps uncertainty | +14.5 ps | +17.6 ps, flat +14.7 ps | signoff-1, flat timing |
| AHB-Lite clock 400 MHz, scan shift 100 MHz, both modes | met | met | signoff-1 |
| clock insertion: tile 350 ps, cluster 595 ps | 247.9 ps | 509.5 ps flat | clock-tree check |
| skew: tile 80 ps (65 planned), cluster 100 ps flat | 29.6 ps | 43.4 ps flat | clock-tree check |
| tile clock pins spread at most 30 ps | | 11.4 ps | clock-tree check |
| max transition: data 150 ps, clock 80 ps | 125.6 ps, 49.5 ps | met, 63.4 ps | signoff-1, clock-transition check |
| hold buffers under 8% of cell area | 1.57% | 0.65% | hold-buffer check |
| SLVT at most 35% of cells | 2.4% | 6.2% | SLVT check |
| utilization 54% per tile | 53.4% | | signoff-1 |
| channels between tiles at most 12 um | | 11.664 um | utilization check |
| layers: tile M1-M6, top M1-M7, power M8-M9 | met | met | signoff-1, floorplan check |
| static IR drop: 0.8% tile, 1.7% top (2.5% together) | 0.47% | 1.39% (VDD), 1.46% (VSS) | signoff-1 |
| throughput at least 133 Msample/s | | 133.59 | testbench, workload run |
| about 180,000 placed cells (plan corrected to 219,000) | 33,592 | 219,143 in all | placed-cell check |
| 42 SRAMs | 7 | 42 | signoff-1 |
| coverage 90% of lines and branches | 100%, 99.8% | 99.6%, 99.5% | signoff-1 |
| mutants 26 of 30 and 14 of 20 caught | 28, 18 | 29, 19 | signoff-1 |
| no control output unknown after reset | | 67 outputs, none unknown | four-state reset check |
| scan shift through every chain | 4 chains | 32 chains | scan shift check |

## Documents

- [doc/specification.rst](doc/specification.rst): the plan, with floorplan, clocking, budgets and sizes.
- [doc/interface.rst](doc/interface.rst): ports, registers, address map and programming model.
- [doc/integration.rst](doc/integration.rst): what a chip integrator needs.
- [doc/design_review.rst](doc/design_review.rst): the review findings and the test or run that covers each.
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
mutants, the tile and the cluster through placement with the checks on
unconstrained endpoints, unmatched constraints, illegal macros and unconnected
supplies, the equivalence proof of the placed tile netlist against the RTL, the
early sign-off of both levels and the floorplan check.

Other targets: `make place-tile`, `make place-cluster`, `make synth`,
`make pictures`, `make check-floorplan`.

## Status

The figures of every run are in [runs/](runs/README.rst), with the report
lines of the full sign-off in runs/signoff-1.rst. `make signoff` rebuilds both
levels from the RTL to GDS and runs the sign-off of each level and the own
checks; `make layout` stops before the sign-off.

Closed:

- full-size RTL (six tiles, 42 SRAMs, N_PE = 2) with its reference model and
  self-checking testbench (11 runs, 133.59 Msample/s on the workload run);
- constraints of both levels in both modes, floorplan, power grid, scan
  stitching (4 chains a tile, 32 at the cluster), clock trees, routing, GDS and
  the tile's hand-off views;
- the full sign-off of the tile and the cluster, and the own checks listed in
  [checks/README.rst](checks/README.rst).

Open:

- revision B0 (hold uncertainty 10 ps, data transition 100 ps) as an ECO on the
  routed A0 databases;
- a second mutant draw (`--seed 2`) at the cluster catches 25 of 30, one short
  of the bar; the default draw, which the sign-off uses, catches 29 of 30
  (tb/README.rst lists the survivors);
- the SRAM views are typical-only, so timing through the SRAMs, power and IR
  drop are estimates;
- the planned size of about 180,000 placed cells was corrected to 219,000 from
  the first synthesis (doc/specification.rst, "Sizing").
