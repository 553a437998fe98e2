Legal cells and spare cells
===========================

Release 1.0 carried cells that the flow bars in both levels and both
revisions, and no spare cells. The barred-cell check (``make
check-barred-cells``) lists every instance of a master that matches the
flow's list (``*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*``) in each level's
netlist, and allows only the clock gates that the RTL instantiates. On the
release 1.0 netlists (the DEF digests of runs/release-1.0.rst) it failed:

.. code-block:: text

   barred_cells: topaz_tile: INVxp33_ASAP7_75t_R 1406 barred (_27318_, _27321_, _27450_)
   barred_cells: topaz_tile: HB1xp67_ASAP7_75t_R 892 barred (hold10000, hold10001, hold10002)
   barred_cells: topaz_tile: HB2xp67_ASAP7_75t_R 104 barred (hold8250, hold8251, hold8252)
   barred_cells: topaz_tile barred cells that synthesis or a repair chose 2,575 (11 masters), target 0: MISS
   barred_cells: topaz_cluster barred cells that synthesis or a repair chose 25 (3 masters), target 0: MISS

The spare-cell check (``make check-spare-cells``) failed on the same layouts
with 12 misses, among them:

.. code-block:: text

   spare_cells: topaz_tile spare groups 0 (no cell named spare_gNN_KINDi), target at least one: MISS
   spare_cells: topaz_cluster u_tile0: groups in its half of the spine 0, y 129.60 to 143.64 um, x 4.75 to 186.62 um, target at least 1: MISS
   spare_cells: FAIL, 12 missed

Cause
-----

Two sessions sized or buffered cells without the list. The floorplan stage of
the flow repairs setup on the synthesized netlist before any stage has barred
a cell, and it resized the tile's gates into 1,617 INVxp33, INVxp67, NAND2xp67
and NOR2xp67 cells (3,191 after the floorplan, 1,617 left after placement
removed its buffers). The hold repair after detailed routing
(``route_done.tcl``) runs in a session that the flow's detailed-routing stage
opens without the list, and padded hold with HB1xp67 and HB2xp67 delay cells.
The top had 24 HB cells of the same repair and one HB3xp67 port buffer. B0
inherited them all.

Fix
---

``flow/scripts/legal_cells.tcl`` bars the flow's list in a session. Each
session that can choose or resize a cell now applies it:

.. list-table::
   :header-rows: 1

   * - session
     - what sizes or buffers
     - list applied by
   * - floorplan
     - setup repair on the synthesized netlist, tie cells
     - ``legal_cells.tcl`` as the stage's first hook (new)
   * - global placement
     - timing-driven buffering, scan stitching (named cells)
     - the flow's stage
   * - resizing after placement
     - design repair
     - the flow's stage
   * - clock tree
     - trunk and tap buffers (named cells), tree builder, repairs after the tree
     - ``legal_cells.tcl`` in the clock scripts (new), then the flow's stage
   * - global routing
     - setup repair
     - the flow's stage
   * - detailed routing
     - port buffers, slew and hold repair in ``route_done.tcl``
     - ``legal_cells.tcl`` (new)
   * - B0 ECO
     - slew, hold and setup repair in ``eco_b0.tcl``
     - its own ``set_dont_use`` since f55b475
   * - spare cells
     - named legal cells only, no repair
     -
   * - reports, abstracts, views, fill and GDS
     - nothing
     -

Each session that applies it prints ``legal cells: 444 library cells barred``
in its log. Hold is now padded with BUFx2 and BUFx4 cells.

Spare cells
-----------

Spare cells are placed by ``flow/scripts/spare_cells.tcl`` after the tap cells
and before global placement, as planned in the specification ("Spare cells"):
groups of 15 RVT cells in two rows, tied low through their own tie cell,
fixed and dont-touch. The tile's 28 groups each take the free place of the rows
that lies farthest from the groups placed before it. The top's 16 groups sit
in the spine, two on each tile's side, and four at the west end.

With the list applied, placement pulled the top's register block into the
channel between the first two tiles and to the south edge, 120 um from the
spares planned for it. A region of the floorplan (``cluster_tiles.tcl``, 60 um
of the spine's west end) now holds the register block and the hclk
synchronizers where the specification places them.

Results
-------

Build in the project's checkout with every script of commit 0c183e1
(FLOW_CORES=8; the top with the trunk model of runs/trunk-2.rst), and the
checks of ``make own-checks`` and ``make own-checks-b0``.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 tile
     - tile A0
     - tile B0
     - release 1.0 top
     - top A0
     - top B0
   * - barred cells chosen by synthesis or a repair
     - 2,575 (B0 2,569)
     - 0
     - 0
     - 25 (B0 25)
     - 0
     - 0
   * - clock gates of the RTL, allowed
     - 9
     - 9
     - 9
     - 0
     - 0
     - 0
   * - hold cells
     - 1,016: 892 HB1xp67, 104 HB2xp67, 16 BUFx2, 3 BUFx4, 1 BUFx6f (B0 1,028)
     - 974: 716 BUFx2, 258 BUFx4
     - 981: 717 BUFx2, 264 BUFx4
     - 29: 22 HB1xp67, 2 HB2xp67, 1 HB3xp67, 2 BUFx2, 2 BUFx4 (B0 30)
     - 258: 222 BUFx2, 36 BUFx4
     - 261: 225 BUFx2, 36 BUFx4
   * - hold cell area, share of the cell area
     - 61.2 um2, 1.32% (B0 62.2 um2, 1.34%)
     - 78.5 um2, 1.67%
     - 79.2 um2, 1.68%
     - 1.9 um2, 0.07%
     - 19.9 um2, 0.80%
     - 20.1 um2, 0.81%
   * - spare cells (groups), area, share of the other cells
     - none
     - 392 (28), 45.72 um2, 0.98%
     - the same, unchanged
     - none
     - 224 (16), 26.13 um2, 1.07%
     - the same, unchanged
   * - farthest standard cell from a spare group
     -
     - 23.2 um
     -
     -
     -
     -
   * - standard cells without spares
     - 32,646
     - 32,870
     -
     - 19,265
     - 17,618
     -
   * - utilization (cells, taps and macros over the core)
     - 53.1%
     - 53.4%
     -
     -
     -
     -
   * - SLVT share
     - 1.6%
     - 2.5%
     - 2.5%
     - 14.3%
     - 7.2%
     -
   * - flat setup at SS, hold at FF
     -
     -
     -
     - +60.0, +12.7 ps (B0 +56.7, +7.7)
     - +62.5, +13.8 ps
     - +62.5, +8.8 ps (10 ps uncertainty)
   * - flat clock insertion at SS, skew
     -
     -
     -
     - 492.6 ps, 41.5 ps
     - 468.8 ps, 49.6 ps
     - 469.9 ps, 49.6 ps

The tile's B0 ECO added 62 cells and resized 28, and the top's added 270 and
resized 151 and moved two (eco-changes check). The spare-changes check found
the spares of both B0 levels equal to A0's in names, masters, places, status
and connections. The barred-cell check on the placed netlists runs in CI.

The hold cells take up more area than before, since a BUFx2 delays less than
an HB1xp67, and the tile's hold cells take 78.5 um2 against 61.2 um2. The
top's hold cells grew from 29 to 258 (0.80% of its cell area); the paths that
they pad were not traced one by one.

B0 with the ECO's transition margin of 20%
-------------------------------------------

The ECO's transition margin was raised from 10% to 20% at 915e3f9
(runs/signoff-4.rst). On the same A0 databases the B0 figures are then:

.. list-table::
   :header-rows: 1

   * - figure
     - tile B0
     - top B0
   * - barred cells chosen by synthesis or a repair
     - 0
     - 0
   * - hold cells
     - 993: 730 BUFx2, 263 BUFx4, 1.69% of the cell area
     - 263: 227 BUFx2, 36 BUFx4, 0.80%
   * - ECO cells added, resized, moved
     - 559, 298, 9 (0.027%)
     - 683, 415, 15 (0.084%)
   * - spare cells against A0
     - unchanged
     - unchanged
   * - flat setup at SS, hold at FF (10 ps uncertainty)
     -
     - +63.2 ps, +7.6 ps


- The spare cells were not used in a trial metal-only change; that a group
  can build a function of four inputs with a register rests on the mix.
- The tie nets of the spares were routed by the flow and checked by LVS and
  the spare check's connection test, not simulated.
- The sign-off figures of this build are in the clean run of release 1.1.
