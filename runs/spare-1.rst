Spare cells in a metal-only change
==================================

The specification says that a spare group can build a function of about four
inputs with a register next to any register of the tile ("Topaz-ISP pixel
cluster specification", "Spare cells"). This run made one such change on the
routed A0 tile, in the metal layers alone, and checked the result. The change
is a trial of the method: it has no counterpart in the RTL, and the layouts of
the project are not changed by it.

The A0 tile was the routed tile of signoff-4 in the project's build
(``6_final.odb`` 17f752ed2ff103b9, ``final.def`` c8770971dffa40a0,
``final.gds`` a08bdccea2017dee), copied into ``build/a0``. Every run used four
threads.

The change
----------

Register ``u_nbr.err_long`` sits 4.1 um from spare group 15 and shares its leaf
clock net (``clknet_leaf_15_clock_free_tap_net``, 55 sinks) with
``u_regs.abort_pulse``, ``u_regs.flush`` and ``u_nbr.row_active``. Its D input
now passes through three spare cells of group 15, so that ``err_long`` is held
low while a row is active in the cycle after ``abort_pulse`` and ``flush``
were both high. The registers have only QN, so the nets taken from them carry
the inverted signals.

.. list-table::
   :header-rows: 1

   * - spare cell
     - inputs
     - output
   * - ``spare_g15_nor0`` (NOR2x1)
     - QN of ``abort_pulse`` (``_04643_``), QN of ``flush`` (``_04622_``)
     - ``spare_eco_abort_flush``
   * - ``spare_g15_dff0`` (DFFHQNx1)
     - D ``spare_eco_abort_flush``, CLK on the existing leaf clock net
     - QN ``spare_eco_abort_flush_n``
   * - ``spare_g15_oa0`` (OA21x2)
     - A1 ``spare_eco_abort_flush_n``, A2 QN of ``row_active``
       (``_04651_``), B the old D net ``_26916_``
     - ``spare_eco_err_long``, to D of ``u_nbr.err_long``

The scan flip-flop has no reset pin, so its synchronous reset lies in the old
D logic. The OA21 only masks that logic, and the new D is 0 whenever the old
one is, as in a reset, whatever the spare flip-flop holds. The spare
flip-flop has no reset of its own and holds 0 from the second clock edge of a
reset, once ``abort_pulse`` and ``flush`` are low.

``flow/scripts/spare_eco_trial.tcl`` reads the A0 database, cuts the seven
spare inputs off ``spare_g15_tie``, makes the three new nets, moves the
register's D pin, and routes the changed nets with an incremental global route
and the detailed router. It stops if any instance's master, place, orientation
or status differs from A0 after the edit or after routing.

Commands, with the A0 copies named on the command line:

.. code-block:: text

   A="SPARE_A0_DB=build/a0/6_final.odb SPARE_A0_DEF=build/a0/final.def SPARE_A0_GDS=build/a0/final.gds"
   make $A spare-eco-trial
   make $A SPARE_SYNTH=build/a0/synth.v spare-eco-signoff
   make $A spare-eco-compare-bad

``spare-eco-signoff`` writes ``build/spare-eco/trial.toml``, a copy of the
tile's sign-off configuration whose ``def`` and ``gds`` name the trial's files
and whose ``synth`` names a copy of the A0 synthesized netlist, and runs
``signoff run build/spare-eco/trial.toml --only drc,lvs -j 4 --out
build/signoff-trial``. The sign-off took the configuration from the build
folder without complaint.

Two attempts
------------

The spares and their tie net are dont-touch, and the first edit stopped at the
first pin that it tried to take off the tie net (the message is in the tools
notes, "Spare-cell trial").

The script now lifts the mark on the three spares and the tie net for the edit
and sets it again afterwards.

The first complete trial destroyed the wires of all nine nets whose pins
changed, as the ECO recipe of the B0 revision does, and the router built them
again. That rerouted the whole clock leaf: 138 of its 167 wires were replaced,
its worst transition rose from 55.1 to 59.8 ps and the late arrival over its
sinks spread from 2.1 to 6.1 ps at the slow corner. The sign-off's DRC deck
then had 10 markers of rule V5.M6.AUX.2 more than on A0, all around the leaf
(x 95.9 to 102.5 um, y 88.3 to 95.1 um). That rule is among those that the
stock cells break too and is not judged, and the check passed. In the second
trial only the two nets that lost a pin (``_26916_`` and ``spare_g15_tie``)
are routed again. The four nets that only gained a pin keep their wires, and
the router adds a branch to each. The leaf lost only the one wire where its
branch joins, and the router reported one net continued from the wires that
the incremental global route had kept.

The committed script is the second trial, and its figures are the results of
this run.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - A0
     - first trial (all nine nets rerouted)
     - second trial (committed)
   * - components changed in master, place, orientation or status
     - 
     - 0 of 91,364
     - 0 of 91,364
   * - DEF sections differing in text (die, rows, tracks, vias, components,
       pins, special nets)
     - 
     - 0
     - 0
   * - GDS base layers with an XOR difference
     - 
     - 0 of 17
     - 0 of 17
   * - GDS metal and via layers with an XOR difference
     - 
     - M2 to M6, V1 to V5
     - M2 to M5, V1 to V4
   * - nets changed (all of them named by the change)
     - 
     - 9
     - 9
   * - wires and vias removed, added
     - 
     - 173 and 135, 274 and 245
     - 24 and 19, 45 and 47
   * - router violations
     - 0
     - 0
     - 0
   * - worst slack, SS, setup and hold
     - +40.6, +32.6 ps
     - +40.6, +32.6 ps
     - +40.6, +32.6 ps
   * - ``u_nbr.err_long/D``, SS, setup and hold
     - +689.7, +177.5 ps
     - +653.4, +94.0 ps
     - +652.4, +95.1 ps
   * - ``spare_g15_dff0/D``, SS, setup and hold
     - tied, no path
     - +1042.6, +89.3 ps
     - +1041.1, +90.5 ps
   * - leaf clock net: sinks, wire, worst transition
     - 55, 68.6 um, 55.1 ps
     - 56, 71.6 um, 59.8 ps
     - 56, 70.4 um, 56.2 ps
   * - leaf clock net: late arrival over its sinks, SS
     - 221.8 to 223.9 ps
     - 221.2 to 227.3 ps
     - 222.3 to 224.4 ps
   * - register clock arrival spread of the tile, SS and FF
     - 29.8, 19.7 ps
     - 30.8, 20.3 ps
     - 29.9, 19.7 ps
   * - sign-off DRC (markers in unjudged stock rules)
     - PASS (20,087)
     - PASS (20,095)
     - PASS (20,087)
   * - sign-off LVS
     - PASS
     - PASS, 7 of 7 items
     - PASS, 7 of 7 items
   * - run time of the change and routing
     - 
     - 2 s
     - 1 s

Slack is from ``flow/scripts/spare_eco_timing.tcl``, run on the A0 and the
trial databases alike: the router's extraction, both corners loaded, the
functional constraints. The worst slack of the tile is unchanged at both
corners (FF: +146.8 ps setup, +13.8 ps hold). The old path into ``err_long``
lost 37 ps of setup to the OA21, and its hold is now set by the short path
from the spare flip-flop (+39.9 ps at FF against +82.2 ps before). The A0
DRC figure is the tile's last sign-off in the project's build on the same DEF
and GDS. The second trial's marker list is the same as that run's, line for
line, and the first trial's differs only around the clock leaf, so both drew
the same windows.

The base layers compared in the GDS are every layer outside the metal and via
stack of the flow's KLayout layer map (M1 to M9, V1 to V9): well, fin, gate,
gate cut, active, both selects, LIG, LISD, the source-drain trench (88), the
SLVT and LVT layers (97, 98), the cell boundary (100), the die area (235),
and the well and substrate pin labels (1/251, 3/251), whose texts were
compared by string and place. V0 joins the local interconnect to M1 inside the
cells and no route uses it, so it was counted as a base layer and had to be
equal (2.7 million shapes on each side, XOR 0). M1 was counted as metal: it gained 3
shapes, all inside existing ones (XOR 0). The comparison took 2 minutes 17 s,
most of it in the XOR of the flattened layers.

The whole ``make spare-eco-trial`` took 2 minutes 5 s, almost all of it the
GDS merge and the comparison. The sign-off's DRC took 479 s for the first
trial and 502 s for the second, and LVS about a minute. The second trial was
built twice, before and after a change to a comment of its script, with the
same DEF (021ebd428c4f85c0) and GDS (80006bc3732d7789) digests, and the
sign-off read those files.

The comparison on a bad input
-----------------------------

``make spare-eco-compare-bad`` moves ``spare_g15_xor0`` by one site (54 nm) in
the trial's DEF, merges a GDS from that DEF with the flow's merge, and expects
the comparison to fail with exit code 1:

.. code-block:: text

   spare_eco_compare: components added, removed or changed in master, place, orientation or status 1 (spare_g15_xor0 x 92016 to 92070), target 0: MISS
   spare_eco_compare: sections differing in text 1 (COMPONENTS) (of DIEAREA ROW TRACKS VIAS COMPONENTS PINS SPECIALNETS), target 0: MISS
   spare_eco_compare: gds base 17/0: 1088116 and 1088116 shapes, xor 22 polygons of 0.0405 um2, texts differing 0
   spare_eco_compare: gds base layers with a difference 14 (1/0 xor 1 texts 0, 1/251 xor 0 texts 2, 2/0 xor 10 texts 0, ...), target 0: MISS
   spare_eco_compare: FAIL, 3 missed

It failed so, and the target passed. Twelve base layers differ by XOR and the
well and substrate pin labels moved with the cell. The nets were left as they
were, so the net figure was met. A DEF that cannot be read ends the comparison
with exit code 2 (``ERROR, cannot run: README.md: no UNITS or DIEAREA``).

Not checked
-----------

- The changed function was not simulated, and no netlist was proved against
  an RTL, since the change has none. No sign-off check but ``drc`` and
  ``lvs`` was run. Those that compare the layout with the RTL (``equiv``,
  ``rtl``) cannot be expected to pass on a change that the RTL lacks.
- The sign-off's DRC ran on 50 of the die's 247 windows. The changed area lies
  in the drawn windows, since the deck left markers of the stock rules there,
  but whether every new wire lies in a drawn window was not determined.
- The spare flip-flop is outside the scan chains and has no reset, so it is
  neither controlled nor observed in test. The chains themselves were not
  simulated again.
- The three register outputs used are scan nets, since each QN also drives
  the SI pin of the next register in its chain. The spare gates add load to
  those chain nets and toggle during shift. The spare-cell check
  (``checks/spare_cells.py``) reports exactly that on the trial's DEF, with
  three misses that any use of the spares will give: 7 spare pins off their
  tie net, 3 spare outputs with a load, 3 spare pins on scan nets.
- The tile's abstract and timing views and the cluster were not made again,
  and flat timing at the top was not run.
