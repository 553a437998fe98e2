Clock transition on the cluster's trunk in the sign-off's extraction
====================================================================

On the layouts of commit 9d2812c the input of the top's first clock repeater
after the root buffer was over the SDC's clock transition limit
(``set_max_transition -clock_path 80`` on ``clk`` and ``hclk``) at
topaz_cluster and topaz_cluster_b0, in both modes:

.. list-table::
   :header-rows: 1

   * - slew at ``clock_west_1/A``
     - SS
     - TT
     - FF
   * - topaz_cluster
     - 82.77 ps
     - 80.13 ps
     - 79.88 ps
   * - topaz_cluster_b0
     - 83.5 ps
     - 80.88 ps
     - 80.63 ps

The sign-off's ``electrical`` check passed on these layouts: it holds the
pins to the SDC's limit for all pins (150 ps at A0, 100 ps at B0), and its
timer's report of the slew limits does not apply the clock-path limit. Its
reports named ``clock_west_1/A`` as the worst pin at FF (79.88 ps against
150 ps). The project's clock-transition check passed at 55.9 ps
(runs/fault-2.rst), because it reads the flow's extraction (see Cause). This
record gives the cause, the change and the runs on the new layouts.

Reading
-------

The layouts of 9d2812c were built again in the checkout (``make layout eco
eco-b1``); every DEF had the digest of runs/fault-2.rst. ``signoff run
signoff/topaz_cluster.toml --only electrical`` ran on the A0 top, and the
slew at every pin of the clock network was then read in OpenROAD with
``report_slews`` on that run's own parasitics of each corner, its liberty list
and the project's SDC. The figures above for topaz_cluster are that reading;
those for topaz_cluster_b0 are the issue's, since the B0 top was rebuilt only
after the change. Trunk stage inputs of A0, later of rise and fall:

.. list-table::
   :header-rows: 1

   * - pin, A0 of 9d2812c
     - stage driving it
     - SS
     - TT
     - FF
   * - ``clock_west_1/A``
     - ``clock_root``, 153 um up the west edge
     - 82.8
     - 80.1
     - 79.9
   * - ``clock_spine_1/A``
     - ``clock_west_1``, 144 um along the spine and 12 um north
     - 71.3
     - 68.4
     - 68.1
   * - ``clock_spine_2/A``
     - ``clock_spine_1``, 143 um
     - 68.8
     - 65.8
     - 65.4
   * - ``clock_column0_1/A``
     - ``clock_line0``, 144 um
     - 68.9
     - 66.5
     - 66.1
   * - ``clock_column2_1/A``
     - ``clock_line2``, 144 um
     - 54.2
     - 51.8
     - 51.5

Every stage that drives a trunk buffer was close to the limit, and the west
edge's, the longest, was over it. Its plan was 141 um from the root buffer at
the ``clk`` pin to the spine; its end buffer was placed 12 um north of the
spine, as the new layout's end buffer is again.

Cause
-----

The trunk's nets have the ``clock_trunk`` rule, 0.16 um wide on M6 and M7, and
the GDS draws them so (the M7 run of ``clock_root_net`` on the new layout is
0.16 um wide, read with KLayout). The flow's extraction, which the level
report, the timing repairs and the project's flat checks read, prices that
wire; the sign-off's does not. On the new A0 layout (commit 5459a84):

.. list-table::
   :header-rows: 1

   * - net (70.7, 107.9 and 143.5 um between pins)
     - flow, routed database
     - OpenROAD from the DEF, kit's rules
     - sign-off, SS
   * - ``clock_root_net``
     - 391 ohm, 14.7 fF
     - 958 ohm, 9.2 fF
     - 1,150 ohm, 9.2 fF
   * - ``clock_spine_1_net``
     - 414 ohm, 22.1 fF
     - 1,151 ohm, 13.2 fF
     - 1,328 ohm, 13.2 fF
   * - ``clock_line0_net``
     - 538 ohm, 31.8 fF
     - 1,765 ohm, 19.3 fF
     - 1,941 ohm, 19.3 fF

The sign-off's extraction, as the script in its log folder shows, is
OpenROAD's on the DEF with the kit's rules, with its own via cut resistances.
It reads the trunk at two to three times the flow's resistance and 0.6 of its
capacitance, 12 to 16 ohm per um of distance between the pins, vias included,
near the platform's 11.9 ohm per um for M6 at the layer's own width. With
stages of up to 200 um (``CLOCK_REPEATER_STEP``), chosen on the flow's
reading, the west edge was one stage, and on the sign-off's reading it was the
slowest stage of the trunk. The cause of the extraction's difference inside OpenROAD was not
traced further.

Change
------

Commit 5459a84 sets ``CLOCK_REPEATER_STEP`` to 120 um in the top's flow
configuration. The west edge and the spine take a stage more each, and the
trunk has 14 buffers (12 before):

.. list-table::
   :header-rows: 1

   * - stage
     - 9d2812c
     - 5459a84
   * - root to the spine (west edge)
     - 153 um, one stage
     - 70.7 and 82.1 um
   * - along the spine to the hub
     - 156 and 143 um
     - 108, 96 and 96 um
   * - hub to each outer column (line)
     - 50 um, then 144 um
     - unchanged

The lines stay at one stage of 144 um; the one to column 0 now reads 66.4 ps
at SS (68.9 ps before), 13.6 ps under the limit. The top's flow, the B0 ECO
and the B1 change were run again by ``make layout eco eco-b1`` (8 threads a
stage); the tiles are unchanged (same DEF and GDS digests as
runs/fault-2.rst).

Worst pins of the clock network on the sign-off's parasitics of the new
layouts, read as above from ``signoff run --only electrical`` of each top,
in both modes:

.. list-table::
   :header-rows: 1

   * - configuration
     - SS
     - TT
     - FF
     - ``clock_west_1/A``, ``clock_west_2/A``, ``clock_spine_1/A`` at SS
   * - topaz_cluster
     - 66.4 ps (``clock_column0_1/A``)
     - 64.0 ps
     - 63.6 ps
     - 27.5, 34.9, 39.8 ps
   * - topaz_cluster_b0
     - 66.3 ps (``clock_column0_1/A``)
     - 63.8 ps
     - 63.4 ps
     - 28.3, 34.3, 39.7 ps
   * - topaz_cluster_b1
     - 66.5 ps (``clock_column0_1/A``)
     - 64.0 ps
     - 63.6 ps
     - 28.3, 34.3, 39.7 ps

The next pins are the top's register clock pins at 53.6 ps (A0, B0) and the
B1 spare flip-flop ``spare_g02_dff0`` at 57.5 ps, all at SS.

What the extra stages cost, from ``make own-checks`` on both layouts (flat
timing with both levels' routed netlists and the flow's parasitics, SS with
5% OCV):

.. list-table::
   :header-rows: 1

   * - figure
     - 9d2812c (runs/fault-2.rst)
     - 5459a84
     - limit
   * - flat clock insertion at SS
     - 498.9 ps
     - 528.8 ps
     - 595 ps (560 planned)
   * - latest tile clock pin at SS
     - 241.8 ps
     - 254.9 ps
     - 290 ps share
   * - tile clock pins spread, SS and FF
     - 11.7, 4.1 ps
     - 12.2, 4.4 ps
     - 30 ps
   * - flat skew at SS
     - 41.5 ps
     - 42.0 ps
     - 100 ps
   * - flat setup at SS, hold at FF
     - +28.8, +15.2 ps
     - +28.8, +15.2 ps
     - 0 ps

The B0 ECO on the new A0 top added 687 cells, resized 390 and moved 8
(0.045%), against 569, 373 and 4 on the layout of 9d2812c. The B1 change
takes the same 30 spares of groups 01, 02 and 07, with its two nets over 100 ps now at 204.6 ps (the event
net) and 127.7 ps (the decoded IRQ_MASK write), 7 pins at SS, against 196.7
and 167.8 ps. The pending row of topaz_cluster_b1 gives these figures.

Sign-off
--------

``signoff run signoff/NAME.toml --release -j 8`` ran in the checkout, one
configuration at a time, the tile of each revision before its top. The tiles
are the bytes of runs/fault-2.rst; their runs here give the tops their tile
reports. topaz_tile ran first without ``--release`` and, after the tops, with
it (the line below is the release run, with the same figures):

::

    SIGNOFF PASS topaz_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS topaz_tile_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS topaz_cluster: 31 passed; not applicable: frozen, antenna, rebuilt
    SIGNOFF PASS topaz_cluster_b0: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS topaz_tile_b1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF FAIL topaz_cluster_b1 (not signed off): 31 passed; failed: electrical; not applicable: antenna, rebuilt

topaz_cluster_b1 failed on ``electrical`` alone, its pending item, which the
release bars count as a failure; its ``--only electrical`` run without
``--release`` above listed the same item as open. Its ``record`` passed, with
the B1 synthesis at 11,918 cells as renewed in runs/fault-2.rst. Its mutant draw left the two survivors of
runs/fault-2.rst: the synchronizer stage of ``topaz_sync2.sv`` and
``u_clk_reset.rst_n[0]`` stuck at 1 at the reset of ``input_sof`` in the
patched ``topaz_cluster.sv`` (tb/README.rst).

Main figures of the tops (sign-off at SS for setup and the data transition,
at FF for hold):

.. list-table::
   :header-rows: 1

   * - figure
     - topaz_cluster
     - topaz_cluster_b0
     - topaz_cluster_b1
   * - setup, hold
     - +58.1, +14.1 ps
     - +58.0, +9.3 ps
     - +58.0, +9.2 ps
   * - worst data transition (limit 150 ps at A0, 100 ps after)
     - 128.7 ps
     - 89.1 ps
     - 204.6 ps (open)
   * - clock-pin slew at TT (sign-off's clocks check, limit 60 ps)
     - 39.9 ps
     - 40.0 ps
     - 43.2 ps (``spare_g02_dff0/CLK``)
   * - IR drop, VDD and VSS
     - 1.39%, 1.46%
     - 1.39%, 1.46%
     - 1.39%, 1.46%
   * - power at TT
     - 227.3 mW
     - 227.4 mW
     - 227.5 mW
   * - mutants, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - 28 of 30, 20 of 20

The tiles read as in runs/fault-2.rst: setup +31.3 ps and hold +14.8 ps at
A0, +31.2 and +10.2 ps at B0 and B1; worst data transition 84.7 ps at B1.

Own checks
----------

``make own-checks``, ``make own-checks-b0`` and ``make own-checks-b1`` passed
on the new layouts, and ``make views`` built and read back the views of both
levels and the three revisions (exit 0); the integration notes carry its clock
insertion figures. Flat figures (SS with 5% OCV for setup and insertion, FF
for hold):

.. list-table::
   :header-rows: 1

   * - figure
     - A0
     - B0
     - B1
   * - flat setup, hold
     - +28.8, +15.2 ps
     - +27.8, +10.4 ps
     - +27.9, +10.4 ps
   * - flat clock insertion, skew
     - 528.8, 42.0 ps
     - 528.6, 42.0 ps
     - 528.7, 42.1 ps
   * - tile clock pins spread, SS and FF
     - 12.2, 4.4 ps
     - 12.1, 4.4 ps
     - 12.1, 4.5 ps
   * - clock transition, flow's parasitics (clock-transition check)
     - 56.0 ps
     - 56.0 ps
     - 58.3 ps (``spare_g02_dff0/CLK``)
   * - hold buffers, SLVT (top)
     - 0.62%, 7.5%
     - 0.62%, 7.8%
     - 0.62%, 7.8%
   * - placed cells, six tiles and the top, without spares
     - 217,443
     - 
     - 221,160

Not run or not checked
----------------------

- The reading of every clock pin on the sign-off's parasitics was made by hand
  in OpenROAD (``report_slews`` on each pin of the clock network, with the
  run's SPEF, liberty list and the project's SDC), on the ``--only
  electrical`` runs of each top. It is no make target, and the project's
  clock-transition check still reads the flow's extraction, which did not see
  this miss.
- The sign-off's ``electrical`` check holds every pin to the SDC's limit for
  all pins and did not hold the clock pins to ``-clock_path 80``; it passed
  before and after the change.
- Why OpenROAD's extraction of the DEF reads the ``clock_trunk`` wire at about
  the layer's own width was not traced, and the flow's trunk model
  (``CLOCK_TRUNK_WIRE``, from the flow's extraction) was left as it is.
- The lines to the outer columns keep one stage of 144 um, at 66.4 ps on the
  sign-off's parasitics, 13.6 ps under the limit.
- No clean ``make signoff`` was run; every run above is in the checkout.
- ``.ci/run`` passed in a fresh clone of bb529e0 with an empty ``HOME``
  (13 minutes); the commits after it change this record and the README only.
