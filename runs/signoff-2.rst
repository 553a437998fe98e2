Second sign-off of A0, after the stream-control and dummy-pixel changes
=======================================================================

The cases T1 to T5 of the design review (doc/design_review.rst) changed the RTL
after the first freeze: a tile sink with ENABLE clear takes no start of frame, a
stopped tile's sink takes nothing, a stopping tile runs a frame whose start its
sink took, and a dummy pixel runs its iteration as NOPs (commit c989c48). Both
levels were laid out again from synthesis (``make layout``) and signed off in
full on the layouts of commit 2769f7e with ``--record``.

Layout runs
-----------

The first layout of the changed RTL (route-2) put one clock pin over its limit.
The hub at the middle tile column drove the clock lines to both outer columns,
97 um each way, and the far end of one reached 82.5 ps of slew at SS (limit
80 ps). The lines to the outer columns are now repeated at half the repeater
step, with one more buffer halfway (route-3).

.. list-table::
   :header-rows: 1

   * - figure, flow report
     - route-2 (c989c48)
     - route-3 (2769f7e)
   * - top setup / hold, SS / FF
     - +83.3 / +13.5 ps
     - +57.9 / +15.2 ps
   * - top clock pins over 80 ps
     - 1 (``clock_column0_1/A``, 82.5 ps)
     - 0
   * - flat latest clock arrival at SS
     - 549.1 ps
     - 586.0 ps
   * - tile setup / hold
     - +43.8 / +15.4 ps
     - +43.8 / +15.4 ps

The extra repeater stage and the pad that the balancing step put ahead of the
middle column moved every clock arrival later by 37 ps. The balancing step
pads every branch up to the latest one, and the latest is a tile column: its
report (clock_balance.rpt) sets the target at 475.3 ps, the arrival at the
tile registers of column 0 as estimated at placement, and pads the three
register branches of the spine by 138 to 215 ps to meet it. Every register of
the cluster therefore follows the trunk to the outer tile pins. Driving each
outer line from its own buffer at the hub, both fed by the last spine buffer,
would halve the hub's load without the added stage; that was not tried in this
pass. The flat insertion is
586.0 ps against the cap of 595 ps. Against the first freeze (509.5 ps) about
40 ps more came with the changed RTL itself (route-2), where the balancing step
padded the tile columns to meet a later top register tree; that was not
analysed further. The top grew from 17,573 to 19,414 placed cells and from 248
to 322 mm of wire, mostly buffering on the new combinational path from each
source slice's start-of-frame bit through the sink gates to the fork.

Tile
----

The whole run took 13 minutes and ends ``SIGNOFF PASS topaz_tile``.

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 16 s
    PASS  grid         7 of 7 items passed, 27 s
    PASS  size         2 of 2 items passed, 32 s
    PASS  structure    6 of 6 items passed, 36 s
    PASS  design       14 of 14 items passed, 59 s
    PASS  parasitics   3 of 3 items passed, 107 s
    PASS  electrical   13 of 13 items passed, 107 s
    PASS  slack        36 of 36 items passed, 108 s
    PASS  equiv        6 of 6 items passed, 111 s
    PASS  corners      11 of 11 items passed, 112 s
    PASS  lvs          7 of 7 items passed, 131 s
    PASS  crossings    2 of 2 items passed, 132 s
    PASS  rtl          7 of 7 items passed, 216 s
    PASS  exceptions   3 of 3 items passed, 239 s
    PASS  constrained  19 of 19 items passed, 239 s
    PASS  clocks       10 of 10 items passed, 239 s
    PASS  sdc          22 of 22 items passed, 240 s
    PASS  coverage     3 of 3 items passed, 254 s
    PASS  bench        15 of 15 items passed, 412 s
    PASS  macros       15 of 15 items passed, 427 s
    PASS  routing      5 of 5 items passed, 524 s
    PASS  gatesim      24 of 24 items passed, 629 s
    PASS  drc          3 of 3 items passed, 638 s
    PASS  power        3 of 3 items passed, 666 s
    PASS  ir           2 of 2 items passed, 724 s
    PASS  mutants      2 of 2 items passed, 783 s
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
     - +44.7 ps, ``tin_sof`` to ``u_nbr.u_input.tin_ready``
   * - hold, func, FF
     - +12.5 ps
   * - clock latency and skew
     - 223.4 ps and 26.0 ps; port registers within 7.9 ps of the mean
   * - worst data slew
     - 131.0 ps at the scan enable tree (limit 150 ps)
   * - static IR drop
     - 0.55% on VDD, 0.48% on VSS (limit 0.8%)
   * - power on the workload, TT
     - 37.23 mW, of which 32.4 mW in the SRAMs
   * - coverage
     - 100% of 996 lines, 99.8% of 408 branches
   * - mutants
     - 28 of 30 and 18 of 20 caught

Cluster
-------

The whole run took 40 minutes, most of it the design-rule deck, and ends
``SIGNOFF PASS topaz_cluster``. The levels check saw the tile's run pass on the
same GDS and RTL, and each of the five planted faults of the stream control and
dummy pixels failed the ``streams`` run.

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 26 s
    PASS  size         2 of 2 items passed, 31 s
    PASS  structure    7 of 7 items passed, 32 s
    PASS  design       14 of 14 items passed, 42 s
    PASS  equiv        6 of 6 items passed, 69 s
    PASS  parasitics   3 of 3 items passed, 69 s
    PASS  electrical   13 of 13 items passed, 70 s
    PASS  slack        36 of 36 items passed, 70 s
    PASS  corners      11 of 11 items passed, 71 s
    PASS  crossings    6 of 6 items passed, 82 s
    PASS  grid         7 of 7 items passed, 95 s
    PASS  macros       7 of 7 items passed, 113 s
    PASS  clocks       16 of 16 items passed, 185 s
    PASS  constrained  19 of 19 items passed, 213 s
    PASS  bench        16 of 16 items passed, 259 s
    PASS  exceptions   3 of 3 items passed, 263 s
    PASS  sdc          23 of 23 items passed, 268 s
    PASS  coverage     3 of 3 items passed, 309 s
    PASS  power        4 of 4 items passed, 356 s
    PASS  gatesim      24 of 24 items passed, 359 s
    PASS  rtl          6 of 6 items passed, 361 s
    PASS  routing      6 of 6 items passed, 381 s
    PASS  ir           2 of 2 items passed, 509 s
    PASS  lvs          7 of 7 items passed, 554 s
    PASS  mutants      2 of 2 items passed, 1244 s
    PASS  drc          3 of 3 items passed, 2252 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  faults       5 of 5 items passed, 153 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS topaz_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, record

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - setup, func, SS
     - +71.6 ps, ``u_tile3/cfg_ack`` to ``u_loader.answer_rdata[0]``
   * - hold, func, FF
     - +14.9 ps
   * - static IR drop from the bumps
     - 1.39% on VDD, 1.46% on VSS (limit 1.7%)
   * - power on the workload, TT
     - 227.5 mW
   * - coverage
     - 99.6% of 1,347 lines, 99.5% of 557 branches
   * - mutants
     - 29 of 30 and 19 of 20 caught
   * - faults
     - 5 of 5 caught by the ``streams`` run

Own checks
----------

On the same layouts (``make own-checks``, 18 minutes): flat setup +59.0 ps and
hold +15.2 ps; tile insertion 255.9 ps and skew 29.8 ps at SS; flat insertion
586.0 ps (cap 595 ps) and skew 59.9 ps at SS; tile clock pins within 13.7 ps at
SS and 20.9 ps at FF; clock transition 72.8 ps (tile and flat); hold buffers
1.32% and 0.33% of the cell area; SLVT 1.6% and 9.8% of the cells; 215,290
placed cells; utilization 53.1% and channels of 11.664 um; the scan shift
through all 4 and 32 chains; no control output unknown after reset.

The SRAM views are typical-only, so paths through the SRAMs, power and drop are
estimates.
