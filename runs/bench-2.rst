Tile mutant survivors after release 1.0
=======================================

Release 1.0 was signed off with a bench under which the tile's mutant check
left two of 30 mutants and two of 20 control mutants alive in its default
draw, and three in its draw with seed 2, with no better test. The tile's check
mutates ``u_tile0`` inside the cluster testbench, so a mutant shows only
through tile 0. Each survivor was applied by hand to a copy of the RTL outside
the repository and run in the simulator to find the situation that it changes
and why no run reached it. The RTL did not change.

.. list-table::
   :header-rows: 1

   * - survivor
     - cause
     - outcome
   * - ``topaz_nbr_lines.sv`` line 67 (default draw)
     - the controller re-reads its word registers after every word and needs
       13 clk cycles for ten samples; only lines that feed no output row show
       it, and no run checked their rate
     - caught: the kernels run takes the first line of a 200 x 3 frame on
       tile 0 at one sample a cycle (54 stall cycles with the mutant)
   * - ``topaz_seq.sv`` line 150 (default)
     - a frame is counted and its event set before the frame kernel ends
     - caught: the stop run's frame event after a frame kernel of 128
       bundles (``irq`` after 74 clk cycles with the mutant, 197 to 198 on
       the design)
   * - ``topaz_nbr_window.sv`` line 141, bit 5 of y (default, control)
     - y reaches 32 only in frames of more than 32 lines; the tallest run
       frame had 6
     - caught: a 5 x 70 frame on tile 0 in the kernels run
   * - ``topaz_tile_regs.sv`` line 224 (default, control)
     - a waiting tile reports STOPPED one clk cycle earlier
     - reason in the testbench notes; trial runs of 702 and 1,000 stops
       showed no port difference with well-formed streams
   * - ``topaz_pe_lsu.sv`` line 135 (seed 2, control)
     - a byte or halfword store also writes the whole word, which the next
       cycle's merge overwrites unless ``rst_n`` falls in between
     - caught: the core reset run resets tile 0 at twelve points of a
       kernel of SB and SH stores, and each word must hold its old or its
       merged value
   * - ``topaz_nbr_input.sv`` line 44 (seed 2)
     - the input valid register loses its reset, which the switch slice,
       held in reset two cycles earlier, makes invisible
     - reason in the testbench notes
   * - ``topaz_nbr_window.sv`` line 141, start of frame (seed 2, control)
     - the last-group flag is not cleared at a start of frame, where it is
       already 0
     - reason in the testbench notes

The mutant check alone (``signoff run --only mutants``, 4 cores) on the new
bench:

.. list-table::
   :header-rows: 1

   * - level and draw
     - all modules, before and after
     - control logic, before and after
   * - tile, default
     - 28 of 30, 30 of 30
     - 18 of 20, 19 of 20
   * - tile, seed 2
     - 29 of 30, 29 of 30
     - 17 of 20, 19 of 20
   * - cluster, default
     - 29 of 30, 29 of 30
     - 20 of 20, 20 of 20

The kernels run grew by about 3% in clk cycles, the stop run by 15% and the
core reset run from 23,255 to 38,716 clk cycles. The tile's sign-off below reported 12.3 s of RTL simulation for
its twelve runs, against 17.7 s in the release run on a busier machine.

Sign-off with the new bench
---------------------------

The four configurations were signed off again at commit 99c4896, which holds
both bench changes and the layouts of release 1.0 (``signoff run``, all cores,
one at a time, without ``--record``):

::

    SIGNOFF PASS topaz_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS topaz_cluster: 31 passed; not applicable: frozen, antenna, rebuilt
    SIGNOFF PASS topaz_tile_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS topaz_cluster_b0: 31 passed; not applicable: antenna, rebuilt, faults

The tile's runs caught 30 of 30 mutants and 19 of 20 control mutants (95%),
the cluster's 29 of 30 and 20 of 20, with the survivor of
``topaz_sync2.sv`` line 12 as before. Coverage stayed at 100% of lines and
99.8% of branches at the tile and 99.8% and 99.6% at the cluster, the
workload run at 133.59 Msample/s, and every timing, power and layout figure
equal to the release runs'. CI (``.ci/run`` on a fresh clone with an empty
HOME) passed at 99c4896.

Not run: a formal proof for the three survivors that remain (the sign-off's
own proof did not replace them), and a tile alone with ``tin_valid`` held high
into its reset, for which the reason of ``topaz_nbr_input.sv`` line 44 rests
on reading the design.
