Hand-off SDC that reads without the sign-off installation
=========================================================

The SDC in the hand-off views was a copy of the project's constraints, which
source the helper of the sign-off installation (``/opt/signoff/sdc.tcl``) to
find the register nearest the mean clock arrival, the reference of every port
budget. A timer without that installation could not read it, and each reading
session resolved the register on its own: the netlist read-back in OpenSTA
counted the SRAMs' clock pins among the registers (4,739 sinks on the A0 tile
against 4,732 without them), and the model read-back, with no tree, took no
reference at all.

``make views`` now writes the SDC of each level, mode and revision in an
OpenROAD session with the level's LEF views, routed netlist, SPEF, slow
libraries and the project's constraints, where the helper leaves the SRAMs and
tiles out as in the sign-off. The timer's ``write_sdc`` gives the constraints
with the resolved ``-reference_pin`` on every input and output delay, and the
script puts the comment of each exception above it and stops if an exception
or a kind of constraint of the source is missing. The same script writes the
port slacks of the project's constraints at slow and, in a second session, at
fast. The read-back runs OpenSTA under ``env -i PATH=/usr/bin:/bin``, refuses a
text that sources a file, and holds every port's setup and hold slack and the
level's worst slacks at slow to within 0.1 ps of the project's constraints.

Run
---

The change of commit e73af0f, on the design of release 1.0, on a copy of the build folder of the main checkout whose eight
DEF and GDS files have the SHA-256 digests of the release 1.0 record. ``make
-j4 VIEWS_CORES=1 views``, with ``-o`` on the four ``6_final.odb`` so that no
layout was rebuilt, wrote the eight SDCs, rebuilt the ten models that read
them and ran every read-back (9.5 minutes). The SDC read-backs ran once more
after a change to the read-back script (4.3 minutes), and ``make
views-selftest`` passed (4.2 minutes). The models came out byte for byte as before, and so did every model
read-back apart from the name of its SDC.

.. list-table::
   :header-rows: 1

   * - level, revision, mode
     - reference registers (slow)
     - slack difference at slow
     - slack difference at fast
   * - tile A0 func
     - ``u_nbr.u_window.slot_column[1][44]``
     - under 0.0001 ps
     - 1.13 ps
   * - tile A0 shift
     - ``u_nbr.u_window.group_distance[1]``
     - 0.0001 ps
     - 0.93 ps
   * - tile B0 func
     - ``u_nbr.u_window.slot_column[1][44]``
     - 0.0001 ps
     - 0.94 ps
   * - tile B0 shift
     - ``u_nbr.u_window.group_distance[1]``
     - 0.0001 ps
     - 0.93 ps
   * - cluster A0 func
     - ``u_switch.route[23]`` (clk), ``u_cross_hclk.held_addr[10]`` (hclk)
     - under 0.0001 ps
     - 5.10 ps
   * - cluster A0 shift
     - as func
     - 0.0001 ps
     - 5.10 ps
   * - cluster B0 func
     - ``u_switch.route[23]`` (clk), ``u_ahb_slave.hrdata[5]`` (hclk)
     - under 0.0001 ps
     - 5.10 ps
   * - cluster B0 shift
     - as func
     - 0.0001 ps
     - 5.11 ps

From ``build/views/topaz_cluster/B0/logs/readback_sdc_func.log``::

    readback: PATH /usr/bin:/bin, TCLLIBPATH unset, no signoff command
    readback: the timer writes the 709 constraints of the SDC back unchanged
    readback: slow: worst setup slack 86.3 ps, worst hold slack 20.2 ps, 230 ports, slack minus the project's -0.0000 to +0.0000 ps (largest at port hwdata[16] setup)
    readback: fast: worst setup slack 333.8 ps, worst hold slack 7.7 ps, 230 ports, slack minus the project's -5.1047 to +5.1047 ps (largest at port scan_in[22] setup)
    readback: every slack at slow within 0.1 ps of the project's constraints

The netlist read-back, which times the functional SDC at slow, moved by the
change of reference register:

.. list-table::
   :header-rows: 1

   * - view
     - before (SDC sourcing the helper)
     - after (written SDC)
   * - tile A0, worst setup and hold slack
     - 43.8 ps, 31.2 ps
     - 44.1 ps, 31.2 ps
   * - cluster A0, worst setup and hold slack
     - 110.7 ps, 25.2 ps
     - 110.6 ps, 25.2 ps
   * - timing models and model read-backs
     -
     - unchanged

Not checked
-----------

- Only the slow corner is held to 0.1 ps. At fast the sign-off resolves
  registers of its own, and the written SDC's port slacks there differ from the
  project's constraints by up to 1.13 ps on the tile and 5.11 ps on the
  cluster, printed by the read-back and held to no limit. The typical corner
  was not timed.
- The comparison is on the views' netlist and SPEF. The sign-off extracts its
  own parasitics, and its SS sessions on the same A0 layouts (the main
  checkout's ``build/signoff``) named other reference registers, so the
  sign-off's own port slacks can differ from the written SDC's by a few
  picoseconds. The written SDC was not run through the sign-off, which reads
  the project's constraints.
- The survival of constraints is checked by kind (every SDC command of the
  source is written), by the exceptions one by one, by reading the SDC back
  and writing it again, and by the slacks. A changed value that moves no slack
  at slow, such as the data or clock transition limit, is caught by none of
  them. The transition limits, uncertainties and derates of the eight files
  were read by eye and match the constraints. The timer writes the 5% derates
  as one ``set_timing_derate`` for cells and nets each way.
- Only the comments of exceptions and case analysis are carried over. The
  comments of the derates, delays and limits are not in the written SDC.
- The SDC was read by OpenSTA and OpenROAD only. Names such as
  ``u_ser.g_row[0].stored[39]$_DFF_P_/CLK`` stand in braces, and no other
  reader was tried.
- Every check of the read-back and the writer failed once in ``make
  views-selftest``, except the writer's check for an exception that keeps only
  some of its objects, which was not seen failing.
