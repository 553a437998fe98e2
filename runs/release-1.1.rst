Release 1.1
===========

Release 1.1 is the design of commit be545a0: release 1.0's RTL and
constraints, laid out again with legal cells only, spare cells in both levels,
the register block held at the spine's west end, the trunk model before global
routing, the hand-off SDC written by the timer and GDS without dates, and B0
redone by the ECO script on the new A0 databases with its transition margin of
20%. The release commit is the one that adds this record, 1b2aa8e. No tag is
made, so the release is named by its commit. The commits between be545a0 and
it add the metal-only trial with the tile's spares (runs/spare-1.rst), whose
make targets lie outside ``make signoff``, a paragraph on it in the
integration notes, run records and the README, so every layout, netlist and
view of the release is the one that the clean run built. Both revisions, A0
and the hold and transition ECO B0, are released at both levels.

Clean run
---------

A fresh clone of be545a0 in a folder beside the locked limits, with an empty
build folder and an empty ``HOME``, ran ``make signoff
SIGNOFF_ARGS=--record``: synthesis, both levels to GDS, the own checks on A0,
the B0 ECO, the own checks on B0, the hand-off views of both levels and
revisions with their read-backs, and the sign-off of the four configurations.
It took 2 hours and 45 minutes with 8 router threads, a four-thread trial
sharing the machine for its first hour. The last lines of the four sign-off
runs, each with its ``lock`` check comparing the locked limits:

::

    SIGNOFF PASS topaz_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS topaz_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, record
    SIGNOFF PASS topaz_tile_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS topaz_cluster_b0: 30 passed; not applicable: antenna, rebuilt, faults, record

The record that the four runs wrote, runs/signoff.csv, came out unchanged
from the one committed at be545a0, whose A0 rows come from the clean run of
ba4e066 and whose B0 rows from the B0 runs at 915e3f9 (runs/signoff-4.rst).
The clean run's eight layout files equal those of the project's checkout,
byte for byte, so the figures are measured again on the same layouts. Every
own check passed on A0 and on B0.

Release runs
------------

``signoff run --release`` applies the release bars and compares each run's
main figures with runs/signoff.csv. The four runs were made one after another
in the clean run's clone, pulled to d997c44, whose layouts are those of
the clean run:

::

    SIGNOFF PASS topaz_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS topaz_cluster: 31 passed; not applicable: frozen, antenna, rebuilt
    SIGNOFF PASS topaz_tile_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS topaz_cluster_b0: 31 passed; not applicable: antenna, rebuilt, faults

Each run passed ``lock`` and ``record``: every recorded figure was measured
again with the value that the clean run recorded. They took 17, 28, 12 and 24
minutes, the first two with the project's CI sharing the machine. ``frozen``
applies to B0 alone, ``levels`` to the cluster and ``faults`` to
topaz_cluster. The kit has no antenna rules, and no view is listed as rebuilt.

Main figures
------------

From the sign-off reports of the clean run and the release runs (slow corner
SS unless named), beside release 1.0's:

.. list-table::
   :header-rows: 1

   * - figure
     - topaz_tile, 1.0 / 1.1
     - topaz_cluster, 1.0 / 1.1
     - topaz_tile_b0, 1.0 / 1.1
     - topaz_cluster_b0, 1.0 / 1.1
   * - setup slack, func
     - +44.7 / +36.5 ps
     - +98.6 / +103.9 ps
     - +44.7 / +36.7 ps
     - +98.4 / +102.8 ps
   * - hold slack, worst corner
     - +12.5 / +13.6 ps
     - +12.5 / +13.2 ps
     - +7.8 / +8.7 ps
     - +7.5 / +7.3 ps
   * - worst data transition (limit)
     - 131.0 / 132.7 ps (150)
     - 106.8 / 120.2 ps (150)
     - 89.4 / 79.8 ps (100)
     - 89.0 / 85.9 ps (100)
   * - clock latency, clock skew
     - 223.4, 26.0 / 195.2, 25.3 ps
     - 482.3, 42.2 / 451.6, 46.2 ps
     - 223.4, 26.0 / 195.2, 25.3 ps
     - 482.3, 42.8 / 451.1, 46.0 ps
   * - placed cells, the level's own (spares)
     - 32,646 / 33,262 (392)
     - 19,265 / 17,842 (224)
     - 32,731 / 33,821 (392)
     - 19,330 / 18,525 (224)
   * - standard-cell area
     - 4,636.0 / 4,697.2 um2
     - 2,594.0 / 2,473.6 um2
     - 4,643.0 / 4,738.9 um2
     - 2,597.2 / 2,521.0 um2
   * - utilization (limit 54% in the tile)
     - 53.1% / 53.4%
     - 84.9% / 84.9%
     - 53.2% / 53.6%
     - 84.9% / 84.9%
   * - die area (goal)
     - 22,785 um2 (23,000)
     - 166,177 um2 (168,000)
     - 22,785 um2
     - 166,177 um2
   * - power, TT
     - 37.2 / 37.2 mW
     - 227.5 / 227.5 mW
     - 37.2 / 37.2 mW
     - 227.6 / 227.7 mW
   * - static IR drop, worst rail
     - 0.55% / 0.55%
     - 1.46% / 1.46%
     - 0.55% / 0.55%
     - 1.46% / 1.46%
   * - lines, branches covered
     - 100%, 99.8% (both)
     - 99.8%, 99.6% (both)
     - 100%, 99.8% (both)
     - 99.8%, 99.6% (both)
   * - mutants caught, all and control
     - 28 of 30, 18 of 20 / 30 of 30, 19 of 20
     - 29 of 30, 20 of 20 (both)
     - 28 of 30, 18 of 20 / 30 of 30, 19 of 20
     - 29 of 30, 20 of 20 (both)
   * - ECO cells added, resized, moved
     -
     -
     - 85, 22, 5 / 559, 298, 9
     - 65, 64, 0 / 683, 415, 15
   * - design rules, router violations
     - 0, 0 (both)
     - 0, 0 (both)
     - 0, 0 (both)
     - 0, 0 (both)

The placed cells of 1.1 include the spares. The top's own cells fell by
1,423 in A0, almost all of them buffers of the slew repair (``load_slew``
cells, 2,411 in 1.0 and 636 now) and of the timing repair (``rebuffer``
cells, 4,771 and 4,327), while the top gained 224 spares and 230 hold buffers.
Which of the changes since 1.0 removed those buffers was not traced. B0 adds
more cells than in 1.0, since the ECO now repairs transition to 80 ps in the
router's reading and pads hold with legal buffers only.

The own checks of the clean run give the rest:

.. list-table::
   :header-rows: 1

   * - figure (own check)
     - release 1.0
     - release 1.1, A0
     - release 1.1, B0
   * - barred cells that synthesis or a repair chose, tile and top
     - 2,575 and 25 (B0 2,569 and 25)
     - 0 and 0
     - 0 and 0
   * - hold cells, tile
     - 1,016, 61.2 um2, 1.32% (892 HB1xp67, 104 HB2xp67, ...)
     - 974, 78.5 um2, 1.67% (716 BUFx2, 258 BUFx4)
     - 993, 80.1 um2, 1.69% (730 BUFx2, 263 BUFx4)
   * - hold cells, top
     - 29, 1.9 um2, 0.07%
     - 258, 19.9 um2, 0.80% (222 BUFx2, 36 BUFx4)
     - 263, 20.2 um2, 0.80% (227 BUFx2, 36 BUFx4)
   * - spare cells, tile
     - none
     - 28 groups, 392 cells, 45.72 um2, 0.98%
     - the same cells, unchanged and unused
   * - spare cells, top
     - none
     - 16 groups, 224 cells, 26.13 um2, 1.07%
     - the same cells (1.05% of B0's larger cell area)
   * - placed cells, six tiles and the top, without spares
     - 215,141
     - 214,838
     - 218,875
   * - flat setup at SS, hold at FF
     - +60.0, +12.7 ps (B0 +56.7, +7.7 ps)
     - +62.5, +13.8 ps
     - +63.2, +7.6 ps
   * - flat clock insertion at SS (FF), flat skew, tile-pin spread
     - 492.6 (312.0), 41.5, 10.5 ps
     - 468.8 (296.4), 49.6, 8.1 ps
     - 468.7 (296.3), 49.5, 8.1 ps
   * - tile clock insertion at SS
     -
     - 226.2 ps
     - 226.2 ps

Layouts and views
-----------------

The sign-off runs read these layouts (the first 16 hex digits of the SHA-256
that each report gives for its inputs). The clean run and the project's
checkout built the same bytes, GDS included, since the GDS carries no date.

.. list-table::
   :header-rows: 1

   * - configuration
     - final.def
     - final.gds
   * - topaz_tile
     - c8770971dffa40a0
     - a08bdccea2017dee
   * - topaz_cluster
     - cc5ecfe48fab2260
     - af8adb1bcb5cfa2d
   * - topaz_tile_b0
     - ae9796dee264d2b7
     - 136152371d1b6982
   * - topaz_cluster_b0
     - a665829dd14249cd
     - 2a1666283c5d12fd

``make views`` built the views of both levels and revisions under
``build/views/LEVEL/REVISION/`` inside the clean run and read each back
("Topaz-ISP pixel cluster integration notes", "Hand-off views"). Each
``LEVEL.gds`` there equals the level's final.gds above, and each abstract is
the same in A0 and B0 (``topaz_tile.lef`` deebde838252a3e5,
``topaz_cluster.lef`` 72170f5c1507a6cc).

.. list-table::
   :header-rows: 1

   * - view
     - files of each level and revision
   * - layout, merged with the SRAMs and, for the cluster, the tile
     - ``LEVEL.gds``
   * - abstract
     - ``LEVEL.lef``
   * - timing models, one corner a session
     - ``LEVEL_func_slow.lib``, ``LEVEL_func_typical.lib``, ``LEVEL_func_fast.lib``, ``LEVEL_shift_slow.lib``
   * - netlist
     - ``LEVEL.v``, and ``topaz_tile.v`` beside the cluster's
   * - parasitics, one extraction for every corner
     - ``LEVEL.spef``
   * - constraints, written by the timer, sourcing nothing
     - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
   * - pin order (committed, generated)
     - doc/pin_order_topaz_cluster.csv, doc/pin_order_topaz_tile.csv

Views are generated and are not committed. A release build is made from the
release commit by ``make signoff`` in a clone beside the locked limits.

Open at release
---------------

Nothing stands in signoff/pending. These items are open and listed in the
README:

- the flow's reading of the cluster's clock trunk before routing is up to
  15.9 ps late against flat timing, over the 10 ps target, after three
  attempts (runs/trunk-2.rst); on the routed top the latest tile pin reads
  0.5 ps from flat timing;
- the hand-off SDC's port slacks at FF differ from the project's constraints
  by up to 1.1 ps on the tile and 5.1 ps on the cluster (runs/sdc-1.rst);
- the cluster's timing models read more slack at the ``clk`` inputs than flat
  timing and leave out the clk-hclk bounds;
- mutant survivors: one of 30 at the cluster and one of 20 control mutants at
  the tile, with their reasons in the testbench notes;
- the SRAM views are typical-only, so timing through the SRAMs, SRAM power
  and IR drop are estimates at every corner;
- the spares were used once, in a trial on the A0 tile that is not part of
  the release (runs/spare-1.rst); the top's spares were not tried.

Not run for the release: the own checks were not run again after the clean
run, and the release runs were not repeated in the project's checkout.
