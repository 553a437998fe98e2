Topaz-ISP pixel cluster integration notes
=========================================

The cluster is delivered as one hard macro, ``topaz_cluster``, that contains six
copies of the hardened tile ``topaz_tile``. The SoC places two clusters, one
for each concurrent camera. This note lists what the SoC must provide and what
it receives.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - pin
     - requirement
   * - ``clk``
     - 800 MHz, from the SoC clock controller beside the southwest corner
   * - ``hclk``
     - 400 MHz AHB-Lite fabric clock, asynchronous to ``clk``
   * - ``rst_n``, ``hresetn``
     - active low, asynchronous, each asserted for at least 8 cycles of its clock with the clock running. ``rst_n`` also for at least two hclk cycles with ``hclk`` running, and ``hresetn`` for at least two clk cycles plus two hclk cycles with ``clk`` running, which is the longer limit when hclk runs more than three times as fast as clk

The two resets may be asserted and released in any order. The effect of each
reset alone is given in the interface manual ("Topaz-ISP pixel cluster
interface", "Resets"). In scan shift both clocks run at 100 MHz and
``scan_en`` is 1.

Port timing
-----------

The cluster is timed with these budgets, counted from the mean clock arrival at
the cluster's registers. Every port is driven by the equivalent of a BUFx4 cell
and loaded with 5 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay
     - output delay
   * - ``s_axis_*``, ``m_axis_*``
     - ``clk``
     - 550 ps
     - 500 ps
   * - AHB-Lite, ``irq``
     - ``hclk``
     - 1,200 ps
     - 1,100 ps

Every data port is registered inside the cluster, so the SoC sees no
combinational path through it.

Pins and outline
----------------

The outline is 578.448 x 287.28 um (0.166 mm2), about 2:1. The clock
pin sits at the southwest corner. The stream input is on the west edge at the
spine and the output on the east edge at the spine. AHB-Lite, ``irq``, the
resets and the scan pins are on the south edge near the clock corner. The LEF
abstract gives the exact pin order, and so does the pin order table (see
"Hand-off views").

Power
-----

The cluster uses M1 to M7 for signals and carries power on M8 and M9. Its
power pins in the LEF abstract are the M9 straps of ``VDD`` and ``VSS``, 47 of
each, 4 um wide over the full height of the outline and 12.5 um apart for each
net, with each VSS strap 6.25 um east of a VDD strap. The SoC feeds the M9
straps from bumps on a 50 um pitch for each rail, each under a 16 um pad, with
the VSS bumps offset by half a pitch in x and y from the VDD bumps (72 VDD and
55 VSS bumps over the outline). The sign-off's drop analysis is fed at these
bumps. The 2.5% static IR-drop limit counts from the bumps: 1.7% is allowed
from the bumps to the tile pins and the spine cells, and 0.8% inside each tile.

Hand-off views
--------------

``make views`` writes the views of both levels and both revisions to
``build/views/LEVEL/REVISION/`` (for example ``build/views/topaz_cluster/B0/``),
and ``make signoff`` builds them as well. Every view is made from the routed
database of its level and revision. The SoC needs the cluster's views. The
tile's views are the ones that the cluster was laid out and timed with, and are
handed over for a flat analysis.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - corner and mode
     - made from
   * - layout
     - ``LEVEL.gds``
     -
     - the flow's final GDS, merged by KLayout with the standard cells and, for the cluster, with the tile's GDS of the same revision
   * - abstract
     - ``LEVEL.lef``
     -
     - the routed database: outline, signal pins with their layer and shape, the VDD and VSS pins (see "Power"), and one obstruction over the outline on each layer that the level uses
   * - timing model
     - ``LEVEL_func_slow.lib``, ``LEVEL_func_typical.lib``, ``LEVEL_func_fast.lib``
     - functional mode at slow, typical and fast
     - the routed database with its extracted parasitics and the mode's constraints, with propagated clocks, without the driving cell and with no source latency, one corner a session
   * - timing model
     - ``LEVEL_shift_slow.lib``
     - scan shift at slow
     - as the functional models
   * - netlist
     - ``LEVEL.v``, and ``topaz_tile.v`` beside the cluster's
     -
     - the routed database without tap, fill and decap cells, with each tile as one ``topaz_tile`` cell in the cluster
   * - parasitics
     - ``LEVEL.spef``
     - slow, typical and fast
     - one extraction of the routed wires
   * - constraints
     - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - functional mode and scan shift, registers resolved at slow
     - the level's sign-off constraints as the timer holds them on the routed netlist with its parasitics at slow, written out by the timer with the port budgets of "Port timing" counted from named registers, and with the comment of each exception
   * - pin order
     - ``doc/pin_order_topaz_cluster.csv``, ``doc/pin_order_topaz_tile.csv``
     -
     - the A0 abstract, as pin, direction, side, layer and offset along the side from the outline's origin in um

The corners are those of the kit's libraries: slow is SS at 0.63 V and 100 C,
typical is TT at 0.70 V and 25 C, and fast is FF at 0.77 V and 0 C. The kit has
one extraction rule set for all corners, so one SPEF serves all three. The
cluster's model of each corner and mode is made with the tile's model of the
same corner, mode and revision. B0 keeps the A0 pins, so each level has one pin
order table, and ``make views`` writes it again and stops if the B0 abstract
gives a different one.

Some parts are not characterised. The SRAM views of the kit are typical-only at
0.70 V, and every corner's model times the SRAMs with them and the 10% derate
of the tile's constraints, so timing through the SRAMs is an estimate at every
corner, as are SRAM power and IR drop. The models carry timing alone, with no
power, noise or variation data, and the abstracts carry no antenna data. The
cluster's models leave out the exceptions that its constraints name with
``-to``, the bounds between ``clk`` and ``hclk``, so any port path that crosses
between the clocks is timed tighter in a model than in the sign-off. The
kit gives its SRAM macros no layout, so their cells in the GDS are empty.

The project's constraints count every port budget from the register nearest
the mean clock arrival, which the helper of the sign-off installation
(``/opt/signoff/sdc.tcl``) finds on the routed tree. The handed-over SDC names
that register as the ``-reference_pin`` of each input and output delay, so it
sources nothing and any timer reads it without the installation. It is written
by OpenROAD in a session with the level's LEF views, routed netlist, SPEF and
slow libraries and the project's constraints, in which the helper leaves the
SRAMs and the tiles out of the registers, as it does in the sign-off. The SDC
sets the clocks propagated, because the reference only holds on the built
tree. The registers are those of the slow corner. At fast the sign-off finds
registers of its own, so at fast the port slacks of the SDC differ from those
of the project's constraints by up to 1.1 ps on the tile and 5.1 ps on the
cluster (run sdc-1).

A timing model cannot carry the reference, and at the ports of a clock whose
registers spread in arrival its slack differs from the flat figure. On the A0
views the models read more slack than the netlist with its parasitics at the
``clk`` inputs of both levels. The sign-off figures are the flat ones.

The SoC balances its clock tree to the cluster's clock pins with the insertion
delay that the cluster's models carry, from the earliest to the latest clock
sink, as clock tree path arcs of ``clk`` and ``hclk``. The read-back of each
model prints them at the transition that a BUFx4 driver gives the pin, and
``make views`` lists them for both revisions. The figures below are those of
``make views`` on the layouts of commit 5459a84, the RTL of 6e2544b with the
top's clock trunk of runs/trunk-3.rst. They carry no on-chip variation, so the
flat timing of the same layout, with 5% OCV, puts the latest ``clk`` register
at SS 32 ps later (528.8 ps).

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - A0 insertion, ps
     - B0 insertion, ps
   * - ``clk``
     - slow
     - 392.7 to 497.0
     - 392.7 to 496.9
   * - ``clk``
     - typical
     - 298.5 to 374.5
     - 298.5 to 374.5
   * - ``clk``
     - fast
     - 247.3 to 310.1
     - 247.3 to 310.1
   * - ``hclk``
     - slow
     - 112.6 to 122.3
     - 112.7 to 122.5
   * - ``hclk``
     - typical
     - 89.1 to 97.5
     - 89.2 to 97.7
   * - ``hclk``
     - fast
     - 76.7 to 84.7
     - 76.8 to 84.9

Every view is read back once by the program that will consume it, and the log
of what was read is kept in ``logs/`` beside the views. A read-back that cannot
run or finds a mismatch stops ``make views``.

- The timer (OpenROAD) reads each LEF and timing model, holds their pins to
  each other by name and direction, places the block as the one cell of a
  wrapper, applies the mode's SDC at the wrapper's ports without its reference
  pins and propagated clocks, for which the wrapper has no register and no
  tree, and prints each clock's insertion and the worst slack of each port
  group from the model alone (``readback_model_MODE_CORNER.log``).
- The timer (OpenSTA) reads the netlist with the SRAM or tile models, counts the
  SRAMs or tiles, holds the ports to the pin order table, reads the SPEF, which
  must annotate every net with a load, applies the functional SDC and prints
  the worst slack of each port group at the slow corner
  (``readback_netlist.log``).
- The timer (OpenSTA) reads each SDC in a session whose ``PATH`` and Tcl
  library path hold nothing of the sign-off installation, after checking
  that the text sources no file, names none of the helper's procedures and
  has a comment in the paragraph of every exception and case analysis. It
  writes the constraints back, which must give the same lines, and times every
  port and the level on the netlist and SPEF at slow and fast. At slow every
  setup and hold slack must lie within 0.1 ps of the slack that the project's
  own constraints give on the same netlist and parasitics, with the helper
  resolving the registers in OpenROAD. The difference at fast is printed and
  not held to a limit (``readback_sdc_MODE.log``). The writer itself stops if
  an exception of the project's constraints is missing from what the timer
  holds, if the timer holds an exception that no commented constraint gives,
  or if a kind of constraint is not written at all (``write_sdc_MODE.log``).
- KLayout reads the GDS, holds its one top cell to the level's name and its
  bounding box to the LEF outline, and refuses an empty child cell other than
  the SRAMs' (``readback_gds.log``).

``make views-selftest`` shows each read-back failing once on a bad copy of the
A0 tile's views: a LEF without one pin, which the pin order table also shows, a
GDS with a shape past its outline and an empty child cell, a SPEF without some
nets, and functional SDCs that source the helper, lack the comment of the case
analysis, name a register 13 ps after the mean as reference, leave one port
without delays, hold a constraint that the timer ignores or do not say that
they are generated. The SDC read-back also fails once with the sign-off
installation on its ``PATH`` and Tcl library path, and the writer once on
constraints with an uncommented exception, an exception that a later one
replaces and a constraint that the timer ignores.

Revisions
---------

Two revisions are delivered. A0 is signed off with 5 ps of hold uncertainty and
a data transition limit of 150 ps. B0 has the same logic, pins, outline, clock
tree and tile placements after a hold and transition ECO, and is signed off
with 10 ps of hold uncertainty and 100 ps of data transition. ``make`` builds
A0 under ``build/flow/topaz_tile`` and ``build/flow/topaz_cluster``, and
``make eco`` builds B0 from the routed A0 databases under
``build/flow/topaz_tile_b0`` and ``build/flow/topaz_cluster_b0``. Each
revision has its own views (see "Hand-off views"). Their GDS, netlists,
parasitics and timing models differ by the cells that the ECO added and
resized, and their SDC by the two B0 limits and by the cluster's reference
register of ``hclk``, which the ECO's changes moved to another register. The
abstracts of both revisions give the same pin order. Software and the register
map are the same in both.

B1 is a metal-only change of B0 that adds STATUS bit 1 WAITING in each tile and
IRQ_STATUS and IRQ_MASK bit 24 INPUT_SOF at the top ("Topaz-ISP pixel cluster
interface"). It keeps B0's cells, places, pins, outline, clock tree, tile
placements and base layers, and B0's constraints. ``make eco-b1`` builds it
from the routed B0 databases under ``build/flow/topaz_tile_b1`` and
``build/flow/topaz_cluster_b1``, and ``make views`` writes its views under
``build/views/LEVEL/B1``. Its abstracts are B0's, byte for byte, so a chip that
instantiates B0 takes B1 with no change of floorplan or pin assignment. Its
netlists hold B0's cells with new connections, its GDS differs from B0's in M1
and above only, and its timing models and parasitics change only around the
spares that it uses. Scan chain 24 of the top is two registers longer in B1
(443) and chain 27 one longer (442), and chain 27 inverts from ``scan_in[27]``
to ``scan_out[27]``, so B1 needs test patterns of its own. B1 uses 9 of the tile's spare cells (groups
09, 13 and 15) and 30 of the top's (groups 01, 02 and 07); 25 groups of the
tile and 13 of the top are untouched, and the spare-cell check lists every
used spare with the net or register it now serves. Software that reads
STATUS bit 1 or bit 24 of the
interrupt registers must check the revision first, since A0 and B0 read 0 there.

Spare cells
-----------

Both levels and both revisions carry spare cells for a metal-only change after
tapeout: 28 groups in each tile and 16 in the top, each of two inverters, a
buffer, two NAND2, two NOR2, an AO21, an OA21, an XOR2, an AO22 for a 2:1 mux
and two D flip-flops, with a tie-low cell that holds every input of the group
("Topaz-ISP pixel cluster specification", "Spare cells"). They are named
``spare_gNN_KINDi`` in the netlists, DEF and GDS, are fixed, have open outputs
and tied clocks, and are outside the scan chains. A change uses them by
cutting an input off the group's tie net and wiring it in the metal
layers. In the timing models they appear as nothing, since they connect to no
port. Every cell of both levels, other than the clock gates that the RTL
instantiates, is a cell that the flow allows ("Cell use" in the
specification).

A change of this kind was made once on the routed A0 tile (run spare-1), with
a NOR2, an OA21 and a flip-flop of one group in front of a register's D input,
and routed without any cell moving or base layer changing. The spares and
their tie net are dont-touch, so the mark must be lifted for the edit and set
again after it. The spare flip-flop's clock can be joined to the leaf clock
net of the register beside it. Only the nets that lose a pin are routed again
from scratch. A net that only gains a pin keeps its wires and the router adds
a branch, which left the leaf's worst transition 1.1 ps higher. Routing the
whole leaf again raised it by 4.7 ps and widened the spread of its arrivals
from 2.1 to 6.1 ps. The registers have only QN, and a register's QN also
drives the scan input of the next register in its chain, so a spare driven
from a register loads a scan chain net. The spare-cell check fails on any
such change by design, since it expects every spare to be tied and unused.

Software
--------

After both resets software polls CROSS_STATUS until bit 0 is 0, then loads each
tile's program, tables and registers, sets the routes and enables the tiles.
Branches that a fork splits and the output joins must have equal latency. A
deadlocked fork shows as a steadily rising output stall counter of the forking
tile and is cleared by aborting the tiles concerned. A tile that is stopped, or
stopping, holds the next start of frame at its switch sink, so a fork that
feeds it waits until every tile that it feeds runs again or the route changes.
