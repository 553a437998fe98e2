Slew-repair buffers of the top between release 1.0 and release 1.1
===================================================================

The top's own cells fell from 19,265 in release 1.0 to 17,842 in release 1.1,
and the ``load_slew`` buffers of the design repair from 2,411 to 636
(runs/release-1.1.rst). Almost all of the difference was made at one step. The
design repair after global routing inserted 2,125 buffers in release 1.0 and 16
in release 1.1, on the short nets among the tiles in the spine. It buffers
those nets to an edge of 71.3 ps against coupling from switching neighbours,
sharper than the 150 ps limit of the specification, which asks for no such
edge. The trunk model of commit cf3e431 (runs/trunk-2.rst) reads the clock
trunk's nets as SPEF after every estimate of the global-route stage, and after
any such read the repair no longer finds these nets. The estimates of the data
nets stay the same.

Builds
------

Both releases were built again, each in a checkout of its own with an empty
build folder, by ``make route-cluster FLOW_CORES=4 SYNTH_THREADS=4``, which
builds the tile, its abstract and the top. The rebuild of d8a2e44 is called
"1.0 rebuild" below, and the rebuild of be545a0 "1.1 rebuild". Each wrote the
DEF of both levels with the digests of its release record (topaz_cluster
41b032af4c890971 and cc5ecfe48fab2260, topaz_tile 0381ed044e6b4cae and
c8770971dffa40a0), so every figure below belongs to the released layouts. The
flow writes a DEF after each stage, and the repair's buffers were counted there
by the name that the repair gives them. The repair's own counts come from the
stage logs, and where it printed no count the tables say "not printed".

Where the buffers were inserted
-------------------------------

``load_slew`` cells of the top after each stage, and the repair's work in the
stage, from the 1.0 rebuild and the 1.1 rebuild:

.. list-table::
   :header-rows: 1

   * - stage
     - ``load_slew`` cells, 1.0 / 1.1
     - buffers inserted by the design repair, 1.0 / 1.1
     - nets among the tiles that it found to need a sharper edge, 1.0 / 1.1
     - pins still over 71.3 ps at the end of the stage, 1.0 / 1.1
   * - global placement
     - 0 / 0
     -
     -
     -
   * - placement repair
     - 486 / 414
     - 486 in 288 nets / 415 in 193 nets
     - 46 / 47
     - not printed / not printed
   * - clock tree, with the repairs after the tree
     - 510 / 620
     - 48 in 40 nets / 207 in 189 nets
     - 22 / 66
     - not printed / 67
   * - global routing, with its design and timing repair
     - 2,410 / 636
     - 2,125 in 2,117 nets / 16 in 16 nets
     - 2,259 / 5
     - 6 / 222
   * - detailed routing and the repairs after it
     - 2,411 / 636
     - 1 / 0
     - 1 / not printed
     - 25 / 35

The global-route stage alone accounts for 1,884 of the difference of 1,775.
In 1.0 the timing repair that follows the design repair in that stage took
225 of its 2,125 buffers out again. The tree stage of 1.1 left 182 more
``load_slew`` cells than that of 1.0, and its placement repair 72 fewer. Those
differences come from the other changes between the releases and were not
traced.

In 1.0, 1,793 of the 1,923 buffers that the global-route stage left stand in
the spine, 129 in the margins and one in a channel. The 1,843 nets that they
split are short nets among the tiles, most of them point to point, and 1,714
have every cell in the spine. Their median length (half-perimeter of their
cells) is 47 um, 90% are within 63 um and the longest is 105 um, and their
median fanout is 1. Only 19 are driven by a tile output and 9 by a port. Of the
3,766 nets at the buffers' pins after the stage, 29 have global routes over a
tile, and 24 of these reach a tile pin. The buffers therefore went neither to
the nets of the tile pins nor to long nets of the spine, but to the dense short
nets between the two rows of tiles.

The change
----------

Commit cf3e431 added ``trunk_parasitics.tcl`` as the first hook of the
global-route stage (``PRE_GLOBAL_ROUTE_TCL``) and to the cluster's clock
script. It writes the trunk nets (23 in the 1.0 database, 20 in 1.1's) as SPEF
from the distance between their pins and reads that file after every estimate.
Release 1.1 holds it since be545a0. No other change in flow/ or tools/ between
d8a2e44 and be545a0 alters the settings or scripts of the global-route stage.
The others (the cells allowed, the spares, the register block's region and the
tile that they change) alter the database that the stage starts from. The
constraints and the RTL are unchanged.

Controlled experiments
----------------------

The global-route stage of the flow was run again in a folder of its own on a
copy of each rebuild's clock-tree database (``4_cts.odb`` and its SDC), with
four threads, once as built and once with the trunk model as the only
change. The model was added to 1.0 with 1.1's script and
``CLOCK_TRUNK_WIRE``, and left out of 1.1 with ``PRE_GLOBAL_ROUTE_TCL`` empty.

.. list-table::
   :header-rows: 1

   * - run, on the rebuild's clock-tree database
     - trunk model at global routing
     - nets found to need a sharper edge
     - buffers inserted
     - ``load_slew`` cells after the stage
     - pins over 71.3 ps after the stage
   * - 1.0 as built
     - no
     - 2,259
     - 2,125
     - 2,410
     - 6
   * - 1.0 with the trunk model
     - yes
     - not printed
     - 0
     - 510
     - 109
   * - 1.1 as built
     - yes
     - 5
     - 16
     - 636
     - 222
   * - 1.1 without the trunk model
     - no
     - 816
     - 1,319
     - 1,937
     - not printed

Both as-built runs gave the counts of their builds. Without the trunk model,
the 1.1 database gets 1,317 new ``load_slew`` cells, 916 of them in the spine,
382 in the margins and 19 in the channels. The model turns the buffering off
and on in both databases.

Three sessions on the 1.0 rebuild's clock-tree database then ran the same steps
(global routes, their estimates, the design repair), differing only in what was
read between the estimate and the repair:

.. list-table::
   :header-rows: 1

   * - read before the repair
     - nets found to need a sharper edge
     - buffers inserted
     - pins over 71.3 ps after it
   * - nothing
     - 2,259
     - 2,163 in 2,134 nets
     - not printed
   * - the trunk model (23 clock nets)
     - not printed
     - 0
     - 113
   * - one data net, as SPEF of its own slow estimate
     - not printed
     - 0
     - 113

The wire capacitance of five of the nets that 1.0 buffered (net2678 13.18 fF,
for example) and the ten worst load slews of 30 such nets (99.8 ps down to
90.4 ps) read the same before and after each read. The read does not change
what the repair is given, and a file of one data net with unchanged values
stops the buffering as the trunk model does. The repair then still counts the
pins over 71.3 ps and leaves them.

The tree stage is not affected in the same way. It runs on placement
estimates, and the 1.1 tree stage run again without the trunk model's line in
the clock script found 65 nets and inserted 197 buffers, against 66 and 207
with it.

Effect on the layout
--------------------

Release 1.1's routed top keeps 35 pins over 71.3 ps in the repair's last
count after detailed routing in the 1.1 rebuild, where the 1.0 rebuild keeps
25. The sign-off's worst data
transition of the top is 120.2 ps in 1.1 against 106.8 ps in 1.0, within the
150 ps limit (runs/release-1.1.rst, on the same layouts). The release is
unaffected as signed off. Whether the 1.1 flow should buffer these nets
again, by reading the trunk model in another way or by leaving it out of the
global-route stage at the cost of its clock estimates, is left open here, and
no script was changed.

Not checked
-----------

- Why reading a file stops the repair from finding these nets was read from
  its behaviour alone. No further setting of the repair was tried.
- Neither experiment was carried on through detailed routing to a routed
  layout, so the final cell count and transition of 1.1 without the trunk
  model at global routing are not known.
- The rest of the gap was not traced. The 1.1 database without the trunk
  model ends the global-route stage with 1,937 ``load_slew`` cells against
  2,410 in 1.0, and its placement and tree repairs differ as listed above.
  The tile's abstract changed between the releases as well (its pin
  capacitances differ), as did the cells allowed, the spares and the register
  block's region.
- The timing-repair buffers (``rebuffer``, 4,771 in 1.0 and 4,327 in 1.1)
  already differ after global placement (5,295 and 4,327) and were not traced.
- Whether the pin that reads 120.2 ps at sign-off lies on a net that 1.0
  buffered was not checked. Whether B0's larger ECO at the top (683 cells
  added against 65) comes partly from these nets was not checked either.
- The tile's own repairs were not compared.
