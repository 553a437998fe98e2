Cluster clock trunk rebuilt within the top's insertion budget
=============================================================

The A0 layout of the second sign-off (route-3, commit 2769f7e) reached the tile
registers through the top's trunk and the tile's own tree at 568.0 ps, and the
top's registers at 586.0 ps, against the cap of 595 ps (flat timing, SS, late
arrival with 5% OCV). The specification gives the top 290 ps, the tile 270 ps
and keeps 35 ps in reserve. Each structure below was laid out in full from the
same placement (``make report-flat`` in a copy of the build, 4 threads) and
judged on the flat clock arrivals, the flow's clock stage report and the top's
slew report. The route-3 layout was rebuilt first and gave the same figures.

Where the time went
-------------------

The flat clock path to a register of ``u_tile2`` (route-3, sta, SS, late):

.. list-table::
   :header-rows: 1

   * - segment
     - stages
     - arrival at the end
   * - pin and root buffer
     - 1
     - 32.5 ps
   * - west edge to the spine, 82 and 55 um
     - 2
     - 82.8 ps
   * - spine to the hub at the middle column, 3 x 96 um
     - 3
     - 202.8 ps
   * - hub to the outer column, 4 x 49 um
     - 4
     - 316.5 ps
   * - tile pin to the register, the tile's own tree
     -
     - 558.1 ps

The top's share was therefore about 317 ps, ten BUFx16f stages whose delay is
mostly the buffer's own (24 to 46 ps a stage, whether the wire was 49 or 96 um
long), and every clock slew on the trunk stayed under 35 ps. The tile's own
tree took 242 ps, as in the tile alone. The middle column was padded with
three BUFx2 cells to meet the outer lines. The top's registers were padded by
five or six BUFx2 cells a branch up to the latest tile register, not to the
tile registers' mean as the specification asks, which put them 27 ps after
that mean and made them the latest sinks of the cluster.

The flow's own report of the routed top (the router's timer, with the tile as
its model) put the same tile pins at 256 to 263 ps, 53 to 60 ps earlier than
flat timing, most of it on the 96 um spine stages (27 ps each there, 36 to
46 ps flat). Decisions below rest on the flat figures.

Structures tried
----------------

Each run changes the trunk script (flow/scripts/cluster_clock.tcl) or its
settings; from v1 on, the top's registers aim at the tile registers' mean.

.. list-table::
   :header-rows: 1

   * - run
     - structure
     - flat insertion, SS
     - worst clock slew (where)
     - top clock buffers, clock power at TT
     - flat setup / hold
   * - route-3
     - 100 um steps, the hub drives both outer lines, lines at 50 um
     - 586.0 ps
     - 35 ps (trunk)
     - 93, 1.278 mW
     - +59.0 / +13.9 ps
   * - v1
     - each outer line from its own driver at the hub, 100 um steps
     - 540.2 ps
     - 65 ps (register tree)
     - 87, 1.257 mW
     - +60.0 / +12.5 ps
   * - v2
     - as v1 with 200 um steps
     - 487.9 ps
     - 77 ps (end of a 194 um line)
     - 83, 1.225 mW
     - +60.0 / +13.4 ps
   * - v3
     - v2 in BUFx24
     - 509.4 ps
     - 70 ps (end of a line)
     - 83, 1.269 mW
     - +60.0 / +13.5 ps
   * - v4
     - v2 with the lines at 100 um
     - 511.3 ps
     - 88 ps (register tree, 9 pins over 80 ps)
     - 85, 1.246 mW
     - +60.0 / +12.2 ps
   * - v5
     - v2 with each line driver 50 um out from the hub
     - not timed flat
     - 85 ps (register tree, 7 pins over 80 ps)
     -
     -
   * - v6
     - v5 with BUFx16f register taps
     - 495.1 ps
     - 71 ps (register tree)
     - 81, 1.220 mW
     - +60.0 / +14.5 ps
   * - v7
     - v5 with at most 60 um between the cells below a register tap
     - 492.6 ps
     - 57 ps (register pin)
     - 93, 1.312 mW
     - +60.0 / +11.9 ps

Splitting the hub and aiming at the mean (v1) saved 46 ps, and longer stages
(v2) a further 52 ps. BUFx24 buffers are slower than BUFx16f at these loads,
since each drives the next one's larger input. The 200 um line from the hub
ended at 77 ps of slew, so the line drivers stand 50 um out from the hub, which
leaves the hub 100 um of wire and each line 144 um (v5, 55 ps at most on the
trunk). The slew that then broke the limit in v4 and v5 is below the register
taps: each tap drove all 17 leaf buffers of its branch over 180 um, and the
routed wires of that one net put the far leaves at 85 to 88 ps. A larger tap
(v6) brought them to 71 ps; a limit of 60 um between the tree's cells (v7)
gives the branch another level and brings every clock slew under 58 ps.

v7 is kept (commit b123a95; v7 and the build at that commit gave the same
figures). It has as many clock buffers in the top as route-3 (93) and costs
2.6% more clock-network power there, all of it in the deeper register trees
(13 BUFx12f against 4, and 4 BUFx16f against 1), while the trunk went from 15
BUFx16f cells to 9 and the pads from 23 to 17 BUFx2 cells. v6 would save 7% of that power with 9 ps of slew
margin left on the leaves; the margin was preferred. The clock-network power
is the "Clock" group of the top alone at TT (``make report-clock-power``), with
each tile as its typical model and the default activity, so the tiles' own
trees are not in it.

Result
------

Flat timing of the kept layout (``make report-flat``, sta, SS, late with 5% OCV):

.. list-table::
   :header-rows: 1

   * - figure
     - route-3
     - b123a95
   * - trunk to the tile clock pins
     - 317 ps
     - 241 ps
   * - latest tile register
     - 568.0 ps
     - 492.6 ps
   * - latest top register
     - 586.0 ps
     - 492.4 ps
   * - top registers' mean against the tile registers' mean
     - +27.2 ps
     - +6.5 ps
   * - insertion at FF
     - 356.4 ps
     - 303.2 ps
   * - flat setup / hold
     - +59.0 / +13.9 ps
     - +60.0 / +11.9 ps

The flat path to the latest tile register now runs: pin and root 36.0 ps, the
west edge in one stage to 76.9 ps, the spine in two to 166.5 ps, the line
driver to 201.3 ps, and the line to the column and the tile pin to 240.9 ps.
The tile adds 251.7 ps. The flat insertion of 492.6 ps leaves 102 ps of the
595 ps cap, and the top's 241 ps is inside its 290 ps share. The project's
clock checks on this layout are recorded with the clean sign-off run.
