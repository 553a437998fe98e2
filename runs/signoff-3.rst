Clean sign-off of both revisions after the trunk and ECO changes
================================================================

A fresh clone of commit 78a1743 with an empty build folder ran ``make signoff``
on this machine: both levels from the RTL to GDS (the trunk of trunk-1.rst),
the own checks on A0, the B0 ECO with the fix of eco-b0-2.rst, the own checks
on B0, the hand-off views of both levels and revisions with their read-backs,
and the sign-off of the four configurations with ``--record``. The first call
(``SIGNOFF_ARGS="--release --record"``) built every stage and then stopped at
the first sign-off command, which takes the two options only apart (``SIGNOFF
ERROR: CI and releases compare figures with the record``). The same checkout
was called again with ``SIGNOFF_ARGS=--record``; make found every earlier stage
up to date and ran the four sign-off runs. The clone lies outside the folder
that holds the locked limits, so each run's ``lock`` check was N/A there;
``signoff lock`` passes in the project's own checkout with the same files.

The layouts, the own checks and the hand-off views of the clean run equal those
built step by step in the project's checkout at the same scripts (the same
check logs and read-back logs, byte for byte).

Sign-off runs
-------------

Each run ended ``SIGNOFF PASS``. The last lines of each, from the make log:

::

    SIGNOFF PASS topaz_tile: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS topaz_cluster: 29 passed; not applicable: lock, frozen, antenna, rebuilt, record
    SIGNOFF PASS topaz_tile_b0: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS topaz_cluster_b0: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure (sign-off report)
     - topaz_tile
     - topaz_cluster
     - topaz_tile_b0
     - topaz_cluster_b0
   * - setup slack, SS
     - +44.7 ps
     - +98.6 ps
     - +44.7 ps
     - +98.4 ps
   * - hold slack (worst corner)
     - +12.5 ps
     - +12.5 ps
     - +7.8 ps
     - +7.5 ps
   * - worst data transition, SS (limit)
     - 131.0 ps (150)
     - 106.8 ps (150)
     - 89.4 ps (100)
     - 89.0 ps (100)
   * - static IR drop, VDD / VSS
     - 0.55% / 0.48%
     - 1.39% / 1.46%
     - 0.55% / 0.48%
     - 1.39% / 1.46%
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
   * - planted faults caught
     -
     - 5 of 5
     -
     -
   * - frozen against A0 (ports, clock tree, logic, pins, pin order, outline)
     -
     -
     - 0 changes
     - 0 changes
   * - equivalence with the synthesized netlist
     - proved
     - proved
     - proved
     - proved
   * - design rules, layout against schematic
     - pass
     - pass
     - pass
     - pass

The figures of the four runs are recorded in runs/signoff.csv. From the first
call to the last verdict the run took 2 hours and 26 minutes, with 8 router
threads and other runs sharing the machine: 20 minutes to both GDS, 40 for the
own checks of both revisions, the ECO and the views, and 84 for the four
sign-off runs (13, 29, 14 and 28 minutes).

Own checks, A0 (``make own-checks``)
------------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - tile
     - cluster
   * - flat setup / hold, func, SS and FF
     -
     - +60.0 ps (SS) / +12.7 ps (FF)
   * - clock insertion, SS (cap 350 ps tile, 595 ps flat)
     - 255.9 ps
     - 492.6 ps flat
   * - clock insertion, FF
     - 152.3 ps
     - 312.0 ps flat
   * - skew, SS (65 ps tile, 100 ps flat)
     - 29.8 ps
     - 41.5 ps flat
   * - tile clock pins spread (30 ps)
     -
     - 10.5 ps (SS), 15.4 ps (FF)
   * - clock transition (80 ps)
     - 72.8 ps
     - 72.8 ps, in a tile
   * - hold buffers (under 8% of cell area)
     - 1.32%
     - 0.07%
   * - SLVT cells (at most 35%)
     - 1.6%
     - 14.3%
   * - utilization (54%), channels (12 um)
     - 53.1%
     - 11.664 um
   * - placed cells (219,000 planned)
     - 32,646
     - 215,141 in all
   * - scan shift through every chain
     - 4 chains
     - 32 chains
   * - control outputs unknown after reset
     -
     - none of 67

Own checks, B0 (``make own-checks-b0``)
---------------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - tile
     - cluster
   * - flat setup / hold, func, SS and FF (10 ps hold uncertainty)
     -
     - +56.7 ps (SS) / +7.7 ps (FF)
   * - clock insertion and skew, SS
     - 255.9 ps, 29.8 ps
     - 493.2 ps, 42.1 ps flat
   * - tile clock pins spread
     -
     - 10.5 ps (SS), 15.4 ps (FF)
   * - clock transition
     - 72.8 ps
     - 72.8 ps
   * - hold buffers, SLVT
     - 1.34%, 1.6%
     - 0.07%, 14.3%
   * - ECO changes: added, resized, moved (3%), removed
     - 85, 22, 5 (0.015%), 0
     - 65, 64, 0, 0
   * - scan shift through every chain
     - 4 chains
     - 32 chains

The five moved tile cells are four A0 hold buffers that the ECO resized from
HB1xp67 to BUFx2, since the ECO now keeps to the flow's barred cells, and
``rebuffer880``, resized from BUFx5 to BUFx12f.

Hand-off views
--------------

``make views`` wrote and read back every view of both levels and revisions
(build/views). The cluster's clock insertion at each corner, from its models,
is in the integration notes; at SS with a BUFx4 driver it is 368.0 to 469.9 ps
(A0) and 368.1 to 470.4 ps (B0) for ``clk``, 113.3 to 122.4 ps for ``hclk``.

Release runs
------------

``signoff run --release`` compares each run's figures with runs/signoff.csv,
so it ran after the record of the clean run had been committed (commit
b446980, which changes records and documents only). It ran in the project's
own checkout, whose layouts, own-check logs and view logs equal the clean
run's, so that its ``lock`` check could compare the locked limits.

::

    SIGNOFF PASS topaz_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS topaz_cluster: 31 passed; not applicable: frozen, antenna, rebuilt
    SIGNOFF PASS topaz_tile_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults

Each includes ``lock`` and ``record`` (every main figure within 2% of the
record). The release run of topaz_cluster_b0 followed at cf9556e and passed
as well; release-1.0.rst records the four.
