Two tile faults: a stop with a start of frame in the sink slice, and an abort's window load
==========================================================================================

Two faults of the tile RTL, found after release 1.2's clean run, are mended in
the RTL of every revision, tested in the cluster testbench, and laid out again
for A0, B0 and B1 from the RTL. This record gives each cause, the change, the
tests before and after, and the layouts and sign-off runs that followed.

A stop with a start of frame left in the sink slice
---------------------------------------------------

A stopping tile in a fork, whose last line was one sample long (a malformed
frame that the tile repairs), stopped with the next frame's start of frame in
the second entry of its sink slice. The interface manual ("Running and stopping
a tile") has the tile complete every frame whose start of frame its sink took
before ENABLE was cleared, and leave no start of frame at its sink.

Cause: in IDLE, a stopping tile opened its input only for a sample with TUSER
at the head of the sink slice. A sample without TUSER at the head kept the
input closed, the controller reported idle, and STOPPED rose with the start of
frame behind it. The switch's assertion ``a_no_stale_sof`` looked at the head
alone.

Change (``topaz_nbr.sv``, ``topaz_switch.sv``): the sink takes no start of frame
once ENABLE is cleared, and the slice holds two entries, so every start of frame
that it took before has left the slice after two samples. A stopping tile in
IDLE now opens its input until two samples have left the sink slice since the
stop began (``stop_left``), and for a start of frame at the head as before, and
its idle term counts a sample so owed. It drops the samples without TUSER that
it takes as a running tile does. A first change opened the input of a stopping
tile in IDLE for every sample; with a continuous stream of samples without
TUSER that tile stopped only when the stream ended, against "stops at once",
so the count replaced it. ``a_no_stale_sof`` now counts the starts of frame in
both entries of each sink slice.

An abort that lets issued loads read the previous group's window
----------------------------------------------------------------

An ABORT in the first three cycles of a kernel iteration let the iteration's
issued bundles load from the window of the group before ("Every load of an
iteration sees the window of that iteration's group").

Cause: the window registers take a group three cycles after the take. An abort
in the take cycle dropped the take (``group_take = take && !flush`` in
``topaz_seq.sv``), and one in the next two cycles cleared the load pipeline
(``load_valid`` in ``topaz_nbr_window.sv``), while the group's first bundles
were already issued.

Change: the take and the window load of a taken group complete through an
abort. The load lands three cycles after the take, inside the flush of at least
nine cycles. The pixel registers are loaded at the take and the scratchpad is
not touched by an abort, so every input of an issued bundle is its own group's.

Tests
-----

.. list-table::
   :header-rows: 1

   * - case (run)
     - points
     - RTL of d0085dd
     - mended RTL
   * - stop in a fork after a long last line (streams), CTRL = 0 at 43 to 78
       clk cycles after the start of frame, both window modes
     - 72
     - 72 fail (B stops after frame 1, A waits, EARLY_SOF after the reroute)
     - 72 pass (B completes frame 2)
   * - abort early in an iteration (stop), ABORT at 0 to 47 clk cycles after
       the last sample, both modes
     - 105 with reruns
     - 24 fail (the aborted iteration's x12 from the group before)
     - 105 pass
   * - tail after the last frame (streams), tiles 0 to 5
     - 6
     - not run
     - 6 pass

The tail cases were added for five mutants of ``stop_left`` that the first two
cases left alive, two in the cluster's default draw and three in the tile's
(tb/README.rst, "Mutants"). With them both draws keep only their older
survivors.

Layouts
-------

The change is in the RTL of every revision, so no ECO of the old layouts can
carry it: B0 is by its rules a hold and transition ECO that keeps A0's logic,
and B1 changes metal only. A0 was therefore laid out again from the RTL
(``make layout``), B0 built again by its ECO on the new A0 databases
(``make eco``) and B1 by its metal-only change on the new B0 databases
(``make eco-b1``), with the B1 patch applied to the mended RTL
(``make b1-sources``). No ECO script or metal-change patch was left without a
layout to run on: the B0 ECO, the B1 change and the spare trial of
runs/spare-1.rst all run in the build on the new layouts.

The tile's abstract (``topaz_tile.lef``, ``deebde838252a3e5``) and pin order
are unchanged, so the top kept its floorplan and was placed and routed again
with the new tile views. The figures of the new layouts against release 1.1's
(sign-off at SS, setup with 30 ps uncertainty, hold at FF):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - mended RTL
   * - tile setup, hold
     - +36.5, +13.6 ps
     - +26.3, +12.4 ps
   * - tile placed cells (with 392 spares)
     - 33,262
     - 34,024
   * - top setup, hold
     - +103.9, +13.2 ps
     - +101.7, +16.7 ps
   * - tile B0 setup, hold (10 ps uncertainty)
     - +36.7, +8.7 ps
     - +26.7, +7.4 ps
   * - top B0 setup, hold
     - +102.8, +7.3 ps
     - +60.8, +10.6 ps
   * - B0 ECO cells added, resized, moved (tile; top)
     - 559, 298, 9; 683, 415, 15
     - 610, 327, 11; 480, 330, 5

The top's worst setup path in B0 is ``scan_in[14]`` to ``u_tile3/scan_in[2]``
in func mode at SS (+60.8 ps), behind the port budget of the tile's scan input;
the B0 ECO's transition repair put two buffers on it (``load_slew5857``,
``load_slew5872``) and sized two more, where the same path read +119.0 ps at
A0. The sign-off record of both B0 and B1 tops was written again for it
(``--only slack --record``), and its new row is within the tolerance of the
release runs below.

The B1 change on the mended tile
--------------------------------

On the new B0 tile the control registers lie 30 um from the nearest spare
group. The B1 tile change chose its groups by the places of the registers
that each term reads, which put 30 to 40 um of new wire on nets driven by
single inverters. The change's report (router's extraction) then read four new
nets over the 100 ps transition limit of B0, the worst at 151.0 ps. The
change now takes the group nearest the driver of each term: the enable terms
and the final gate share ``spare_g09`` beside the read data register, the final
gate as that group's AO22 with the old data on both B inputs, since the AO21
serves the enable terms; the decode takes ``spare_g15``, nearest the driver of
its register-word term (``flow/topaz_tile/eco_b1.tcl``). The change uses 11
cells in groups 09 and 15, where it used 11 in groups 09, 13 and 15 on the old
layout. The report then read three new nets between 100.6 and 110.1 ps
(router's extraction). The sign-off of topaz_tile_b1 read the same three nets
at 105.8, 103.7 and 102.2 ps at SS, 21 pins over in all, and nothing over at
TT and FF.

The three nets are existing nets driven by INVx1 cells (``_27236_``,
``rebuffer1793``, ``rebuffer1787``), 15 to 22 um from the nearest spare group,
and the change's new branch is what takes them over. A metal-only change can
neither size these drivers nor add a repeater. On release 1.1's layout the same
change read 87.3 ps. The miss stays open as a pending row of topaz_tile_b1
(``signoff/pending``), with two attempts; a third, taking each term from
another net of the same function with a stronger driver or a nearer place,
was not made. (That third attempt came after this record, in
runs/eco-b1-2.rst, and closed the tile's item.)

Builds
------

The layouts were built twice from the same committed files:

- in a fresh clone at 25b7874 with an empty build folder, before the B1 tile
  change: A0 and B0 of both levels;
- in the project's checkout at 2c4b4ac, with an empty build folder on a
  new machine, one make call (``make layout eco eco-b1``, 8 threads a stage),
  34 minutes: all six.

A0 and B0 came out the same, byte for byte, in both. B1 was built once since
its change, in the checkout. The digests (first 16 hex digits of the SHA-256
that each sign-off report gives for its inputs):

.. list-table::
   :header-rows: 1

   * - configuration
     - final.def
     - final.gds
   * - topaz_tile
     - ``c514ce5bbe82e35b``
     - ``855021f61c63ad51``
   * - topaz_cluster
     - ``3c8c952ce8075282``
     - ``2d3432f459195a9e``
   * - topaz_tile_b0
     - ``4842d7739565be39``
     - ``ff78ce5241763242``
   * - topaz_cluster_b0
     - ``e2c2f55ebe7856ea``
     - ``e09d34f0185e76e8``
   * - topaz_tile_b1
     - ``d2367fb2770458b8``
     - ``3dc4b646e4811e8b``
   * - topaz_cluster_b1
     - ``664862167e64ff10``
     - ``cc723488d1ea2bdf``

Sign-off
--------

``signoff run signoff/NAME.toml --release`` ran in the checkout at 2c4b4ac on
these layouts, one configuration at a time with 7 or 8 cores, the tile of each
revision before its top, beside the project's own checks:

::

    SIGNOFF PASS topaz_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS topaz_cluster: 31 passed; not applicable: frozen, antenna, rebuilt
    SIGNOFF PASS topaz_tile_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS topaz_cluster_b0: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF FAIL topaz_tile_b1 (not signed off): 29 passed; failed: electrical; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF FAIL topaz_cluster_b1 (not signed off): 30 passed; failed: electrical, levels; not applicable: antenna, rebuilt

They took 28, 71, 29, 65, 30 and 68 minutes. The four A0 and B0 runs passed
every check, ``lock``, ``faults`` (5 of 5 planted faults caught at the top) and
``record`` among them: A0 setup +26.3 and +101.7 ps, hold +12.4 and +16.7 ps;
B0 setup +26.7 and +60.8 ps, hold +7.4 and +10.6 ps; worst data transition of
B0 80.7 ps (tile) and 91.5 ps (top); IR drop 0.48% (tile), 1.39% and 1.46%
(top); mutants 30 of 30 and 19 of 20 (tile, survivor ``enable_seen``), 29 of
30 and 20 of 20 (top, survivor the synchronizer stage of ``topaz_sync2.sv``).
topaz_tile_b1 failed ``electrical`` alone (21 pins over 100 ps at SS, above).
topaz_cluster_b1 failed ``electrical`` (217.2 ps at ``spare_g01_nand0/A``, the
pending row of its event net) and ``levels``, since it reads topaz_tile_b1's
report, which says FAIL. Both B1 items are pending rows (``signoff/pending``);
with the release bars nothing may be open, so neither B1 run can pass.

The release runs compare each run's main figures with runs/signoff.csv. Four
rows no longer held on the new layouts and were written again by ``--only
--record`` runs before these: the top's wire length of A0, B0 and B1 (255,825,
256,747 and 257,320 um, 2.6 to 3.0% under release 1.1's), topaz_tile_b0's
netlist count (34,024, the routed A0 tile's cells) and the B0 and B1 tops'
setup and hold (+60.8 and +10.6 ps).

Own checks
----------

``make own-checks``, ``make own-checks-b0`` and ``make own-checks-b1`` ran on
the same layouts in the checkout. Every own check passed at A0, B0
and B1 (flat timing, clock tree, clock transition, utilization, hold buffers,
SLVT, placed, barred and spare cells, scan shift, the reset check, ECO and
spare changes, and at B1 the metal-only comparison with B0). ``make views``
built and read back the views of both levels and the three revisions (exit 0). The main figures:

.. list-table::
   :header-rows: 1

   * - figure
     - A0
     - B0
     - B1
   * - flat setup at SS, hold at FF
     - +55.0, +12.6 ps
     - +53.6, +7.6 ps
     - +53.6, +7.6 ps
   * - flat clock insertion at SS, skew
     - 509.6, 42.7 ps
     - 509.5, 42.7 ps
     - 514.9 ps (at ``spare_g02_dff0``), 46.9 ps
   * - tile clock pins spread, SS and FF
     - 8.6, 6.9 ps
     - 8.5, 7.0 ps
     - 8.5, 7.0 ps
   * - tile clock insertion, skew at SS
     - 280.0, 32.5 ps
     - 280.0, 32.5 ps
     - 
   * - hold buffers, tile and top
     - 2.46%, 0.67%
     - 2.51%, 0.67%
     - 2.51%, 0.67%
   * - SLVT, tile and top
     - 2.8%, 6.3%
     - 2.8%, 6.6%
     - 2.8%, 6.6%
   * - placed cells, six tiles and the top, without spares
     - 219,407
     - 223,547
     - as B0

Not run or not checked
----------------------

- No clean ``make signoff`` of the final commit was made: the sign-off runs
  above ran in the checkout. The clean clone built A0 and B0 only at 25b7874,
  and no clean build of the changed B1 was made.
- The figures of the B1 change's attempts are the router's extraction.
- The fault patch ``stopping_tile_ignores_sof`` was written again against the
  mended admission; it plants the old fault's effect, not its old text.
