Revision B0: hold and transition ECO
====================================

B0 raises the hold uncertainty from 5 to 10 ps and lowers the data transition
limit from 150 to 100 ps. ``make eco`` runs ``flow/scripts/eco_b0.tcl`` on the
routed A0 database of each level (the layouts of commit 2769f7e, signed off in
signoff-2.rst), the tile first, and the top with the B0 tile's views. The
specification's section "Revision B0" describes the steps.

First ECO and its miss
----------------------

The first ECO (eco-b0-1, commit b973b08) repaired transition in func mode, where
``scan_en`` is a constant under case analysis. The repair passes a constant net
by, so the scan enable tree kept its A0 slews. The flow's own report showed no
pin over 100 ps, but the sign-off, which judges slew on every net in both modes,
found 200 pins over at SS, the worst 131.0 ps at ``rebuffer563/A`` and the
``SE`` pins of the element's registers (``--only electrical``). The ECO now
lifts the case analysis of ``scan_en`` for the transition repair, as the A0
route step does for the 150 ps limit (eco-b0-2, commit 45cc065). It also puts
back any unchanged A0 cell that a repair shifted before it locks the A0 cells.

Hold needed little. A0 had been repaired to 10 ps of hold slack on the extracted
wires with 5 ps of uncertainty, so with 10 ps only a few endpoints within the
repair's margin of 5 ps were padded.

Changes
-------

.. list-table::
   :header-rows: 1

   * - ECO figure (eco-b0-2)
     - tile
     - top
   * - pins over 90 ps found by the transition repair
     - 85
     - 96
   * - cells added (transition buffers and hold buffers)
     - 71 (58 and 13)
     - 91 (88 and 3)
   * - cells resized or swapped in Vt
     - 36
     - 83
   * - A0 standard cells moved
     - 1 of 32,646 (0.003%)
     - 0 of 19,414
   * - cells removed, macros and taps moved
     - 0, 0
     - 0, 0
   * - nets routed again, router violations
     - 188, 0
     - 270, 0

The moved tile cell is ``rebuffer880``, resized from BUFx5 (RVT) to BUFx12f
(SLVT), which the legalizer shifted by two rows. Cell counts are from the
sign-off's frozen check (tile) and the project's check of ECO changes (both).

Timing
------

.. list-table::
   :header-rows: 1

   * - figure
     - A0 (signoff-2)
     - B0 (signoff-b0-1)
   * - tile setup at SS, 30 ps uncertainty
     - +44.7 ps
     - +44.7 ps
   * - tile hold at FF
     - +12.5 ps (5 ps uncertainty)
     - +7.6 ps (10 ps uncertainty)
   * - tile worst data slew at SS
     - 131.0 ps (limit 150 ps)
     - 89.4 ps (limit 100 ps)
   * - top setup at SS / hold at FF
     - +71.6 / +14.9 ps
     - +72.3 / +9.9 ps
   * - top worst data slew at SS
     - 122.2 ps
     - 88.9 ps
   * - flat cluster setup / hold, own check
     - +59.0 / +15.2 ps
     - +35.3 / +10.2 ps

Hold slack falls by about the 5 ps of added uncertainty at every level, and
setup is unchanged at both levels in the sign-off. The flat setup slack fell
from +59.0 to +35.3 ps. The dump that the flat check reads keeps slack figures
only, and the worst flat path was not traced. The clock tree is the A0 tree (frozen check), so insertion and
skew are A0's: 585.9 ps flat at SS against the cap of 595 ps, skew 59.9 ps.
Hold buffers take 1.40% (tile) and 0.40% (top) of the cell area, and SLVT cells
1.7% and 10.0% of the cells.

Sign-off
--------

``signoff run signoff/topaz_tile_b0.toml --record`` (14 minutes) and then
``signoff run signoff/topaz_cluster_b0.toml --record`` (34 minutes), on the
layouts of commit 45cc065 from a clean checkout of commit 00dc32a. The top's
levels check read the B0 tile's run. Both end ``SIGNOFF PASS``. The equivalence
check proves every register, output and macro input of each B0 netlist equal to
the A0 netlist, and the frozen check finds no change of ports, clock tree,
logic, pins, pin order or outline.

Tile::

    PASS  lock         1 of 1 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 22 s
    PASS  grid         7 of 7 items passed, 29 s
    PASS  size         2 of 2 items passed, 50 s
    PASS  structure    6 of 6 items passed, 52 s
    PASS  equiv        6 of 6 items passed, 85 s
    PASS  design       14 of 14 items passed, 105 s
    PASS  parasitics   3 of 3 items passed, 116 s
    PASS  electrical   13 of 13 items passed, 118 s
    PASS  slack        36 of 36 items passed, 119 s
    PASS  frozen       6 of 6 items passed, 120 s
    PASS  corners      11 of 11 items passed, 123 s
    PASS  crossings    2 of 2 items passed, 151 s
    PASS  coverage     3 of 3 items passed, 162 s
    PASS  lvs          7 of 7 items passed, 177 s
    PASS  routing      5 of 5 items passed, 263 s
    PASS  bench        15 of 15 items passed, 315 s
    PASS  exceptions   3 of 3 items passed, 367 s
    PASS  clocks       10 of 10 items passed, 367 s
    PASS  constrained  19 of 19 items passed, 367 s
    PASS  sdc          22 of 22 items passed, 367 s
    PASS  rtl          7 of 7 items passed, 420 s
    PASS  macros       15 of 15 items passed, 443 s
    PASS  power        3 of 3 items passed, 619 s
    PASS  gatesim      24 of 24 items passed, 644 s
    PASS  drc          3 of 3 items passed, 688 s
    PASS  ir           2 of 2 items passed, 700 s
    PASS  mutants      2 of 2 items passed, 822 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       13 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS topaz_tile_b0: 28 passed; not applicable: antenna, rebuilt, levels, goals, faults, record

Top::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         1 of 1 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 29 s
    PASS  size         2 of 2 items passed, 40 s
    PASS  structure    7 of 7 items passed, 43 s
    PASS  equiv        6 of 6 items passed, 58 s
    PASS  parasitics   3 of 3 items passed, 74 s
    PASS  electrical   13 of 13 items passed, 75 s
    PASS  slack        36 of 36 items passed, 78 s
    PASS  corners      11 of 11 items passed, 85 s
    PASS  frozen       6 of 6 items passed, 91 s
    PASS  crossings    6 of 6 items passed, 93 s
    PASS  design       14 of 14 items passed, 95 s
    PASS  grid         7 of 7 items passed, 105 s
    PASS  constrained  19 of 19 items passed, 146 s
    PASS  clocks       16 of 16 items passed, 147 s
    PASS  exceptions   3 of 3 items passed, 147 s
    PASS  sdc          23 of 23 items passed, 148 s
    PASS  macros       7 of 7 items passed, 173 s
    PASS  bench        16 of 16 items passed, 224 s
    PASS  rtl          6 of 6 items passed, 281 s
    PASS  coverage     3 of 3 items passed, 323 s
    PASS  routing      6 of 6 items passed, 343 s
    PASS  power        4 of 4 items passed, 366 s
    PASS  gatesim      24 of 24 items passed, 371 s
    PASS  ir           2 of 2 items passed, 524 s
    PASS  lvs          7 of 7 items passed, 546 s
    PASS  mutants      2 of 2 items passed, 1116 s
    PASS  drc          3 of 3 items passed, 2038 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS topaz_cluster_b0: 30 passed; not applicable: antenna, rebuilt, faults, record

The project's own layout checks ran on the B0 layouts with the B0 constraints
(``make own-checks-b0``, 20 minutes) and all pass: flat setup +35.3 ps and hold
+10.2 ps; the clock figures above; clock transition 72.8 ps; hold buffers and
SLVT as above; utilization 53.2%; 215,807 placed cells; the scan shift through
all 4 and 32 chains; the ECO changes of the table above.

The SRAM views are typical-only, so paths through the SRAMs, power and drop are
estimates. The bench gained checks after these runs (commit 07deb10, mutants of
the second draw); the design files did not change, and the bench, coverage and
mutant checks run on it in CI.
