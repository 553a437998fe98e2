First testbench and mutant runs
===============================

Testbench build
---------------

The first version of the cluster testbench took 30 minutes to build in the
simulator, which turned every bus task into a copy at each of hundreds of call
sites (one C++ file of 313 MB). The bus and stream helpers became static class
methods driven by one sequencer process, and the build now takes about 35 s.
All eleven runs pass in about 10 s, and the workload run prints 133.59
Msample/s.

Front-end mismatch
------------------

The first mutant run stopped before drawing a mutant: with no mutant on, the
workload, kernels and errors runs failed on the RTL as the synthesis front end
reads it, while they passed in the simulator.

::

    ERROR ... tests/cases/errors_access/final.hex entry 240: read of 0xb030
    returned 0xa5a500cc, expected 0xa5a54dcc

The element's unit testbench on the element alone, passed through the same
front-end script, failed in the same way, and the failures went away when only
the SB and SH merge was rewritten. It had written the stored byte or half with
a variable indexed part-select after a whole-word default. It now selects each
byte lane explicitly, and both readings pass.

Mutants
-------

.. list-table::
   :header-rows: 1

   * - run
     - all modules
     - control logic
   * - mutants-1
     - 25 of 30 (bar 26), FAIL
     - 14 of 20 (bar 14), pass

The survivors were two bits inside the multiplier's carry-save tree, one
register-file write enable, a clock gate's clock pin inverted, the hclk reset
seen from the clk side stuck inactive, the scratchpad collision logic of one
tile, the stopped-only register rule in two tiles, a counter clear decode and
the crossing's data enable. Most lie in tiles that the tests used for one
feature only, so the data cases were extended to run every feature in every
tile.
