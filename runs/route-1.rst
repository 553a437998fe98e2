First routed run of both levels
===============================

Both levels were taken from placement through scan stitching, clock tree,
repair, routing and GDS (``make layout``). The figures are from the flow's own
extraction at each corner. The top was built on the routed tile's views.

.. list-table::
   :header-rows: 1

   * - figure
     - tile
     - cluster
   * - setup slack, SS / FF
     - +32.1 / +146.4 ps
     - +127.3 / +380.0 ps
   * - hold slack, SS / FF
     - +32.7 / +14.7 ps
     - +31.7 / +16.3 ps
   * - clock skew at SS
     - 29.6 ps
     - 18.3 ps (spine registers)
   * - clock arrival at the tile pins
     -
     - 222.6 to 230.9 ps (spread 8.3 ps)
   * - hold buffers
     - 1.46% of cell area
     - 0.57%
   * - SLVT cells
     - 2.4%
     - 5.8%
   * - utilization
     - 53.4%
     - 84.9%
   * - standard cells
     - 33,592
     - 17,573
   * - overflow, router violations
     - 0, 0
     - 0, 0

In flat timing of the top with all six routed tiles, the latest clock arrival is
480.8 ps at SS (limit 595 ps) and the skew over all registers 45.4 ps (limit
100 ps). Flat setup slack is +33.0 ps and hold slack +13.6 ps.

Decisions
---------

.. list-table::
   :header-rows: 1

   * - change
     - before
     - after
   * - tile tree: the builder from the root replaced by the tile's own trunk, clock gates moved to their registers, branches padded to the latest one
     - skew 120 ps
     - 21 to 30 ps
   * - tile clock buffers LVT to SLVT
     - insertion 303 ps
     - 215 to 228 ps
   * - hold repair at global route replaced by repair after routing on extracted wires
     - 1,744 hold buffers, setup -27 ps
     - about 1,100 hold buffers, setup +32 ps
   * - single trunk net replaced by region drivers on M5 and M6
     - 22 clock pins at 80 to 105 ps of slew
     - none over 80 ps
   * - ``scan_en`` repaired with its case analysis lifted
     - 298 ps of slew in shift mode
     - within the limit

The ASAP7 rules have no double width on M5 to M7, and the router tapered a
double-width rule back to minimum, so the trunks use 0.12 um on M5 and 0.16 um
on M6 and M7 instead of the plan's double width. Metal fill was not run, since
the platform has no fill rules, and the antenna count proves nothing, since the
kit has no antenna rules.
