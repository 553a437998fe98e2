Topaz-ISP pixel cluster interface
=================================

The cluster (``topaz_cluster``) takes 12-bit samples on an AXI4-Stream input,
passes them through up to six identical tiles (``topaz_tile``) in an order that
software sets in the stream switch, and returns up to three 12-bit planes on a
48-bit AXI4-Stream output. An AHB-Lite slave on its own clock gives access to
every register and memory. This manual gives what is seen at the ports and in
the registers. The numbers in it are the ones that the testbench and the
reference model use.

Cluster ports
-------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 800 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``hclk``
     - in
     - 1
     -
     - AHB-Lite clock, 400 MHz, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - async
     - AHB-Lite reset, active low
   * - ``s_axis_tdata``
     - in
     - 16
     - clk
     - input sample in bits 11:0, bits 15:12 ignored
   * - ``s_axis_tvalid``
     - in
     - 1
     - clk
     - input valid
   * - ``s_axis_tready``
     - out
     - 1
     - clk
     - input ready, driven from a register
   * - ``s_axis_tuser``
     - in
     - 1
     - clk
     - start of frame, on the first sample of a frame
   * - ``s_axis_tlast``
     - in
     - 1
     - clk
     - end of line, on the last sample of a line
   * - ``m_axis_tdata``
     - out
     - 48
     - clk
     - plane k in bits 16k+11:16k, other bits 0
   * - ``m_axis_tvalid``
     - out
     - 1
     - clk
     - output valid
   * - ``m_axis_tready``
     - in
     - 1
     - clk
     - output ready
   * - ``m_axis_tuser``
     - out
     - 1
     - clk
     - start of frame
   * - ``m_axis_tlast``
     - out
     - 1
     - clk
     - end of line
   * - ``hsel``, ``haddr[15:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``
     - in
     -
     - hclk
     - AHB-Lite slave inputs
   * - ``hrdata[31:0]``, ``hreadyout``, ``hresp``
     - out
     -
     - hclk
     - AHB-Lite slave outputs
   * - ``irq``
     - out
     - 1
     - hclk
     - interrupt, level, active high
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode
   * - ``scan_in[31:0]``
     - in
     - 32
     - clk, hclk
     - scan chain inputs
   * - ``scan_out[31:0]``
     - out
     - 32
     - clk, hclk
     - scan chain outputs, 0 until the chains are stitched

Every data port is registered inside the cluster. The two clocks are
asynchronous. In scan shift mode both clocks run at 100 MHz.

Stream protocol
---------------

Both stream ports follow AXI4-Stream. A transfer takes place in a cycle in
which valid and ready are both high. A sample is the 12-bit value in
``s_axis_tdata[11:0]``. A frame is ``height`` lines of ``width`` samples, where
``width`` and ``height`` are set in each tile. TUSER is high on the first sample
of a frame and TLAST on the last sample of each line.

On the output, one transfer carries one pixel of every routed plane. Pixels
leave in raster order, with TUSER on the first pixel of a frame and TLAST on the
last pixel of each line. A plane that is not routed reads 0.

Frames of the wrong shape are handled as described under `Malformed frames`_.

Address map
-----------

All registers are 32 bits wide and word aligned. Only 32-bit transfers
(``hsize`` = 2) to word-aligned addresses are supported. Any other size, an
unaligned address or an unmapped address ends with an ERROR response and has no
side effect.

.. list-table::
   :header-rows: 1

   * - address
     - clock
     - contents
   * - 0x0000 to 0x0007
     - hclk
     - identification and crossing status
   * - 0x0100 to 0x0147
     - clk
     - routing and interrupt
   * - 0x0200 to 0x02B7
     - clk
     - status counters
   * - 0x4000 + 0x2000 t
     - clk
     - configuration space of tile t (t = 0 to 5), 8 KiB each

An address outside these ranges is unmapped, and so is an address inside them
that names no register or memory word (0x0124 to 0x013C, and offsets 0x18 and
0x1C of each counter block).

Registers in the hclk domain answer with no wait state. Every access to the clk
domain passes the crossing and holds ``hreadyout`` low until the clk domain has
answered. The request rises one hclk cycle after the address phase. The
acknowledge rises 3 + L to 4 + L clk cycles later, for the request's two
synchronizer stages, the start of the access, the latency L of its target and
the acknowledge register. The two hclk synchronizer stages take the
acknowledge at the first hclk edge after it and at the next, and the slave
answers at the edge after that. ``hreadyout`` therefore stays low for
3 + ceil(t / T) hclk cycles, where t is the time from request to acknowledge
and T the hclk period. An access whose address phase falls in the
last data cycle of another clk-domain access, such as a pipelined NONSEQ or the
SEQ beat of a burst, first waits for the four-phase handshake of the crossing to
return to idle. The earlier request falls with its answer, its acknowledge
falls 2 to 3 clk cycles later, and the new request rises only once the two hclk
synchronizer stages have seen the acknowledge low. At the nominal clocks this
gives, in hclk cycles:

.. list-table::
   :header-rows: 1

   * - target
     - L, clk cycles
     - ``hreadyout`` low, alone
     - ``hreadyout`` low, directly after another access
   * - ROUTE
     - 1
     - 5 to 6
     - 7 to 8
   * - IRQ_STATUS, IRQ_MASK, COUNT, a tile register, an ERROR answer of a tile
     - 4
     - 7 to 8
     - 8 to 10
   * - program memory
     - 5
     - 7 to 8
     - 9 to 10
   * - scratchpad
     - 6
     - 8 to 9
     - 9 to 11

The handshake returns to idle two to three hclk cycles after the earlier
answer, since the acknowledge falls 2 to 3 clk cycles after the request and
then passes the two hclk synchronizer stages. An access whose address phase
falls one hclk cycle after the last data cycle of another clk-domain access can
therefore still wait for it, and holds ``hreadyout`` low up to one cycle longer
than alone. Two or more hclk cycles after that data cycle, an access waits as
it does alone. For an ERROR response, the count ends before its first cycle.

Cluster registers
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - contents
   * - 0x0000
     - ID
     - RO
     - 0x544F5041
     - identification
   * - 0x0004
     - CROSS_STATUS
     - RO
     - 1
     - bit 0: the clk domain is in reset, as seen from hclk
   * - 0x0100 + 4k
     - ROUTE[k]
     - RW
     - 0
     - bits 4:0: source plane of sink k (k = 0 to 8)
   * - 0x0140
     - IRQ_STATUS
     - W1C
     - 0
     - interrupt events, see below
   * - 0x0144
     - IRQ_MASK
     - RW
     - 0
     - 1 enables the event of the same bit
   * - 0x0200 + 0x20 t + 4c
     - COUNT[t][c]
     - RW
     - 0
     - status counter c of tile t

Writes to a read-only register end with an ERROR response. A ROUTE write is
compared as a 32-bit number with the range 0 to 19. In IRQ_STATUS and IRQ_MASK,
bits that are not listed read 0 and ignore writes.

Stream switch
~~~~~~~~~~~~~

The switch has seven sources and nine sinks. Sinks 0 to 5 are the inputs of
tiles 0 to 5, and sinks 6, 7 and 8 are output planes 0, 1 and 2. ROUTE[k]
selects the source plane of sink k:

.. list-table::
   :header-rows: 1

   * - ROUTE value
     - source plane
   * - 0
     - none
   * - 1
     - the stream input
   * - 2 + 3t + p
     - plane p (0 to 2) of tile t (0 to 5), 2 to 19
   * - 20 to 31
     - reserved: the write ends with an ERROR response and has no effect

A tile's plane p is bits 12p+11:12p of its output. A source that feeds several
sinks advances only when every one of them accepts, and until then delivers to
none of them (fork). The sink of a tile whose ENABLE is 0 takes no start of
frame, and the sink of a stopped tile takes no sample (see `Running and
stopping a tile`_). The output transfer
is valid only when at least one output plane is routed and every routed plane
has data (join). It takes TUSER and TLAST from the lowest-numbered routed plane.
With no output plane routed, no transfer leaves the cluster.

A tile output that no sink selects is always accepted and dropped, so that a
tile can run for its statistics alone and a fork that feeds it never waits for
its output. The stream input is
not drained: ``s_axis_tready`` is low while no sink selects the stream input.

Branches that a fork splits and the output joins must have equal latency, for
example tiles that run the same window size on planes of one source. Otherwise
the fork and the join wait on each other and the stream stops. The output stall
counter of the tile that feeds the fork then counts every cycle. An abort of the
tiles concerned clears the state.

ROUTE[0] to ROUTE[5] accept a write only while the tile of that sink is stopped.
ROUTE[6] to ROUTE[8] accept a write only while all six tiles are stopped. A write
at another time ends with an ERROR response and has no effect. A pixel not yet
joined when ROUTE[6] to ROUTE[8] change takes the new routes, so software
changes them only after ``m_axis`` has taken the last pixel of the previous
frame.

Every source and every sink has a register slice, so a sample needs at least
four cycles from one tile's output to the next tile's input.

Interrupt
~~~~~~~~~

IRQ_STATUS collects events, one bit for each tile t and, in revision B1, one
for the stream input:

.. list-table::
   :header-rows: 1

   * - bit
     - event
   * - t (0 to 5)
     - tile t completed a frame
   * - 8 + t
     - tile t detected an error, also with its flag already set
   * - 16 + t
     - tile t stopped
   * - 24 (B1 only)
     - INPUT_SOF: a start of frame entered at the stream input

IRQ_MASK has the same bits, bit 24 in B1 only. A bit is set by its event and
cleared by writing 1 to it. An event in the same cycle as the clearing write
wins. ``irq`` is high while any bit of IRQ_STATUS and the same bit of IRQ_MASK
are both 1. It is synchronized into hclk, so it follows IRQ_STATUS after up to
four hclk cycles. In A0 and B0 bits 24 to 31 of both registers read 0 and ignore
writes, and in B1 bits 25 to 31 do.

INPUT_SOF is set by each transfer with TUSER = 1 at the stream input, in the clk
cycle in which ``s_axis_tvalid``, ``s_axis_tready`` and ``s_axis_tuser`` are all
1, whatever sinks the input feeds. A start of frame that a fork delivers to
several tiles sets it once. A start of frame that waits in the input slice for a
stopped or stalled sink has set it already, and one that the input refuses
(``s_axis_tready`` = 0) sets it in the cycle in which it is taken. The bit reads
1 from the second clk cycle after the transfer. It gives a frame-start event
about one frame's processing earlier than the tiles' frame events. A reset of
the clk domain clears INPUT_SOF and its mask bit.

Status counters
~~~~~~~~~~~~~~~

Each tile t has six 32-bit counters. They count in every cycle in which their
event occurs, wrap at 2^32, and are cleared by a write of any value. An event in
the cycle of the clearing write counts, so the counter reads 1.

.. list-table::
   :header-rows: 1

   * - c
     - address offset
     - counts
   * - 0
     - 0x00
     - samples taken at the tile's input, dropped ones included
   * - 1
     - 0x04
     - pixels sent from the tile's output, drained ones included
   * - 2
     - 0x08
     - input stall cycles: the tile is offered a sample and does not take it, at its port or at its switch sink
   * - 3
     - 0x0C
     - output stall cycles: the tile offers a pixel and it is not taken
   * - 4
     - 0x10
     - frames completed
   * - 5
     - 0x14
     - cycles in which the tile detected at least one error

A tile whose fork waits for another sink counts no input stall.

Tile configuration space
~~~~~~~~~~~~~~~~~~~~~~~~

The configuration space of tile t starts at 0x4000 + 0x2000 t. The byte offset
within it, divided by four, is the tile's word address ``cfg_addr``.

.. list-table::
   :header-rows: 1

   * - word address
     - contents
   * - 0x000 to 0x00A
     - tile registers
   * - 0x200 to 0x3FF
     - program memory: bundle b at 0x200 + 2b (bits 31:0) and 0x201 + 2b (bits 63:32)
   * - 0x400 + 0x100 e
     - scratchpad of element e, 256 words (e = 0 to N_PE - 1)

Other word addresses are unmapped. With N_PE = 2, the scratchpads occupy 0x400
to 0x5FF.

Tile registers
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - word
     - name
     - access
     - reset
     - contents
   * - 0x000
     - CTRL
     - RW
     - 0
     - bit 0 ENABLE; bit 1 ABORT (write 1 to abort, reads 0)
   * - 0x001
     - STATUS
     - RO
     - 1
     - bit 0 STOPPED; bit 1 WAITING (B1 only)
   * - 0x002
     - ERROR
     - W1C
     - 0
     - error flags, see below
   * - 0x003
     - MODE
     - RW, stopped
     - 0
     - bit 0: 1 for the 5x5 window, 0 for 3x3
   * - 0x004
     - WIDTH
     - RW, stopped
     - 3
     - bits 11:0: samples per line, 3 to 2,560
   * - 0x005
     - HEIGHT
     - RW, stopped
     - 3
     - bits 15:0: lines per frame, 3 to 65,535
   * - 0x006
     - PIXEL_START
     - RW, stopped
     - 0
     - bits 7:0: first bundle of the pixel kernel
   * - 0x007
     - PIXEL_LENGTH
     - RW, stopped
     - 4
     - bits 8:0: bundles in the pixel kernel, 4 to 256
   * - 0x008
     - FRAME_START
     - RW, stopped
     - 0
     - bits 7:0: first bundle of the frame kernel
   * - 0x009
     - FRAME_LENGTH
     - RW, stopped
     - 0
     - bits 8:0: bundles in the frame kernel, 0 (none) or 4 to 256
   * - 0x00A
     - INFO
     - RO
     - N_PE
     - bits 1:0: elements in the tile

CTRL, ERROR and the reads of every register are allowed at any time. The
registers marked "stopped" accept a write, and the program memory and the
scratchpads any access, only while STOPPED is 1. An access at another time ends
with an ERROR response and has no effect. A write to MODE, WIDTH, HEIGHT or a
kernel register is compared as a 32-bit number with the listed range (MODE 0 to
1, a start 0 to 255), and a value outside it ends with an ERROR response and has
no effect. For FRAME_LENGTH the values 1 to 3 are outside the range. In CTRL and
ERROR, bits that are not listed read 0 and ignore writes. A write to STATUS or
INFO, or an access to an unmapped word, ends with an ERROR response.

Program memory is written in bundle halves. A write of the low half (even word
address) is held in the tile, and the held low half is not reset. A write of the
high half (odd word address) writes the whole bundle, with the held low half in
bits 31:0. Software therefore writes the low half first. Reads return either
half of the stored bundle.

The ERROR flags are sticky and are cleared by writing 1:

.. list-table::
   :header-rows: 1

   * - bit
     - name
     - set when
   * - 0
     - ILLEGAL
     - an element decodes an illegal instruction
   * - 1
     - SLOT1_SCRATCH
     - slot 1 addresses the scratchpad
   * - 2
     - SCRATCH_BUSY
     - slot 0 addresses the scratchpad in the bundle after a scratchpad SB or SH
   * - 3
     - BAD_ACCESS
     - a load or store is unaligned, unmapped, a store to a read-only address, a load from a store-only address, or an SB or SH to a result register
   * - 4
     - LONG_LINE
     - a line has more samples than WIDTH
   * - 5
     - SHORT_LINE
     - a line ends before WIDTH samples
   * - 6
     - EARLY_SOF
     - a start of frame arrives in mid-frame
   * - 7
     - NO_SOF
     - the first sample of a frame has no start of frame

An event in the same cycle as the clearing write wins.

Running and stopping a tile
---------------------------

After reset a tile is stopped. Software loads the program and the tables, sets
MODE, WIDTH, HEIGHT and the kernels, sets the routes and writes ENABLE = 1. The
tile then clears STOPPED and waits for a start of frame.

Clearing ENABLE requests a stop at the next frame boundary. The frame boundary
is taken at the tile's switch sink: from the write on, the sink takes no sample
with TUSER for the tile, so the next start of frame waits in the source's slice
and a fork that also feeds other tiles delivers it to none of them. The tile
completes every frame whose start of frame its sink took before the write, its
last output rows, its frame kernel and the drain of its output FIFO, and then
stops. A start of frame that the sink holds back in mid-frame cuts that frame
short. Once the tile has taken every sample ahead of it, the tile completes the
frame as for an early start of frame ("Malformed frames"), with EARLY_SOF, and
stops, and the start of frame waits at the source. A tile that is waiting for a
start of frame, with none taken by its sink, stops at once. STOPPED rises when the tile has stopped, and sets the stopped
event in IRQ_STATUS. Writing ENABLE = 1 before STOPPED rises withdraws the stop.
Reset leaves the tile stopped without that event.

Writing ABORT = 1 stops the tile at once. The tile issues no further bundle,
drops the partial frame, empties its line state and output FIFO, clears ENABLE
and sets STOPPED within 16 cycles. The two register slices of the switch that
serve the tile alone, at its input and at its output, are emptied when the write
takes effect. They stay emptied until STOPPED rises, so samples without TUSER
that reach the sink meanwhile are dropped with the partial frame and not counted
in COUNT[t][0]. The slice of the stream input and the slice of the stream output
are never emptied by an abort, so a sample that a fork has delivered to other
tiles is kept for them, and a transfer that is valid on ``m_axis`` stays valid
with the same data until ``m_axis_tready`` takes it. Bundles that were already
issued complete, so the scratchpad holds the effect of every bundle issued
before the abort. The results of the aborted iteration are dropped. An ABORT of
a stopped tile leaves STOPPED at 1 and sets no stopped event. An ENABLE = 1
written after ABORT, before STOPPED rises, is kept, so STOPPED rises for one
cycle with its event and the tile then runs again.

A stopped tile takes no input: its switch sink takes no sample, so its source
and a fork that feeds it wait. It sends no output. Because a stopped tile's sink
holds no start of frame, ROUTE[0] to ROUTE[5] can be rewritten while samples
wait at the source, and the next start of frame goes to the new route. A sample
without TUSER that follows the last frame of a stopping tile, which only a
malformed input sends, is taken before the tile stops, counted in COUNT[t][0]
and dropped with NO_SOF, if it is one of the first two samples that leave the
tile's sink slice once ENABLE is cleared in the tile, the frame's own samples
included. One that reaches the tile in the cycle in which it stops, or in the
next cycle, is counted then, and dropped with NO_SOF when the tile runs again.
Later ones wait in the sink slice, up to two of them and already delivered to
the other tiles of a fork, and then at the source. When the tile runs again, it
counts them in COUNT[t][0] and drops them as a missing start of frame
("Malformed frames"), with no NO_SOF for the rest of a long last line.

In revision B1, STATUS bit 1 (WAITING) tells a running tile that waits for input
from one that is busy. WAITING is 1 while the tile runs (ENABLE = 1, STOPPED = 0
and no ABORT flush in progress) and every unit is idle: no frame in progress, no
sample in the neighborhood controller's input register or queue, no bundle in
the sequencer or the elements, and the output FIFO empty. It is 0 in every other
state:

.. list-table::
   :header-rows: 1

   * - state
     - STOPPED
     - WAITING
   * - stopped, after reset or a stop
     - 1
     - 0
   * - ENABLE written to 1, no start of frame taken yet
     - 0
     - 1
   * - in a frame, its frame kernel or the drain of its output FIFO
     - 0
     - 0
   * - between frames, with the next start of frame not yet taken
     - 0
     - 1
   * - ENABLE cleared, until STOPPED rises
     - 0
     - 0
   * - ABORT flush of a running tile
     - 0
     - 0

WAITING follows the tile's input by up to two clk cycles, one in the switch
sink's register slice and one in the controller's idle register. A read that is
answered in the cycle after the sink takes a start of frame can therefore still
return WAITING = 1. No read through the register crossing can observe a shorter
interval. A sample without TUSER that reaches a waiting tile, which only a
malformed input or a tile enabled in mid-frame sends, is dropped with NO_SOF and
makes WAITING 0 in the cycles in which it passes the tile's input. WAITING is
never 1 together with STOPPED, so a stopping tile never reads as waiting.

Processing
----------

A tile processes one frame at a time. For every output pixel it runs the pixel
kernel once on each element, and after the last pixel of a frame it runs the
frame kernel once if FRAME_LENGTH is not 0. The output frame has the size of the
input frame.

Pixel groups
~~~~~~~~~~~~

The N_PE elements execute the same bundle in lockstep on N_PE adjacent pixels.
Pixel group g of line y holds the pixels x = N_PE g + e, for e = 0 to N_PE - 1.
A line has ceil(WIDTH / N_PE) groups. A pixel with x >= WIDTH in the last group
is a dummy. In a pixel kernel iteration, an element whose pixel is a dummy
executes every bundle as two NOPs: its registers, scratchpad, result registers
and error flags do not change, and no result is sent for it. Histograms and
sums kept by a kernel therefore count every pixel of the frame exactly once,
for any WIDTH. The frame kernel runs on every element.

A kernel iteration of a group in line y starts once the sample two columns past
the group's last pixel, or the last sample of the line, has arrived in line
y + 2 (5x5) or y + 1 (3x3), and the output FIFO has room for its N_PE results.
The last two rows (5x5) or the last row (3x3) of a frame are computed from the
stored lines after the last input line. The tile takes the first sample of the
next frame only after the last group of the current frame has started.

Between iterations the tile issues empty bundles. The bundles of one iteration
are issued in consecutive cycles.

Bundles and slots
~~~~~~~~~~~~~~~~~

A bundle is 64 bits. Bits 31:0 are the instruction of slot 0 and bits 63:32 the
instruction of slot 1. A kernel is a start address S and a length K, and its
bundles are at S, S + 1 and so on up to S + K - 1, modulo 256. The program
counter of slot 0 of bundle b is 8b and that of slot 1 is 8b + 4. AUIPC uses
it.

Instruction set
~~~~~~~~~~~~~~~

Each slot executes one instruction of RV32E with the standard encodings:

.. list-table::
   :header-rows: 1

   * - group
     - instructions
   * - upper immediate
     - LUI, AUIPC
   * - register and immediate
     - ADDI, SLTI, SLTIU, XORI, ORI, ANDI, SLLI, SRLI, SRAI
   * - register and register
     - ADD, SUB, SLL, SLT, SLTU, XOR, SRL, SRA, OR, AND
   * - multiply
     - MUL (bits 31:0 of the product)
   * - load
     - LB, LH, LW, LBU, LHU
   * - store
     - SB, SH, SW

Every other encoding is illegal: branches, jumps, SYSTEM, FENCE, MULH, MULHSU,
MULHU, DIV, DIVU, REM, REMU, reserved function codes, and any instruction that
names a register above x15 in a field that its format uses. An illegal
instruction executes as a NOP and sets ILLEGAL.

Registers and result visibility
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each element has registers x1 to x15 of 32 bits. x0 reads 0 and ignores writes.
The registers keep their values between iterations and between frames, and
reset clears them.

Both slots of a bundle read their operands before either writes. If both slots
write one register, slot 1 wins, also for its visibility: when slot 1 writes by
a load or MUL, bundle i + 1 reads the value from before bundle i even if slot 0
wrote an ALU result. A slot 1 load that is not performed writes nothing, so
the result of slot 0 stands and is visible from bundle i + 1. If both slots
store to one result register, slot 1 wins.

.. list-table::
   :header-rows: 1

   * - result of bundle i
     - visible to
   * - LUI, AUIPC, register-immediate and register-register instructions
     - bundle i + 1 and later
   * - MUL, loads
     - bundle i + 2 and later; bundle i + 1 reads the value from before bundle i

A register written by a load or MUL in the last bundle of a kernel must not be
read by the first bundle of the next iteration, because the number of empty
bundles between iterations varies. The program checker rejects such kernels.

Element address map
~~~~~~~~~~~~~~~~~~~

Loads and stores use byte addresses. Bits 31:11 of the address are ignored, so
the map repeats every 2 KiB. Words are little endian.

.. list-table::
   :header-rows: 1

   * - byte address
     - contents
     - access
   * - 0x000 to 0x3FF
     - scratchpad, 256 words
     - load and store, slot 0 only
   * - 0x400 to 0x463
     - window, 25 words
     - load
   * - 0x480 to 0x493
     - pixel registers, 5 words
     - load
   * - 0x4C0 to 0x4CB
     - result registers OUT0 to OUT2
     - SW only
   * - 0x464 to 0x47F, 0x494 to 0x4BF, 0x4CC to 0x7FF
     - unmapped
     - none

A load or store is performed only if it is aligned (LW and SW to a multiple of
4, LH, LHU and SH to a multiple of 2), mapped, allowed for its kind and slot,
and not a colliding scratchpad access. Otherwise it sets every flag that applies
(SLOT1_SCRATCH, SCRATCH_BUSY, BAD_ACCESS). A load that is not performed leaves
its destination register unchanged, and a store that is not performed changes
nothing.

Window
~~~~~~

The word at 0x400 + 4 (5 (dy + 2) + dx + 2), for dy and dx from -2 to 2, holds
the sample at (x + dx, y + dy) zero-extended to 32 bits, where (x, y) is the
element's pixel. LB, LBU, LH and LHU read parts of that word. In 3x3 mode the
words with dx or dy at -2 or 2 read 0.

At the frame edges the window mirrors without repeating the edge sample. A
column x' < 0 reads column -x', and a column x' >= WIDTH reads column
2 (WIDTH - 1) - x'. Rows are mirrored in the same way with HEIGHT. Every load
of an iteration sees the window of that iteration's group.

In the frame kernel the window reads 0.

Pixel registers
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - byte address
     - contents
   * - 0x480
     - x of the element's pixel (in the frame kernel, 0)
   * - 0x484
     - y of the element's pixel (in the frame kernel, HEIGHT)
   * - 0x488
     - element index e
   * - 0x48C
     - WIDTH
   * - 0x490
     - HEIGHT

Results
~~~~~~~

OUT0, OUT1 and OUT2 are at 0x4C0, 0x4C4 and 0x4C8. SW stores bits 11:0 of its
data. The three registers read as 0 at the start of every iteration. At the end
of a pixel iteration the values of every element go to the output FIFO, and
are sent in pixel order as one output transfer each, with OUT0 to OUT2 as
planes 0 to 2. Dummy pixels send no result. The frame kernel produces no output.

Scratchpad
~~~~~~~~~~

Each element has a scratchpad of 256 words, a single-port memory without a
write mask. Only slot 0 can access it. A slot 1 access sets SLOT1_SCRATCH and is
not performed. SB and SH to the scratchpad read the word in the memory stage and
write the merged word one cycle later, so the next bundle, across the kernel
wrap too, must not access the scratchpad. The hardware drops a scratchpad access
in the cycle right after a performed SB or SH to the scratchpad and sets
SCRATCH_BUSY. An SB or SH that is itself not performed blocks nothing.
Inside an iteration that is always the next bundle. At the wrap it depends on
whether empty bundles separate the iterations, so the outcome there is not
defined and the program checker rejects such a kernel.

Software reads and writes the scratchpads through the configuration space
while the tile is stopped, for example to load a lookup table or read partial
histograms between frames.

Program checker
~~~~~~~~~~~~~~~

The reference model's program checker rejects a kernel that:

- contains an illegal instruction,
- has a load or store in slot 1 that may reach the scratchpad, which is any
  access whose base register is not x0 or whose immediate is below 0x400,
- has a load or store in slot 0 that may reach the scratchpad in the bundle
  after an SB or SH that may reach it, including the wrap from the last bundle
  to the first and between the pixel and frame kernels,
- reads in its first bundle a register that its last bundle writes by a load or
  MUL,
- or has a length outside 4 to 256.

The hardware does not rely on the checker. The error flags above show every
rejected case that reaches it.

Malformed frames
----------------

A tile always sends complete frames of WIDTH by HEIGHT pixels. It repairs its
input as follows, and sets the flag named.

.. list-table::
   :header-rows: 1

   * - input
     - tile action
     - flag
   * - a sample without TUSER where a frame must start
     - the sample is taken and dropped; so is every sample until one with TUSER
     - NO_SOF, once for each run of dropped samples
   * - TLAST before WIDTH samples
     - the rest of the line reads 0
     - SHORT_LINE
   * - no TLAST on sample WIDTH - 1 of a line
     - the line ends there; the samples that follow are dropped up to and including the next TLAST
     - LONG_LINE
   * - TUSER on a sample other than the first of a frame
     - the rest of the current line and the remaining lines of the frame read 0, and the sample starts a new frame
     - EARLY_SOF

A sample with TUSER ends the dropping of a long line, and is handled as a start
of frame. After HEIGHT lines the frame is complete, and a further sample
without TUSER is a missing start of frame once the TLAST that ends a long last
line has passed.

Resets
------

Each clock domain has its own reset. Both reset pins are asynchronous and pass a
two-stage synchronizer, so a reset must stay asserted for at least 8 cycles of
its clock, with the clock running. ``rst_n`` must also stay asserted for at
least two hclk cycles, with hclk running, because the hclk side of the crossing
ends an access that waits on the clk domain only when its synchronizer samples
that domain's reset, and the clk side takes no request that was raised across
its reset. ``hresetn`` must also stay asserted for at least two clk cycles plus
two hclk cycles, with ``clk`` running too, which is the longer limit when hclk
runs more than three times as fast as clk. The crossing withdraws its request to
the clk domain one hclk cycle after the synchronized ``hresetn`` takes effect,
and the clk side, which samples the request through two synchronizer stages, can
still acknowledge the abandoned access up to two clk cycles after that. The hclk
side samples the acknowledge for the last time before it raises the next request
at the edge where its synchronized reset ends, which leaves the acknowledge one
hclk cycle less than that reset lasts, and the synchronized reset can fall up to
one hclk cycle short of ``hresetn``. An acknowledge that arrives later answers
the next access in place of its own.

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - ``rst_n`` alone
     - every register of the clk domain returns to its reset value: tiles stop, routes are none, counters and IRQ_STATUS clear, the switch slices empty. ``s_axis_tready`` and ``m_axis_tvalid`` are low. Program memories, scratchpads and line buffers keep their contents. The hclk domain runs on. The clk domain enters reset when its synchronized reset takes effect, two to three clk cycles after ``rst_n`` falls. An access to the clk domain that is still waiting then, or that starts while the domain is in reset, ends with an ERROR response. An access answered before then ends with OKAY. CROSS_STATUS bit 0 is 1 while the clk domain is in reset. ``irq`` falls.
   * - ``hresetn`` alone
     - the AHB-Lite slave and the hclk side of the crossing return to their reset state, and ``irq`` is low until the interrupt level has passed the synchronizer again. The clk domain runs on, and the stream is not affected. An access in flight is abandoned. If the clk side had already taken it, it completes there, and its answer is discarded.

No port accepts a transfer while the logic behind it is in reset. A transfer
whose address phase falls in the first hclk cycles after ``hresetn`` rises,
while the slave's synchronized reset is still active, is not lost: the slave
captures it, holds ``hreadyout`` low until its reset has ended and then
completes it. The first access to the clk domain after ``rst_n`` rises may end
with an ERROR response while CROSS_STATUS bit 0 is still 1. Software polls
CROSS_STATUS until bit 0 is 0.

Tile ports
----------

The tile is hardened once and placed six times. Its ports are all synchronous
to ``clk``, and each one is registered inside the tile.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``clk``
     - in
     - 1
     - clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low
   * - ``tin_valid``, ``tin_data[11:0]``, ``tin_sof``, ``tin_eol``
     - in
     -
     - input sample, start of frame, end of line. ``tin_sof`` with
       ``tin_valid`` low marks a start of frame that the closed switch sink
       holds at its source
   * - ``tin_ready``
     - out
     - 1
     - input ready
   * - ``tout_valid``, ``tout_data[35:0]``, ``tout_sof``, ``tout_eol``
     - out
     -
     - output pixel, plane p in bits 12p+11:12p
   * - ``tout_ready``
     - in
     - 1
     - output ready
   * - ``cfg_req``, ``cfg_we``, ``cfg_addr[11:0]``, ``cfg_wdata[31:0]``
     - in
     -
     - configuration request
   * - ``cfg_ack``, ``cfg_rdata[31:0]``, ``cfg_err``
     - out
     -
     - configuration answer
   * - ``sts_in``, ``sts_out``, ``sts_in_stall``, ``sts_out_stall``, ``sts_frame``, ``sts_error``
     - out
     - 1 each
     - one-cycle events for the status block
   * - ``sts_busy``
     - out
     - 1
     - the tile is not stopped
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in[3:0]``
     - in
     - 4
     - scan chain inputs
   * - ``scan_out[3:0]``
     - out
     - 4
     - scan chain outputs, 0 until the chains are stitched

The tile input and output follow the valid and ready rules of AXI4-Stream. The
tile's ``tin_ready`` and ``tout_valid`` come from registers, so a tile needs a
slot of slack on its input to take a sample every cycle.

``cfg_req`` is high for exactly one cycle for each access, with ``cfg_we``,
``cfg_addr`` and ``cfg_wdata`` valid in that cycle. The tile answers every
access with ``cfg_ack`` high for exactly one cycle, two or more cycles later,
with ``cfg_rdata`` and ``cfg_err`` valid in that cycle. The requester starts no
new access before the answer. ``cfg_err`` high is an ERROR response, with no
effect. A tile in reset answers no access.

``sts_in`` and ``sts_out`` mark a transfer at the tile input and output.
``sts_in_stall`` marks a cycle with ``tin_valid`` high and ``tin_ready`` low, and
``sts_out_stall`` a cycle with ``tout_valid`` high and ``tout_ready`` low.
``sts_frame`` marks the completion of a frame: its last pixel sent and its frame
kernel done. ``sts_error`` marks a cycle in which one or more error flags were
set. The events reach the status block one or two cycles after they occur.
