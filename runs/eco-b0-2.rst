B0 flat setup traced to barred delay cells
==========================================

The B0 layouts of the first ECO (eco-b0-2, commit 45cc065) passed both B0
sign-off runs, but the flat setup slack of the cluster fell from +59.0 ps (A0)
to +35.3 ps (B0), and the path was not traced. The route-3 layouts and that ECO
were rebuilt from commit e5b2a8e (``make eco own-checks-b0`` in a separate
checkout, same figures), and the worst flat paths of both revisions were
listed with sta (SS, OCV, the level's func constraints).

Cause
-----

The worst B0 path is the same in every tile and lies inside it, from
``g_pe[0].u_pe.wb_result[5]`` to ``g_pe[0].u_pe.mem_data[46]``, through the
PE's chain of full adders. The transition repair of the tile's ECO had put two
cells after full-adder sum outputs on it:

::

    1176.5 v u_tile0/_38054_/Y (XOR2x2_ASAP7_75t_R)
    1259.1 v u_tile0/_38055_/SN (FAx1_ASAP7_75t_R)
    1306.7 v u_tile0/load_slew10138/Y (HB1xp67_ASAP7_75t_R)     47.6 ps
    1368.7 v u_tile0/_38056_/SN (FAx1_ASAP7_75t_L)
    1421.8 v u_tile0/load_slew10147/Y (HB1xp67_ASAP7_75t_R)     53.1 ps
    ...
      35.3   slack (MET)

HB1xp67 is a hold delay cell, and the flow bars it with every ``*xp*`` cell. The
ECO script reads the libraries and the routed database in a session of its own
and never applied the flow's list of barred cells, so the repairs picked from
every cell of the libraries. Of the tile's 71 added cells, 60 were HB1xp67, and
of its resizes 7 went to HB1xp67 and 13 to INVxp33; at the top 32 resizes went
to HB1xp67. No path that crosses the tile boundary was among the worst.

The A0 flow has the same gap in one place. Its hold repair on the extracted
wires after detailed routing (``flow/scripts/route_done.tcl``) also runs
without the list and pads with HB1xp67 and HB2xp67 cells (892 and 104 in the
routed tile), which only slow the hold paths that they were put on. That repair
was left as it is, since A0 is signed off with it; it is listed as open.

Fix
---

``flow/scripts/eco_b0.tcl`` now applies the flow's list (``set_dont_use`` with
the flow's DONT_USE_CELLS) before any repair (commit f55b475). The transition
repair then buffers those sum outputs with BUFx2 cells. The ECO ran again on the
rebuilt A0 layouts of commit b123a95 (route-4, trunk-1.rst).

.. list-table::
   :header-rows: 1

   * - figure
     - before (e5b2a8e, route-3)
     - after (f55b475, route-4)
   * - flat setup, A0
     - +59.0 ps
     - +60.0 ps
   * - flat setup, B0
     - +35.3 ps
     - +56.7 ps
   * - cells on the worst B0 path added by the ECO
     - HB1xp67, 47.6 and 53.1 ps
     - BUFx2, 41.0 and 43.8 ps
   * - flat hold at FF, B0 (10 ps uncertainty)
     - +10.2 ps
     - +7.7 ps
   * - tile ECO: added, resized, moved
     - 71, 36, 1
     - 85, 22, 5 (0.02%)
   * - top ECO: added, resized, moved
     - 91, 83, 0
     - 65, 64, 0
   * - cells that the ECO added or resized into a barred cell, tile and top
     - 81 and 32
     - 0 and 0

The worst B0 flat path is still the same adder chain, now 3.3 ps short of A0's
worst. In the top's own report the worst B0 setup path is the functional-mode
path from ``u_tile1/scan_out[2]`` to the port ``scan_out[6]`` (+47.0 ps against
+108.0 ps in A0), through slew buffers that the ECO added to meet the 100 ps
limit on that long wire; flat timing and the sign-off (+98.4 ps at the
cluster, runs/signoff-3.rst), which count the port budgets from the mean clock
arrival, read that port path with more slack than the adder chain. Figures after the fix are from ``make eco own-checks-b0`` on
commit f55b475 and the sta listing of the worst paths; the sign-off figures are
those of the clean run.
