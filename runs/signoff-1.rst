First full sign-off of both levels
==================================

Both levels were signed off in full on the routed layouts of commit 43f51c1, the
tile first and then the cluster, in both modes (func and shift) at SS, TT and
FF, with ``signoff run ... --record``. The project's own checks (``make
own-checks``) ran on the same databases.

Tile
----

The whole run took 24 minutes and ends ``SIGNOFF PASS topaz_tile``.

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 29 s
    PASS  size         2 of 2 items passed, 38 s
    PASS  grid         7 of 7 items passed, 39 s
    PASS  structure    6 of 6 items passed, 41 s
    PASS  design       14 of 14 items passed, 68 s
    PASS  lvs          7 of 7 items passed, 125 s
    PASS  equiv        6 of 6 items passed, 126 s
    PASS  parasitics   3 of 3 items passed, 223 s
    PASS  electrical   13 of 13 items passed, 223 s
    PASS  slack        36 of 36 items passed, 224 s
    PASS  corners      11 of 11 items passed, 224 s
    PASS  crossings    2 of 2 items passed, 398 s
    PASS  routing      5 of 5 items passed, 440 s
    PASS  rtl          7 of 7 items passed, 598 s
    PASS  bench        14 of 14 items passed, 621 s
    PASS  exceptions   3 of 3 items passed, 663 s
    PASS  constrained  19 of 19 items passed, 664 s
    PASS  clocks       10 of 10 items passed, 664 s
    PASS  sdc          22 of 22 items passed, 664 s
    PASS  macros       15 of 15 items passed, 824 s
    PASS  coverage     3 of 3 items passed, 882 s
    PASS  gatesim      22 of 22 items passed, 974 s
    PASS  drc          3 of 3 items passed, 1048 s
    PASS  power        3 of 3 items passed, 1068 s
    PASS  ir           2 of 2 items passed, 1134 s
    PASS  mutants      2 of 2 items passed, 1208 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       13 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS topaz_tile: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - setup, func, SS
     - +35.1 ps, ``tout_ready`` to ``u_ser.out_x[1]``
   * - hold, func, FF
     - +14.5 ps, ``g_pe[1].u_pe.ex_select_b[11]`` to ``ex_select_b[6]`` (scan input)
   * - clock latency and skew
     - 220.7 ps and 31.3 ps; port registers within 20.5 ps of the mean
   * - worst data slew
     - 125.6 ps at ``tout_data[30]`` (limit 150 ps)
   * - static IR drop
     - 0.47% on VDD, 0.46% on VSS (limit 0.8%)
   * - power on the workload, TT
     - 37.26 mW, of which 32.4 mW in the SRAMs
   * - coverage
     - 100% of 996 lines, 99.8% of 408 branches
   * - mutants
     - 28 of 30 and 18 of 20 caught
   * - DRC
     - no marker outside the 12 rules that stock blocks break too (50 of 247 windows)

The SRAM views are typical-only at 0.7 V, so every path through an SRAM and the
power and drop figures are estimates.

Cluster
-------

The whole run took 51 minutes, most of it the design-rule deck on 337 windows,
and ends ``SIGNOFF PASS topaz_cluster``. The levels check saw the tile's run
pass on the same GDS and RTL. The top is timed with the routed tile's Liberty
views; flat timing across both levels is the project's own check.

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 28 s
    PASS  structure    7 of 7 items passed, 30 s
    PASS  design       14 of 14 items passed, 46 s
    PASS  equiv        6 of 6 items passed, 64 s
    PASS  placement    4 of 4 items passed, 68 s
    PASS  parasitics   3 of 3 items passed, 129 s
    PASS  electrical   13 of 13 items passed, 130 s
    PASS  slack        36 of 36 items passed, 131 s
    PASS  corners      11 of 11 items passed, 135 s
    PASS  grid         7 of 7 items passed, 179 s
    PASS  crossings    6 of 6 items passed, 301 s
    PASS  clocks       16 of 16 items passed, 339 s
    PASS  constrained  19 of 19 items passed, 339 s
    PASS  exceptions   3 of 3 items passed, 339 s
    PASS  sdc          23 of 23 items passed, 341 s
    PASS  macros       7 of 7 items passed, 343 s
    PASS  rtl          6 of 6 items passed, 374 s
    PASS  bench        15 of 15 items passed, 384 s
    PASS  coverage     3 of 3 items passed, 409 s
    PASS  routing      6 of 6 items passed, 420 s
    PASS  gatesim      22 of 22 items passed, 441 s
    PASS  power        4 of 4 items passed, 446 s
    PASS  lvs          7 of 7 items passed, 587 s
    PASS  ir           2 of 2 items passed, 643 s
    PASS  mutants      2 of 2 items passed, 1590 s
    PASS  drc          3 of 3 items passed, 3038 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS topaz_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - setup, func, SS
     - +141.5 ps, a status counter's increment
   * - hold, func, FF
     - +17.6 ps
   * - port registers against the mean clock arrival
     - within 2.4 ps (clk and hclk)
   * - static IR drop from the bumps
     - 1.39% on VDD, 1.46% on VSS (limit 1.7%), at the middle of the north tiles
   * - power on the workload, TT
     - 227.7 mW, each tile with its own run's 37.26 mW
   * - coverage
     - 99.6% of 1,332 lines, 99.5% of 551 branches
   * - mutants
     - 29 of 30 and 19 of 20 caught
   * - DRC
     - no marker outside the 14 rules that stock blocks break too (337 of 1,682 windows)

Own checks
----------

On the same layouts (``make own-checks``): flat setup +33.0 ps and hold
+14.7 ps; tile insertion 247.9 ps and skew 29.6 ps at SS; flat insertion
509.5 ps and skew 43.4 ps at SS; tile clock pins within 11.4 ps; clock
transition 49.5 ps (tile) and 63.4 ps (flat); hold buffers 1.57% and 0.65% of
the cell area; SLVT 2.4% and 6.2% of the cells; 219,143 placed cells; the scan
shift through all 4 and 32 chains; no control output unknown after reset.

Not judged here: the second mutant draw (``--seed 2``) at the cluster, which
catches 25 of 30 (tb/README.rst), and the real distribution of a tile's current
over its pins, which the drop analysis draws at the middle of each pin.
