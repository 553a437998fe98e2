Design review
=============

The plan was reviewed against the customer's requirements before design work,
by working concrete cases through it. The findings R1 to R7 were fixed in the
plan. S1 to S7 were found while the interface manual was written, T1 to T5 in a
second reading of the plan against the requirements after the first full
pass, and T6 in a reading of the register crossing against the reset rules of
the interface manual. B1-1 to B1-5 came from a review of the revision B1 plan
(the "Revision B1" section of the specification) against the requirements and
the released B0 design. Each row names
the testbench run (``+test=NAME`` of the cluster testbench) or the flow run that
covers it. A row whose run has not been made yet says so.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - R1
     - high
     - Two scratchpad accesses in one bundle, or an SB or SH followed by a scratchpad access in the next bundle, need two accesses of a single-port SRAM without a write mask in one cycle. One returns wrong data or is lost.
     - Scratchpad access from slot 0 only. SB and SH read, merge and write, and block the scratchpad in the next bundle. The program checker rejects such kernels, and the hardware drops the colliding access and sets an error flag.
     - ``errors`` (slot 1 access, colliding access, flags, no write), ``workload`` (table lookups, histogram by SB), model tests of the checker
   * - R2
     - high
     - Software clears enable on a running tile to load a kernel or read histograms. The write ends in ERROR, sticky errors cannot be cleared, and a deadlocked fork can only be cleared by ``rst_n``.
     - Enable, abort and the write-one-to-clear bits are writable at any time. Clearing enable stops at the next frame boundary after flush, frame kernel and FIFO drain. Abort stops at once and empties the tile's path. STOPPED reports it.
     - ``stop`` (stop at a frame boundary and mid-frame, abort of a deadlocked fork, reconfigure and restart, histogram read-back)
   * - R3
     - high
     - ``rst_n`` alone during an AHB access to the clk domain leaves the hclk side waiting for an acknowledge that never comes, or lets a write land on a freshly reset tile with OKAY. ``hresetn`` alone in mid-access lets the clk side sample cleared address and data.
     - The reset state of each domain is synchronized into the other. Accesses waiting or starting while the clk domain is in reset end with ERROR. The clk side takes no request while hclk is in reset. Requests restart only from a clean handshake, and held address and data change only while idle.
     - ``core_reset``, ``bus_reset``
   * - R4
     - high
     - A transfer in the first hclk cycle after ``hresetn`` rises meets the slave's still active synchronized reset. The write is dropped with OKAY, and a read returns 0.
     - The slave captures such a transfer, holds ``hreadyout`` low until its reset ends, and then completes it.
     - ``bus_reset`` (write then read in the first and second cycles after ``hresetn`` rises)
   * - R5
     - medium
     - With no output plane routed, the join is valid at once and sends endless zero beats. With plane 0 unrouted, TUSER and TLAST stay 0.
     - The output needs at least one routed plane and every routed plane valid. TUSER and TLAST come from the lowest-numbered routed plane.
     - ``switch`` (reset routing sends nothing, single planes, planes 1 and 2 without plane 0)
   * - R6
     - medium
     - A tile at 78 ps skew and 340 ps insertion passes alone, but with tile pins spread by 30 ps and a 265 ps trunk the cluster shows 108 ps skew and 605 ps insertion.
     - Split of the plan: tile skew 65 ps, tile pin spread 30 ps, 290 ps from the cluster pin to the tile pins, 270 ps inside a tile, 35 ps reserve.
     - the clock-tree check (checks/clock_tree.py) on the tile and on flat cluster timing at SS and FF, run route-1: tile skew 29.6 ps, tile-pin spread 7.9 ps, flat skew 45.4 ps
   * - R7
     - medium
     - The 615 um trunk to ``u_tile5`` costs 270 to 285 ps, over a 265 ps share.
     - Trunk share of 290 ps with 270 ps in the tile, and the tile's own trunk on double-width M5 and M6.
     - the routed top with the routed tile's views, run route-1: 222.6 to 230.9 ps at the six tile clock pins (share 290 ps), 480.8 ps flat to the latest register (limit 595 ps)
   * - S1
     - medium
     - An SB or SH in the last bundle of a kernel followed by a scratchpad access in the first bundle collides only when no empty bundle separates the iterations, so the result depends on the input timing.
     - The interface manual leaves that outcome undefined, and the program checker rejects the kernel.
     - model tests of the checker
   * - S2
     - medium
     - The program checker cannot know statically whether an address reaches the scratchpad.
     - A load or store whose base register is not x0 counts as a scratchpad access for the checker.
     - model tests of the checker
   * - S3
     - medium
     - At a line start the first group needs N_PE + 4 new columns while the last group of the previous line still holds the window. With only N_PE staging columns every line loses more than one iteration, and the throughput goal of two iterations a line is missed.
     - The staging holds enough columns to build the first window of a line while the last one is in use.
     - ``workload`` (the ``msample_per_s`` figure)
   * - S4
     - low
     - The SRAM output is undefined in the cycle after a cycle without chip enable, so logic that expects it to hold reads garbage.
     - Read data is used only in the cycle after its read.
     - every data run (the simulation models return unknown values there)
   * - S5
     - medium
     - A malformed frame passed on by one tile breaks the frame count of every tile after it in the chain.
     - A tile always sends complete frames of WIDTH by HEIGHT pixels and repairs its input by fixed rules.
     - ``errors`` (the malformed-frame case)
   * - S6
     - low
     - A tile whose output no sink selects stalls once its FIFO is full, so a tile cannot run for statistics alone.
     - A tile output that no sink selects is drained.
     - ``switch``
   * - S7
     - low
     - A configuration request held as a level across registered tile ports is seen twice.
     - ``cfg_req`` and ``cfg_ack`` are one-cycle pulses, one answer for each request.
     - every run that configures a tile
   * - T1
     - high
     - A fork feeds two tiles whose outputs join. Clearing one tile's ENABLE near a frame boundary lets the fork put the next frame's first samples into both sinks. The stopped tile's sink fills and blocks the fork, and the other tile can never finish that frame, so it never stops and the restart hangs.
     - The sink of a tile with ENABLE clear takes no start of frame, and a stopped tile's sink takes no sample, so the fork holds the start of frame for every branch. A stopping tile still runs a frame whose start its sink took.
     - ``streams`` (fork stop at several points of the frame, then restart), assertion ``a_no_stale_sof`` in every run
   * - T2
     - high
     - With an odd width the dummy pixel of the last group runs the kernel, so histograms and register sums count 720 extra pixels a frame at 1,279 x 720.
     - An element whose pixel is a dummy runs the iteration as NOPs. The reference model follows the same rule.
     - ``streams`` (histogram, register sum and a dummy-only access fault at widths 7 and 33), model tests of dummy pixels, regenerated ``kernels`` cases
   * - T3
     - medium
     - An abort that empties every slice on the tile's path withdraws a valid ``m_axis`` beat and drops a forked sample from the other branch.
     - Already met by the design: an abort empties only the tile's own input and output slices. The stream input and output slices keep their samples.
     - ``streams`` (abort with ``m_axis_tready`` low, abort of one fork branch), assertion ``a_output_held`` in every run
   * - T4
     - medium
     - A stopped tile's sink keeps the next start of frame. After rerouting, the new first tile misses it and the old one reads a stale sample.
     - Fixed with T1: a stopped tile's sink holds no sample, so the start of frame waits at the source and follows the new route.
     - ``streams`` (reroute with a frame waiting at the input)
   * - T5
     - low
     - A source with no sink is not defined: counted as accepted it loses camera samples after reset, counted as refused it hangs a statistics tile and its fork.
     - Already met by the design: a tile output with no sink is always accepted and dropped, and ``s_axis_tready`` stays low while no sink selects the stream input.
     - ``streams`` (statistics tile without a sink, input held after reset), ``switch``
   * - T6
     - medium
     - With hclk more than three and a half times as fast as clk, an ``hresetn`` of 8 hclk cycles falls while the clk side finishes an access. The clk side sees the request through two synchronizer stages, so it acknowledges the abandoned access after the hclk side has last sampled the acknowledge before it launches the replayed transfer. The replayed transfer takes the abandoned one's answer: a read returns another register's value, and a write ends with the other access's response and can be lost.
     - Design unchanged. ``hresetn`` must stay asserted for at least two clk cycles plus two hclk cycles as well as 8 hclk cycles, with ``clk`` running, as the interface manual and the integration note state. The acknowledge of an abandoned access then passes the hclk side's synchronizer before the replayed request rises.
     - ``bus_reset`` (``hresetn`` of exactly that width, 37 ns with clk at 16 ns, at 512 phases of an abandoned route read or write). One hclk cycle shorter (``+short_hresetn``, not a listed run) the run failed at three phases with the default seed
   * - B1-1
     - high
     - WAITING built from STOPPED and the units' idle state: a tile whose ENABLE was cleared in mid-frame reads STOPPED = 0 and WAITING = 1 in the cycle in which its units first become idle, before STOPPED rises, and so does the last cycle of an ABORT flush. A driver polling for the stop sees a running tile that waits for input.
     - WAITING is the tile's ``enable`` (ENABLE = 1, STOPPED = 0, no flush) AND every unit idle, so it is 0 while the tile stops. Its value while a sample without TUSER passes is what the idle state gives.
     - ``waiting`` (every state, stopping from mid-frame and from a wait, ABORT, samples without TUSER), the fault of WAITING built from STOPPED in ``signoff/topaz_cluster_b1.toml``, equivalence of the B1 tile to the patched RTL in its sign-off
   * - B1-2
     - high
     - INPUT_SOF taken from the input slice's register cannot be built: the slice loads from the ports, so a register-only event fires when the sample leaves the slice. With tile 0 stopping, its sink refuses the TUSER sample, it waits in the input slice, and INPUT_SOF stays 0 until tile 0 is enabled again.
     - The event is defined at the input handshake. Its register is a port register of the stream input on the input slice's clock leaf, held to the 550 ps input budget, to hold with 10 ps and to the skew rule at port registers in both modes.
     - ``input_sof`` (one tile, a fork, a stopping and a stalled sink), the fault of the event taken from the slice in ``signoff/topaz_cluster_b1.toml``, port budgets and port-register skew of the ``topaz_cluster_b1`` sign-off
   * - B1-3
     - high
     - The new flip-flops come from spares outside the chains, so full scan breaks: a stuck-at-0 on the status bit's D can be neither set nor observed, and the project's scan check skips spare flip-flops by name.
     - Each used spare flip-flop gets a spare AO22 as scan mux on ``scan_en`` and is spliced into the nearest chain of the top. The chain lengths, the scan shift simulation and shift-mode hold include it.
     - Scan shift simulation through every B1 chain with the new lengths, shift-mode hold at 10 ps in the B1 sign-off, the spare-cell check counting used spare flip-flops as functional registers
   * - B1-4
     - high
     - The register block's four spare groups lie in the hclk region, and the status unit's interrupt registers sit far east of them on clk leaves. A clock branch of that length with no new cell misses the 80 ps clock transition, and an hclk leaf would make a crossing.
     - Spares are chosen by measurement on the B0 database, every new register is on a clk leaf, and the run record gives distances, branch lengths, leaf transition at SS and TT, arrival spread and the transitions of new data nets. A miss is recorded with its figure, and no base-layer change is made.
     - runs/eco-b1-1.rst, clock transition, crossings and timing of the ``topaz_cluster_b1`` sign-off and the B1 own checks
   * - B1-5
     - low
     - WAITING lags the sink by up to two cycles, so a read answered in the cycle after the sink takes a start of frame still returns 1.
     - The interface manual states the lag and the testbench allows it. No read through the register crossing can observe it.
     - ``waiting`` (reads around the start of frame)
