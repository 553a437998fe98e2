Release 1.2
===========

Release 1.2 is to be the design of commit 55d8fcf: release 1.1's A0 and B0
unchanged, and revision B1, the metal-only change of B0 with spare cells that
adds STATUS bit 1 WAITING to each tile and bit 24 INPUT_SOF to the cluster's
IRQ_STATUS and IRQ_MASK ("Topaz-ISP pixel cluster specification", "Revision
B1"; runs/eco-b1-1.rst). The commits after 55d8fcf add this record, the
recorded figures and the README only, so every layout, netlist and view named
here is the one that the clean run built.

**Release 1.2 is not complete.** Two tile faults and then a third, found
after this clean run, changed the RTL of every revision, so release 1.2 is now
to be the design of the RTL of 6e2544b and its six layouts. Their release runs
are in runs/fault-2.rst (four SIGNOFF PASS for A0 and B0, and the B1 runs).
The top's clock trunk then took a stage more on the west edge and along the
spine, to meet the 80 ps clock transition limit in the sign-off's extraction
(commit 5459a84), so the three tops are now the layouts that this commit
builds, with their release runs in runs/trunk-3.rst; the tiles are unchanged.
What follows is the record of 55d8fcf. What stood for it:

- the clean build of 55d8fcf, from the RTL to the GDS of all six layouts, every
  own check on A0, B0 and B1, and the hand-off views of both levels and all
  three revisions with their read-backs, passed in one ``make signoff
  SIGNOFF_ARGS=--record`` in a fresh clone, and built the same bytes as the
  project's checkout at all six layouts;
- of the six sign-off runs of that clean run, topaz_tile_b1 gave SIGNOFF PASS
  (29 passed) and topaz_cluster_b1 SIGNOFF OPEN (30 passed, open:
  electrical); the clean runs of the four A0 and B0 configurations were not
  reached before this record was landed (see "Clean run");
- ``signoff run --release`` passed on topaz_tile, topaz_cluster and
  topaz_tile_b0, in the project's checkout at 55d8fcf on the same layout bytes;
- topaz_cluster_b1 has one open item, the pending row of its transition limit
  (two new data nets at 234.8 ps and about 137 ps against 100 ps), so its
  release run cannot pass: the release bars allow nothing open.

Clean run
---------

A fresh clone of 55d8fcf in a folder beside the locked limits, with an empty
build folder and an empty ``HOME``, ran ``make signoff
SIGNOFF_ARGS=--record`` from 14:24 UTC:

.. list-table::
   :header-rows: 1

   * - step
     - finished (UTC)
   * - synthesis, both levels of A0 to GDS
     - 14:32
   * - own checks on A0 (the flat timing dumps take most of it)
     - 15:21
   * - the B0 ECO of both levels
     - 15:24
   * - own checks on B0
     - 15:56
   * - the B1 sources, the metal-only B1 ECO of both levels and the
       resynthesis of the patched RTL
     - 16:00
   * - own checks on B1 (the top's GDS comparison by XOR takes 45 minutes)
     - 17:19
   * - hand-off views of both levels and the three revisions, and their
       read-backs
     - 18:39

The own checks and views shared the machine with the release runs below and
with one ``--only drc`` run, so their times are not those of an idle machine.
Every own check passed, at A0, B0 and B1 (``make own-checks``,
``own-checks-b0``, ``own-checks-b1``; their main figures are under "Main
figures").

Sign-off runs. The make would have run the six configurations one after the
other from 18:39, in the order A0, B0, B1; at about two hours for the six,
B1's would have come too late for this record. The make was therefore stopped
as it started the first of them, and the same six command
lines (``signoff run signoff/NAME.toml --record``) were run by hand in the
clone, with the same empty ``HOME``, one after the other, B1 first, since A0
and B0 had passed their release runs on the same bytes earlier the same day
and the B1 top had never had a whole sign-off run. The last lines:

::

    SIGNOFF PASS topaz_tile_b1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

    SIGNOFF OPEN topaz_cluster_b1 (not signed off): 30 passed; open: electrical; not applicable: antenna, rebuilt, record

topaz_tile_b1 took 30 minutes and topaz_cluster_b1 54 (19:09 to 20:03 UTC);
they wrote their first rows to runs/signoff.csv (13 and 14 figures), which are
committed with this record. topaz_cluster_b1's one failing check is the
pending row: ``electrical`` has 7 pins over at SS (234.8 ps at
``spare_g01_nand0/A``, 199.3 ps at ``u_cross_clk.access_addr[1]$_DFFE_PP_/SI``,
the event net and its scan branch; 137 ps on the decoded IRQ_MASK write), 3 at
TT and 1 at FF. Every other check passed, ``drc`` (2,972 s; 258 rules on 337
windows) and ``faults`` (both B1 faults caught) among them.

Its power check counted each tile with the 37.24 mW of the topaz_tile_b1 run
("each topaz_tile counts with the 37.24 mW of its own run"), and its IR drop
is 1.39% on VDD and 1.46% on VSS, as in release 1.1. This traces the 4.28 mW
and 0.45% of the earlier partial run in the checkout (runs/eco-b1-1.rst): the
tile's report that it read then came from an ``--only`` run without power,
so the top was counted without its six tiles.

The mutants check on the patched RTL passed with two survivors at the top:
the synchronizer stage of release 1.1 (``topaz_sync2.sv`` line 12) and the
B1 event register's reset stuck at 1 (``topaz_cluster.sv`` line 235 of the
patched copy), both with their reasons in tb/README.rst.

The four A0 and B0 sign-off runs of the clean run were not reached. Their
layouts are the bytes of release 1.1, whose clean run signed them off, and
three of them passed ``--release`` on these bytes the same day (below).

DRC of topaz_cluster_b1. Before the clean run's sign-off started, an
``--only drc`` run on the checkout's B1 top (the same GDS bytes,
``9c35d8be7da7e2f2``) finished in 48 minutes with 12 cores: ``drc`` passed,
the deck ran 258 rules on 337 of the die's 1,682 windows, no wire, via, pin or
cell of the database is missing from the GDS. This is the first completed DRC
of the B1 top.

Release runs
------------

``signoff run --release`` applies the release bars and compares each run's
main figures with runs/signoff.csv. These runs were made in the project's
checkout at 55d8fcf while the clean run built, on layouts whose DEF and GDS
digests equal the clean run's (table below), and compared with the A0 and B0
rows of runs/signoff.csv as committed at 55d8fcf, which are release 1.1's:

::

    SIGNOFF PASS topaz_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS topaz_cluster: 31 passed; not applicable: frozen, antenna, rebuilt
    SIGNOFF PASS topaz_tile_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults

Each passed ``lock`` and ``record``. They took 34, 90 and 31 minutes with 6, 6
and 7 cores beside the clean run; the cluster's DRC alone took 82 minutes
there, where release 1.1's whole release run of the cluster took 28.

Not run: ``--release`` on topaz_cluster_b0, topaz_tile_b1 and
topaz_cluster_b1. topaz_cluster_b1's would fail on its open item.
A release run of topaz_tile_b1 needs its rows in runs/signoff.csv, which the
clean run wrote above; it was not made before landing.

Main figures
------------

B0 beside B1, at SS unless a corner is named. B1's figures come from the
clean run's sign-off reports; B0's
tile figures from today's release run, the top's from release 1.1 on the same
B0 bytes; the flat figures from the clean run's own checks
(``make own-checks-b0``, ``make own-checks-b1``).

.. list-table::
   :header-rows: 1

   * - figure
     - topaz_tile_b0
     - topaz_tile_b1
     - topaz_cluster_b0
     - topaz_cluster_b1
   * - setup slack, func
     - +36.7 ps
     - +36.9 ps
     - +102.8 ps
     - +102.7 ps
   * - hold slack, worst corner (FF)
     - +8.7 ps
     - +8.7 ps
     - +7.3 ps
     - +7.3 ps
   * - worst data transition (limit 100 ps)
     - 79.8 ps
     - 87.3 ps (``spare_g13_oa0/A1``)
     - 85.9 ps
     - 234.8 ps, 7 pins over (open)
   * - clock latency, skew
     - 195.2, 25.3 ps
     - 195.3, 25.5 ps
     - 451.1, 46.0 ps
     - 451.2, 46.0 ps
   * - clock pin transition at TT (limit 60 ps)
     - 39.9 ps
     - 40.0 ps
     -
     - 40.3 ps
   * - placed cells, standard-cell area
     - 33,821, 4,738.9 um2
     - 33,821, 4,738.9 um2
     - 18,525, 2,521.0 um2
     - the same cells as B0
   * - power at TT
     - 37.24 mW
     - 37.24 mW
     - 227.7 mW
     - 227.7 mW
   * - static IR drop, VDD and VSS
     - 0.55%
     - 0.55%
     - 1.39%, 1.46%
     - 1.39%, 1.46%
   * - mutants caught, all and control
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20
     - 29 of 30, 20 of 20
     - 28 of 30, 20 of 20 (survivors above)
   * - flat setup at SS, hold at FF
     -
     -
     - +63.2, +7.6 ps
     - +63.2, +7.6 ps
   * - flat clock insertion at SS, skew
     -
     -
     - 468.7, 49.5 ps
     - 468.9 ps (at ``spare_g02_dff0``), 50.0 ps
   * - scan chains (own check)
     - 4, longest 1,183
     - 4, longest 1,183, unchanged
     - 32
     - 32; chain 24 at 442, chain 27 at 441 and inverting

The clean run's own checks on B1 all passed, among them: ECO changes 0 cells
added, resized or moved at both levels; spare changes only in the listed
spares; the metal-only comparison with 0 instances changed, 0 nets changed
beyond the 53 (tile) and 24 (top) that the change touches, and 0 base layers
differing from B0 by XOR at either level; the four-state reset check (67
control outputs, none unknown); scan shift through all 32 chains with the B1
lengths; tile-pin spread 8.1 ps at SS and 4.4 ps at FF.

Layouts and views
-----------------

The sign-off runs read these layouts (the first 16 hex digits of the SHA-256
that each report gives for its inputs). The clean run and the project's
checkout built the same bytes at all six; A0 and B0 equal release 1.1's.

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
   * - topaz_tile_b1
     - fd3c0e081493ef49
     - c3ed05c1f32eeefa
   * - topaz_cluster_b1
     - d5da87d05f0a7475
     - 9c35d8be7da7e2f2

``make views`` built the views of both levels and all three revisions under
``build/views/LEVEL/REVISION/`` in the clean run and read each back
("Topaz-ISP pixel cluster integration notes", "Hand-off views"). Each
``LEVEL.gds`` there equals the level's final.gds above. The abstract of each
level is the same in A0, B0 and B1 (``topaz_tile.lef`` deebde838252a3e5,
``topaz_cluster.lef`` 72170f5c1507a6cc), and B1's pin order files equal B0's
and the committed tables (doc/pin_order_topaz_tile.csv,
doc/pin_order_topaz_cluster.csv). The files of each view are those listed in
runs/release-1.1.rst.

Open at release
---------------

- topaz_cluster_b1's transition limit: two new B1 data nets over 100 ps
  (234.8 ps on the event net from the input slice's leaf, 137 ps on the
  decoded IRQ_MASK write), in signoff/pending with six attempts in
  runs/eco-b1-1.rst; a metal-only change adds no repeater;
- the clean run's sign-off of topaz_tile, topaz_cluster, topaz_tile_b0 and
  topaz_cluster_b0;
- ``--release`` on topaz_cluster_b0, topaz_tile_b1 and topaz_cluster_b1;
- the items that release 1.1 left open, listed in the README (trunk reading
  before routing, hand-off SDC at FF, the cluster models at the clk inputs,
  typical-only SRAM views), and the mutant survivors named above.
