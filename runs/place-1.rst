First placement of both levels
==============================

The first netlists of the tile and the top were taken through floorplan, power
grid, scan swap and placement (``make place-tile place-cluster``), with ideal
clocks, both corners loaded, 5% derates, 10% on the SRAMs and 30 ps of setup
uncertainty. The top was placed with the placed tile's abstract.

Outline
-------

After the scan swap the tile held 4,018 um2 of cells, and 4,520 um2 once
placed, against about 3,900 um2 in the plan. Allowing about 8% more for the
clock tree and repair gives about 4,930 um2 routed, so the core at 54% is
(7,022 + 4,930) / 0.54 = 22,126 um2, and the tile 181.872 x 125.28 um. The
cluster became 578.448 x 287.28 um with 11.664 um channels and a 28.08 um spine.
The specification was corrected to these figures.

Worst paths
-----------

.. list-table::
   :header-rows: 1

   * - level
     - worst setup slack
     - path
   * - tile
     - +45.2 ps
     - ``tout_ready`` through six gates into the serializer's output registers, about 210 ps of the 312 ps inside the tile
   * - cluster
     - +47.5 ps
     - the input slice's valid out to every sink's ready and back to the source's data enable, about 850 ps of wire and buffers along the spine
   * - cluster, against the tile's timing view
     - -54.6 ps
     - ``u_tileN/sts_in``, about 350 ps of wire, then a 32-bit increment in the status block

The last path was fixed in the RTL: the tile events are now registered in the
spine opposite their tile before the counters, which the interface manual
allows (the events reach the status block one or two cycles after they occur).

Not checked in this run: the tap rule of the sign-off (only an estimate of at
most 12.5 um from any cell to a tap), IR drop and design rules.
