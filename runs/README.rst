Run records
===========

Each row is a run that decided something. Slack figures are the worst of the
level's setup and hold slack at the slow (setup) and fast (hold) corner, in ps;
a positive figure means no violation, so TNS is 0. Figures from placement are
with ideal clocks. The records below the table give the cause and the fix.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - setup WNS
     - TNS
     - hold WNS
     - overflow
     - DRC
     - area
     - record
   * - synth-1
     - 96a0b88
     - tile, top
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 25,901 and 12,224 cells
     - cellcount.rst
   * - place-1
     - e8e25ee
     - tile
     - detailed placement
     - +45.2
     - 0
     - 
     - 
     - 
     - core 22,126 um2, 52.6%
     - place-1.rst
   * - place-1
     - e8e25ee
     - cluster
     - detailed placement
     - +47.5
     - 0
     - 
     - 
     - 
     - die 578.448 x 287.28 um
     - place-1.rst
   * - bench-1, mutants-1
     - 0f1f371
     - cluster
     - testbench, mutants
     - 
     - 
     - 
     - 
     - 
     - 
     - bench-1.rst
   * - route-1
     - 9a0bfb0
     - tile
     - GDS
     - +32.1
     - 0
     - +14.7
     - 0
     - 0
     - 33,592 cells, 53.4%
     - route-1.rst
   * - route-1
     - 9a0bfb0
     - cluster
     - GDS
     - +127.3
     - 0
     - +16.3
     - 0
     - 0
     - 17,573 cells
     - route-1.rst
   * - signoff-1
     - 43f51c1
     - tile
     - GDS, full sign-off
     - +35.1
     - 0
     - +14.5
     - 0
     - 0
     - die 22,785 um2, 53.4%
     - signoff-1.rst
   * - signoff-1
     - 43f51c1
     - cluster
     - GDS, full sign-off
     - +141.5
     - 0
     - +17.6
     - 0
     - 0
     - die 166,177 um2
     - signoff-1.rst
   * - route-2
     - c989c48
     - tile
     - GDS
     - +43.8
     - 0
     - +15.4
     - 0
     - 0
     - 32,646 cells, 53.1%
     - signoff-2.rst
   * - route-2
     - c989c48
     - cluster
     - GDS, one clock pin at 82.5 ps
     - +83.3
     - 0
     - +13.5
     - 0
     - 0
     - 19,581 cells
     - signoff-2.rst
   * - route-3
     - 2769f7e
     - cluster
     - GDS
     - +57.9
     - 0
     - +15.2
     - 0
     - 0
     - 19,414 cells
     - signoff-2.rst
   * - signoff-2
     - 2769f7e
     - tile
     - GDS, full sign-off
     - +44.7
     - 0
     - +12.5
     - 0
     - 0
     - die 22,785 um2, 53.1%
     - signoff-2.rst
   * - signoff-2
     - 2769f7e
     - cluster
     - GDS, full sign-off
     - +71.6
     - 0
     - +14.9
     - 0
     - 0
     - die 166,177 um2
     - signoff-2.rst
   * - eco-b0-1
     - b973b08
     - tile, cluster
     - ECO, GDS; 200 scan-enable pins at 131 ps
     - +34.5, +58.1
     - 0
     - +10.4, +10.2
     - 0
     - 0
     - 62 and 82 cells added
     - eco-b0-1.rst
   * - eco-b0-2
     - 45cc065
     - tile, cluster
     - ECO, GDS
     - +34.7, +58.8
     - 0
     - +10.4, +10.2
     - 0
     - 0
     - 71 and 91 cells added, 1 moved
     - eco-b0-1.rst
   * - signoff-b0-1
     - 45cc065
     - tile
     - B0, full sign-off
     - +44.7
     - 0
     - +7.6
     - 0
     - 0
     - die 22,785 um2, 53.2%
     - eco-b0-1.rst
   * - signoff-b0-1
     - 45cc065
     - cluster
     - B0, full sign-off
     - +72.3
     - 0
     - +9.9
     - 0
     - 0
     - die 166,177 um2
     - eco-b0-1.rst
   * - trunk-1 (route-3 rebuilt)
     - e5b2a8e
     - cluster
     - GDS, flat timing
     - +59.0 flat
     - 0
     - +13.9 flat
     - 0
     - 0
     - flat insertion 586.0 ps
     - trunk-1.rst
   * - trunk-1 (v1 to v7)
     - b123a95, settings of each run
     - cluster
     - GDS, flat timing
     - +60.0 flat
     - 0
     - +11.9 to +14.5 flat
     - 0
     - 0
     - flat insertion 487.9 to 540.2 ps
     - trunk-1.rst
   * - route-4
     - b123a95
     - cluster
     - GDS
     - +108.0, flat +60.0
     - 0
     - +12.7, flat +11.9
     - 0
     - 0
     - flat insertion 492.6 ps
     - trunk-1.rst
   * - eco-b0-2 (rebuilt)
     - e5b2a8e
     - tile, cluster
     - ECO, GDS, flat timing
     - flat +35.3
     - 0
     - flat +10.2
     - 0
     - 0
     - 81 and 32 cells added or resized into barred cells
     - eco-b0-2.rst
   * - eco-b0-3
     - f55b475
     - tile, cluster
     - ECO, GDS, flat timing
     - +45.2, +47.0, flat +56.7
     - 0
     - +10.4, +7.7, flat +7.7
     - 0
     - 0
     - 85 and 65 cells added, 5 moved
     - eco-b0-2.rst
   * - signoff-3
     - 78a1743
     - tile
     - A0, clean make signoff
     - +44.7
     - 0
     - +12.5
     - 0
     - 0
     - die 22,785 um2, 53.1%
     - signoff-3.rst
   * - signoff-3
     - 78a1743
     - cluster
     - A0, clean make signoff
     - +98.6, flat +60.0
     - 0
     - +12.5, flat +12.7
     - 0
     - 0
     - die 166,177 um2, flat insertion 492.6 ps
     - signoff-3.rst
   * - signoff-3
     - 78a1743
     - tile
     - B0, clean make signoff
     - +44.7
     - 0
     - +7.8
     - 0
     - 0
     - 85 cells added, 5 moved
     - signoff-3.rst
   * - signoff-3
     - 78a1743
     - cluster
     - B0, clean make signoff
     - +98.4, flat +56.7
     - 0
     - +7.5, flat +7.7
     - 0
     - 0
     - 65 cells added, none moved
     - signoff-3.rst
   * - release-1.0
     - b446980 to cf9556e (design of 78a1743)
     - tile, cluster
     - A0 and B0, ``signoff run --release``
     - +44.7, +98.6 (A0); +44.7, +98.4 (B0)
     - 0
     - +12.5, +12.5 (A0); +7.8, +7.5 (B0)
     - 0
     - 0
     - 22,785 and 166,177 um2
     - release-1.0.rst
   * - bench-2
     - 99c4896
     - tile, cluster
     - A0 and B0 sign-off with the new bench
     - +44.7, +98.6 (A0); +44.7, +98.4 (B0)
     - 0
     - +12.5, +12.5 (A0); +7.8, +7.5 (B0)
     - 0
     - 0
     - tile mutants 30 of 30, 19 of 20
     - bench-2.rst
   * - trunk-2
     - cf3e431 and c3157f7 on the release 1.0 design
     - cluster
     - routed, flat timing
     - +58.5, flat +60.0
     - 0
     - +12.6, flat +11.5
     - 1 track (global routing)
     - 0
     - flat insertion 514.3 ps, one clock pin at 98.1 ps
     - trunk-2.rst
   * - gds-1
     - fe79d50, cf99aad on the release 1.0 design
     - tile, cluster
     - GDS of A0 and B0 written twice
     -
     -
     -
     -
     - 0 (tile DRC and LVS on the new GDS)
     - equal digests in both builds
     - gds-1.rst
   * - sdc-1
     - e73af0f on the release 1.0 design
     - tile, cluster
     - hand-off SDC written and read back
     -
     -
     -
     -
     -
     - port slacks at slow within 0.0001 ps
     - sdc-1.rst
   * - legal-1
     - 0c183e1
     - tile, cluster
     - A0 and B0 routed, own checks
     - +40.6, +97.2, flat +62.5 (A0)
     - 0
     - +13.8, +13.8 (A0); flat +8.8 (B0)
     - 0
     - 0
     - no barred cell; 28 and 16 spare groups
     - legal-1.rst
   * - signoff-4
     - ba4e066 (A0, clean run); 915e3f9 (B0)
     - tile, cluster
     - A0 and B0 sign-off with ``--record``
     - +36.5, +103.9 (A0); +36.7, +102.8 (B0)
     - 0
     - +13.6, +13.2 (A0); +8.7, +7.3 (B0)
     - 0
     - 0
     - B0 of the clean run failed one pin at 100.5 ps; fixed
     - signoff-4.rst
   * - spare-1
     - 0ae87e1 on the A0 tile of signoff-4's build
     - tile
     - metal-only change with spare cells, routed, DRC and LVS
     - +40.6 (unchanged)
     - 0
     - +32.6 at SS, +13.8 at FF (unchanged)
     - 0
     - 0 (sign-off DRC and LVS pass)
     - no cell moved, base layers equal by XOR; clock leaf transition +1.1 ps
     - spare-1.rst
   * - release-1.1
     - be545a0 (clean run), d997c44 (release runs)
     - tile, cluster
     - A0 and B0 from an empty build folder, sign-off with ``--record``, then ``--release``
     - +36.5, +103.9 (A0); +36.7, +102.8 (B0)
     - 0
     - +13.6, +13.2 (A0); +8.7, +7.3 (B0)
     - 0
     - 0
     - 22,785 and 166,177 um2; layouts equal to the checkout's
     - release-1.1.rst
   * - slew-1
     - d8a2e44 and be545a0, each rebuilt
     - cluster
     - routed, and the global-route stage run again with and without the trunk model
     -
     -
     -
     -
     -
     - ``load_slew`` cells 2,411 and 636; 1,319 buffers more at 1.1's global routing without the trunk model
     - slew-1.rst
   * - eco-b1-1
     - 74d4d7d on the B0 layouts of release 1.1's design
     - tile, cluster
     - B1, metal-only change with spare cells, routed; sign-off in the checkout (the top's DRC not finished)
     - +36.9, +102.7 (flat +63.2)
     - 0
     - +8.7, +7.3 (flat +7.6)
     - 0
     - 0 router violations
     - no cell added, resized or moved, base layers equal by XOR; 7 top pins over 100 ps of data transition (234.8 ps)
     - eco-b1-1.rst
   * - release-1.2
     - 55d8fcf (clean run, partial), 55d8fcf in the checkout (release runs)
     - tile, cluster
     - A0, B0 and B1 from an empty build folder; sign-off of B1 with ``--record``; ``--release`` on three A0 and B0 configurations
     - +36.9, +102.7 (B1)
     - 0
     - +8.7 (tile B1), +7.3 (top B1)
     - 0
     - 0
     - layouts equal to the checkout's at all six; topaz_tile_b1 SIGNOFF PASS; topaz_cluster_b1 SIGNOFF OPEN (transition, pending), DRC passed
     - release-1.2.rst
   * - fault-1
     - 2c4b4ac in the checkout, from an empty build folder
     - tile, cluster
     - A0 from the mended RTL, B0 and B1 by their ECOs; ``--release`` on all six
     - +26.3, +101.7 (flat +55.0); B0 +26.7, +60.8
     - 0
     - +12.4, +16.7 (flat +12.6); B0 +7.4, +10.6 (flat +7.6)
     - 0
     - 0
     - A0 and B0 SIGNOFF PASS at both levels; B1 SIGNOFF FAIL at both (transition, pending rows); layouts equal to a fresh clone's for A0 and B0
     - fault-1.rst
   * - eco-b1-2
     - fa25ab1 (tile), 06d7499 (top), in the checkout, from an empty build folder at ae71115
     - tile, cluster
     - B1 changes of both levels on the B0 layouts of the mended RTL; ``--release`` on both B1 configurations
     - +26.6, +60.8 (flat +53.6)
     - 0
     - +7.4, +10.6 (flat +7.6)
     - 0
     - 0 router violations
     - topaz_tile_b1 SIGNOFF PASS (worst data transition 85.5 ps); topaz_cluster_b1 SIGNOFF FAIL on its pending transition item (four nets, 217.0 ps)
     - eco-b1-2.rst
   * - fault-2
     - 6e2544b to 0fdc847, in the checkout
     - tile, cluster
     - A0 from the RTL of 6e2544b with the trunk held on M6 and M7, B0 and B1 by their changes; ``--release`` on all six
     - +31.3, +57.2 (flat +28.8); B0 +31.2, +57.2
     - 0
     - +14.8, +13.9 (flat +15.2); B0 +10.2, +7.4 (flat +7.7)
     - 0
     - 0
     - A0, B0 and topaz_tile_b1 SIGNOFF PASS; topaz_cluster_b1 SIGNOFF FAIL on its pending transition item (two nets, 196.7 ps) and one record row (B1 synthesis cells, renewed)
     - fault-2.rst
   * - trunk-3
     - 5459a84, in the checkout
     - cluster
     - the top's clock trunk with repeaters at most 120 um apart on the west edge and the spine, the three tops rebuilt; ``--release`` on all six
     - +31.3, +58.1 (flat +28.8); B0 +31.2, +58.0
     - 0
     - +14.8, +14.1 (flat +15.2); B0 +10.2, +9.3 (flat +10.4)
     - 0
     - 0
     - A0, B0 and topaz_tile_b1 SIGNOFF PASS; topaz_cluster_b1 SIGNOFF FAIL on its pending transition item alone (two nets, 204.6 ps); worst clock pin on the sign-off's parasitics 66.4 ps at SS (82.8 ps before)
     - trunk-3.rst
