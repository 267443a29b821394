Mutants
=======

The sign-off command draws 30 mutants over the whole RTL and 20 more in control logic, and the
testbench must catch 26 and 14 of them. The first draw (``--only lock,design,bench,mutants``,
14:33 UTC, commit ae86615's testbench) caught 21 of 30 and 17 of 20.

.. list-table::
   :header-rows: 1

   * - run
     - general draw
     - control draw
   * - 14:33, first testbench
     - 21 of 30 (70%)
     - 17 of 20 (85%)
   * - 15:30, ``build/bench2/mut``, commit 1814fa1's testbench
     - 27 of 30 (90%)
     - 19 of 20 (95%)
   * - 16:05, whole sign-off (``build/so_full2``)
     - 27 of 30 (90%)
     - 19 of 20 (95%)

Cause and fix
-------------

The survivors showed what the testbench did not look at: the per-stream state of streams other
than the few a run used (a write enable that aliased streams four apart, a stuck class bit of
stream 20), the register file after an AXI reset for streams that had been left disabled, the
tracker's low bits near its thresholds, the pilot rotation in modes other than D and E, a held AXI
response under a low BREADY, and the scan-mode reset bypass. The testbench now reads back every
stream's configuration and status at the end of the workload and full-load runs and after every
AXI reset, starts stream groups a symbol apart, puts tracker sums exactly on their thresholds,
rotates pilots in all 17 mode and occupancy cases, holds responses under random ready signals, and
times a test-mode reset. No RTL was changed.

Survivors left
--------------

- The mode carried with a configuration apply (``rtl/enid_axi_slave.sv``, line 168). Only a pilot
  rotation reads it, and a rotation happens only when the mode, occupancy and slots are unchanged,
  so the old and new modes are always equal. It changes no output.
- The skid buffer's idle flag with two entries held (``rtl/enid_cell_input.sv``, line 148). The
  buffer holds two entries only while a cell waits with no credit, and the next credit releases it
  in the same cycle, so the wrong flag is never seen.
- The pilot unit's clock-gate linger count (``rtl/enid_che.sv``, line 352) and the history clock
  gate's reset term (line 377). Both keep a clock running longer than needed, which changes power
  but no output.
