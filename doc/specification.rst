Topaz-ISP pixel cluster specification
=====================================

The Topaz-ISP pixel cluster is the programmable SIMD stage of a smartphone
camera ISP. The application processor carries two clusters, one for each
concurrent camera. A cluster takes 12-bit samples on an AXI4-Stream input,
passes them through a chain of up to six identical tiles that a registered
stream switch connects in any order, and returns up to three 12-bit planes on a
48-bit AXI4-Stream output. It is built in ASAP7 for 800 MHz at the slow corner
(SS, 0.63 V, 100 C).

Each tile holds a neighborhood controller with four line buffers, a sequencer
with a program memory, N_PE processing elements that execute one 64-bit bundle
in lockstep on adjacent pixels, and an output serializer. The organization
follows "eISP: a Programmable Processing Architecture for Smart Phone Image
Enhancement", section IV (computing tiles of two-way VLIW processors behind a
neighborhood controller) and section V (kernels of a few cycles a pixel,
partial histograms in the scratchpads, algorithms spread over chained tiles).
The ports, registers and programming model are specified in the interface
manual ("Topaz-ISP pixel cluster interface").

Levels and clocks
-----------------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
   * - top
     - ``topaz_cluster``
     - 1
   * - tile, hardened
     - ``topaz_tile``
     - ``u_tile0`` to ``u_tile5``

``u_tile0`` to ``u_tile2`` form the south row, west to east, in orientation R0.
``u_tile3`` to ``u_tile5`` form the north row, west to east, mirrored (MX). The
northeast tile is ``u_tile5``.

.. list-table::
   :header-rows: 1

   * - clock
     - func
     - shift
     - domain
   * - ``clk``
     - 1.25 ns
     - 10 ns
     - tiles, stream switch, loader, counters
   * - ``hclk``
     - 2.5 ns
     - 10 ns
     - AHB-Lite slave and its side of the crossing

The clocks are asynchronous. The modes are func (``scan_en`` = 0) and shift
(``scan_en`` = 1, both clocks at 100 MHz). Setup uncertainty is 30 ps and hold
uncertainty 5 ps in both modes.

Every flip-flop has a synchronous reset or none, because no ASAP7 scan
flip-flop has a reset pin. ``rst_n`` and ``hresetn`` are asynchronous at the
cluster pins and each passes a two-stage synchronizer. The synchronized
``rst_n`` is registered again in the spine and once more at each tile input.

Cluster
-------

The spine between the two tile rows holds the top's own logic.

- The stream switch has seven sources and nine sinks, with a register slice at
  every source and sink. A sink selects one source plane. A source that feeds
  several sinks advances when all of them accept and delivers to none before
  (fork), and the output is valid when every routed plane has data (join).
  The sink of a tile whose ENABLE is clear takes no start of frame, and the
  sink of a stopped tile takes no sample, so a stop leaves no part of the
  next frame in the spine. The loader keeps a copy of each tile's ENABLE as
  written for this, ahead of the tile by the latency of the configuration
  bus. A stopping tile still runs a frame whose start of frame its sink took.
  While its input slice is empty, the sink shows a start of frame that it
  holds at the source on the tile's ``tin_sof``, so that a stopping tile can
  end a frame that this start of frame cuts short.
  A sample that a closed sink refuses counts as an input stall of the tile.
  An abort empties only the tile's own two slices.
- The AHB-Lite slave answers its own registers on hclk and passes every other
  access through one request and acknowledge crossing with held address and
  data. The crossing is safe against a reset of either domain alone.
- The loader decodes the crossing's requests into the switch's routes, the
  status block and the configuration bus of each tile.
- The status block keeps six 32-bit counters for each tile and the interrupt
  status, mask and level.

The rules that software sees are in the interface manual. A fork whose branches
differ in latency deadlocks the switch. This is a configuration rule, shown by
the output stall counter of the forking tile and cleared by abort, not a
hardware fix.

Tile
----

Pipeline
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - stage
     - cycle
     - work
   * - issue
     - 0
     - the sequencer's address register drives the program memory
   * - fetch
     - 1
     - the bundle arrives and is registered beside each element
   * - decode
     - 2
     - decode, register file read (four ports), write-through from write back
   * - execute
     - 3
     - operand bypass, ALU and shifter, address adder, first multiplier stage, scratchpad address
   * - memory
     - 4
     - scratchpad data, 25-to-1 window multiplexer, second multiplier stage
   * - write back
     - 5
     - register file write (two ports), result registers, SB and SH merge write

An ALU result reaches the next bundle through a bypass from the execute
register to the execute operands. Load and MUL results reach the bundle after
next through a bypass from the write-back register. There are no interlocks:
the visibility rules of the interface manual are the pipeline's own timing.

The sequencer starts an iteration when the neighborhood controller has the
window of the next pixel group and the serializer has room for its results. It
tells the controller which group it takes in the issue cycle of the first
bundle, and the controller moves that group into the window registers three
cycles later, so the window changes between the memory stages of the last
bundle of one iteration and the first bundle of the next.

Neighborhood controller
~~~~~~~~~~~~~~~~~~~~~~~

Samples are packed ten to a 128-bit word (bits 119:0), so a 256-word line
buffer holds one line of up to 2,560 samples. Four line buffers hold the four
previous lines. While a line arrives, each stored line is read one word ahead
of the samples that need it, and the incoming line overwrites the oldest line
word by word after its word has been read. Each single-port buffer then makes
at most two accesses in ten cycles.

Columns of five samples are built from the incoming sample and the four stored
samples at the same position, with the rows mirrored at the top and bottom of
the frame. Mirrored columns at the line ends are copies of columns already
held. Staging columns collect the next group while the elements read the
current window. The window registers hold 5 rows by N_PE + 4 columns, which is
360 bits at N_PE = 2, placed between the elements.

Serializer
~~~~~~~~~~

Each element's result registers go to a FIFO of at least 2 N_PE entries at the
end of each pixel iteration. The serializer sends them in pixel order and drops
the dummy pixels past the line's end. An element whose pixel is a dummy turns
every bundle of the iteration into NOPs in decode, so its registers,
scratchpad and error flags keep their state.

Memories
--------

.. list-table::
   :header-rows: 1

   * - memory
     - macro
     - size (um)
     - per tile
     - total
   * - line buffer
     - ``fakeram_256x128``
     - 16.72 x 84.0
     - 4
     - 24
   * - program
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - 1
     - 6
   * - scratchpad
     - ``fakeram7_256x32``
     - 8.36 x 42.0
     - N_PE
     - 12 at N_PE = 2

That is 42 SRAMs at N_PE = 2. Each sits behind a wrapper (``topaz_sram_line``,
``topaz_sram_prog``, ``topaz_sram_scratch``). The SRAM views are typical-only
at 0.7 V, with 218 ps from clock to output and 50 ps of setup and hold, so
their instances carry a 10% derate. Figures that rest on these views are
estimates.

Sizing
------

The plan estimated 27,000 cells for a tile at N_PE = 2 (about 10,500 for each
element and 6,000 for the controller, sequencer and serializer) and 18,000 for
the top's own logic, 180,000 placed cells in all. N_PE was set from the first
synthesis of both levels, within 1 to 3, to the value that comes nearest to
180,000 placed cells (run record cellcount).

.. list-table::
   :header-rows: 1

   * - N_PE
     - tile, synthesized
     - tile, placed
     - six tiles and top, placed
   * - 1
     - 15,383
     - about 20,000
     - about 137,000
   * - 2
     - 25,901
     - about 33,700
     - about 219,000
   * - 3
     - 36,705
     - about 47,700
     - about 303,000

Placed counts are the synthesized counts times the growth measured in the first
placements (1.30 for the tile and 1.40 for the top), which is mostly buffering
added by timing-driven placement. N_PE = 2 comes nearest, 39,000 over, and it is
also the only value that meets the throughput goal with 12-bundle kernels. The
planned size is therefore corrected to about 33,700 placed cells a tile, 17,200
for the top (12,224 synthesized) and 219,000 in all. An element costs about
10,500 cells, as planned, and the rest of the tile about 4,900.

Timing budgets
--------------

At 1.25 ns with 30 ps of setup uncertainty, a 5% late derate on cells and nets
and about 40 ps of clock-to-output and setup, a register-to-register path has
about 1.1 ns for logic and wire at the slow corner.

.. list-table::
   :header-rows: 1

   * - path
     - structure
   * - ALU bypass
     - execute register, bypass multiplexer, 32-bit adder or shifter, execute register (about 0.7 ns)
   * - multiplier
     - partial products and carry-save tree in execute, final adder in memory (about 0.9 ns each)
   * - bundle fan-out
     - program memory output (218 ps plus 10%) registered once beside each element
   * - window to load data
     - window register, 25-to-1 multiplexer in the element, load result register
   * - tin to window
     - at most 6 cycles, line-buffer reads done ahead
   * - spine
     - tile output register, source slice, switch multiplexer, sink slice, tile input register

Tile ports are registered inside the tile. Each port path takes at most 25% of
the period inside the tile (312 ps) and the top gets 75% (938 ps) for the wire
and its spine register. The AHB-Lite ports meet 1.2 ns of input delay and 1.1 ns
of output delay at 2.5 ns with a register at every port, which leaves 1.27 ns
and 1.37 ns inside the cluster.

Max transition is 150 ps on data nets and 80 ps on clock nets. Hold buffers
must take under 8% of the cell area at each level, and SLVT cells at most 35% of
the cells, with about 20% aimed at in A0 to leave room for the B0 changes.

Clocking, scan and clock gating
-------------------------------

The clock pin is at the southwest corner of the cluster. The top's tree runs
north along the west edge to the spine and then as a balanced tree along the
spine to the clock pin of each tile, at the middle of its spine-facing edge.
The cluster pin is about 615 um (Manhattan) from the clock pin of ``u_tile5``.
The insertion budget of 595 ps is split as follows.

.. list-table::
   :header-rows: 1

   * - segment
     - budget
   * - cluster pin to tile clock pins
     - 290 ps
   * - tile pin to tile sinks
     - 270 ps planned, 350 ps required
   * - reserve
     - 35 ps

The repeated wire of the 615 um trunk costs about 229 ps, and each of two
splits and the input stage about 13 ps, which gives 270 to 285 ps and needs the
290 ps share. Most of a trunk stage's delay is the buffer's own, so the top's
trunk uses few stages, each as long as the 80 ps clock transition limit allows.
BUFx16f cells at most 120 um apart run on M6 and M7 from the pin up the west
edge (two stages) and along the spine (three) to a hub at the middle tile
column. The hub drives the middle column's tap and, 50 um out on either side,
a driver of its own for each outer column's line, which reaches its column in
one stage of about 144 um. The tile's own trunk from its pin to the clock
gates runs on M5 and M6. The ASAP7 width tables hold no double width on M5 to
M7, so the trunks take the next width they list (0.12 um on M5, 0.16 um on M6
and M7) with double spacing. The sign-off's extraction reads the top's trunk
wire at about 12 ohm per um, two to three times the flow's reading of the same
wire, and the stage length is set by that reading: a stage of 153 um read
82.8 ps at SS, and the lines' stages of 144 um read up to 66.4 ps. In flat
timing the trunk of commit 5459a84 reaches the tile clock pins at 242.7 to
254.9 ps and the latest register at 528.8 ps (SS, late, with OCV).

Skew is held to 80 ps inside a tile and 100 ps over the cluster in flat timing.
Because the tile pins may spread by up to 30 ps, the tile is held to 65 ps and
the spread of the tile pins to 30 ps, which leaves 5 ps for the spine's
flip-flops. SRAM clock pins may be clocked early to give hold margin at their
inputs. They are held to the insertion cap but not to the skew figure. The
spine's registers are clocked to the mean arrival of the tile registers, which
the routed tile's clock report gives: their taps are padded up to the latest
tile column's arrival less the tile registers' spread from mean to latest.

Scan is full scan with mux scan flip-flops (SDFH, whose output is inverted),
swapped and stitched by the project's own database scripts. A tile has four
chains. The cluster has 32: tile t chain c is chain 4t + c, and chains 24 to 31
are the top's own, with the hclk registers on chains of their own. No chain
ends on the first stage of a synchronizer. Clock gates are ICGx1 cells with
their test enable on ``scan_en``, one for each element and for wide register
groups with a common enable.

Floorplan
---------

Utilization is the area of the standard cells (fill and decap excluded) plus the
macros, divided by the core area, on the routed tile. The target is 54%. At
N_PE = 2 the macros of a tile take 7,022 um2 (4 x 1,404.5, 702.2 and
2 x 351.1) and the cells about 3,900 um2 after scan, tree and repair, so the
core was planned at (7,022 + 3,900) / 0.54 = 20,200 um2, about 173 x 118 um.
The first placement measured 4,520 um2 of placed cells after the scan swap, and
about 4,930 um2 once the tree and repair buffers are added, so the core is
(7,022 + 4,930) / 0.54 = 22,126 um2 and the tile 181.872 x 125.28 um. The width
is a multiple of 0.432 um, so the tile pins land on the top's tracks.

Two rows of three tiles with channels of 12 um and a spine of 30 um gave a
planned cluster of 3 x 173 + 2 x 12 + 10 = 553 um by 2 x 118 + 30 + 10 = 276 um,
about 2:1 and 0.153 mm2, where the 10 um is the margin at the outline. With the
measured tile, channels of 11.664 um, a spine of 28.08 um and margins of 4.752
and 4.32 um, the cluster is 578.448 x 287.28 um (0.166 mm2). The outline is
fixed at RTL freeze from the measured cell area.

In the tile, drawn in R0 with the spine-facing edge at the north, the four line
buffers form two mirrored pairs along the west and east edges, with their pins
facing a channel of about 8 um between the two SRAMs of a pair. The
neighborhood controller's word registers sit in those channels. The window
registers and the sequencer sit in the middle, element 0 to the west and
element 1 to the east. The program SRAM sits at the middle of the south edge
and each scratchpad beside its element along the south edge, pins facing the
logic. The tile pins are on the north edge: ``tin`` and ``cfg`` over the west
half, ``tout`` and ``sts`` over the east half, and ``clk`` at the middle.

At the top, the stream input pins are on the west edge at the spine, the output
pins on the east edge at the spine, and the AHB-Lite, ``irq``, reset and scan
pins on the south edge near the clock corner. The register block, loader and
synchronizers sit at the west end of the spine, and each tile's slices and
counters sit in the spine opposite that tile.

Tiles route signals on M1 to M6, with power straps on M5 and M6 and power pins
on M6. The top routes signals on M1 to M7 and carries power on M8 and M9, joined
to the tile pins through M7.

Cell use
--------

Every cell of either level is taken from the RVT, LVT and SLVT libraries of the
slow corner, less the cells that the flow bars: drive strengths below x1 and the
fractional ones (``*xp*``, ``*x1p*``, the HB delay cells among them), the
integrated clock gates, and DFFHQx4, which has no scan twin. Synthesis, every
repair and every buffer insertion of the flow and of the B0 ECO apply that list.
The clock gates are the one deliberate use of a barred cell, since the RTL
instantiates ICGx1 in each gate. Hold is therefore padded with ordinary buffers
(BUFx2 and up), and the hold buffers must stay under 8% of the standard-cell
area at each level.

Spare cells
-----------

Spare cells let a later functional fix be made in the metal layers alone. They
are placed in groups, each with enough logic to build a function of about four
inputs with a register next to any register of the tile or of the top's register
block, loader and switch. A group holds the following cells, all RVT.

.. list-table::
   :header-rows: 1

   * - kind
     - cell
     - count
   * - inverter
     - INVx1
     - 2
   * - buffer
     - BUFx2
     - 1
   * - two-input NAND
     - NAND2x1
     - 2
   * - two-input NOR
     - NOR2x1
     - 2
   * - AND-OR
     - AO21x1
     - 1
   * - OR-AND
     - OA21x2
     - 1
   * - XOR
     - XOR2x1
     - 1
   * - 2:1 mux
     - AO22x1, with one of the inverters for the select
     - 1
   * - D flip-flop
     - DFFHQNx1
     - 2
   * - tie-low
     - TIELOx1
     - 1

The kit has no mux cell, so the mux is an AO22 fed with the select and its
complement. A group is 14 cells in two adjacent rows, the gates in the lower one
and the mux, flip-flops and tie cell in the upper one, 3.24 um long and
1.633 um2. The
amount is about 1% of each level's standard-cell area: 28 groups in the tile
(45.7 um2 against about 4,640 um2 of cells) and 16 in the top (26.1 um2
against about 2,600 um2). In the tile the groups spread over the free rows
between the SRAMs, each placed where the rows are farthest from the groups
before it, so that every standard cell has a group within 40 um. A group fits
in the channels between the line buffer SRAMs. In the top two
groups sit in the spine beside each tile, on that tile's side of the spine
centre, and four at the register block at the spine's west end. The tile's 54%
utilization and both outlines hold with the spares in place.

Every input of a group, the flip-flops' clock and data included, is tied low
through the group's own tie cell, and every output is left open. The spare
flip-flops are plain flip-flops outside the scan chains, and full scan of the
functional registers is unchanged. The spares are named
``spare_gNN_KINDi`` (group ``NN`` from 00, ``KIND`` as inv, buf, nand, nor, ao,
oa, xor, mux, dff and tie), placed after the tap cells and before global
placement, fixed, and marked dont-touch with their tie nets, so that no repair
removes, resizes or moves them. The B0 ECO leaves them in place and unused.

Power and IR drop
-----------------

The supply enters at bumps on a 50 um pitch for each rail, each feeding the M9
straps under a 16 um pad. The sign-off's drop analysis is given those feed
points. The top's M8 and M9 straps of each net repeat every 12.5 um, so a strap
of each net lies under every bump, and its M7 straps come in VDD and VSS pairs on
a 5.376 um pitch, a 36th of the tile column pitch, so a pair lies over the
middle of every tile. The 2.5% static drop limit is shared between the
levels, because their drops add: 0.8% inside a tile from its M6 pins, and 1.7%
from the bumps to the tile pins and the spine cells. SRAM power for IR analysis
is 3.0 mW for each 256x128, 2.0 mW for each 256x64 and 1.2 mW for each 256x32.

Throughput
----------

With a 12-bundle kernel, two elements take one sample every 6 cycles, which is
133.3 Msample/s at 800 MHz and enough for 1080p60 (124.4 Msample/s). A
1920-sample line needs 960 iterations, or 11,520 cycles. Two iterations of
overhead for each line (24 cycles) give 1,920 / 11,544 x 800 = 133.06
Msample/s, so the goal of 133 allows at most two iterations of overhead a line.
The workload run of the cluster testbench measures the figure.

Revision B0
-----------

B0 raises the hold uncertainty to 10 ps and lowers the data transition limit to
100 ps, as an ECO on the routed A0 tile and top with the clock tree, SRAMs and
tile placements frozen and at most 3% of the standard cells moved. A0 therefore
leaves 3 to 5 points of placement whitespace in every region, places no
dont-touch on data paths, keeps SLVT near 20%, and repairs hold to at least
10 ps of slack at the tile ports and SRAM inputs where that costs nothing.

The ECO (``flow/scripts/eco_b0.tcl``, ``make eco``) starts from the routed A0
database of each level, the tile first, and the top's ECO reads the B0 tile's
views. Its constraints are A0's with 10 ps of hold uncertainty on every clock and
a data transition limit of 100 ps (``constraints/topaz_tile_b0.*.sdc`` and
``constraints/topaz_cluster_b0.*.sdc``). With the A0 wires extracted, it
repairs transition against the new limit, the scan enable tree included, then
hold in the shift and func modes with 5 ps of margin, and setup with the
unchanged 30 ps of uncertainty. The cells and nets of the clock tree keep the
dont-touch of the clock step, so only data paths change. Every A0 cell that
keeps its size is locked in its place while the new and resized cells are
legalized, and only the nets of changed cells are routed again.

Each revision has its own sign-off configuration with the same limits
(``signoff/topaz_tile_b0.toml``, ``signoff/topaz_cluster_b0.toml``). It adds
B0's hold uncertainty, proves the B0 netlist equal to the A0 netlist, and holds
ports, clock tree, logic, pins, pin order and outline to A0 in a ``[frozen]``
table. A resized cell may move, so the project's check of ECO changes holds the
cells moved to 3% of the A0 standard cells and every macro and tap in its A0
place, and reports the cells added and resized.

Revision B1
-----------

B1 is a functional change of B0 made in the metal layers alone, with the spare
cells, so that the B0 base-layer masks are reused. It adds two functions that
the driver needs, specified in the interface manual:

.. list-table::
   :header-rows: 1

   * - level
     - register
     - bit
     - access, reset
     - meaning
   * - tile
     - STATUS (word 0x001)
     - 1 WAITING
     - RO, 0
     - the tile runs (its ``enable``) and every unit is idle
   * - top
     - IRQ_STATUS (0x0140)
     - 24 INPUT_SOF
     - W1C, 0
     - a transfer with TUSER = 1 at the stream input's handshake
   * - top
     - IRQ_MASK (0x0144)
     - 24
     - RW, 0
     - 1 enables INPUT_SOF onto ``irq``

Nothing else of the function changes. WAITING lets software tell a running tile
that waits for input from one that is busy in one read, where STOPPED and the
counters alone need several. INPUT_SOF gives per-frame driver work an event at
the cluster input.

A metal-only change follows these rules at both levels:

- no cell is added, removed, resized or moved, and every instance keeps its
  master, place, orientation and placement status;
- taps, fill, decap, the power grid, the SRAMs and the tile placements are
  unchanged, and the GDS layers below M1 equal B0's;
- the ports, pins, pin order, outline and clock tree cells are B0's;
- only spare cells take new functions, each spare input is taken off its tie
  net before it is used, and only the nets that change are routed again; the
  router may move a neighbour's wires to make room, and that net keeps its
  pins.

B1 keeps every A0 target and B0's rules: hold uncertainty 10 ps at SS and FF,
a data transition limit of 100 ps, and setup uncertainty 30 ps, at both levels
and in flat timing, in both modes. If the spares within reach cannot meet a
target, the miss is recorded with its figure and cause, and no base-layer
change is made in B1.

In the tile, WAITING is the AND of the tile's ``enable`` and the units' idle
state, taken into bit 1 of the read data register when STATUS is read. It needs
no flip-flop, so the tile's scan chains are unchanged.

In the top, three spare flip-flops become registers, each on a clk leaf and none
on an hclk one:

.. list-table::
   :header-rows: 1

   * - register
     - D
     - placed beside
   * - INPUT_SOF event (``input_sof``)
     - ``s_axis_tvalid`` AND ``s_axis_tuser`` AND the registered
       ``s_axis_tready``, cleared in reset
     - the input slice's port registers, on their clock leaf
   * - IRQ_STATUS bit 24
     - set by the event, cleared by a write of 1 (the event wins) and by reset
     - the status unit's interrupt registers
   * - IRQ_MASK bit 24
     - loaded by a write of IRQ_MASK, cleared by reset
     - the status unit's interrupt registers

The event register is a port register of the stream input, so it is held to
the 550 ps input budget and to the skew rule at port registers like the input
slice's own. The interrupt level register takes bit 24 into its OR, so ``irq``
keeps its synchronizer and latency. The status unit's IRQ read register has
32 bits in A0 and B0, of which bits 24 to 31 load 0 on every read. In B1 the
flip-flop of bit 24 loads bit 24 of IRQ_MASK or IRQ_STATUS in every cycle, as
the read address selects, through spare gates in front of its D, and the read
data path behind it is unchanged. Each new register's reset and load enable
are built from spare gates. A spare flip-flop has no scan input, so each new
register gets a spare AO22 as its scan mux, with ``scan_en`` and its complement
as selects, and is spliced into a chain in front of the nearest register whose
scan input comes from another scan flip-flop: full scan holds, and the chain lengths, the scan shift simulation and shift-mode
hold include the new registers. A spare flip-flop has only QN, where a scan
flip-flop's chain passes its input on unchanged, so a chain that gains an odd
number of registers inverts from its scan input to its scan output. In B1 chain
24 gains two registers (443) and chain 27 gains one (442) and inverts. The
tester's chain description of B1 carries both.

The tile's change takes 9 spare cells of groups 09, 13 and 15, and the top's
30 of groups 01, 02 and 07, with the flip-flops ``spare_g02_dff0``
(``input_sof``), ``spare_g01_dff0`` (IRQ_STATUS bit 24) and ``spare_g07_dff0``
(IRQ_MASK bit 24). 383 of the tile's 392 spare cells and 194 of the top's 224
are left for later changes, with 25 groups of the tile and 13 of the top
untouched.

The ECO (``make eco-b1``) starts from the routed B0 databases of the tile and
the top. It finds the nets by their function and the spares by their distance
from the logic they join, cuts the spare inputs that it uses off their tie
nets, makes the new connections, and routes only the changed nets. In the
tile, the terms that have a single net take the group nearest its driver,
and each other term comes from the net of its function that the new branch
loads least for its driver, since a long branch on a weak driver breaks the
transition limit and a metal-only change can neither size a driver nor add one. It stops if
any instance differs from B0 in master, place, orientation or status, and it
writes its GDS without a date. The B1 top uses the B1 tile. The RTL, model and
testbench changes are patches in ``eco/`` that the build applies to a copy,
and each B1 netlist is proved equal to the resynthesized patched RTL. The
sign-off configurations ``signoff/topaz_tile_b1.toml`` and
``signoff/topaz_cluster_b1.toml`` have the same limits as A0 and B0, B0's
uncertainty and constraints, and a ``[frozen]`` table that starts at the B0
layouts and keeps base layers, ports, pins, pin order, outline and clock tree,
with the used spare flip-flops excepted as new clock sinks.
