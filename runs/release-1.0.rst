Release 1.0
===========

Release 1.0 is the design of commit 78a1743: its RTL, constraints, flow
scripts and ECO script, laid out and signed off in the clean ``make signoff``
of signoff-3.rst. The release commit is the one that adds this record,
d8a2e44. A tag ``release-1.0`` was made in the project's checkout only and is
not in the repository, so the release is named by its commit. It and the
commits between it and 78a1743 change run records,
the README, the integration notes, one sentence of the specification, the
routed picture and a comment in the Makefile, so every layout, netlist and
view of the release is the one that the clean run built. Both revisions, A0
and the hold and transition ECO B0, are released at both levels.

Release runs
------------

``signoff run --release`` applies the release bars and compares each run's
main figures with the record in runs/signoff.csv, so the four runs were made
after the clean run's record was committed (b446980). They ran in the
project's own checkout, whose layouts equal the clean run's, so that their
``lock`` check compared the locked limits. topaz_tile and topaz_cluster ran at
b446980, topaz_tile_b0 at efd81ef and topaz_cluster_b0 at cf9556e. The last
line of each:

::

    SIGNOFF PASS topaz_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS topaz_cluster: 31 passed; not applicable: frozen, antenna, rebuilt
    SIGNOFF PASS topaz_tile_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS topaz_cluster_b0: 31 passed; not applicable: antenna, rebuilt, faults

Each run passed ``lock`` and ``record``: every recorded figure was measured
again with the value that the clean run recorded (topaz_tile_b0's power
printed as 37.229 mW against 37.23). ``frozen`` applies to B0 alone, ``levels`` to the cluster,
``faults`` to topaz_cluster, whose planted faults are listed there. The kit
has no antenna rules, and no view is listed as rebuilt.

Main figures
------------

From the reports of the four release runs (slow corner SS unless named):

.. list-table::
   :header-rows: 1

   * - figure
     - topaz_tile
     - topaz_cluster
     - topaz_tile_b0
     - topaz_cluster_b0
   * - setup slack, func, SS
     - +44.7 ps
     - +98.6 ps
     - +44.7 ps
     - +98.4 ps
   * - hold slack, func, FF (worst corner)
     - +12.5 ps
     - +12.5 ps
     - +7.8 ps
     - +7.5 ps
   * - clock skew
     - 26.0 ps
     - 42.2 ps
     - 26.0 ps
     - 42.8 ps
   * - static IR drop, worst rail
     - 0.55%
     - 1.46%
     - 0.55%
     - 1.46%
   * - power, TT
     - 37.2 mW
     - 227.5 mW
     - 37.2 mW
     - 227.6 mW
   * - placed cells (the cluster's own)
     - 32,646
     - 19,265
     - 32,731
     - 19,330
   * - die area (goal)
     - 22,785 um2 (23,000)
     - 166,177 um2 (168,000)
     - 22,785 um2
     - 166,177 um2
   * - lines, branches covered
     - 100%, 99.8%
     - 99.8%, 99.6%
     - 100%, 99.8%
     - 99.8%, 99.6%
   * - mutants caught, all and control
     - 28 of 30, 18 of 20
     - 29 of 30, 20 of 20
     - 28 of 30, 18 of 20
     - 29 of 30, 20 of 20
   * - ECO cells added, resized, moved
     -
     -
     - 85, 22, 5
     - 65, 64, 0
   * - design rules, router violations
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0

The flat figures of the cluster with each tile's routed netlist and parasitics
come from the own checks of the clean run (signoff-3.rst), which the release
runs do not repeat: A0 setup +60.0 ps and hold +12.7 ps, B0 setup +56.7 ps and
hold +7.7 ps, clock insertion 492.6 ps at SS (312.0 ps at FF) against the cap
of 595 ps, flat skew 41.5 ps, tile-pin spread 10.5 ps.

The release runs read these layouts (the first 16 hex digits of the SHA-256
that each report gives for its inputs):

.. list-table::
   :header-rows: 1

   * - configuration
     - DEF
     - GDS
   * - topaz_tile
     - 0381ed044e6b4cae
     - 4abc8ac207aa15e7
   * - topaz_cluster
     - 41b032af4c890971
     - 83a7181e2906050e
   * - topaz_tile_b0
     - 9d8ef335ff5144d6
     - 9903010d45ab3393
   * - topaz_cluster_b0
     - 8b7a4000e79f4f0c
     - 9c576e13225dcdde

Hand-off views
--------------

``make views`` builds the views under ``build/views/LEVEL/REVISION/`` for
topaz_cluster and topaz_tile, A0 and B0, and reads each back (the integration
notes, "Hand-off views"). It ran inside the clean ``make signoff``.

.. list-table::
   :header-rows: 1

   * - view
     - files of each level and revision
   * - layout, merged with the SRAMs and, for the cluster, the tile
     - ``LEVEL.gds``
   * - abstract
     - ``LEVEL.lef``
   * - timing models
     - ``LEVEL_func_slow.lib``, ``LEVEL_func_typical.lib``, ``LEVEL_func_fast.lib``, ``LEVEL_shift_slow.lib``
   * - netlist
     - ``LEVEL.v``, and ``topaz_tile.v`` beside the cluster's
   * - parasitics, one extraction for every corner
     - ``LEVEL.spef``
   * - constraints
     - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
   * - pin order (committed, generated)
     - doc/pin_order_topaz_cluster.csv, doc/pin_order_topaz_tile.csv

Views are generated and are not committed. The machine can be replaced, so a
release build is made from the release commit by ``make signoff``, which is
deterministic for a fixed thread count (the layouts of the clean run equalled
those built step by step in the project's checkout, byte for byte).

Open at release
---------------

Nothing stands in signoff/pending. These items are open and listed in the
README:

- the hold repair after detailed routing of A0 pads with HB1xp67 and HB2xp67
  delay cells that the flow's list bars (892 and 104 in the tile); they are
  signed off and were not replaced;
- the flow's own timer reads the clock trunk 53 to 60 ps earlier than flat
  timing; the clock decisions rest on the flat figures;
- the cluster's timing models read more slack at the ``clk`` inputs than flat
  timing and leave out the clk-hclk bounds;
- mutant survivors: one of 30 at the cluster, with its reason in the
  testbench notes, and two of 30 and two of 20 control mutants at the tile
  with no better test yet;
- clock-network power of the top 2.6% above the earlier trunk;
- the SRAM views are typical-only, so timing through the SRAMs, SRAM power
  and IR drop are estimates at every corner;
- the planned size of about 180,000 placed cells was corrected to 219,000
  from the first synthesis (215,141 placed in all).

Not run for the release: the release runs were not repeated in a fresh clone
(the clone lies outside the folder with the locked limits, where ``lock`` is
N/A), and the own checks were not run again after the clean run.
