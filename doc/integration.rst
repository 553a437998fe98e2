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
     - active low, asynchronous, each asserted for at least 8 cycles of its clock with the clock running. ``hresetn`` also for at least two clk cycles plus two hclk cycles with ``clk`` running, which is the longer limit when hclk runs more than three times as fast as clk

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
abstract gives the exact pin order.

Power
-----

The cluster uses M1 to M7 for signals and carries power on M8 and M9. The SoC
feeds the M9 straps from bumps on a 50 um pitch for each rail, each under a
16 um pad. Of the 2.5% static IR-drop limit, 1.7% is allowed from the bumps to
the tile pins and the spine cells, and 0.8% inside each tile.

Hand-off views
--------------

``make`` builds, for each level, the GDS, the LEF abstract, Liberty timing
views at the slow and fast corners, the netlist, the SPEF and the SDC, under
``build/``. The tile's views are used by the cluster and are not needed by the
SoC. The SRAM views are typical-only, so timing figures that rest on them are
estimates.

Revisions
---------

Two revisions are delivered. A0 is signed off with 5 ps of hold uncertainty and
a data transition limit of 150 ps. B0 has the same logic, pins, outline, clock
tree and tile placements after a hold and transition ECO, and is signed off
with 10 ps of hold uncertainty and 100 ps of data transition. ``make`` builds
A0 under ``build/flow/topaz_tile`` and ``build/flow/topaz_cluster``, and
``make eco`` builds B0 from the routed A0 databases under
``build/flow/topaz_tile_b0`` and ``build/flow/topaz_cluster_b0``, with the same
views. Software and the register map are the same in both.

Software
--------

After both resets software polls CROSS_STATUS until bit 0 is 0, then loads each
tile's program, tables and registers, sets the routes and enables the tiles.
Branches that a fork splits and the output joins must have equal latency. A
deadlocked fork shows as a steadily rising output stall counter of the forking
tile and is cleared by aborting the tiles concerned. A tile that is stopped, or
stopping, holds the next start of frame at its switch sink, so a fork that
feeds it waits until every tile that it feeds runs again or the route changes.
