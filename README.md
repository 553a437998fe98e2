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

Revisions A0 and B0 pass the full sign-off with the release bars
(`signoff run --release`, `SIGNOFF PASS`) at both levels, with the project's
own checks. Revision B1, a metal-only change of B0 with the spare cells that
adds STATUS bit 1 WAITING to each tile and bit 24 INPUT_SOF to the cluster's
interrupt registers, is built and proved equal to its patched RTL. The B1 tile
passes the full sign-off with the release bars. At the cluster the transition limit is open, where the new wires of the change
take two nets over 100 ps (see Status). The RTL is frozen at 6e2544b. All six
layouts are built from it: A0 from the RTL, B0 by its ECO on the A0 databases
and B1 by its metal-only change on the B0 databases.

Release 1.2 is not complete ([runs/release-1.2.rst](runs/release-1.2.rst)).
It is to be the design of the RTL of 6e2544b and its six layouts as commit
5459a84 builds them, whose tops have the clock trunk of
[runs/trunk-3.rst](runs/trunk-3.rst); the tiles are those of
[runs/fault-2.rst](runs/fault-2.rst), byte for byte. On these layouts
`signoff run --release` gave `SIGNOFF PASS` for topaz_tile, topaz_cluster,
topaz_tile_b0, topaz_cluster_b0 and topaz_tile_b1, and
`SIGNOFF FAIL` for topaz_cluster_b1 on its pending transition item alone, all
in the project's checkout (runs/trunk-3.rst). No clean `make signoff` of this
design has been run. Once complete, release 1.2 is named by the commit that adds its
final record.

Release 1.1 is commit 1b2aa8e: the design of commit be545a0, with legal cells
only, spare cells in both levels, the trunk model, the hand-off SDC written by
the timer and GDS without dates. A clean `make signoff` of be545a0 (a fresh
clone with an empty build folder beside the locked limits) built both levels
from the RTL to GDS, the B0 ECO, every own check and the hand-off views, and
signed off all four configurations with `--record`; `signoff run --release`
then passed on all four ([runs/release-1.1.rst](runs/release-1.1.rst)). It is
rebuilt by `make signoff` in a clone of the release commit beside the locked
limits, and its DEF and GDS digests are in its record.

Release 1.0 is commit d8a2e44: the design of commit 78a1743, signed off with
`signoff run --release` for all four configurations
([runs/release-1.0.rst](runs/release-1.0.rst)). It carries barred delay and
inverter cells and no spare cells, and is rebuilt by `make signoff` in a clone
checked out at d8a2e44, beside the locked limits. Its layouts' DEF digests are
in its record; its GDS digests name the files of that build only, since its GDS
headers carry the time of writing.

## Targets and results

The figures below come from the release runs of the six configurations on the
layouts of the RTL of 6e2544b that commit 5459a84 builds in the project's
checkout: the tiles' from [runs/fault-2.rst](runs/fault-2.rst), whose tile
layouts are the same bytes, and the tops' from
[runs/trunk-3.rst](runs/trunk-3.rst), with the clock trunk restaged. The
project's own checks ran on the same layouts (`make own-checks`,
`make own-checks-b0`, `make own-checks-b1`).
Flat figures are timing of the routed cluster with each tile's routed netlist
and parasitics, at SS with 5% OCV unless a corner is named.

| target (specification) | tile | cluster | check |
| --- | --- | --- | --- |
| clock 800 MHz at SS, setup with 30 ps uncertainty and 5% OCV | +31.3 ps | +58.1 ps, flat +28.8 ps | sign-off slack, flat timing |
| hold at SS and FF, 5 ps uncertainty | +14.8 ps | +14.1 ps, flat +15.2 ps | sign-off slack, flat timing |
| AHB-Lite clock 400 MHz, scan shift 100 MHz, both modes | met | met | sign-off slack |
| clock insertion: tile 350 ps (270 planned), cluster 595 ps (560 planned) | 263.4 ps | 528.8 ps flat (329.2 ps at FF) | clock-tree check |
| top's share of the insertion, 290 ps | | 254.9 ps to the latest tile pin | flat clock report |
| skew: tile 80 ps (65 planned), cluster 100 ps flat | 29.6 ps | 42.0 ps flat | clock-tree check |
| tile clock pins spread at most 30 ps | | 12.2 ps (SS), 4.4 ps (FF) | clock-tree check |
| max transition: data 150 ps, clock 80 ps | 130.3 ps, 52.1 ps | 128.7 ps; clock 66.4 ps at SS on the sign-off's parasitics (`clock_column0_1/A`), 56.0 ps flat | sign-off electrical; clock pins read on the sign-off's parasitics (runs/trunk-3.rst); clock-transition check |
| hold buffers under 8% of cell area | 1.92% | 0.62% | hold-buffer check |
| SLVT at most 35% of cells | 2.2% | 7.5% | SLVT check |
| utilization 54% per tile | 53.5% | | utilization check |
| outline: tile 23,000 um2, cluster 168,000 um2 | 22,785 um2 | 166,177 um2 | sign-off goals |
| channels between tiles at most 12 um | | 11.664 um | utilization check |
| layers: tile M1-M6, top M1-M7, power M8-M9 | met | met | sign-off routing, floorplan check |
| static IR drop: 0.8% tile, 1.7% top (2.5% together) | 0.48% | 1.39% (VDD), 1.46% (VSS) | sign-off IR drop |
| throughput at least 133 Msample/s | | 133.59 | testbench, workload run |
| about 180,000 placed cells (plan corrected to 219,000) | 33,336 and 392 spares | 217,443 in all, and 2,576 spares | placed-cell check |
| only cells that the flow allows | none barred (9 clock gates of the RTL) | none barred | barred-cell check |
| spare cells, about 1% of the cell area | 28 groups, 392 cells, 45.72 um2 (0.98%) | 16 groups, 224 cells, 26.13 um2 (1.07%) | spare-cell check |
| 42 SRAMs | 7 | 42 | sign-off |
| coverage 90% of lines and branches | 100%, 99.8% | 99.8%, 99.6% | sign-off coverage |
| mutants 26 of 30 and 14 of 20 caught | 30 of 30, 19 of 20 | 29 of 30, 20 of 20 | sign-off mutants |
| planted faults caught | | 5 of 5 | sign-off faults |
| no control output unknown after reset | | 67 outputs, none unknown | four-state reset check |
| scan shift through every chain | 4 chains | 32 chains | scan shift check |

Revision B0, the hold and transition ECO on the routed A0 databases:

| B0 target | tile | cluster | check |
| --- | --- | --- | --- |
| hold at SS and FF, 10 ps uncertainty | +10.2 ps | +9.3 ps, flat +10.4 ps | sign-off slack, flat timing |
| data transition at most 100 ps | 83.4 ps | 89.1 ps | sign-off electrical |
| clock transition at most 80 ps | as A0 | 66.3 ps at SS on the sign-off's parasitics (`clock_column0_1/A`) | clock pins read on the sign-off's parasitics (runs/trunk-3.rst) |
| setup with 30 ps uncertainty | +31.2 ps | +58.0 ps, flat +27.8 ps | sign-off slack, flat timing |
| logic equal to A0 | proved | proved | sign-off equivalence |
| clock tree, ports, pins and outline frozen | met | met | sign-off frozen |
| at most 3% of A0 standard cells moved, SRAMs and tiles in place | 10 moved (0.030%) | 8 moved (0.045%) | ECO-change check |
| cells added and resized | 505, 298 | 687, 390 | ECO-change check |
| spare cells unchanged and unused | met | met | spare-change check |
| hold buffers under 8%, SLVT at most 35% | 1.93%, 2.4% | 0.62%, 7.8% | hold-buffer and SLVT checks |
| clock insertion and skew, flat | | 528.6 ps, 42.0 ps | clock-tree check |

Revision B1, the metal-only change of B0 with spare cells. Its figures come
from the release runs of topaz_tile_b1 and topaz_cluster_b1 and from
`make own-checks-b1` on the same layouts (runs/fault-2.rst for the tile,
runs/trunk-3.rst for the cluster).

| B1 target | tile | cluster | check |
| --- | --- | --- | --- |
| function of the patched RTL | proved | proved | sign-off equivalence |
| no cell added, removed, resized or moved | 0 of each | 0 of each | ECO-change check, sign-off frozen |
| base layers, ports, pins, pin order, outline, clock tree as B0 | met | met, 3 spare flip-flops as new clock sinks | sign-off frozen, metal-only check |
| hold at SS and FF, 10 ps uncertainty | +10.2 ps | +9.2 ps, flat +10.4 ps | sign-off slack, flat timing |
| setup with 30 ps uncertainty | +31.2 ps | +58.0 ps, flat +27.9 ps | sign-off slack, flat timing |
| data transition at most 100 ps | 84.7 ps at SS | 204.6 ps, two nets over (open) | sign-off electrical |
| clock transition at most 80 ps | 41.1 ps at TT (limit 60), 52.1 ps at SS | 66.5 ps at SS on the sign-off's parasitics (`clock_column0_1/A`), 58.3 ps flat (`spare_g02_dff0`) | sign-off clocks, clock pins read on the sign-off's parasitics (runs/trunk-3.rst), clock-transition check |
| clock insertion and skew, flat | | 528.7 ps, 42.1 ps | clock-tree check |
| spares used | 9 cells in groups 09, 13 and 15 | 30 cells in groups 01, 02 and 07 | spare-cell check |
| scan chains | 4, longest 1,184, unchanged | chain 24 at 443, chain 27 at 442 (inverting) | scan shift check |
| testbench on the patched RTL and both netlists | 12 runs pass on the RTL and both netlists, 133.59 Msample/s; mutants 30 of 30 and 19 of 20 | 12 runs pass on the RTL and both netlists; mutants 28 of 30 and 20 of 20 | sign-off bench, gate simulation and mutants |

![routed tile with its spare groups](doc/topaz_tile_spares.png)

The routed tile's cells, with its 28 spare groups highlighted, between the
line buffer and scratchpad SRAMs.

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
coverage and mutants, the testbench of revision B1 on its patched copy, the tile and the cluster through placement with the checks on
unconstrained endpoints, unmatched constraints, illegal macros and unconnected
supplies, the equivalence proof of the placed tile netlist against the RTL, the
early sign-off of both levels, the floorplan check, and every own check on its
bad input.

Other targets: `make place-tile`, `make place-cluster`, `make synth`,
`make layout`, `make eco`, `make eco-b1`, `make eco-b1-report`,
`make own-checks`, `make own-checks-b0`, `make own-checks-b1`,
`make b1-sources` (the patched copy of the RTL, model and testbench under
`build/eco-b1/src`),
`make pictures`, `make check-floorplan`, `make views` for the hand-off views of
both levels and revisions ("Topaz-ISP pixel cluster integration notes",
"Hand-off views"), and
`make views-selftest`.

## Status

The figures of every run are in [runs/](runs/README.rst), with the report
lines of the clean sign-off runs and the release runs in
runs/release-1.1.rst and runs/release-1.2.rst. `make signoff`
rebuilds both levels from the RTL to GDS, runs the own checks on them, runs
the B0 ECO and the own checks on B0, the B1 ECO and the own checks on B1,
writes and reads back the hand-off views of both levels and all three
revisions, and runs the sign-off of the six configurations;
`SIGNOFF_ARGS=--record` records their figures. `make layout`
stops before the ECO, `make eco` builds B0 and `make views` the views.

Closed:

- full-size RTL (six tiles, 42 SRAMs, N_PE = 2) with its reference model and
  self-checking testbench (12 runs, 133.59 Msample/s on the workload run);
- constraints of both levels in both modes, floorplan, power grid, scan
  stitching (4 chains a tile, 32 at the cluster), clock trees, routing and GDS;
- the cluster's clock trunk rebuilt inside the top's 290 ps share
  (runs/trunk-1.rst);
- the shortest `hresetn`, two clk cycles plus two hclk cycles as well as 8
  hclk cycles, stated in the interface manual and the integration notes and
  run at exactly that width with clk at 6.4 hclk periods (review case T6);
- the hand-off views of both levels and revisions (`make views`) with their
  read-backs, and the pin order tables;
- release 1.0 (runs/release-1.0.rst) and release 1.1
  (runs/release-1.1.rst);
- only cells that the flow allows, in every session that sizes or buffers:
  the barred-cell check found 2,575 barred cells in the release 1.0 tile and 25
  in its top, and finds none now, with hold padded by BUFx2 and BUFx4 cells
  (runs/legal-1.rst);
- spare cells planned in the specification and placed as a stage of the flow,
  28 groups in the tile and 16 in the top, fixed, tied, outside the chains and
  unchanged by the B0 ECO, with their own check (runs/legal-1.rst);
- the register block held at the spine's west end by a region, as the
  specification places it;
- the B0 ECO repairs transition again on its own routed wires until none is
  over 100 ps;
- the handed-over SDC of each level, mode and revision is written by the timer
  and reads without the sign-off installation, with the port slacks of the
  sign-off at SS (runs/sdc-1.rst);
- GDS written without dates, so that two builds of one commit give the same
  bytes: the clean run and the project's checkout built the same DEF and GDS
  at all four layouts of ba4e066 (runs/gds-1.rst, runs/signoff-4.rst);
- the full sign-off of both levels and revisions in the clean run of
  be545a0 and again with `--release`, and the own checks listed in
  [checks/README.rst](checks/README.rst) (runs/release-1.1.rst);
- one metal-only change with a spare group of the A0 tile (a NOR2, an OA21
  and the spare flip-flop in front of a register), routed with no cell moved
  and the base layers equal by XOR, and passing the sign-off's DRC and LVS
  (runs/spare-1.rst);
- the design review's cases T1 to T6, each with its test;
- why the top's slew-repair buffers fell from 2,411 in release 1.0 to 636 in
  release 1.1: the repair after global routing stops buffering the short
  nets in the spine once the trunk model has been read as SPEF
  (runs/slew-1.rst);
- revision B1 specified ("Revision B1" in the specification, the interface
  manual's register tables), patched (`eco/b1/`: RTL, model, testbench),
  built as a metal-only change of B0 by `make eco-b1` with no cell added,
  removed, resized or moved and the base layers equal to B0's, proved equal to
  the resynthesized patched RTL at both levels, with its own checks
  (`make own-checks-b1`), views and sign-off configurations
  (runs/eco-b1-1.rst);
- two tile faults mended in the RTL of every revision: a stopping tile now
  takes every sample that its sink slice held when the stop began, so it
  stops with no taken start of frame left there, and the window load of a
  taken group completes through an abort, so every load of an issued bundle
  reads its own group's window; each has a test in the testbench that fails on
  the RTL of d0085dd and passes now, and all six layouts were built again from
  the mended RTL (runs/fault-1.rst);
- a stopping tile whose frame the next start of frame cuts short completes
  that frame as a malformed one (EARLY_SOF, the rest 0) and stops, where it
  waited for the rest of the frame before: the switch shows the start of
  frame that a closed sink holds at its source on the tile's `tin_sof` while
  `tin_valid` is low, with no new pin; the streams run's new case fails at all
  34 points on the RTL of 544eed4 and passes now, and all six layouts were
  built again (runs/fault-2.rst);
- the top's clock trunk held on M6 and M7 in routing, which the trunk record
  had left open: on the first layout of 6e2544b the router laid 62 um of the
  line to tile column 0 on M4 and its buffer's input slew was 92.3 ps against
  80 ps; with the nets held it is 43.1 ps (runs/fault-2.rst);
- B1 in the tile within the transition limit on the layout of 6e2544b: terms
  with a single net take the spare group nearest its driver, the others come
  from the net of their function that the branch loads least for its driver,
  worst data transition 84.7 ps at SS (runs/fault-2.rst);
- the top's clock trunk within the 80 ps clock transition limit on the
  sign-off's parasitics: the sign-off's extraction reads the trunk's wire at
  about 12 ohm per um, and the west edge's single stage of 153 um read 82.8 ps
  at `clock_west_1/A` at SS (83.5 ps at B0); with repeaters at most 120 um
  apart up the west edge and along the spine the worst clock pin reads
  66.4 ps at A0, 66.3 ps at B0 and 66.5 ps at B1, for 30 ps more flat
  insertion (528.8 ps) (runs/trunk-3.rst).

Open:

- the project's clock-transition check reads the flow's extraction, which
  gives the trunk's 0.16 um wire about a third of the resistance that the
  sign-off's extraction gives it: it passed at 55.9 ps where the sign-off's
  parasitics read 82.8 ps, and it still reads the flow's. The sign-off's
  electrical check holds clock pins to the SDC's limit for all pins, not to
  its clock-path limit of 80 ps. The clock pins' reading on the sign-off's
  parasitics in runs/trunk-3.rst was made by hand with the timer and is no
  make target;
- the flow's reading of the cluster's clock trunk before routing, which the
  top's clock balancing and its repairs after the tree use, is up to 15.9 ps
  late against flat timing with the trunk model (25.9 ps early without it),
  over the 10 ps target; on the routed top the latest tile pin reads 0.5 ps
  from flat timing.
  The error follows the router's layers and lengths on each trunk net, and
  three attempts are recorded (runs/trunk-2.rst); the reading was not measured
  again since the trunk's nets are held on M6 and M7, nor since the trunk
  took two more stages (runs/trunk-3.rst);
- the handed-over SDC holds the reference registers that the sign-off's helper
  resolves at SS; at FF its port slacks differ from the project's constraints
  by up to 1.1 ps on the tile and 5.1 ps on the cluster (runs/sdc-1.rst);
- the cluster's timing models read more slack at the `clk` inputs than flat
  timing and leave out the clk-hclk bounds ("Topaz-ISP pixel cluster
  integration notes", "Hand-off views");
- mutant survivors: the cluster's draw leaves one of 30 (a synchronizer
  stage stuck at 1 in `topaz_sync2.sv`) and the tile's default draw one of 20
  control mutants (`topaz_tile_regs.sv` line 224), both with their reasons in
  tb/README.rst; the tile's draw with seed 2 leaves one of 30 and one of 20
  (`topaz_nbr_input.sv` line 44 and `topaz_nbr_window.sv` line 141), with
  their reasons in the same notes (runs/bench-2.rst); the B1 top's draw on
  the layouts of 6e2544b also leaves the reset of `input_sof` in the patched
  `topaz_cluster.sv` stuck at 1, with no better test yet (runs/fault-2.rst);
- B1 at the cluster: two nets stay over the 100 ps transition limit at SS
  (204.6 and 127.7 ps on the layouts of 5459a84; 7 pins). The event travels 112 um from a BUFx2 in the
  input slice's spare group, since the spine's groups lie 103 um apart with
  none between, and the decoded IRQ_MASK write has one OR3x1 driver 49 um from
  the nearest group. No spare lies where it could repeat these nets, and a
  metal-only change sizes no driver. Eight attempts are recorded
  (runs/eco-b1-1.rst, runs/eco-b1-2.rst), the change was not altered for the
  layouts of 6e2544b or 5459a84, and the item stands in `signoff/pending`;
- release 1.2 (runs/release-1.2.rst, runs/fault-2.rst, runs/trunk-3.rst): on
  the layouts of 5459a84 `--release` passed on the four A0 and B0
  configurations and on topaz_tile_b1 in the project's checkout;
  topaz_cluster_b1 fails on its pending transition item alone; no clean
  `make signoff` of this design has been run;
- the SRAM views are typical-only, so timing through the SRAMs, power and IR
  drop are estimates;
- the planned size of about 180,000 placed cells was corrected to 219,000 from
  the first synthesis ("Topaz-ISP pixel cluster specification", "Sizing").
