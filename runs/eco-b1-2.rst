Run eco-b1-2: the B1 tile change within the transition limit
=============================================================

Commits fa25ab1 (tile change), 4c5d210 (the tile's pending row removed) and
06d7499 (top change). Levels: tile and top. Revision B1.

Cause
-----

On the layout of the mended tile (runs/fault-1.rst) the B1 tile change took
its terms from the net of each function whose driver lay nearest the spare
group, and three of those were INVx1 nets: ``stopped`` (``rebuffer1793``),
the complement of "bits 3:2 zero" (``_27236_``) and the complement of the
write flag (``rebuffer1787``). The router's extraction at SS read them at
52 to 75 ps in B0 and 100.6 to 110.1 ps with the change's 13 to 22 um
branches; the sign-off read 105.8 ps. An INVx1 there rose by about 14 ps a fF
of branch. The two earlier attempts chose the groups by the places of the
registers (151.0 ps) and of the drivers (105.8 ps); both kept those nets.

Change
------

``query_driven`` (``flow/scripts/eco_b1.tcl``) takes, among the nets of a
function that ``flow/scripts/eco_nets.py`` finds, the one whose branch loads
its driver least: the half-perimeter of the net's pins with the group's place,
over the drive strength in the driver's master name, with 30 um more for a
register's own output, which also carries its scan path. The tile change
(``flow/topaz_tile/eco_b1.tcl``) uses it for every term and reads two
functions that the tile already has:

- "neither stopped nor flushing" (a new line in
  ``flow/topaz_tile/eco_b1.targets``), which synthesis built as an AND2x4
  (``_05993_``) whose net already passes spare group 09; it replaces the
  ``stopped`` and ``flush`` terms and the NOR2 that joined them;
- "bits 3:2 zero" itself, from an AND2x2 (``_05396_``): the decode is now a
  NAND2 of it with the register-word term and a NOR2 with the complement of
  "bit 0 alone", which leaves out the INV2 of the old decode.

The write flag's complement now comes from its INVx3 copy (``net1788``). The
change uses 9 spare cells in groups 09 and 15, where it used 11 in the same
groups.

Figures
-------

All from this machine, in the project's checkout:

- ``make layout eco eco-b1`` from an empty build folder at ae71115: 15
  minutes. A0 and B0 of both levels came out the same, byte for byte, as in
  runs/fault-1.rst (digests there).
- After the change, ``make eco-b1-tile`` (43 s) and ``make eco-b1``: tile
  final.def ``2357b1b483cc278e``, final.gds ``71ac6a8011c61877``; top
  final.def ``664862167e64ff10`` (unchanged), final.gds ``dbf3fca5c81ace9a``
  (the new tile inside).
- The change's log: 18 nets with a new pin, 3 that lost one, 0 router
  violations.
- ``make own-checks-b1``: every check passed, among them the ECO-change check
  (no cell added, resized or moved), the spare-change check (9 used spares at
  the tile) and the metal-only comparison (0 base layers that differ).

``make eco-b1-report`` (router's extraction, SS) on the changed tile nets:

::

    net                 change        pins_B0  pins_B1  wire_B0_um  wire_B1_um  transition_SS_B0_ps  transition_SS_B1_ps
    _05385_             gained pins   14       15       17.5        37.4        61.8                 76.1
    _05395_             gained pins   4        5        0.4         20.1        36.0                 84.8
    _05396_             gained pins   6        7        2.2         21.0        31.1                 57.4
    _05423_             gained pins   4        5        1.8         19.5        21.8                 47.5
    _05993_             gained pins   8        9        33.3        33.7        37.7                 40.5
    net1788             gained pins   6        7        32.8        58.4        58.9                 74.2
    net7938             gained pins   4        5        11.8        26.2        58.9                 86.7
    net9047             gained pins   4        5        0.5         13.6        32.4                 62.6
    b1_read_status_far  new           -        2        -           46.3        -                    56.4

The tile's worst slack moved by 0.2 ps (func SS setup 32.8 to 32.6 ps); the
read data register's bit 1, which the change reaches, keeps 120.8 ps of setup
at SS.

Sign-off
--------

``signoff run signoff/topaz_tile_b1.toml --release`` on this layout, first with
the pending row of the tile's transition still in:

::

    FAIL  electrical   13 of 14 items passed
            fail pending/slew/*: nothing fails under the pending row topaz_tile_b1:electrical:slew/*: remove the row
    SIGNOFF FAIL topaz_tile_b1 (not signed off): 29 passed; failed: electrical; not applicable: antenna, rebuilt, levels, faults

and again with the row removed (4c5d210):

::

    slew/func/SS  0 pins over; worst spare_g15_nand0/A 0.08554 ns (at most 0.1)
    figures: ... setup_slack_ns=0.026603 hold_slack_ns=0.007409 ...
    PASS  record       15 of 15 items passed
    SIGNOFF PASS topaz_tile_b1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Each took about 11 minutes. Clock transition 37.8 ps at TT; mutants 30 of 30
and 19 of 20 (survivor ``enable_seen``, as at A0 and B0).

The top
-------

``signoff run signoff/topaz_cluster_b1.toml --release`` on the top of fa25ab1
(the new tile inside, the top's DEF unchanged from runs/fault-1.rst) failed on
``electrical`` alone, and ``levels`` now passed on the tile's verdict:

::

    fail slew/func/SS: 45 pins over; worst spare_g01_nand0/A 0.2172 ns (at most 0.1), u_status.busy_now[2]$_SDFF_PP0_/SI 0.1897 ns (at most 0.1)
    PASS  levels       1 of 1 items passed
    SIGNOFF FAIL topaz_cluster_b1 (not signed off): 31 passed; failed: electrical; not applicable: antenna, rebuilt

Its SS slew report named five nets, where the pending row named two: the
event net (217.2 ps), the decoded IRQ_MASK write ``_06542_`` (139.4 ps), the
two copies of status address bit 0 that the read bit takes, ``net4787``
(BUFx3, 22 pins, 109.3 ps) and ``net978`` (BUFx4f, 26 pins, 103.8 ps), and the
new IRQ_MASK bit's own output ``b1_mask_n`` (DFFHQNx1, 102.8 ps). The layouts
of the mended RTL placed the read multiplexers of status address bit 0 at
x = 170 to 193 um, 28 um and more from the nearest spare group (x = 142.3 um);
release 1.1's layout read 7 pins over, on the first two nets alone.

Attempts at the top:

- ``query_driven`` for every term of the top: it chose the same nets for
  status address bit 0, which are already the strongest copies, and the
  router's extraction read the same five nets over (event 238.4 ps, bit 0
  copies 110.0 and 105.5 ps, ``b1_mask_n`` 110.1 ps). Not kept.
- The mask bit's way to the status group's read term through the mask group's
  XOR2 as a buffer, its other input on the group's tie net
  (``flow/topaz_cluster/eco_b1.tcl``, 06d7499): ``b1_mask_n`` fell to
  95.7 ps (router's extraction), the new ``b1_mask_n_far`` reads 48.8 ps, and
  no slack of the level moved by more than 0.1 ps. Kept: the top uses 30
  spare cells, where it used 29.

The other three nets have no weaker branch to remove: the bit 0 copies that
lie nearer the groups are the INVx1 and BUFx2 at the head of the same buffer
tree, whose nearest pins are 37 um and more away, and the register's own
output is 42 um away. They stay in the pending row with the event net and
the mask write, whose causes are those of runs/eco-b1-1.rst.

``make eco-b1`` then gave the top final.def ``cbd2bc5b1b12d8db`` and final.gds
``92009deabf36bd4c``, and ``make own-checks-b1`` passed on it (30 used spares
at the top; flat setup +53.6 ps and hold +7.6 ps at SS and FF; clock
transition 73.6 ps at SS on ``spare_g02_dff0/CLK``). ``signoff run
signoff/topaz_cluster_b1.toml --release`` on it, beside ``make own-checks-b1``:

::

    fail slew/func/SS: 40 pins over; worst spare_g01_nand0/A 0.217 ns (at most 0.1), u_status.busy_now[2]$_SDFF_PP0_/SI 0.1896 ns (at most 0.1)
    fail slew/func/TT: 3 pins over; worst spare_g01_nand0/A 0.16 ns (at most 0.1)
    fail slew/func/FF: 1 pins over; worst spare_g01_nand0/A 0.1335 ns (at most 0.1)
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    PASS  record       16 of 16 items passed
    figures: ... power_mw=228.23 period_ns=1.25 setup_slack_ns=0.060813 hold_slack_ns=0.010583 ...
    SIGNOFF FAIL topaz_cluster_b1 (not signed off): 31 passed; failed: electrical; not applicable: antenna, rebuilt

The 40 pins are on four nets: the event net (217.0 ps), the mask write
(140.0 ps) and the two bit 0 copies (109.3 and 103.8 ps). Mutants 28 of 30
(survivors: the synchronizer stage of ``topaz_sync2.sv``, and the reset term
of ``input_sof``) and 20 of 20. The run took 24 minutes and read the pending
row as it stood before this record; the row's text was then rewritten to name
these four nets and figures. With the release bars an open item fails the
run, so topaz_cluster_b1 cannot pass while the row stands.

Views and CI
------------

``make views`` on these layouts (all three revisions, both levels) ended with
status 0; the B1 abstracts equal B0's, byte for byte (tile LEF
``deebde838252a3e5``, cluster LEF ``72170f5c1507a6cc``, first 16 hex digits of
SHA-256). ``.ci/run`` in a fresh clone of 262f432 with an empty HOME printed
"ci: every step passed" after 13 minutes.
