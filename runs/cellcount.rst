Cell count at the first synthesis
=================================

The first synthesis of both levels sets the number of processing elements
(N_PE) within the range of 1 to 3 that the architecture accepts. Each level was
synthesized at the slow corner with LVT, RVT and SLVT cells and every register
kept by name (``make synth``). For N_PE = 1 and 3 the same RTL was synthesized
from a copy in which only the value of N_PE in the package differed. The top
was synthesized with the tile as an empty instance, so its count holds the
top's own logic alone.

Synthesized cells
-----------------

The counts are standard cells in the netlist, with the SRAMs and tile
instances left out.

.. list-table::
   :header-rows: 1

   * - level
     - N_PE
     - cells
     - registers
     - buffers and inverters
     - SLVT
   * - tile
     - 1
     - 15,383
     - 3,052
     - 3,167
     - 6.0%
   * - tile
     - 2
     - 25,901
     - 4,470
     - 5,109
     - 4.2%
   * - tile
     - 3
     - 36,705
     - 5,888
     - 7,373
     - 4.9%
   * - top
     -
     - 12,224
     - 2,703
     - 2,521
     - 2.7%

An element costs about 10,500 cells, as planned. The neighborhood
controller, sequencer, serializer and tile registers take about 4,900 cells,
against the 6,000 of the plan, and the top takes 12,224 against 18,000.

Factor from synthesis to placement
----------------------------------

The placement of both levels through detailed placement measured the growth
directly. The first placement was made from an earlier netlist of the tile, and
a second one from a later netlist after RTL changes.

.. list-table::
   :header-rows: 1

   * - level
     - synthesized
     - placed
     - factor
   * - tile, N_PE = 2, first placement
     - 25,617
     - 33,287
     - 1.30
   * - tile, N_PE = 2, second placement
     - 25,308
     - 32,120
     - 1.27
   * - top
     - 11,620
     - 16,314
     - 1.40

Scan insertion swaps flip-flops one for one and adds no cell. Nearly all of
the growth is buffers and inverters: in the tile, timing repair during global
placement added 7,672 of them, and 144 port buffers and 76 tie cells came on
top. The clock tree and the hold repair after it are not in these figures. They
add a few percent more, mostly hold buffers at the SRAM inputs and on the scan
shift paths. The factors 1.30 for a tile and 1.40 for the top are used below.

Placed cells by N_PE
--------------------

.. list-table::
   :header-rows: 1

   * - N_PE
     - tile, placed
     - six tiles and top
     - against 180,000
   * - 1
     - 19,989
     - 137,096
     - -42,904
   * - 2
     - 33,656
     - 219,098
     - +39,098
   * - 3
     - 47,695
     - 303,332
     - +123,332

Decision
--------

N_PE = 2 comes nearest to 180,000 placed cells, by a small margin over
N_PE = 1. The margin is within what the clock tree and hold repair will add,
so the cell count alone does not separate the two. The throughput goal does:
one element per tile halves the input rate to about 67 Msample/s, against the
goal of 133 Msample/s. N_PE stays at 2, and the planned size is corrected to
about 33,700 placed cells a tile, 17,200 at the top and 219,000 in all. These
figures are estimates from placement and will be replaced by the counts of the
routed levels.

Not yet checked: the counts after the clock tree, hold repair and routing, and
whether the timing repair during global placement can reach the same slack
with fewer buffers.
