Enid-CHE integration notes
==========================

Enid-CHE is delivered as one flat hard macro, ``enid_che``, for IHP SG13G2. These notes give what
you need to place it in the receiver chip: its views, pins, clocks, resets, supplies and test
access. The behaviour at the ports is in the Enid-CHE interface document.

Views
-----

``make views`` writes the hand-off views into ``build/views/``:

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout
     - ``enid_che.gds``
   * - abstract
     - ``enid_che.lef``
   * - timing, slow and fast corners
     - ``enid_che_slow_1p08V_125C.lib``, ``enid_che_fast_1p32V_m40C.lib``
   * - netlist
     - ``enid_che.v``
   * - parasitics
     - ``enid_che_slow.spef``, ``enid_che_fast.spef``
   * - constraints
     - ``enid_che_func.sdc``, ``enid_che_shift.sdc``

Each timing view is written in a session with one corner loaded, from constraints without the
port driving cells, so that the fast view carries the fast corner's clock-to-output times.

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - neighbour
   * - west
     - ``cell_valid``, ``cell_ready``, ``cell_data[71:0]``
     - OFDM demodulator, abutting
   * - east
     - ``est_valid``, ``est_ready``, ``est_data[55:0]``
     - equalizer, across its datapath
   * - north, in the gap between history banks 0 and 1
     - ``clk``, ``rst_n``, ``axi_clk``, ``axi_rst_n``, ``s_axi_*``
     - clock and reset generator, AXI interconnect
   * - south, in the gap between history banks 3 and 4
     - ``scan_en``, ``scan_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - test controller

Signal pins lie on Metal2 to Metal4. The block routes on Metal1 to TopMetal1 and holds no shape on
TopMetal2.

Clocks and port budgets
-----------------------

``axi_clk`` must be ``clk`` divided by two, with rising edges aligned at the block's pins, since
paths between the two clocks are timed as synchronous. Each clock's insertion delay is at most
2.7 ns at the slow corner, and the two trees are balanced to each other. Balance the neighbouring
registers to the block's tree.

The block's budgets count from the mean clock arrival at its registers. It leaves outside:

.. list-table::
   :header-rows: 1

   * - ports
     - input delay
     - output delay
     - load
   * - ``cell_*``
     - 3.9 ns
     - 3.9 ns
     - 10 fF
   * - ``est_*``
     - 4.4 ns
     - 4.4 ns
     - 30 fF
   * - ``s_axi_*`` (against ``axi_clk``)
     - 9.7 ns
     - 9.7 ns
     - 20 fF

The ready signals carry the same budget as their data. Each input is taken as driven by
``sg13g2_buf_2`` and each clock by ``sg13g2_buf_8``. In shift mode every port has 10 ns each way
at 40 ns on both clocks.

Resets
------

``rst_n`` and ``axi_rst_n`` are asynchronous, active low, and synchronized inside the block on
both edges. Hold ``rst_n`` low for at least 4 ``clk`` cycles and ``axi_rst_n`` for at least 3
``axi_clk`` cycles, with both clocks running. Each reset input must reach its synchronizer within
9.7 ns. After a core reset the block writes its whole history to zero, which takes 1,024 core
cycles before ``cell_ready`` rises.

Supplies
--------

The block has one supply pair, ``VDD`` and ``VSS``, at 1.2 V nominal. Its supply pins are
vertical TopMetal1 straps, 2.2 um wide, a VDD and VSS pair every 75.6 um over the whole core. The
chip grid must feed them from horizontal TopMetal2 straps. The block's IR-drop figures assume a
TopMetal2 strap of each net every 100 um, with every crossing of a TopMetal1 strap and a TopMetal2
strap of the same net a feed point. The block's own static drop is at most 3% on each rail; the
chip's drop from its pads to those crossings comes on top.

Test
----

``scan_mode`` = 1 bypasses both reset synchronizers and ``scan_en`` = 1 shifts the eight chains
at up to 25 MHz. Chains of ``clk`` and of ``axi_clk`` are separate. In functional use tie
``scan_en`` and ``scan_mode`` to 0.

Low power use
-------------

With every stream disabled and no cells offered, only the clock trunks, the cell input's skid
buffer, the AXI front end and the synchronizers are clocked. Poll ``STATUS`` rather than the
per-stream registers, since a core-side read wakes the core for a few cycles.
