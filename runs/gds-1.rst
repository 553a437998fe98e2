GDS written without dates
========================

The clean ``make signoff`` of signoff-3 rebuilt every DEF of both levels and
revisions byte for byte equal to the build in the project's checkout, but
every GDS had another digest. Every GDS of the flow and of the hand-off views
now has zero dates in its headers, and two builds of the GDS step of one
commit give the same bytes at both levels and revisions.

Cause
-----

KLayout merges the routed DEF with the cells' and blocks' GDS
(``do-gds`` of OpenROAD-flow-scripts) and writes the result with its default
options. These put the time of writing, as modification and access date, into
the library header (BGNLIB) and into the header of every structure (BGNSTR).
The flow's merge script passes no save options, and the flow has no variable
for them.

The GDS of the clean run (a fresh clone of 78a1743) and that of the project's
checkout, which the release runs read, were compared record by record. Of the
tile's 5,503,866 records, only the BGNLIB and the 249 BGNSTR records differ
(1,500 bytes). For all four layouts the two files are equal once their dates
are set to zero (below), so no other source of difference was found. The
structures are in the same order in both files, and the library name is
``LIB`` in every build. Neither file has REFLIBS, FONTS or ATTRTABLE records,
and the property values (452,121 in the tile) are instance and net names, with
no path, user or host name among them.

Fix
---

``flow/gds_dates.py`` reads a GDS record by record and sets the 24 date bytes
of every BGNLIB and BGNSTR record to zero, in place. The GDS rules of both
levels (``tools/flow.mk``) and of the B0 ECO (``tools/eco.mk``) run it on the
flow's two files (``6_1_merged.gds``, ``6_final.gds``) right after ``do-gds``,
before ``final.gds`` is copied from them. Each GDS rule depends on the
script, so an existing build writes its GDS once more. Zero is what KLayout
itself writes with its ``gds2_write_timestamps`` option turned off. The A0
tile was read into KLayout and written both ways, and the stamped copy after
the script equalled the unstamped one (SHA-256 2288a2b799fe97a3 for both).

The script stops with ``ERROR`` and exit code 2, and leaves the file as it
was, when a file is missing or empty, is not GDS, ends inside a record or
before ENDLIB, or holds data after it. With ``--check`` it changes nothing,
prints ``FAIL`` and exits with code 1 when a header carries a date. The copy
of each hand-off GDS (``handoff.mk``) is checked this way, and
``make views-selftest`` runs the check once on its bad GDS, which KLayout
writes with dates.

Runs
----

Both builds started from a copy of the routed layouts of the project's build
(the DEF digests below) and ran the GDS rules of both levels and revisions and
the four hand-off copies with the change of commits fe79d50 and cf99aad, on
the design of release 1.0, with two threads. Each level's
``final.def`` and the B0 tile's abstract (its LEF and three Liberty files) were
held with ``make -o``. Build 2 ran in a clone of the branch in another folder,
with a build folder of its own, and build 1 ran 18 minutes later in the
branch's checkout.

::

    make FLOW_CORES=2 -o build/flow/topaz_tile/final.def ... \
      build/flow/topaz_tile/final.gds build/flow/topaz_cluster/final.gds \
      build/flow/topaz_tile_b0/final.gds build/flow/topaz_cluster_b0/final.gds \
      build/views/topaz_tile/A0/topaz_tile.gds build/views/topaz_cluster/A0/topaz_cluster.gds \
      build/views/topaz_tile/B0/topaz_tile.gds build/views/topaz_cluster/B0/topaz_cluster.gds

First 16 hex digits of the SHA-256 of each ``final.gds``. Before the fix the
two builds are the clean run and the project's checkout at 78a1743 (the
release's layouts in the record "Release 1.0"). The hand-off copies of builds 1 and
2 have the digests of their ``final.gds``.

.. list-table::
   :header-rows: 1

   * - layout
     - DEF, every build
     - GDS before, clean run
     - GDS before, checkout
     - GDS after, build 1
     - GDS after, build 2
   * - topaz_tile
     - 0381ed044e6b4cae
     - 5cd0d53251484aa2
     - 4abc8ac207aa15e7
     - 69e82704758a7535
     - 69e82704758a7535
   * - topaz_cluster
     - 41b032af4c890971
     - a433a6d4212a62fe
     - 83a7181e2906050e
     - 150d599e969413e2
     - 150d599e969413e2
   * - topaz_tile_b0
     - 9d8ef335ff5144d6
     - 6ddca9f507e22e96
     - 9903010d45ab3393
     - bd0f15c11f7098a6
     - bd0f15c11f7098a6
   * - topaz_cluster_b0
     - 8b7a4000e79f4f0c
     - dc52671c2460e56d
     - 9c576e13225dcdde
     - 01330979cc4ae698
     - 01330979cc4ae698

``cmp`` found the two builds' files equal, the ``final.gds`` and the flow's two
files of each layout as well as the four hand-off copies. The GDS of the clean
run and of the checkout, each with its dates set to zero by the script, equal
build 1's byte for byte, so the change alters the dates and nothing else. The
GDS digests of the release record are those of the dated files and will change
with the next build of the layouts.

The check on the GDS of the project's build, before the fix:

::

    gds dates: FAIL: build/flow/topaz_tile/final.gds: 250 of 250 headers carry a date, the first a BGNLIB written 2026-12-20 08:21:28
    gds dates: FAIL: build/flow/topaz_cluster/final.gds: 283 of 283 headers carry a date, the first a BGNLIB written 2026-12-20 09:41:30
    gds dates: FAIL: build/flow/topaz_tile_b0/final.gds: 251 of 251 headers carry a date, the first a BGNLIB written 2026-12-20 09:55:53
    gds dates: FAIL: build/flow/topaz_cluster_b0/final.gds: 284 of 284 headers carry a date, the first a BGNLIB written 2026-12-20 09:56:49

The hand-off copies of that build failed in the same way. After the fix each
hand-off copy passed (``none of 250 headers carries a date`` for the tile), and
``make views-selftest`` refused the bad GDS (``251 of 251 headers carry a
date``) among its other bad views. A missing file, an empty file, the first
1,000,000 bytes of the tile's GDS and README.md each ended with exit code 2 in
both modes, for example ``record at byte 999960 runs past the end at byte
1000000``.

The sign-off's ``drc`` and ``lvs`` checks of topaz_tile ran on the new tile
GDS (digest 69e82704758a7535) with
``signoff run signoff/topaz_tile.toml --only drc,lvs -j 2``:

::

    PASS  lvs          7 of 7 items passed, 69 s
    PASS  drc          3 of 3 items passed, 1002 s
            note: the deck ran on 50 of the die's 247 windows; --seed draws others
            note: 19988 markers lie in 12 rules that stock blocks break too, and are not judged
    SIGNOFF PARTIAL topaz_tile (not signed off): 2 passed; not run: lock, design, ...

Both checks found the GDS equal to the database (0 wires, vias or pins
missing, 0 cells differing), and the DRC deck found no violation, with the
same 19,988 markers in the stock rules as the last sign-off run in the
project's build.

Not checked
-----------

The layout stages were not run again. Both builds copied the routed layouts of
the project's build and held them with ``make -o``, so the equal bytes cover
the GDS step, the date step and the hand-off copies. That the DEF is
reproducible rests on signoff-3. No whole ``make signoff`` was run, and the
sign-off checks other than the tile's ``drc`` and ``lvs`` did not run on the
new GDS. The cluster's ``levels`` check reads the tile's last sign-off report,
so the tile is to be signed off on its new GDS before the cluster. The GDS
files that the sign-off writes for its own DRC windows keep their dates, and
were not compared.
