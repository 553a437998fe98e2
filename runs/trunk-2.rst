The flow's reading of the clock trunk before routing
====================================================

The cluster's clock trunk runs from the ``clk`` pin through nine BUFx16f stages
of 50 to 145 um to the three tile columns, on M6 and M7 under the
``clock_trunk`` rule (0.16 um wide, five times the layers' own width). The
trunk record (trunk-1) found the flow's stage report 53 to 60 ps earlier than
flat timing at the tile clock pins. The flow times the trunk three times: at
the tree stage on placement estimates (the balancing of clock_balance.tcl, the
repairs of clock_done.tcl and the stage report of that step), at global
routing on the global routes' estimates (the setup repair there), and on the
extracted wires after detailed routing (the hold repair of route_done.tcl and
the level report). Each was read on the route-4 layout (commit b123a95, a copy
of that build) against flat timing of the same layout: sta with both levels'
routed netlists and SPEF, SS, late arrival with 5% OCV.

Where the readings part
-----------------------

Late arrival at SS. The flat figure is read at the input of each tile's first
clock cell, behind the tile's short wire from its pin, since the timer gives no
arrival at a block's own pin.

.. list-table::
   :header-rows: 1

   * - route-4, b123a95
     - u_tile0
     - u_tile1
     - u_tile2
     - u_tile3
     - u_tile4
     - u_tile5
   * - tree stage (placement estimates)
     - 193.7
     - 195.4
     - 192.8
     - 193.6
     - 195.4
     - 192.8
   * - global routing (estimates of the global routes)
     - 309.3
     - 270.3
     -
     -
     -
     -
   * - routed top (level report, extracted)
     - 242.8
     - 233.2
     - 242.3
     - 243.1
     - 233.5
     - 241.9
   * - flat sta
     - 243.1
     - 233.5
     - 242.6
     - 243.4
     - 233.8
     - 242.2

The routed top agrees with flat timing to 0.3 ps at every tile pin. Both read
the same extracted SPEF of the top, both apply the 5% OCV derates of the
constraints, and the tile's slow model (``clk`` at 2.83 fF, with its clock tree
arcs) loads the trunk as the tile's own wire and root buffer do. Derates, the
tile model and the routed top's parasitics are therefore not the cause. The
tree stage's reading, which the balancing and the repairs of the tree stage act
on, is 38 to 50 ps early, with a 144 um spine stage at 33.8 ps against 43.9 ps
flat. The 53 to 60 ps of trunk-1, with its 27 ps on a 96 um spine stage, fits
this reading rather than that of the routed top. Route-3 itself was not built
again to confirm it. Global routing reads the trunk 37 to 66 ps late.

Per stage on the path to ``u_tile0/clk``, arrival at each stage's input:

.. list-table::
   :header-rows: 1

   * - stage input
     - tree stage
     - routed top
     - flat sta
   * - clock_west_1
     - 38.7
     - 45.9
     - 45.9
   * - clock_spine_1
     - 71.8
     - 89.4
     - 89.3
   * - clock_spine_2
     - 105.6
     - 133.3
     - 133.2
   * - clock_line0
     - 135.3
     - 171.8
     - 171.7
   * - clock_column0_1
     - 168.2
     - 213.8
     - 213.7
   * - u_tile0
     - 193.7
     - 242.8
     - 243.1

The slews at the trunk buffers' inputs read 25 to 32 ps at the tree stage
against 37 to 53 ps routed, so the wire is light as well as fast there.

Cause
-----

Before routing, the router's estimates price a clock net that reaches no
register by the resistance and capacitance per um of its routing layers (the
platform's values for M6 and M7), and clock nets that reach registers or blocks
by the signal values. ``set_wire_rc -clock -layer M6`` in cluster_clock.tcl
changes no estimate: the estimated SPEF of every net was the same with and
without it. For a net of the ``clock_trunk`` rule the capacitance stays that of
a wire of the layer's own width, whatever the rule's width and spacing (0.032
to 0.16 um wide and 0.032 to 0.3 um apart gave the same figures). The
resistance is scaled to the rule's width only in the session that created the
rule, which is the tree stage. Once the rule is read back from the database,
from global routing on, the layer's own resistance is used.

Extraction with the kit's rules gives the routed trunk of route-4 these values
per um of distance between the pins, via stacks and jogs included:

.. list-table::
   :header-rows: 1

   * - net
     - distance
     - extracted
     - per um
   * - clock_root_net (along y)
     - 136.0 um
     - 32.67 fF, 613 ohm
     - 0.240 fF, 4.51 ohm
   * - clock_west_1_net
     - 143.7 um
     - 37.01 fF, 647 ohm
     - 0.257 fF, 4.50 ohm
   * - clock_spine_1_net
     - 142.1 um
     - 35.79 fF, 619 ohm
     - 0.252 fF, 4.36 ohm
   * - clock_line0_net
     - 145.9 um
     - 36.37 fF, 610 ohm
     - 0.249 fF, 4.18 ohm
   * - clock_line2_net
     - 142.8 um
     - 35.48 fF, 604 ohm
     - 0.249 fF, 4.23 ohm

The platform's M6 value is 0.176 fF and 11.9 ohm per um, for the layer's own
width. Against this extraction the tree stage's estimates held 0.63 of the trunk
nets' capacitance and 0.47 of their Elmore delay. At global routing the
resistance was unscaled and the global routes put most of clock_line0_net,
clock_line2_net and clock_spine_2_net on M4, and the estimates of the trunk
nets held 0.9 to 1.5 times their capacitance and up to 4.7 times their Elmore
delay. The larger clock nets of the register trees, which have no such rule,
were estimated within 13% of their extraction at the tree stage.

Fix
---

After every estimate at the tree stage and at global routing, the nets of the
``clock_trunk`` rule that run from a cell to cells are read as SPEF from a model
of their wire (flow/scripts/trunk_parasitics.tcl, commit cf3e431 on the main line). Each load
gets a ladder of sections of at most 10 um from the driver, with the distance
between the pins along x and y at the ohms and fF per um of CLOCK_TRUNK_WIRE
(flow/topaz_cluster/config.mk: 4.3 ohm and 0.25 fF along x, 4.5 ohm and
0.24 fF along y, from the table above). The tile column nets, which end at the
tile pins on M5, keep their estimates, which were within 1.2 fF of extraction.
cluster_clock.tcl sources the script once the trunk is built, and the global
routing step sources it as PRE_GLOBAL_ROUTE_TCL. Since commit 9d32e19 an
estimate stops where no net of the rule is found (seen on the placed database,
before the trunk exists), and the tree stage and global routing of trunk-2 give
the same databases as at cf3e431. The hold repair after detailed routing and
the level report read the extracted wires as before.

Files changed: flow/scripts/trunk_parasitics.tcl (new),
flow/scripts/cluster_clock.tcl (one line), flow/topaz_cluster/config.mk (CLOCK_TRUNK_WIRE and
PRE_GLOBAL_ROUTE_TCL), the Makefile (the new script as an input of the
cluster's tree and global routing stages) and flow/scripts/flat_clock.tcl,
whose tile pin row was never written: it read the arrival at the tile's own
pin, which the timer does not give, and dropped the row in silence. It now
reads the input of each tile's first clock cell and stops if there is not
exactly one.

Three ways were tried on the route-4 placement, each through the tree stage
alone (about 20 s a run) and judged on the stage report and on the estimates
of the trunk nets against route-4's extraction:

.. list-table::
   :header-rows: 1

   * - attempt
     - tile pins at the tree stage
     - result
   * - M6 and M7 values for the trunk's wire (``set_layer_rc``, 0.24 fF per um)
     - 217.9 to 220.5 ps
     - Still 22 ps early, since the resistance stays scaled. With the
       resistance doubled as well 239.5 to 244.5 ps, but the clock nets of
       the register trees and of hclk, priced by the same layers, then read
       1.3 to 2 times their extraction, and the tree builder built other
       trees on them. Dropped.
   * - estimates from the kit's extraction rules (``set_extraction_rules_file``)
     - 185.7 to 189.5 ps
     - Trunk capacitance 0.57 of extraction, further off. Dropped.
   * - model of the trunk nets read as SPEF (kept)
     - 237.5 to 242.5 ps
     - On route-4's trunk the model, read through the tree stage's
       estimates, gives 241.7, 233.4 and 240.7 ps at u_tile0 to u_tile2, 0.1
       to 1.9 ps from flat timing. The model's values come from this layout.

After the fix
-------------

Run trunk-2: ``make route-cluster report-cluster`` with the model (the change
that commit cf3e431 brings to the main line, made on the design of release
1.0) and ``make report-flat`` with the flat report's tile pin row (c3157f7),
FLOW_CORES=4, in a copy of the route-4 build. The cluster ran again from its netlist.
Floorplan and placement came out the same as route-4's (same database digest),
and the layout differs from the tree stage on.

.. list-table::
   :header-rows: 1

   * - trunk-2, with the model
     - u_tile0
     - u_tile1
     - u_tile2
     - u_tile3
     - u_tile4
     - u_tile5
   * - tree stage
     - 238.5
     - 242.4
     - 237.5
     - 238.5
     - 242.5
     - 237.5
   * - global routing
     - 240.4
     - 244.3
     - 239.7
     - 240.3
     - 244.3
     - 239.6
   * - routed top
     - 264.4
     - 246.0
     - 246.7
     - 264.2
     - 246.0
     - 246.3
   * - flat sta
     - 264.8
     - 246.3
     - 247.0
     - 264.6
     - 246.3
     - 246.7

.. list-table::
   :header-rows: 1

   * - largest difference from flat timing at a tile pin
     - route-4 (before)
     - trunk-2 (after)
   * - tree stage
     - 49.8 ps
     - 26.3 ps (3.9 and 9.5 ps in the other columns)
   * - global routing
     - 66.2 ps
     - 24.4 ps (2.0 and 7.3 ps)
   * - routed top
     - 0.3 ps
     - 0.4 ps

On the path to ``u_tile2/clk`` the tree stage now reads 89.4, 133.4, 168.6 and
209.8 ps at the inputs of clock_spine_1, clock_spine_2, clock_line2 and
clock_column2_1, against 91.0, 135.8, 174.4 and 217.1 ps flat. On the same
trunk-2 database the global routing step without the model reads the tile pins
at 304.2 to 364.2 ps, 58 to 115 ps late.

What limits the correlation is the router's choice of layers for the trunk.
The model stands for the rule's wire on M6 and M7, where route-4's detailed
routing laid every long run of the trunk. In trunk-2 it laid 43.5 um of clock_line0_net on
M4 near the hub, 30 um of clock_root_net on M5 and 7.6 um of clock_west_1_net
on M4, all at the layers' own width (clock_line0_net extracted at 1364 ohm
against 610 in route-4). The column 0 tiles then arrive 26 ps after the tree
stage's reading, and the slew at the input of clock_column0_1 is 98.1 ps,
over the 80 ps clock limit. The global routes of both layouts put most of
clock_line0_net, clock_line2_net and clock_spine_2_net on M4, and
``set_routing_layers -clock M6-M7`` holds the other clock nets that reach no
register on M6 and M7, but not the nets of the rule. A global and detailed
route of trunk-2's tree stage database without the model at global routing
gave the same 43.4 um of M4, so the detour follows from the tree stage's
layout and not from the global routing estimates.

Flat timing of trunk-2 against route-4:

.. list-table::
   :header-rows: 1

   * - figure
     - route-4
     - trunk-2
     - limit
   * - flat clock insertion, SS
     - 492.6 ps
     - 514.3 ps
     - 560 ps
   * - flat skew, SS
     - 41.5 ps
     - 49.5 ps
     - 100 ps
   * - tile pin spread, SS (flat, midway between early and late)
     - 10.5 ps
     - 18.4 ps
     - 30 ps
   * - tile pin spread, FF (level report, late)
     - 15.9 ps
     - 28.8 ps (27.5 ps flat)
     - 30 ps
   * - top registers' mean after the tile registers' mean, flat
     - +6.5 ps
     - +9.7 ps
     -
   * - flat setup at SS, hold at FF
     - +60.0, +11.9 ps
     - +60.0, +11.5 ps
     -
   * - the top's own setup at SS (level report)
     - +108.0 ps
     - +58.5 ps
     -
   * - clock pins over the transition limit (level report)
     - 0
     - 1 (clock_column0_1/A, 98.1 ps)
     - 0

The top's own worst setup path in trunk-2 is the port path from ``scan_in[18]``
to ``u_tile4``, whose input delay counts from the mean clock arrival (503.8 ps
there).

On the layouts with legal cells and spare cells
-----------------------------------------------

The model was then taken into the flow with the legal cells, the spare cells
and the register block's region (runs/legal-1.rst), and the top laid out
again from its netlist with and without it (FLOW_CORES=4 and 8, the same
placement in both). Tile clock pins, late arrival at SS:

.. list-table::
   :header-rows: 1

   * - reading
     - u_tile0
     - u_tile1
     - u_tile2
     - largest difference from the routed top
   * - without the model (8f6b3ad): tree stage
     - 199.1
     - 198.2
     - 194.6
     - 25.9 ps early
   * - without the model: routed top
     - 225.0
     - 216.7
     - 217.5
     -
   * - with the model (9d32e19): tree stage
     - 247.6
     - 249.3
     - 242.9
     - 15.9 ps late
   * - with the model: routed top
     - 232.5
     - 236.6
     - 227.0
     -

The north row reads the same as the south row to 0.2 ps. With the model the
latest tile pin reads 236.6 ps in the routed top and 237.1 ps flat (late, the
flat report's tile pin row); the other pins were not compared one by one. With the model the tree stage misses by at most
15.9 ps, against 25.9 ps without it, so the model is kept as the best of the
three attempts, and the 10 ps target stays open at the tree stage. Its values
come from route-4's trunk, which the router laid on M6 and M7, and on this
layout the trunk came out faster than the model: the remaining error follows
the router's layers and lengths on each trunk net, which no estimate before
routing knows. The clock slews on the trunk stay at 50 ps or less in both
layouts, and the flat figures with the model are insertion 468.8 ps, flat
setup +62.5 ps and hold +12.8 ps at FF, tile pin spread 8.1 ps at SS.

Open and not checked
--------------------

- The trunk's layers are not held in routing. Holding the nets of the rule on
  M6 and M7 is the next step for both the correlation and the clock transition.
  Trunk-2 is not fit for sign-off as it stands (98.1 ps at clock_column0_1/A,
  and a flat FF tile pin spread of 27.5 ps against 30 ps).
- One full layout was made (trunk-2). No sign-off was run on it, and the
  decisions of the tree stage's balancing and repairs were not compared with
  sign-off's own figures.
- The hold repair of route_done.tcl reads the same extraction as the level
  report but was not read on its own.
- CLOCK_TRUNK_WIRE comes from route-4's extraction and holds for the rule's
  width and spacing, the trunk's layers and the kit's present rules. A change to
  any of them needs new values. The kit has one set of wire values, so the same
  values serve both corners. The trunk was compared stage by stage at SS only.
- The tile's own trunk (rule of 0.12 um on M5 and 0.16 um on M6) has the same
  gap at its tree stage: its stage report reads the first trunk stage 4.7 ps
  early (40.4 against 45.1 ps routed). The tile flow was not changed.
- ``set_wire_rc -clock -layer M6`` was left in cluster_clock.tcl, though it
  changes none of the router's estimates.
