Enid-CHE specification
======================

Enid-CHE is the channel estimator of a multichannel DRM receiver. It takes every cell of up to 48
streams (24 channels on each of two diversity antennas) from the OFDM demodulator, keeps a history
of the gain-reference pilots of each stream, and computes for each cell a complex channel estimate
with a real 4 x 16 interpolation filter over that history. An echo-spread tracker picks each
stream's filter class. The block is one flat hard macro on IHP SG13G2, named ``enid_che`` as RTL
top module, sign-off level and layout, with 52,264 standard cells at ``N`` = 3 (planned at about
32,000) and eight SRAM macros. Release 1.4 built it for the 133 MHz speed grade, 133.33 MHz (7.5 ns)
at the slow corner (1.08 V, 125 C). From release 1.4.1 that one layout is signed off at two grades:
the specification's 103 MHz (9.708 ns) as level ``enid_che``, and 133.33 MHz as level
``enid_che_133`` (section Sign-off).

What you see at the ports and in the registers is defined in the Enid-CHE interface document. This
document gives the design behind it, its sizes and its margins.

Data flow
---------

A cell enters on the west edge and passes through these units, each a module of its own:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - unit
     - function
   * - ``enid_cell_input``
     - port registers, two-entry skid buffer, field decode, drop and count of cells of disabled
       streams, credits towards the scheduler
   * - ``enid_pilot_unit``
     - ramp ``(k * SLOPE) mod 1024``, rotation of each gain reference by ``-(phase + ramp)``
   * - ``enid_rotator``, ``enid_sincos``
     - shared complex rotator with a quarter-wave sine table, four exact products, round half up,
       saturate
   * - ``enid_scheduler``
     - lattice walk by mode and occupancy, window and edge case, filter index, ring counts, pilot
       write and ``W`` read cycles, output credits, history initialisation, configuration apply
   * - ``enid_spread_tracker``
     - lag 1, 2 and 3 correlations and energy per symbol, candidate class, four-symbol rule
   * - ``enid_history``, ``enid_history_ram``
     - six 1024 x 64 banks, pin registers, read capture, bank-to-column crossbar
   * - ``enid_coef_store``, ``enid_coef_ram``
     - two 512 x 64 banks read on alternate cycles, AXI accesses in the free cycles
   * - ``enid_mac_array``, ``enid_mac_column``
     - ``N`` columns of complex pilot times real coefficient, column sum, one-cycle saturating
       accumulator, rounding
   * - ``enid_output_stage``
     - output rotation by ``+ramp``, four-entry FIFO, east port registers
   * - ``enid_axi_slave``, ``enid_regs``
     - AXI4-Lite slave, register file, coefficient staging register
   * - ``enid_clock_bridge``, ``enid_reset_sync``, ``enid_clock_gate``
     - toggle requests between the clocks, reset synchronizers, clock gate wrapper

Sizing
------

The number of MAC columns ``N`` sets the size. An estimate needs 64 taps, so it takes
``W = ceil(64 / N)`` read cycles, rounded up to an even count so that the two coefficient banks
alternate.

.. list-table::
   :header-rows: 1

   * - ``N``
     - ``W``
     - peak rate at 103.008 MHz
     - peak rate at 133.33 MHz
     - filters in 1,024 coefficient words
   * - 3
     - 22
     - 4.68 M/s
     - 6.06 M/s
     - 46
   * - 4
     - 16
     - 6.44 M/s
     - 8.33 M/s
     - 64
   * - 5
     - 14
     - 7.36 M/s
     - 9.52 M/s
     - 73

48 DRM+ streams need 48 x 213 cells every 2.5 ms, 4.09 M/s. Every ``N`` from 3 to 5 covers it,
with the extra pilot-write cycle (one cell in 16 in mode E) taken into account. ``N`` is chosen at
the first synthesis as the value whose cell count comes nearest 32,000. The counts of that
synthesis are in the run records.

Pipeline
--------

The datapath is pipelined for 7.5 ns (9.708 ns up to release 1.3.1). The history read is the longest
stage and holds no logic: the read data is captured in a flip-flop at each DOUT pin, and the crossbar
works in the next cycle.

For one cell: port register, skid buffer, stream lookup, ramp, rotation (four stages), scheduler
set-up (position, window, lattice position, filter index), then ``W`` issue cycles. Each issue
cycle passes through the bank pin registers, the SRAM read, the capture registers, the crossbar
into the column operand registers, the multiply (two stages from release 1.4), the column sum and
the accumulator. After the
last cycle the accumulator is rounded, rotated back by the ramp (four stages), queued in the
output FIFO and registered at the east port.

The accumulate loop is one cycle. A new estimate's first column sum loads the accumulator
(saturated from zero) in the cycle after the previous estimate's last sum, with no gap. The MAC
pipeline never stalls. The scheduler starts an estimate only when the output FIFO has room for
every estimate in flight, so backpressure on ``est_ready`` stops the scheduler and then
``cell_ready``.

Arithmetic widths: a product of a 16-bit pilot and a 12-bit coefficient is 28 bits, a column sum
of up to five products 31 bits, the accumulator 32 bits, saturating in every cycle. The result is
the accumulator shifted right by 10, rounded half up and saturated to 16 bits. The rotator's sine
and cosine are 16-bit values with 14 fraction bits.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - size (um)
     - contents
   * - ``u_history``, banks 0 to 5
     - RM_IHPSG13_1P_1024x64_c2_bm_bist
     - 784.48 x 336.46
     - pilot history, 48 slots of 256 pilots, two 32-bit pilots a word
   * - ``u_coef``, banks 0 and 1
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 784.48 x 191.34
     - filters, ``N`` 12-bit coefficients a word

Pilot history
~~~~~~~~~~~~~

48 slots of 256 pilots of 32 bits are 393,216 bits, exactly six 1024 x 64 banks. A slot holds 64
frequency positions, each with its four newest pilots in two adjacent words. A DRM+ channel
(mode E, 54 positions) takes one slot. DRM30 channels take two to four (mode B at 20 kHz has 206
positions).

The 6,144 words are interleaved: word ``g`` lies in bank ``g mod 6`` at row ``g div 6``, and slot
``s`` starts at ``g = 128 s``. A read cycle needs ``N`` taps in position-major order. Five taps or
fewer span at most two window positions. Two neighbouring window positions are the same position
(clamped at a band edge), adjacent positions, or two positions apart (across the mode D hole).
Their words are therefore ``2a, 2a+1, 2b, 2b+1`` with ``b - a`` of 0, 1 or 2, which fall into four
different banks or are the same two words. No read cycle has a bank conflict for any ``N`` from 3
to 5.

A pilot write is one 32-bit half word with the bit mask, with no read-modify-write. It takes its
own cycle before the cell's first read. The ring entry of a pilot comes from a per-stream count of
pilot periods, not from the symbol index, so a frame boundary does not break the ring.

History that was never written is never read. When the core reset ends, the scheduler writes zero
to every row of all six banks (1,024 cycles) before ``cell_ready`` rises. When a stream is
enabled or its slots change, its slots are written to zero (six words a cycle, at most 108 cycles
for five slots) and its ring count restarts before its first cell is accepted. Window positions
outside the band, and the mode D hole at DC, read the nearest written position, and the window
then counts as an edge case.

A configuration change is applied between two cells, after every accepted cell has finished its
history accesses. A stalled cell therefore never writes its pilot into a slot that was cleared
for another stream. A slope change of a running stream rotates the stored pilots by the ramp
difference through the pilot unit's rotator, so the stream's estimates stay correct across the
change.

Coefficient pool
~~~~~~~~~~~~~~~~

The coefficient memory holds 1,024 words. Filter ``f`` takes words ``f * W`` to
``f * W + W - 1``, and word ``j`` of every filter lies in bank ``j mod 2``. While estimates run,
each bank is read every other cycle, so an AXI access waits at most one core cycle and never stalls
the array. Each AXI coefficient access is issued to its bank exactly once, in the first cycle of its
request in which no estimate read uses that bank, and is answered with exactly one ``acc_done``, 4
cycles later. The store marks the access as sent until the clock bridge lowers ``acc_req`` (release
1.3 issued it again in every cycle of the request, up to five times). The low half of a word
written over AXI waits in a staging register, and the high-half write stores the whole word at
once, so an estimate sees either the old or the new word.

A stream's lattice has ``x * y`` positions, four spread classes and two edge cases. Filters are a
pool: each stream names a set by ``BASE``, ``CLASS_STRIDE`` and ``EDGE_STRIDE``, and a stride of
zero shares filters between classes or edge cases. The filters that one stream needs:

.. list-table::
   :header-rows: 1

   * - mode
     - lattice positions
     - all classes and edge cases
     - classes shared
     - edge case shared
     - both shared
   * - A
     - 20
     - 160
     - 40
     - 80
     - 20
   * - B
     - 6
     - 48
     - 12
     - 24
     - 6
   * - C
     - 4
     - 32
     - 8
     - 16
     - 4
   * - D
     - 3
     - 24
     - 6
     - 12
     - 3
   * - E
     - 16
     - 128
     - 32
     - 64
     - 16

Streams of one mode can share one set. Layouts that fit 64 filters (``N`` = 4):

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - layout
     - filters
     - free
   * - mode E, four classes, edge case shared
     - 64
     - 0
   * - mode E with classes shared (32), mode A with both shared (20), mode B with classes shared
       (12)
     - 64
     - 0
   * - mode B, all classes and edge cases (48), mode C with classes shared (8), mode D with classes
       shared (6)
     - 62
     - 2

At ``N`` = 3 the pool holds 46 filters and at ``N`` = 5 it holds 73.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - name
     - kind
     - period
     - notes
   * - ``clk``
     - clock on port ``clk``
     - 7.5 ns (9.708 ns at the 103 MHz grade)
     - core, datapath and all eight SRAMs
   * - ``axi_clk``
     - clock on port ``axi_clk``
     - 15.0 ns (19.416 ns)
     - AXI slave and register file; ``clk`` divided by 2 outside, rising edges aligned
   * - ``func``
     - mode
     -
     - ``scan_en`` = 0, ``scan_mode`` = 0
   * - ``shift``
     - mode
     - 40 ns on both clocks
     - ``scan_mode`` = 1; ``scan_en`` free, so that its switch between shift and capture is timed

The two clocks are synchronous and timed together, so there are no asynchronous crossings. The
core reads the register file directly. A request from one clock to the other is a registered
request with a toggle on each side, so a level that lasts two core cycles acts once.

Each reset passes on both edges through a two-stage synchronizer of its own clock, fed through the
data input. Every flip-flop that a reset clears takes the reset through its data input as well, so
the reset's arrival at every flip-flop, in its own domain and in the other one, is an ordinary
setup and hold path. Recovery and removal checks do not apply, since no flip-flop in the design
uses its asynchronous reset pin. This matters where one domain keeps running while the other is
reset: an AXI reset clears the register file, which the running core reads, and its effect must
reach the core's flip-flops within a core cycle.

An AXI reset also resets the core, because every running stream loses its configuration when the
register file clears. A core reset keeps the register file. Either reset clears the request and
acknowledge toggles on both sides, so a reset of one side alone cannot leave a request pending.
``scan_mode`` bypasses both synchronizers.

The minimum reset lengths follow from the synchronizers. A reset input is seen after at most two
edges of its clock (one more with a metastable first stage), and the synchronized reset must last
two core cycles so that an ``axi_clk`` edge samples it. So ``rst_n`` must stay low for four
``clk`` cycles and ``axi_rst_n`` for three ``axi_clk`` cycles.

Clock gating
~~~~~~~~~~~~

Registers that are idle for long stretches take their clock through a gate, the PDK's latch-based
cell ``sg13g2_slgcp_1`` behind the wrapper ``enid_clock_gate``. The latch follows the enable while
the clock is low, so the gate passes the rising edge that ends each cycle in which the enable is
high. ``scan_en`` drives the test enable of every gate and opens it whatever the enable. While
``scan_en`` is 0, ``scan_in`` is ignored.

The unit gates in ``enid_che`` take their enable from the unit's inputs and never from the unit's
own gated registers. A count restarts at every input and holds the enable for a linger after the
inputs fall, so that the unit's pipeline drains: ``PILOT_LINGER`` (``ROT_LATENCY`` + 3 = 8
cycles), ``HISTORY_LINGER`` (``HISTORY_LATENCY`` + 1 = 5 cycles, used by the coefficient store as
well) and ``MAC_LINGER`` (``MAC_LATENCY`` + 1 = 6 cycles). The output stage and the scheduler
report their activity from a register (``busy`` and ``active``) instead. The coefficient store
needs its gate to pass one edge after ``acc_req`` falls, which clears the access's sent mark before
the next request, and at least 3 cycles of linger for its estimate reads to reach ``coef_word``.
``HISTORY_LINGER`` gives it 5. A change of the enable of ``u_gate_coef`` must run ``make
prove-coef-access`` again. A gate is held open
during a reset exactly where the registers behind it take that reset. Since an AXI reset resets
the core as well, it opens the core's gates too. The other gates clock only data registers, which
take no reset.

Since release 1.2, 45 more gates clock a register group only in the cycles in which it loads. Each
takes the group's load enable, or the valid bit of its pipeline stage, and the registers behind it
load on every edge that it passes. Valid bits and flags stay on the unit clock, so no gate depends
on a register that it clocks. The write data registers in front of the SRAMs and in the scheduler
load only for a write, because nothing reads them in another cycle. A group narrower than 8 bits
keeps its enable, since a gate draws about half a register's clock power on every edge of its parent
clock and adds a sink to the tree. The run record "Clock gating by load enable" gives each group
with its width and its enable's duty in the full48 and workload runs.

.. list-table::
   :header-rows: 1
   :widths: 24 12 20 28 8 8

   * - gate
     - clock
     - registers
     - enable
     - linger
     - open in reset
   * - ``u_gate_pilot_unit``
     - ``clk``
     - pilot unit
     - a cell from the skid buffer, or a stored pilot sent for rotation
     - 8
     - core, AXI
   * - ``u_gate_history``
     - ``clk``
     - history banks, crossbar
     - a bank access, or a coefficient read issued
     - 5
     - core, AXI
   * - ``u_gate_coef``
     - ``clk``
     - coefficient store
     - a coefficient read issued, or an AXI coefficient access
     - 5
     - core, AXI
   * - ``u_gate_mac_array``
     - ``clk``
     - MAC array
     - a MAC cycle issued
     - 6
     - core, AXI
   * - ``u_gate_output_stage``
     - ``clk``
     - output stage
     - a MAC result, or ``busy`` (an estimate in the stage or a credit pulse to clear)
     - 0
     - core, AXI
   * - ``u_gate_scheduler``
     - ``clk``
     - scheduler, tracker
     - a cell from the pilot unit, an apply request, an estimate taken, or ``active``
     - 0
     - core, AXI
   * - ``u_cell_input.u_gate_data``
     - ``clk``
     - port data, skid buffer entries
     - a cell taken, in the port register or in the skid buffer
     - 0
     - no
   * - ``u_axi_slave.u_gate_data``
     - ``axi_clk``
     - address, data, response codes, staging register
     - an access accepted, a response loaded, or the staging register loaded
     - 0
     - AXI
   * - ``u_regs.stream[s].u_gate``, 48
     - ``axi_clk``
     - one stream's registers
     - a write to that stream
     - 0
     - AXI
   * - ``u_bridge.u_gate_payload``
     - ``axi_clk``
     - request payload
     - a request to the core
     - 0
     - no
   * - ``u_bridge.u_gate_answer``
     - ``clk``
     - answer to the AXI side
     - an answer loaded
     - 0
     - no
   * - ``u_macro_gate`` of each history bank, 6
     - ``clk``
     - SRAM clock pin
     - an access in the pin registers, and the enable of ``u_gate_history``
     - 0
     - no
   * - ``u_macro_gate`` of each coefficient bank, 2
     - coefficient clock
     - SRAM clock pin
     - an access in the pin registers
     - 0
     - no
   * - ``u_capture_gate`` of each bank, 6 and 2
     - history or coefficient clock
     - read capture registers
     - a read in the pin registers one cycle before
     - 0
     - no
   * - 66 gates in ``u_scheduler``
     - scheduler clock
     - stage registers of the scheduler and the tracker
     - a load of their stage
     - 0
     - core, AXI for the 53 of the tracker's sums, pilot history and per-stream state, no for the others
   * - ``u_scheduler.u_write_data_gate``
     - clock of the scheduler's ``u_out_gate``
     - history write data and write half
     - a history write issued (any bit of the next write enables)
     - 0
     - no
   * - ``u_scheduler.u_outside_gate``
     - scheduler clock
     - count of cells outside the spectrum
     - a cell taken outside the spectrum, or a core reset
     - 0
     - core, AXI
   * - ``u_cell_input.entry_slot[k].u_gate``, 2
     - clock of ``u_cell_input.u_gate_data``
     - skid buffer entry ``k``
     - a cell in the port register written into entry ``k``
     - 0
     - no
   * - ``u_cell_input.u_dropped_gate``
     - ``clk``
     - count of dropped cells
     - a cell dropped, or a core reset
     - 0
     - core, AXI
   * - ``u_pilot_unit.u_slope_gate``
     - pilot unit clock
     - slope stage
     - a cell from the skid buffer
     - 0
     - no
   * - ``u_pilot_unit.u_ramp_gate``
     - pilot unit clock
     - ramp stage
     - a cell in the slope stage
     - 0
     - no
   * - ``u_pilot_unit.u_stored_gate``
     - pilot unit clock
     - stored pilot sent for rotation
     - a stored pilot sent for rotation
     - 0
     - no
   * - ``u_rotator.u_input_gate``, ``u_table_gate``, ``u_product_gate``, ``u_sum_gate`` and
       ``u_out_gate`` in ``u_pilot_unit`` and ``u_output_stage``, 10
     - clock of the unit
     - one rotator stage (the table stage with the sine and cosine register)
     - a valid entering that stage
     - 0
     - no
   * - ``u_mac_array.u_partial_gate``
     - MAC array clock
     - partial products of the columns, first and last flags, tag
     - a MAC cycle issued (``in_valid``)
     - 0
     - no
   * - ``u_mac_array.u_product_gate``
     - MAC array clock
     - column products, flags, tag
     - a valid partial product stage
     - 0
     - no
   * - ``u_mac_array.u_sum_gate``
     - MAC array clock
     - column sum, flags, tag
     - a valid product stage
     - 0
     - no
   * - ``u_mac_array.u_acc_gate``
     - MAC array clock
     - accumulators
     - a valid sum stage
     - 0
     - no
   * - ``u_mac_array.u_tag_gate``
     - MAC array clock
     - tag of the finished estimate
     - the last sum of an estimate
     - 0
     - no
   * - ``u_mac_array.u_out_gate``
     - MAC array clock
     - rounded result and tag
     - an estimate finished in the accumulators
     - 0
     - no
   * - ``u_output_stage.entry[k].u_gate``, 4
     - output stage clock
     - FIFO entry ``k``
     - a rotated estimate written into entry ``k``
     - 0
     - no
   * - ``u_output_stage.u_port_gate``
     - output stage clock
     - estimate port data
     - an estimate loaded into the port register
     - 0
     - no
   * - ``u_address_gate`` of each bank, 6 and 2
     - history or coefficient clock
     - SRAM address register
     - an access requested
     - 0
     - no
   * - ``u_write_gate`` of each bank, 6 and 2
     - history or coefficient clock
     - SRAM write data (and write half of a history bank)
     - a write requested
     - 0
     - no
   * - ``u_coef.u_access_gate``
     - coefficient clock
     - AXI read data of the coefficient store
     - an AXI coefficient read's word captured
     - 0
     - no

Each unit's last input comes before the estimate or AXI response that it serves, so with no
traffic every gated clock is still. Every gated clock has stopped 10 ``clk`` cycles after the
last transfer on any port (a cell taken, an estimate taken or an AXI response taken), once the
history initialisation after a reset has ended. The bound is the longest linger, 8 cycles, plus
one cycle for a registered activity flag and one for the gate's latch. The ``axi_clk`` gates stop
with the last response. With every stream disabled and only ``STATUS`` polled, the one gate that
passes edges is ``u_axi_slave.u_gate_data``, with two ``axi_clk`` edges for each read (the
accept and the response).

Timing plan
-----------

From release 1.4 the block closes at the 133 MHz grade: ``clk`` at 7.5 ns and ``axi_clk`` at
15.0 ns, at the slow corner with 0.3 ns of setup uncertainty and 5% on-chip variation on cells and
wires, early and late, clock paths included. A block that meets these periods also serves the 103
MHz grade. The port budgets stay in ns, because they are the neighbours' own logic and wires.

The plan below was made from a first try: the 1.3.1 RTL synthesized, placed and routed at 7.5 ns
with the 1.3 clock tree method (run ``133-first`` in the run table). The table gives the worst path
of each class after that run's routing, as ``make path-classes`` reports it, and what the plan does
about it.

.. list-table::
   :header-rows: 1
   :widths: 22 30 10 38

   * - class
     - what limits it
     - slack (ns)
     - plan
   * - history bank read
     - the macro's clock to DOUT, 7.33 ns
     - -0.475
     - SRAM clock lead of at least 1.1 ns on the capture registers
   * - coefficient bank read
     - clock to DOUT, 6.49 ns
     - +0.528
     - lead of 0.3 to 1.2 ns, built at 0.45 to 0.75 ns
   * - SRAM address and data inputs
     - negative macro setup
     - +4.95
     - pays for the leads
   * - MAC multiply
     - 16 x 12 product in one stage
     - +0.016
     - split into two stages
   * - MAC column sum
     - three 28-bit products to 31 bits
     - +0.290
     - stays one stage
   * - MAC saturating accumulate
     - 33-bit add and saturation
     - +0.859
     - stays one cycle
   * - rounding
     - 33-bit add and saturation
     - +1.522
     - none
   * - pilot rotator
     - 16 x 9 half products
     - +0.217
     - none: its answer time is fixed
   * - output rotator
     - 16 x 9 half products
     - +0.319
     - none
   * - scheduler
     - address and window arithmetic
     - +0.660
     - none
   * - spread tracker
     - correlation products and sums
     - +0.851
     - none
   * - clock-gate enables
     - reset and activity decode
     - +0.819
     - none
   * - west inputs (3.3 ns inside)
     - ``cell_valid`` to the data gate enable
     - +0.320
     - none: port registers and skid buffer stand at the pins
   * - ``est_ready`` (2.8 ns inside)
     - ``est_ready`` to the FIFO count
     - +0.178
     - none: the output stage stands at the east pins
   * - ``cell_ready``, ``est_valid``, ``est_data``
     - register to pin
     - +2.365, +1.771
     - none
   * - AXI inputs and outputs (5.0 ns inside)
     - port to the slave's state register, read data register to pin
     - +2.979, +3.761
     - none

The port figures are the budgets left inside the block: 7.5 ns less the outside delay and the
uncertainty, so 3.3 ns for a west input, 2.8 ns for ``est_ready`` and 5.0 ns for an AXI input.
Every input and output already passes a register at the port (the cell input's port registers and
two-entry skid buffer, the output stage's FIFO and east registers, the AXI slave's registers), and
``est_ready`` reaches only the FIFO count and read pointer. So no port needs a further register or
skid buffer, which would also change the ports' cycle behaviour. The reset inputs keep a
``set_max_delay`` of 7.5 ns to their synchronizers.

Only the history read and the MAC multiply need a change. A stage may go only where it delays
nothing but the estimate, since the pilot rotation, the history read and write and the stream
clear keep their cycle counts and with them every AXI answer time of the interface document.

MAC array
~~~~~~~~~

The multiply takes two stages. The first registers two partial products of each pilot, with the
coefficient's low six bits as an unsigned field and its high six bits as a signed one. The second
adds them, shifted by six bits, into the exact 28-bit product. The column sum stays a stage of its
own and the saturating accumulate stays one cycle, so the first products of a new estimate still
follow the last products of the previous one with no gap, and saturation acts once per cycle. The
valid, first, last and tag flags move one stage further with the data, the new stage has its own
clock gate (``u_mac_array.u_partial_gate``, enabled by the array's input valid), and the MAC unit's
clock runs one cycle longer after its last input (``MAC_LINGER`` = 6). An estimate leaves one core
cycle later than at release 1.3.1. The FIFO credit rule counts estimates from their start to their
departure, so the extra cycle cannot overfill the four-entry output FIFO.

The output rotator shares its module with the pilot rotator. It had 0.32 ns to spare in the first
try, so no stage was added to it.

SRAM clock lead
~~~~~~~~~~~~~~~

The read data of every bank is captured in a flip-flop at each DOUT pin (``rd_data``), and the
crossbar works in the next cycle, which has over 2.8 ns to spare. The read meets setup when

.. code-block:: text

   slack = T - u - S - W - 1.05 d + R + 0.95 c - 1.05 m  >=  0

where ``T`` is the period, ``u`` the setup uncertainty (0.3 ns), ``S`` the capture flip-flop's setup
(about 0.30 ns), ``W`` the DOUT wire (under 0.1 ns), ``d`` the macro's clock to DOUT, ``R`` the
clock reconvergence credit of the shared part of both clock paths (about 0.1 ns), ``c`` the capture
register's clock arrival and ``m`` the SRAM clock pin's arrival. With the lead ``L = c - m``, the
least lead is

.. code-block:: text

   L  >=  1.05 d + u + S + W - T - R + 0.05 (c + m)

``d`` comes from the macro's table at the clock slew and DOUT load as built, not from its smallest
entry. On the layout of run ``133-first`` the history banks' clock pins see 0.06 to 0.07 ns of slew
and their DOUT nets 9 to 13 fF, which gives ``d`` = 7.32 to 7.34 ns (7.69 to 7.70 ns with the
derate). With ``c`` about 2.5 ns and ``m`` about 1.3 ns the least lead is 0.95 ns, and 1.0 ns with
the DOUT wire at its bound. The capture registers of a bank spread by about 0.15 ns around their own
mean, and the least lead measured on that mean was up to 1.11 ns on the first try, so the lead is
held on that mean with a floor of 1.2 ns. ``make clock-report`` prints each bank's slew, load, ``d``, arrivals, lead,
read slack and least lead as built, and fails a bank whose read misses setup. The coefficient banks'
``d`` is 6.47 ns (6.79 ns derated) at 0.06 ns of slew and 12 to 13 fF, so their least lead is about
0.05 ns, 0.2 ns with the spread.

.. list-table::
   :header-rows: 1

   * - banks
     - least lead as derived
     - bounds in ``make clock-report``
     - aim of the tree
   * - history, 1024 x 64
     - 0.95 to 1.0 ns, plus the capture registers' spread (1.11 ns measured)
     - 1.2 to 1.8 ns
     - 1.25 to 1.55 ns
   * - coefficient, 512 x 64
     - 0.05 ns, plus 0.15 ns for the capture registers' spread
     - 0.3 to 1.2 ns
     - 0.45 to 0.75 ns

The upper bounds come from the other side of each bank. Every lead is taken from the address and
data inputs' setup, which had 4.9 ns to spare at a lead of 0.6 ns, so a lead of 1.8 ns leaves about
3.7 ns. The lead helps the inputs' hold, which the macro needs at 0.03 to 0.64 ns at the fast
corner. The read data's hold at the fast corner is the macro's clock to DOUT there (2.64 ns at the
loads as built, 2.51 ns with the early derate) less the lead at the fast corner (about half the slow
one) and the capture register's hold, so it keeps about 1.7 ns at a lead of 1.6 ns. In scan shift the macros are on no chain and the capture
registers shift through their scan inputs at 40 ns, so the lead has no effect there beyond the same
hold margin.

The tree builds the lead as skew. Before the trees are built, each SRAM clock pin gets a negative
latency of the centre of its aim, and the tree builder taps it that much earlier than the registers.
Afterwards each pin is trimmed into its aim by a delay buffer at the pin or by hanging its bank gate
one level higher, and again after routing. The registers' insertion delay must stay at or under
2.65 ns as ``make clock-report`` counts it, with the late derate, so 2.52 ns without it, 0.05 ns
inside the 2.7 ns cap of the requirements, so that the top can balance the fabric to the block.
A history bank's capture registers then stand at most at about 2.5 ns, and its SRAM clock pin must
arrive by about 1.25 ns. Through the history unit gate and the bank's own gate it arrived at 1.4 to
1.5 ns, so each history bank's macro gate takes the core clock directly, with the unit gate's
enable ANDed with its own. Both latches hold their enables over the same low phase of the clock, so
the macro sees the same gated clock as before, one gate earlier on the tree. The SRAM clock then
passes the root buffer, the trunk and the bank gate alone. The tree's levels above the leaves are
moved halfway between their drivers and their loads once it is built, which takes out detours that
every sink paid (0.23 ns below the root alone on run ``133-split``).

Floorplan
---------

The outline is a rectangle of width to height 1.4:1. The history banks stand in two rows of three
against the north and south core edges. The north row (banks 0 to 2) is placed R0 with its pins
facing south into the spine, and the south row (banks 3 to 5) MX with its pins facing north. The
core is sized from the first synthesis at ``N`` = 3: 802,939 um2 of cells and 1,883,882 um2 of
macros at 53% give 5.08 mm2, which is 2,664 x 1,905 um at 1.4:1. The outline froze with the RTL.

The coefficient banks stand at the centre of the spine, bank 0 (R0) above bank 1 (MX), with their
pins facing each other across a channel that holds the MAC array, the crossbar and the coefficient
registers. The channel was sized from the first synthesis: those units need about 134,500 um2,
which at 65% local density over the banks' width of 784 um gave 340 um. From release 1.4 it is 420
um. The six banks' history buses meet the bank select, the column registers and the MAC array in it,
and with the grade's extra multiply stage global routing overflowed by 34 to 52 tracks across its
centre (record "Speed grade 133 MHz"). The input registers, skid
buffer, pilot unit, tracker and scheduler lie in the west part of the spine, with the input
registers at the west pins. The output stage lies in the east part, with its registers at the east
pins. The AXI slave and register file lie under the north gap between banks 0 and 1, where the AXI,
clock and reset pins enter. The scan pins enter through the south gap between banks 3 and 4.

Read-capture and per-bank address and data registers lie along each macro's pin edge, held there by
placement regions cut by pin position, so that every capture register stands over the ``DOUT`` pin
that it captures; the history strips are packed to 70% and the coefficient strips to 50%, since the
channel's traffic meets the coefficient banks' pin edges. A region in the channel holds the MAC array,
the column operand registers and the coefficient word, packed to 40% (50% up to release 1.3.1) and
spilling sideways into the spine as far as it needs (1,752 um wide as built at release 1.4, 484 um
past each end of the banks). Every macro has
a halo of 40 um, and no logic stands between a macro and the core
edge. Signals route on Metal1 to TopMetal1, and TopMetal2 holds no shape of the block.

.. list-table::
   :header-rows: 1

   * - item
     - size or place
     - derived from
   * - die
     - 2,684.64 x 1,927.80 um (5.175 mm2)
     - core plus a 10.08 um margin at the sides and 11.34 um at top and bottom (10 um rounded up
       to the site width and row height)
   * - core
     - 2,664.48 x 1,905.12 um, 1.40:1
     - 5.08 mm2 at 53% starting utilization
   * - history bank
     - 784.48 x 336.46 um, rows at y = 11.34 and 1,580.00 um
     - the PDK's 1024x64 macro
   * - gap between history banks
     - 155.52 um
     - the core width less three banks, halved
   * - spine
     - 1,232.20 um high
     - the core height less two bank rows
   * - coefficient bank
     - 784.48 x 191.34 um, x = 950.08 um, under the middle history banks
     - the PDK's 512x64 macro
   * - channel between coefficient banks
     - 420.00 um (340.00 um up to release 1.3.1)
     - the MAC array, crossbar and coefficient registers, with room for the history buses
   * - space between coefficient and history banks
     - 214.76 um on each side
     - the spine less both coefficient banks and the channel, halved
   * - halo around every macro
     - 40 um
     - the router's access to the pin edges, and room for the read-capture regions
   * - utilization
     - 53.0% at the floorplan, 56.7% routed (release 1.3)
     - sizing record, and the final layout of the whole sign-off run

Spare cells
~~~~~~~~~~~

Since release 1.3 the base layers carry spare cells, so that a logic fix found after the base masks
are committed can be made in the metal layers alone. They stand in clusters of 15 cells, each in
two rows about 42 um wide (268 um2):

.. list-table::
   :header-rows: 1

   * - cells
     - cell
     - use in a fix
   * - 2 flip-flops
     - ``sg13g2_sdfrbpq_1``
     - a state bit; the design's only register type, with scan and reset, the reset pin tied
       inactive as on every register of the design, which resets through its data input
   * - 1 clock gate
     - ``sg13g2_slgcp_1``
     - clocks the cluster's flip-flops; enable on the reset of its clock, test enable on
       ``scan_en``
   * - 2 inverters, 1 NAND2, 1 NOR2
     - ``sg13g2_inv_1``, ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - set and clear terms
   * - 1 AND-OR-invert
     - ``sg13g2_a21oi_1``
     - a hold-or-load term
   * - 1 2:1 multiplexer
     - ``sg13g2_mux2_1``
     - a select
   * - 1 XOR2
     - ``sg13g2_xor2_1``
     - a compare or toggle bit
   * - 1 buffer
     - ``sg13g2_buf_4``
     - a net of up to about 1 mm, or a delay
   * - 3 tie-low, 1 tie-high
     - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - tie every spare input, at most eight a tie cell (the library's fanout limit); a fix takes a
       constant from them

The mix follows the design's own logic and what a control fix needs: a state bit with its set and
clear terms, a select, a compare and a long wire. In the release 1.2 netlist, NAND, NOR and
AND-OR-invert gates with inverters make up over 60% of the logic cells, synthesis builds every
multiplexer from ``sg13g2_a22oi_1``, and XOR and XNOR gates number 2,943. A fix of the size of the
coefficient store's access flag (one register, four or five gates) fits one cluster, and larger
ones take neighbouring clusters.

Placement puts the clusters after its second global placement, when the registers stand within a
few micrometres of their final places: a greedy cover of all registers, on a 20 um grid of sites,
picks the site that reaches the most registers not yet within 140 um of a cluster's flip-flops, until
none is left, with clusters at least 60 um apart. A site must have rows for both of the cluster's
rows and overlap no placement blockage, so clusters stay out of the macro halos, the bands between
the coefficient stack and the history rows and the channel mouths. A cluster may stand wholly inside
a placement region (the channel or a strip) while the region's rows stay at most 90% full with the
placement's padding, and then joins the region, so that the legalizer keeps it. Clusters are fixed
in place and kept from every repair, buffer removal and dead-logic sweep (``dont_touch``). As built
(release 1.3), 81 clusters of 1,215 cells are 2.75% of the 44,180 logic cells of synthesis (buffers
and ties aside; the plan is 1.5 to 3%), and every register stands within 140.1 um of a spare
flip-flop (``make check-spares``, limit 150 um). Ten clusters stand in the channel and eight in
strips along the SRAM pin edges, six of them at the history banks, where the hard bands leave no
other site within reach of the capture registers. The cells add 0.4 points of utilization, and the
outline is that of release 1.2.

Placement hangs each cluster's clock gate on the clock that most registers within its reach share:
the output of the unit gate (for example ``u_gate_scheduler``), of a register-file stream gate or the
AXI slave's data gate, or the port's own net where no gate stands. The clock tree stage then takes the
spare gates off while it builds the trees and hangs each on an existing leaf near it (see Power grid
and clock tree). The gate's enable is the reset of its clock (the output of ``u_core_reset_sync`` or
``u_axi_reset_sync``), so the spare flip-flops are cleared in a reset and take no edge in functional
operation, and ``scan_en`` opens it, so they shift with their neighbours. An enable tied low would do
the same in silicon, but timing analysis then takes the gate's output as a constant, in shift mode as
well, and leaves the spare flip-flops unclocked and the chain inputs behind them unconstrained. Each spare flip-flop is spliced into the scan chain of its clock behind the nearest
register whose output feeds a scan data pin, so chains never mix clocks and synchronizer stages are
passed over. Section "Using the spares" in the integration notes tells how a fix wires them.

Power grid and clock tree
-------------------------

Metal1 rails run in the rows, and TopMetal1 straps (2.2 um, a VDD and VSS pair every 75.6 um) run
over the whole core as the block's supply pins, joined to the rails directly. Metal5 straps run
across every SRAM, crossing its Metal4 supply pins, and join the TopMetal1 straps. The chip grid
feeds the TopMetal1 straps from TopMetal2 at each crossing. The static drop is at most 3% on VDD
and on VSS.

The plan also put Metal5 straps over the spine. Straps parallel to the rails can feed only the
rail under them, and straps on the rails need Metal1 to Metal5 via stacks along whole rows, which
block the vertical routing. Straps between the rails, joined to TopMetal1 only, do work, but they
carry no current that TopMetal1 does not, and they cost placement 34 more tracks of overflow. The
spine therefore has none. On the grid without them the drop is 0.094% and the supply wires and vias
carry at most 0.19 of the PDK's DC current-density limits at the workload's power (release 1.3). The
worst is on a cell's Metal1 supply pin, and the rails reach 0.13.

Both clock trees are rooted at the north gap, where every clock port gets a buffer. The unit clock
gates stand on a trunk from the north gap to the centre of the coefficient channel, and the
register file's gates stand beside their registers, so that with every stream disabled and the
AXI port polling only the trunks, the skid buffer, the AXI front end and the synchronizers are
clocked. The tree aims at 150 ps of slew at the slow corner. Its leaves gather up to eight sinks, the
fanout limit, within 150 um, and are driven by ``sg13g2_buf_2``; the levels above use
``sg13g2_buf_4`` to ``sg13g2_buf_16``. A chain of buffers at the root of the earlier tree balances the
two trees to each other, since paths between them are timed. Each SRAM clock pin leads its bank's
capture registers by the lead of the timing plan, which the tree builds as skew and a delay buffer at
the pin or a clock gate hung one level earlier trims. Once the trees stand, their levels above the
leaves move halfway between their drivers and their loads, which takes out detours of the tree
builder's placement. The ECO, and from release 1.4 the clock stage too, holds the latest register to
2.55 ns by upsizing the clock buffer of the longest delay on its way, or where none can grow by taking
out a repeater that the tree added for balance beside a strong driver, so that the insertion delay
stays under 2.65 ns on both clocks.

The gates by load enable of release 1.2 hang below the unit gates as sinks of the unit trees, and
placement puts each beside its registers, since it is timed and connected like any other cell. The
tree builder then builds each gate's own leaves from its registers, in clusters of up to eight sinks
within 150 um, the same as the other leaves. A gated register therefore sits one gate deeper than
before. The leaves below a gate are short, and the mean depth from a clock port to a register rose
from 11.4 to 11.75 cells, the deepest from 12 to 14. From release 1.4 each of these gates is moved to
the centre of its registers before the trees are built, since placement put some by their enable
logic, up to 1.5 mm from their registers. The one new gate whose clock is the ``clk`` port, ``u_cell_input.u_dropped_gate``, is
moved to the trunk with the unit gates, so that only its gated clock runs to the west pins and no
branch of ``clk`` toggles there in idle.

The 81 spare gates of release 1.3 stay out of the tree builder, which would give them leaves of their
own between the clusters: built that way, the clock network drew 0.31 mW more at full load. Once the
trees stand, each spare gate joins the nearest leaf with room below the fanout limit that stems from
its clock port through at most one gate (two up to release 1.3.1), the leaf below the unit gate that
placement chose where one lies within 30 um of the nearest. From release 1.4 it hangs on the net
above that leaf where that net has room, so that its flip-flops come no later than the leaf's own
registers. Half of them stand within 24 um of a sink of their leaf. Since
their enables hold only in a reset, only their clock pins load the trees.

As built at release 1.4, the insertion delay to every register at the slow corner is 2.618 ns on
``clk`` and 2.537 ns on ``axi_clk``, the two trees' mean register arrivals lie 0.029 ns apart, the
history SRAM clock pins lead their capture registers by 1.323 to 1.486 ns and the coefficient pins
by 0.517 to 0.588 ns, and every bank's read meets setup by 0.269 to 0.460 ns (``make clock-report``
in the release run). The clock network holds 2,718 buffers and gates, more of the buffers
``sg13g2_buf_16`` than before, and draws 5.76 mW of full48's 14.34 mW of standard-cell power at the
slow corner (``make power-breakdown``). Its free-running part has grown from 9.8 mm to 17.2 mm of
wire, which shows in the idle power (record "Speed grade 133 MHz", Power).

As built at release 1.3, the insertion delay to every sink at the slow corner was 2.503 ns on ``clk``
and 2.401 ns on ``axi_clk``, the two trees' mean register arrivals lay 0.038 ns apart, and the
SRAM clock pins led the mean by 0.561 to 0.615 ns (``make clock-report``). The clock network held
2,616 buffers, inverters and gates (2,416 at release 1.2), the 266 gates among them, and drew 3.84
mW of full48's standard-cell power at the slow corner (``make power-breakdown``), against 3.73 mW at
release 1.2, 4.63 mW at release 1.1 and 5.99 mW at release 1.0.

Scan
----

Every flip-flop is a scan flip-flop (``sg13g2_sdfrbpq_1``) and every clock gate has a test enable
driven by ``scan_en`` (``sg13g2_slgcp_1``). There are eight chains, balanced within each clock, none
mixing the two clocks and none ending on a synchronizer's first stage. The scan ports stand in the
RTL, with ``scan_out`` tied low until the chains are stitched after the first global placement.
Once the spare cells are placed, the chains are stitched again by location with every scan
flip-flop of each clock, the spare flip-flops included, so that the chains of a clock differ by at
most 1% of the longest (``make check-floorplan``). Up to release 1.3.1 the spares joined the chain
nearest them after the stitching, and the chains of ``clk`` ranged from 1,080 to 1,107 flip-flops.
While ``scan_en`` is 0, the scan inputs are ignored and may toggle, and functional mode times them
with a 3.9 ns budget against both clocks.

Metal-only patch
----------------

Release 1.3.1 is release 1.3's layout with one patch in the metal and via layers. Its base layers
(cells, places, fill and the layers below Metal1) are those of release 1.3, which ``make
check-base`` builds again from commit 566e7a7 and compares with that release's GDS by SHA-256
before the patch goes on. The patch (``eco/coef_access_once.patch``) puts the coefficient store's
register ``access_sent`` and its logic onto cluster 11, 50 um from the store's issue logic:

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - spare
     - cell
     - use
   * - ``spare_11_flop0``
     - ``sg13g2_sdfrbpq_1``
     - ``access_sent``, clocked from a leaf of the coefficient clock with 6 sinks, on its scan chain
       as placed
   * - ``spare_11_inv0``
     - ``sg13g2_inv_1``
     - ``access_sent`` inverted
   * - ``spare_11_nand0``
     - ``sg13g2_nand2_1``
     - the pending access (``acc_req`` and not yet sent), inverted, into the issue gate
   * - ``spare_11_mux0``
     - ``sg13g2_mux2_1``
     - ``acc_req`` once sent, the issue before
   * - ``spare_11_aoi0``
     - ``sg13g2_a21oi_1``
     - the next state with the core reset, inverted
   * - ``spare_11_inv1``
     - ``sg13g2_inv_1``
     - the next state

The store's issue gate takes the pending access from the spare NAND in place of the NOR of
``acc_req`` and the waiting flag, so the flag's register and its two gates stay in place with no functional load. The
cluster's gate and its other flip-flop keep their clock and reset. The patch changes 16 nets, two of
them neighbours that the router moved, on Metal1 to Metal4 and Via1 to Via3. Metal5, TopMetal1 and
the vias above them are held: global routing gets no room there, and the sign-off command's frozen
check requires them unchanged. Metal4 cannot be held in the same way, since the detailed router
used it for three of the changed nets even with no global-routing room there, and capping its top
layer at Metal3 took the base's upper wiring for violations.

RTL freeze
----------

The RTL is frozen from commit 17eddaa. Neither whole sign-off run on the routed layout asked for an
RTL change: every later fix was in the testbench, the constraints or the layout flow. The closure
after the freeze timed the scan inputs in functional mode, repaired hold to 0.08 ns in the ECO and
wrote the GDS without dates. A later RTL change must cite the report, review finding or failing
test that calls for it.

Release 1.3.1 changed the RTL of the coefficient store once, so that it issues each AXI
coefficient access to its bank exactly once. Design review row A1 calls for it: release 1.3 issued
an access in every cycle of its request, up to five full accesses of a 512x64 bank for one word.
No port changes its cycle behaviour. The change is made in metal on release 1.3's spare cells (see
Metal-only patch).

Release 1.4 changed the RTL twice for the 133 MHz grade, both times by the timing plan and its
review. The MAC column multiply takes two stages (the first try's path report: +0.016 ns before
sign-off's extraction), and each history macro gate takes the core clock with the unit gate's
enable ANDed with its own, the same gated clock one gate earlier (design review T8). An estimate
leaves one core cycle later; no other port changes its cycle behaviour.

Release 1.3 changed no RTL: the spare cells enter the netlist in placement.

Release 1.2 changed the RTL once, to add the gates by load enable. The power breakdown of release
1.1 called for it: at full load the registers drew 9.07 of the 16.38 mW of standard-cell power, and
most of that went to clock edges of registers that did not load. No function, port or register
changed, and the design review's rows G1 to G3 cover the change.

How the targets were met
------------------------

Figures are from the release run of release 1.4 (``make release`` from a clean checkout of commit
2e506d9, 2026-12-26) unless a row names another run; release 1.4.1's release run (commit 080c7aa,
2026-12-27) gave the same figures at 133.33 MHz. At the specification's 103 MHz the same layout has
setup slack +2.259 ns, hold +0.092 ns, worst enable slack +2.321 ns, full48 13.51 mW, idle 1.106 mW
(8.19%), sign-off power 22.59 mW, IR drop 0.24% and 4.669 M/s, and is signed off there (record "Two
speed grades on one layout").

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - target
     - how it was met
     - result
   * - 133.33 MHz core clock, 0.3 ns setup uncertainty (103 MHz up to 1.3.1)
     - ``N`` = 3 MAC columns; the history read stage kept free of logic; capture registers held at
       the SRAM pins by placement regions; SRAM clock pins led by 1.2 to 1.8 ns (history) and 0.3 to
       1.2 ns (coefficient), built as skew; the multiply in two stages (1.4)
     - setup slack +0.051 ns at the slow corner (``est_ready`` into the output port gate)
   * - hold, 50 ps, fast corner too, kept at +0.08 ns
     - repair at both corners in the flow, the reset inputs included as shift mode times them, and
       to 0.09 ns in the ECO on extracted parasitics
     - hold slack +0.092 ns
   * - port budgets
     - budgets counted from the mean clock arrival; port registers at the pins
     - met on every port; port register skew within the sign-off bound
   * - outline 1.4:1, 53%
     - core sized from the first synthesis and frozen with the RTL
     - die 2,684.64 x 1,927.80 um, 5,175,372 um2
   * - Metal1 to TopMetal1
     - routing layers capped at TopMetal1, supply pins on TopMetal1
     - no TopMetal2 shape
   * - static IR drop 3%
     - TopMetal1 straps every 75.6 um, joined to the rails and to Metal5 over the SRAMs
     - 0.31% on VDD and 0.21% on VSS at the workload's power
   * - insertion delay 2.65 ns (since 1.1; 2.7 ns at 1.0)
     - trees rooted at the north gap, unit gates on a trunk, gates by load enable at their registers'
       centre, levels above the leaves straightened, spare gates above leaves, 150 ps slew aim, the
       cap at 2.55 ns after the tree and in the ECO
     - clk 2.618 ns, axi_clk 2.537 ns
   * - idle power, 1.4: at most 1.22 mW and 15%
     - clock gates on every unit, each closing within 10 cycles of the last transfer; spare gates
       on gated clocks
     - 1.415 mW (open: signoff/pending)
   * - full-load power, 1.4: full48 standard cells at most 15.2 mW
     - leaves filled to the fanout limit on ``sg13g2_buf_2`` drivers (1.1); 45 gates by load enable
       (1.2); spare gates on existing leaves (1.3)
     - 14.34 mW
   * - sign-off power, 1.4: at most 26.4 mW
     - as above; each AXI coefficient access makes one bank access (1.3.1)
     - 29.23 mW, workload run, typical corner (open: signoff/pending)
   * - clock gating checks at the slow corner, 0.3 ns uncertainty
     - enables taken from registers on the parent clock, one cycle ahead of the load
     - met in the sign-off setup check; worst enable slack +0.113 ns over 274 gates (``make gating-slack``)
   * - global-route overflow at most 12 tracks
     - channel 420 um and its region at 40% (1.4), the channel's mouths at 20% density (1.2), 60 um
       either side of the banks' ends (1.3)
     - 6 tracks, detailed routing without a violation
   * - 6.0 M/s (4.1 M/s up to 1.3.1)
     - ``N`` = 3, one estimate every 22 read cycles (6.06 M/s peak at 133.33 MHz)
     - 6.043 M/s in the ``workload`` run
   * - spare cells, since 1.3: 1.5 to 3% of the logic cells, a spare flip-flop within 150 um of every
       register
     - greedy cover of the placed registers at 140 um, clusters fixed and kept from repair
     - 88 clusters, 1,320 cells (2.80%), farthest register 140.1 um, all unused (``make
       check-spares``)
   * - full scan, chains of a clock within 1% (1.4)
     - every flip-flop a scan flip-flop, eight chains stitched again with the spares, every gate with
       a test enable
     - chains of 1,154 to 1,155 (``clk``) and 887 to 888 (``axi_clk``), longest 46.2 us to shift;
       flushed in ``make scan-shift``

Sign-off
--------

The one layout is built once, with the 133.33 MHz grade's functional constraints, and signed off at
each speed grade that the block is sold at, each as a level of its own with its locked limits:

.. list-table::
   :header-rows: 1

   * - level
     - grade
     - configuration
     - design description and functional constraints
   * - ``enid_che``
     - the specification's 103 MHz: ``clk`` 9.708 ns, ``axi_clk`` 19.416 ns, resets within 9.7 ns,
       estimate rate at least 4.1 M/s
     - ``signoff/enid_che.toml``
     - ``design.json``, ``constraints/func.sdc``; every bench run at ``+period_ns=9.708``
   * - ``enid_che_133``
     - 133.33 MHz: ``clk`` 7.5 ns, ``axi_clk`` 15.0 ns, resets within 7.5 ns, estimate rate at least
       6.0 M/s, sign-off power goal 26.4 mW
     - ``signoff/enid_che_133.toml``
     - ``designs/enid_che_133.json``, ``constraints/func_133.sdc``; every bench run at
       ``+period_ns=7.5``

Both configurations include ``signoff/common/layout.toml``, which holds what follows the layout (its
files, macros, crossings, scan insertion, decks and power sources). The grades' functional
constraints differ only in the clock periods and the reset inputs' bound, so the port budgets are
the same in ns. ``designs/enid_che_133.json`` is written from ``design.json`` by
``scripts/grade_design.py`` (``make designs``), and ``make check-designs`` fails when the two differ
in anything but the periods. Nothing that builds the layout reads the grade being signed off: the
flow takes ``constraints/func_133.sdc`` and the RTL file list alone.

``make signoff`` builds the layout, then runs side by side each grade's part and the part that
holds for both. A grade's part runs ``signoff run signoff/LEVEL.toml`` and the project's scripts
whose result depends on the clock, each named with the grade (``power-ratio-133``): the clock
report (insertion delay to every sink, the two trees' offset, the SRAM clock leads and each bank's
read slack), the gating slack report, the worst path of each class, the idle power ratio with the
grade's power bars, the power breakdown and the supply current density from the grade's IR run. The
common part runs the equivalence proof of the final netlist against the RTL, four-state simulation
of the RTL and final netlist, scan shift through every chain, the floorplan check on the placed
design, the spare check, the TopMetal2 check, and the views with their check at both grades. An
own check that fails is open, not failed, where signoff/pending lists its step name. ``make
release`` adds the sign-off command's release bars at each grade with no open row (103 MHz) and
reports the other grade at its sign-off verdict with its open rows. Up to release 1.3.1 it built
release 1.3's layout from its commit and signed off the patched layout instead. A metal-only patch
of the layout is signed off at both grades with ``signoff/enid_che_eco.toml`` and
``signoff/enid_che_133_eco.toml``, which add the ``[frozen]`` table of ``signoff/common/patch.toml``.

The sign-off command's RTL check proves most of the synthesized netlist against the RTL and leaves
the register next states of the multipliers (643 of 27,175 compare points at release 1.4) to random
simulation. The final netlist is therefore proved against the RTL by the project's own proof as
well, in full, and the sign-off command's equivalence check proves it against the synthesized
netlist (record "Speed grade 133 MHz", Equivalence).

No run analyses crosstalk or noise, electromigration on signal nets, the inside of the SRAMs (DRC
and LVS take them as black boxes) or the PDK's density rules. The PDK's extra DRC rules are left
out of the regular and release runs, as the sign-off command allows above 10,000 cells, and ran
on the final layout of each release (``make drc-full``, record "DRC with the extra rules"). The IR-drop figure
assumes a chip TopMetal2 grid of one strap per net every 100 um.
