Revision B1, the metal-only change with spare cells
===================================================

B1 adds STATUS bit 1 WAITING to each tile and bit 24 INPUT_SOF to IRQ_STATUS and
IRQ_MASK at the top ("Topaz-ISP pixel cluster specification", "Revision B1").
``make eco-b1`` makes the change on the routed B0 databases of both levels with
spare cells only. This record gives the change as built, the spares it took,
the figures before and after, and the attempts that failed on the way. The B0
databases are those of the project's build, made from an empty folder at
commit c76685e, with the B0 DEF digests of release 1.1 (``ae9796dee264d2b7``
tile, ``a665829dd14249cd`` top). Every layout run used four threads.

The change
----------

The RTL change is ``eco/b1/rtl.patch``. The ECO finds the nets that it needs by
their logic function: ``flow/scripts/eco_nets.py`` reads the B0 netlist and the
cells' Liberty functions, takes every register output and input port as a free
variable, and lists each net whose cone reaches exactly the inputs of a target
and whose truth table equals the target's or its complement
(``flow/topaz_tile/eco_b1.targets``, ``flow/topaz_cluster/eco_b1.targets``).
Where a target has several nets, the one whose driver lies nearest to the spare
group is taken, and a register's own output comes 30 um behind a buffered copy,
since it also carries the scan path. Spare groups are taken by distance from
the logic they join. ``flow/scripts/eco_b1.tcl`` then cuts the spare inputs off
their tie nets, makes the connections of ``flow/topaz_tile/eco_b1.tcl`` and
``flow/topaz_cluster/eco_b1.tcl``, routes again from scratch the nets that lost
a pin, lets the router add a branch to the nets that only gained one, and stops
if any instance differs from B0 in master, place, orientation or status.

In the tile, synthesis had built no single net for ``enable``, but one for the
units' idle state (18 register outputs) and one for a register word
(``is_register``). WAITING for a read of STATUS takes 11 spare cells:

.. list-table::
   :header-rows: 1

   * - group
     - cells
     - function
   * - ``spare_g15``, at the control registers
     - NOR2, AO21, OA21, BUF
     - ``ctrl_enable`` and not ``stopped`` and not ``flush`` and units idle,
       buffered for 43.9 um
   * - ``spare_g13``
     - NOR2, NAND2, INV, OA21, AO21, BUF
     - a read request of word 0x001, buffered for 39.8 um
   * - ``spare_g09``, beside ``u_regs.cfg_rdata[1]``
     - AO21
     - the two terms into the old D of ``cfg_rdata[1]``

At the top, three spare flip-flops become registers, each behind its group's
AO22 as scan mux and spliced in front of the nearest register of a chain:

.. list-table::
   :header-rows: 1

   * - register
     - spare flip-flop
     - clock leaf
     - chain, in front of
   * - ``input_sof``
     - ``spare_g02_dff0``
     - ``clknet_leaf_23_clock_registers1_net``, the input slice's
     - ``scan_in[27]``, ``u_cross_clk.access_addr[1]``
   * - ``u_status.irq_status[24]``
     - ``spare_g01_dff0``
     - ``clknet_leaf_23_clock_registers0_net``
     - ``scan_in[24]``, ``u_cross_clk.access_addr[12]``
   * - ``u_status.irq_mask[24]``
     - ``spare_g07_dff0``
     - ``clknet_leaf_24_clock_registers0_net``
     - ``scan_in[24]``, ``u_status.count[0][4][18]``

Two existing registers get new D logic. The interrupt level register takes bit
24 into its OR, and ``u_status.irq_read[24]``, which loaded 0 on every read in
B0, loads bit 24 of IRQ_MASK or IRQ_STATUS in every cycle. The patched RTL
writes that bit so, since its value is read only in the cycle after an access.
The top uses 29 spare cells in groups 01, 02 and 07, and the tile 11 in groups
09, 13 and 15.

Attempts
--------

The first build of each level met timing and routed without a violation, but
left data nets over the 100 ps transition limit of B0, because x1 spare gates
drove long new nets and weak existing nets got long branches. Each later
attempt removed the causes that the level report's transition list named.

.. list-table::
   :header-rows: 1

   * - level, attempt
     - pins over 100 ps (worst)
     - change
   * - tile 1
     - 32 (195.8 ps)
     - first build: a 12-input AND of register outputs over three groups,
       with five partial terms sent 45 um to the read data register
   * - tile 2
     - 4 (116.9 ps)
     - the units-idle net of synthesis in place of the 12 inputs, and a spare
       buffer on each of the two long nets
   * - tile 3
     - 6 (116.2 ps)
     - a buffered copy of ``request`` in place of the register's own output,
       which carries its scan path too (an INVx1 copy, still too weak)
   * - tile 4
     - 0
     - ``request`` from its INVx2 copy and ``request_write`` from its INVx3
       copy, through an OA21
   * - top 1
     - 56 (670.7 ps)
     - first build: the event register 190 um from the status bit, the read
       register's output tapped 50 um away, the decoded writes at two pins
   * - top 2
     - 31 (275.1 ps)
     - the read bit loads every cycle, so its output is no longer tapped; the
       level and read outputs and the event are buffered
   * - top 3
     - 20 (275.0 ps)
     - the decoded IRQ_STATUS write inverted in the group from its INVx5 copy,
       the decoded IRQ_MASK write at one pin, AND gates from OA21s
   * - top 4
     - 17 (275.0 ps)
     - the mask bit in the group nearest the mask write's driver: that net
       rose to 170.3 ps, so the next attempt went back
   * - top 5
     - 12 (260.9 ps)
     - a reset copy of its own for the mask group
   * - top 6
     - 7 (249.5 ps)
     - the event register in whichever of the two groups nearest the input
       slice and the status bit has a chain register nearer, and splices
       only in front of a register whose scan input comes from a scan
       flip-flop

Figures
-------

From ``make eco-b1-report`` on the B0 and B1 databases of the build (router's
extraction, B0 constraints; digests in the reports): worst slack is unchanged
within 1.0 ps at every corner and mode of both levels.

.. list-table::
   :header-rows: 1

   * - figure
     - tile B0
     - tile B1
     - top B0
     - top B1
   * - setup SS, func
     - +40.6 ps
     - +40.7 ps
     - +67.6 ps
     - +67.5 ps
   * - hold FF, func and shift
     - +8.8 ps
     - +8.8 ps
     - +7.6 ps
     - +7.6 ps
   * - setup SS, shift
     - +2228.6 ps
     - +2228.7 ps
     - +620.1 ps
     - +619.1 ps
   * - pins over 100 ps of data transition
     - 0
     - 0
     - 0
     - 7
   * - worst new or changed data net, SS
     -
     - 88.0 ps (``request`` copy)
     -
     - 249.5 ps (event)

The new registers' clock leaves (limit 80 ps):

.. list-table::
   :header-rows: 1

   * - register
     - added branch
     - worst transition SS, TT (B0 to B1)
     - late arrival spread SS (B0 to B1)
   * - ``input_sof``
     - 46.0 um
     - 42.2 to 53.8 ps, 31.2 to 41.0 ps
     - 2.3 to 6.4 ps
   * - ``irq_status[24]``
     - under 1 um
     - 41.6 to 44.2 ps, 31.7 to 34.0 ps
     - 1.4 to 3.8 ps
   * - ``irq_mask[24]``
     - 7.1 um
     - 43.5 to 45.0 ps, 33.4 to 34.7 ps
     - 3.0 to 3.4 ps

The hold slack at every new scan input and D is at least +17.6 ps at FF in shift
mode (``input_sof``), and the tile's ``cfg_rdata[1]`` keeps +91.4 ps.

Misses
------

Two data nets of the top stay over 100 ps, and no spare within reach can mend
them:

- ``b1_event_n_far``, 249.5 ps at SS over 114.4 um. The plan puts the event
  register on the input slice's clock leaf, 150 um east of the status unit.
  The spare groups lie in the spine 103 um apart (x = 142.2, 244.8 and
  335.7 um), with none between, so the event travels from a BUFx2 at
  244.8 um to the status bit at 142.2 um. The near end of that net already reads
  214 ps, so the buffer, not the wire, sets it, and no stronger spare cell exists.
- ``_06456_``, the decoded IRQ_MASK write, 137.2 ps. Synthesis built it with
  an OR3x1 at x = 180.4 um, 38 um from the nearest group, and no copy of it
  exists. The mask bit's load enable needs it at one pin.

Both are listed as pending with these figures.

Sign-off and own checks
-----------------------

Every B1 layout below is the same file, byte for byte, as the build of commit
74d4d7d: later commits of the change added only output tables of the ECO, and
the rebuilt DEF and GDS kept their digests. The sign-off ran in the project's
checkout, beside the locked limits:

.. list-table::
   :header-rows: 1

   * - run
     - topaz_tile_b1
     - topaz_cluster_b1
   * - whole run, before the patched testbench was merged
     - 23 checks passed; bench, coverage, mutants, gatesim, power and ir
       failed on the unpatched testbench, which reads STATUS bit 1 as 0, and
       record had no row yet
     - stopped in its DRC after 83 minutes, with the machine loaded; every
       check that had ended passed (frozen, equiv, crossings, lvs, slack,
       clocks, sdc, rtl and the rest) but electrical
   * - ``--only`` bench, gatesim, coverage, mutants, power, ir, slack,
       electrical, clocks, frozen, equiv, with the patched testbench
     - all 11 passed
     - all passed but electrical, which ``signoff/pending`` holds open

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - topaz_tile_b1
     - topaz_cluster_b1
   * - setup at SS, hold at FF
     - +36.9 ps, +8.7 ps
     - +102.7 ps, +7.3 ps
   * - worst data transition at SS
     - 87.3 ps at ``spare_g13_oa0/A1``
     - 234.8 ps at ``spare_g01_nand0/A``, 7 pins over
   * - clock-pin transition at TT (bar 60 ps)
     - 40.0 ps
     - 40.3 ps at ``spare_g02_dff0/CLK``
   * - skew at port registers
     - 12.8 ps
     - 24.0 ps (bar 62.5 ps)
   * - testbench, 12 runs, RTL and both netlists
     - pass, 133.59 Msample/s
     - pass, 133.59 Msample/s
   * - coverage, lines and branches
     - 100%, 99.8%
     - 99.8%, 99.6%
   * - mutants, all and control
     - 30 of 30, 19 of 20 (1 proved equivalent)
     - 28 of 30 (1 proved equivalent), 20 of 20
   * - power at TT, IR drop
     - 37.24 mW, 0.55%
     - see below

The two faults of the design review's B1-1 and B1-2 (``eco/b1/faults``) were
caught by the ``waiting`` and ``input_sof`` runs in a ``--only faults`` run of
the B1 cluster configuration on the same testbench. The surviving cluster
mutant removes the event register's reset, which no reset of the specified
length can show, since ``s_axis_tready`` is low from the first reset cycle; its
reason is in the testbench notes.

``make own-checks-b1`` on the same layouts passed flat timing (func setup
+63.2 ps at SS, hold +7.6 ps at FF; shift +629.6 and +7.6 ps), the clock tree
(insertion 468.9 ps at SS, now at ``spare_g02_dff0/CLK``, skew 50.0 ps, tile
pins spread 8.1 ps), the clock transition (55.2 ps), utilization, hold buffers
(1.69% and 0.80%), SLVT (2.6% and 7.7%), placed cells, barred cells (none),
spare cells (the 11 and 29 used spares named with their functions, every
other spare as in B0), spare changes, and ECO changes with 0 cells added,
resized, moved or removed at both levels. The metal-only comparison with B0
found every component and fixed DEF section equal and all base layers equal
by XOR; of the nets whose wires changed, all whose pins changed are the
change's own, and the router moved the wires of two neighbours at the top
(``net3348``, ``net3677``) with their pins kept. The scan shift ran through
every chain with the B1 lengths and polarities, and the reset check passed on
the patched RTL (67 outputs, none unknown).

Not checked
-----------

- The DRC of the B1 top did not finish in the checkout, and no whole sign-off
  run of either B1 configuration has passed yet. Both wait for the clean run
  of the release. (Later: an ``--only drc`` run on the same B1 top passed,
  and the clean run gave SIGNOFF PASS for topaz_tile_b1; runs/release-1.2.rst.)
- The cluster's power and IR drop in the ``--only`` run read 4.28 mW and
  0.45%, against 227.5 mW and 1.46% in release 1.1's whole run. Why the
  partial run reads so little was not traced here, and those two figures are
  not used. (Later traced in runs/release-1.2.rst: the tile report that the
  partial run read came from an ``--only`` run without power, so the top was
  counted without its six tiles; the clean run read 1.39% and 1.46%.)
- The figures of the attempts are the router's extraction; the sign-off's
  own extraction read the event net at 234.8 ps against 249.5 ps.
- The tile's spares were chosen by distance only, and no other grouping was
  tried.
