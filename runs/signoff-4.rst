Clean sign-off of both revisions with legal cells and spare cells
=================================================================

A fresh clone of commit ba4e066 in a folder beside the locked limits, with an
empty build folder, ran ``make signoff SIGNOFF_ARGS=--record``: both levels
from the RTL to GDS with the flow's barred cells applied in every session, the
spare cells and the register block's region (runs/legal-1.rst) and the trunk
model (runs/trunk-2.rst), the own checks on A0, the B0 ECO with its repeated
transition repair, the own checks on B0, the hand-off views of both levels and
revisions with the written SDC (runs/sdc-1.rst), and the sign-off of the four
configurations. The clean run built every stage and signed off three of the four
configurations. The fourth, topaz_cluster_b0, failed its transition limit by
0.5 ps at one pin, was stopped once the rest of its checks had run, and was
fixed in the ECO's settings (below).

The clean run's eight layout files equal those built step by step in the
project's checkout with the same scripts, byte for byte (first 16 hex digits
of the SHA-256, the same in both builds):

.. list-table::
   :header-rows: 1

   * - layout
     - final.def
     - final.gds
   * - topaz_tile
     - c8770971dffa40a0
     - a08bdccea2017dee
   * - topaz_cluster
     - cc5ecfe48fab2260
     - af8adb1bcb5cfa2d
   * - topaz_tile_b0
     - d2b835c5b9ce77e3
     - 1028666838ff99cc
   * - topaz_cluster_b0
     - 84ce57dc8149ec81
     - 125af769baf4061b

Sign-off runs
-------------

The last lines of the three runs that finished, from the make log, each with
its ``lock`` check comparing the locked limits:

::

    SIGNOFF PASS topaz_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS topaz_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, record
    SIGNOFF PASS topaz_tile_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

topaz_cluster_b0 failed ``electrical``, with every other check that had run
by then passing (``frozen``, ``equiv``, ``rtl``, ``slack``, ``drc``, ``lvs``,
``mutants`` among them):

::

    FAIL  electrical   11 of 13 items passed, 86 s
            fail slew/func/SS: 1 pins over; worst load_slew5330/A 0.1005 ns (at most 0.1)

The flow's own reading of that pin, after the ECO's transition passes, was
85.3 ps: the sign-off's extraction reads the ECO's buffered long nets in the
top up to 18% slower than the router's. The ECO now repairs transition to
80 ps in the router's reading (slew margin 20%, commit 915e3f9), and is redone
when its settings change. The run took 149 minutes to that point, with 8
router threads and other runs sharing the machine.

.. list-table::
   :header-rows: 1

   * - figure (sign-off report)
     - topaz_tile
     - topaz_cluster
     - topaz_tile_b0 (margin 10%)
   * - setup slack, SS
     - +36.5 ps
     - +103.9 ps
     - +36.5 ps
   * - hold slack (worst corner)
     - +13.6 ps
     - +13.2 ps
     - +8.6 ps
   * - worst data transition (limit)
     - 132.7 ps (150)
     - 120.2 ps (150)
     - 89.3 ps (100)
   * - static IR drop, VDD / VSS
     - 0.42% / 0.55%
     - 1.39% / 1.46%
     - 0.42% / 0.55%
   * - power
     - 37.2 mW
     - 227.5 mW
     - 37.2 mW
   * - placed cells (the level's own, spares included)
     - 33,262
     - 17,842
     - 33,324
   * - lines, branches covered
     - 100%, 99.8%
     - 99.8%, 99.6%
     - 100%, 99.8%
   * - mutants caught, all and control
     - 30 of 30, 19 of 20
     - 29 of 30, 20 of 20
     - 30 of 30, 19 of 20
   * - design rules, router violations
     - 0, 0
     - 0, 0
     - 0, 0

The own checks of the clean run (``make own-checks``, ``make own-checks-b0``)
passed, and their logs equal those of the project's checkout byte for byte
(runs/legal-1.rst gives their figures). The hand-off views were written and
read back for both levels and revisions, the SDC read-back among them.

B0 with the ECO's new margin
----------------------------

The B0 ECO was run again in the project's checkout at 915e3f9 on the same A0
databases, and both B0 configurations were signed off there with
``--record``:

::

    SIGNOFF PASS topaz_tile_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS topaz_cluster_b0: 30 passed; not applicable: antenna, rebuilt, faults, record

Both passed ``lock``, and ``frozen`` against A0 (ports, clock tree, logic,
pins, pin order, outline), and the cluster's ``levels`` read the tile's B0
report. The own checks on these B0 layouts (``make own-checks-b0``) passed.

.. list-table::
   :header-rows: 1

   * - figure
     - topaz_tile_b0
     - topaz_cluster_b0
   * - setup slack, SS
     - +36.7 ps
     - +102.8 ps
   * - hold slack (worst corner), 10 ps uncertainty
     - +8.7 ps
     - +7.3 ps
   * - worst data transition (limit 100 ps)
     - 79.8 ps
     - 85.9 ps
   * - static IR drop, worst rail
     - 0.55%
     - 1.46%
   * - power
     - 37.2 mW
     - 227.7 mW
   * - ECO cells added, resized, moved
     - 559, 298, 9
     - 683, 415, 15
   * - flat setup at SS, hold at FF (own checks)
     -
     - +63.2 ps, +7.6 ps

runs/signoff.csv holds the clean run's record of topaz_tile and topaz_cluster
and the record of these two runs for B0. The run of topaz_tile_b0 took 12
minutes and that of topaz_cluster_b0 25.

Not run
-------

- No clean ``make signoff`` was run at 915e3f9, and ``signoff run
  --release`` was not run on this record. Release 1.1 needs both.


