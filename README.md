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
the project's own checks, in one clean `make signoff` of commit 78a1743: a
fresh clone with an empty build folder, built from the RTL to GDS, the B0 ECO,
the hand-off views and the four sign-off runs (runs/signoff-3.rst). The RTL
was frozen at 43f51c1 and changed once since, at c989c48, for the cases T1 to
T5 of the design review (stopping and rerouting tiles of a fork, dummy
pixels), and is frozen at that commit.

Release 1.0 is commit d8a2e44 (tag `release-1.0`): the design of commit 78a1743
in both revisions at both levels, with `signoff run --release` ending
`SIGNOFF PASS` for topaz_tile, topaz_cluster, topaz_tile_b0 and
topaz_cluster_b0 on the committed record of the clean run
([runs/release-1.0.rst](runs/release-1.0.rst)). The items still open at the
release are listed under "Status".

## Targets and results

Every figure below comes from the clean run signoff-3 of commit 78a1743: the
sign-off runs of both levels and revisions and the project's own checks on the
same layouts (`make own-checks`, `make own-checks-b0`). Flat figures are
timing of the routed cluster with each tile's routed netlist and parasitics, at
SS with 5% OCV unless a corner is named.

| target (specification) | tile | cluster | check |
| --- | --- | --- | --- |
| clock 800 MHz at SS, setup with 30 ps uncertainty and 5% OCV | +44.7 ps | +98.6 ps, flat +60.0 ps | sign-off slack, flat timing |
| hold at SS and FF, 5 ps uncertainty | +12.5 ps | +12.5 ps, flat +12.7 ps | sign-off slack, flat timing |
| AHB-Lite clock 400 MHz, scan shift 100 MHz, both modes | met | met | sign-off slack |
| clock insertion: tile 350 ps (270 planned), cluster 595 ps (560 planned) | 255.9 ps | 492.6 ps flat (312.0 ps at FF) | clock-tree check |
| top's share of the insertion, 290 ps | | about 241 ps to the tile pins | flat clock path (runs/trunk-1.rst) |
| skew: tile 80 ps (65 planned), cluster 100 ps flat | 29.8 ps | 41.5 ps flat | clock-tree check |
| tile clock pins spread at most 30 ps | | 10.5 ps (SS), 15.4 ps (FF) | clock-tree check |
| max transition: data 150 ps, clock 80 ps | 131.0 ps, 72.8 ps | 106.8 ps, 72.8 ps | sign-off electrical, clock-transition check |
| hold buffers under 8% of cell area | 1.32% | 0.07% | hold-buffer check |
| SLVT at most 35% of cells | 1.6% | 14.3% | SLVT check |
| utilization 54% per tile | 53.1% | | utilization check |
| outline: tile 23,000 um2, cluster 168,000 um2 | 22,785 um2 | 166,177 um2 | sign-off goals |
| channels between tiles at most 12 um | | 11.664 um | utilization check |
| layers: tile M1-M6, top M1-M7, power M8-M9 | met | met | sign-off routing, floorplan check |
| static IR drop: 0.8% tile, 1.7% top (2.5% together) | 0.55% | 1.39% (VDD), 1.46% (VSS) | sign-off IR drop |
| throughput at least 133 Msample/s | | 133.59 | testbench, workload run |
| about 180,000 placed cells (plan corrected to 219,000) | 32,646 | 215,141 in all | placed-cell check |
| 42 SRAMs | 7 | 42 | sign-off |
| coverage 90% of lines and branches | 100%, 99.8% | 99.8%, 99.6% | sign-off coverage |
| mutants 26 of 30 and 14 of 20 caught | 28, 18 (30, 19 with the bench after release 1.0) | 29, 20 | sign-off mutants, runs/bench-2.rst |
| planted faults caught | | 5 of 5 | sign-off faults |
| no control output unknown after reset | | 67 outputs, none unknown | four-state reset check |
| scan shift through every chain | 4 chains | 32 chains | scan shift check |

Revision B0, the hold and transition ECO on the routed A0 databases
(runs/eco-b0-2.rst for the ECO's fix):

| B0 target | tile | cluster | check |
| --- | --- | --- | --- |
| hold at SS and FF, 10 ps uncertainty | +7.8 ps | +7.5 ps, flat +7.7 ps | sign-off slack, flat timing |
| data transition at most 100 ps | 89.4 ps | 89.0 ps | sign-off electrical |
| setup with 30 ps uncertainty | +44.7 ps | +98.4 ps, flat +56.7 ps | sign-off slack, flat timing |
| logic equal to A0 | proved | proved | sign-off equivalence |
| clock tree, ports, pins and outline frozen | met | met | sign-off frozen |
| at most 3% of A0 standard cells moved, SRAMs and tiles in place | 5 moved (0.015%) | none moved | ECO-change check |
| cells added and resized | 85, 22 | 65, 64 | ECO-change check |
| hold buffers under 8%, SLVT at most 35% | 1.34%, 1.6% | 0.07%, 14.3% | hold-buffer and SLVT checks |
| clock insertion and skew, flat | | 493.2 ps, 42.1 ps | clock-tree check |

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
lines of the clean sign-off run in runs/signoff-3.rst. `make signoff`
rebuilds both levels from the RTL to GDS, runs the own checks on them, runs
the B0 ECO and the own checks on B0, writes and reads back the hand-off views
of both levels and revisions, and runs the sign-off of the four
configurations; `SIGNOFF_ARGS=--record` records their figures. `make layout`
stops before the ECO, `make eco` builds B0 and `make views` the views.

Closed:

- full-size RTL (six tiles, 42 SRAMs, N_PE = 2) with its reference model and
  self-checking testbench (12 runs, 133.59 Msample/s on the workload run);
- constraints of both levels in both modes, floorplan, power grid, scan
  stitching (4 chains a tile, 32 at the cluster), clock trees, routing and GDS;
- the cluster's clock trunk rebuilt inside the top's 290 ps share: flat
  insertion 492.6 ps against 586.0 ps before, with the spine registers clocked
  to the tile registers' mean (runs/trunk-1.rst);
- the B0 flat setup loss traced to barred delay cells placed by the ECO, and
  fixed in the ECO script: +56.7 ps flat against +35.3 ps before
  (runs/eco-b0-2.rst);
- the shortest `hresetn`, two clk cycles plus two hclk cycles as well as 8
  hclk cycles, stated in the interface manual and the integration notes and
  run at exactly that width with clk at 6.4 hclk periods (review case T6);
- the hand-off views of both levels and revisions (`make views`) with their
  read-backs, and the pin order tables;
- release 1.0: `signoff run --release` passed for all four configurations
  (runs/release-1.0.rst);
- the full sign-off of A0 and B0 at the tile and the cluster in one clean run,
  and the own checks listed in [checks/README.rst](checks/README.rst);
- the design review's cases T1 to T6, each with its test;
- after release 1.0, four bench cases on tile 0 (first-line rate, a 70-line
  frame, the frame event after a long frame kernel, scratchpad stores across a
  core reset) for the tile's mutant survivors, and the four configurations
  signed off again with them at 99c4896 (runs/bench-2.rst).

Open:

- the hold repair after detailed routing of A0 runs without the flow's list
  of barred cells and pads with HB1xp67 and HB2xp67 delay cells (892 and 104 in
  the tile); they are signed off, and were not replaced;
- the flow's own timer reads the clock trunk 53 to 60 ps earlier than flat
  timing with sta; the clock decisions rest on the flat figures;
- the cluster's timing models read more slack at the `clk` inputs than flat
  timing and leave out the clk-hclk bounds ("Topaz-ISP pixel cluster
  integration notes", "Hand-off views");
- mutant survivors: the cluster's draw leaves one of 30 (a synchronizer
  stage stuck at 1 in `topaz_sync2.sv`) and the tile's default draw one of 20
  control mutants (`topaz_tile_regs.sv` line 224), both with their reasons in
  tb/README.rst, after the bench gained a line rate, a tall frame and a frame
  event case for the tile's other three; the tile's draw with seed 2 leaves
  one of 30 and one of 20 (`topaz_nbr_input.sv` line 44 and
  `topaz_nbr_window.sv` line 141), neither of which can change a port, with
  their reasons in the same notes, after scratchpad stores across a core
  reset caught the third (`topaz_pe_lsu.sv` line 135);
- the deeper register trees of the new trunk cost 2.6% more clock-network
  power in the top than before (runs/trunk-1.rst);
- the SRAM views are typical-only, so timing through the SRAMs, power and IR
  drop are estimates;
- the planned size of about 180,000 placed cells was corrected to 219,000 from
  the first synthesis ("Topaz-ISP pixel cluster specification", "Sizing").
