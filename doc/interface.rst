Enid-CHE interface
==================

Enid-CHE takes the cells of up to 48 DRM streams from the OFDM demodulator and returns one complex
channel estimate for every cell of an enabled stream. This document gives what you can see at the
ports and in the registers, fully enough to verify the block from it. The design behind it is in
the Enid-CHE specification.

The block has one sizing parameter, the number of MAC columns ``N``. This release is built with
the value given in the ``ID`` register. An estimate takes ``W`` read cycles, where ``W`` is
``ceil(64 / N)`` rounded up to an even number (22, 16 and 14 for ``N`` = 3, 4 and 5).

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - port
     - dir
     - clock
     - function
   * - ``clk``
     - in
     -
     - core clock, 103 MHz (9.708 ns)
   * - ``axi_clk``
     - in
     -
     - AXI clock, ``clk`` divided by 2 outside the block, rising edges aligned with ``clk``
   * - ``rst_n``
     - in
     - async
     - core reset, active low
   * - ``axi_rst_n``
     - in
     - async
     - AXI reset, active low
   * - ``cell_valid``, ``cell_ready``, ``cell_data[71:0]``
     - in, out, in
     - ``clk``
     - cell input stream (west edge)
   * - ``est_valid``, ``est_ready``, ``est_data[55:0]``
     - out, in, out
     - ``clk``
     - estimate output stream (east edge)
   * - ``s_axi_*``
     - 
     - ``axi_clk``
     - AXI4-Lite slave, 14-bit byte address, 32-bit data, write strobes, no PROT (north edge)
   * - ``scan_en``, ``scan_mode``
     - in
     -
     - scan shift enable and test mode; both 0 in functional use
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - both
     - eight scan chains (south edge)

Both streams use the usual valid/ready handshake: a transfer happens at a rising ``clk`` edge where
valid and ready are both high. ``cell_ready`` and ``est_valid`` come straight from registers.

Cell word
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - bits
     - field
     - meaning
   * - 15:0
     - ``i``
     - in-phase value, two's complement
   * - 31:16
     - ``q``
     - quadrature value, two's complement
   * - 37:32
     - ``stream``
     - stream 0 to 47; 48 to 63 are treated as a disabled stream
   * - 45:38
     - ``symbol``
     - symbol index within the transmission frame
   * - 55:46
     - ``carrier``
     - carrier index ``k``, two's complement (-512 to 511)
   * - 59:56
     - ``type``
     - cell type: 1 is a gain reference; every other value is a cell without a known value
   * - 69:60
     - ``phase``
     - reference phase of a gain reference, in units of 1/1024 turn
   * - 70
     - ``first``
     - first cell of the stream's symbol
   * - 71
     - ``last``
     - last cell of the stream's symbol

The demodulator sends the cells of one stream's symbol together, in ascending carrier order, with
``first`` on the first and ``last`` on the last. Streams interleave only between symbols.

Estimate word
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - bits
     - field
     - meaning
   * - 15:0
     - ``i``
     - in-phase estimate, two's complement
   * - 31:16
     - ``q``
     - quadrature estimate
   * - 37:32
     - ``stream``
     - the cell's stream
   * - 45:38
     - ``symbol``
     - the cell's symbol index
   * - 55:46
     - ``carrier``
     - the cell's carrier index

Every accepted cell of an enabled stream produces exactly one estimate, and estimates leave in the
order in which their cells were accepted. A cell of a disabled stream is accepted, dropped and
counted in ``DROPPED``. A cell outside its stream's lattice (see `Estimates`_) gets a zero estimate,
writes no pilot and is counted in ``OUTSIDE``.

Estimates
---------

This section defines every estimate bit-exactly. The reference model implements it line by line.

Robustness modes
~~~~~~~~~~~~~~~~

The gain references of a DRM symbol ``s`` lie on the carriers ``k = k0 + x * (s mod y) + x * y * p``
(``p`` any integer). The carrier range follows from the mode and the spectrum occupancy, as in the
DRM system specification (ETSI ES 201 980, OFDM parameters).

.. list-table::
   :header-rows: 1

   * - ``MODE``
     - mode
     - ``x``
     - ``y``
     - ``k0``
     - ``kmin``, ``kmax`` for occupancy 0, 1, 2, 3, 4, 5
   * - 0
     - A
     - 4
     - 5
     - 2
     - (2, 102), (2, 114), (-102, 102), (-114, 114), (-98, 314), (-110, 350)
   * - 1
     - B
     - 2
     - 3
     - 1
     - (1, 91), (1, 103), (-91, 91), (-103, 103), (-87, 279), (-99, 311)
   * - 2
     - C
     - 2
     - 2
     - 1
     - occupancy 3: (-69, 69); occupancy 5: (-67, 213)
   * - 3
     - D
     - 1
     - 3
     - 1
     - occupancy 3: (-44, 44); occupancy 5: (-43, 135)
   * - 4
     - E
     - 4
     - 4
     - 2
     - (-106, 106) for every occupancy

In every listed case ``kmin`` and ``kmax`` are lattice carriers (``kmin mod x = k0 mod x``). The stream has
``npos = (kmax - kmin) / x + 1`` frequency positions. In mode D the carrier ``k = 0`` is never sent,
so its position ``ph = -kmin`` is a hole. No other mode has a lattice carrier at ``k = 0``.

Per-stream state
~~~~~~~~~~~~~~~~

Each stream has a ring count ``ring`` (2 bits) and a tracker state (``class``, ``candidate``,
``count``). All are zero after a core reset and after a stream clear (see `Configuration changes`_).

Processing one cell
~~~~~~~~~~~~~~~~~~~

Cells are processed one at a time in acceptance order, with the stream's configuration in force
when the cell was accepted. The flags ``first`` and ``last`` act in steps 1 and 10 whether or not
the cell lies inside its lattice. For a cell of an enabled stream with fields ``i``, ``q``, ``symbol``
``s``, ``carrier`` ``k``, ``type``, ``phase``, ``first`` and ``last``:

1. Ring. If ``first`` is set and ``s mod y = 0``, ``ring = (ring + 1) mod 4``.
2. Position. ``pb = floor((k - kmin) / x)``. The cell is outside its lattice unless
   ``0 <= pb < 64 * SLOT_COUNT``. The top usable position is
   ``ptop = min(npos, 64 * SLOT_COUNT) - 1``. Note that a cell above ``kmax`` but inside the
   stream's slots counts as inside: it gets a normal estimate, and a gain reference there writes
   a pilot above ``ptop``, which is never read.
3. Pilot. A gain reference (``type = 1``) inside its lattice is rotated by
   ``a = -(phase + ramp(k)) mod 1024``, where ``ramp(k) = (k * SLOPE) mod 1024``, and the result is
   written to ring entry ``ring`` of position ``pb``.
4. Window. For ``j = 0 .. 15``, ``p = pb - 7 + j`` is clamped to ``[0, ptop]``. In mode D any
   window position equal to ``ph`` after clamping becomes ``ph - 1``. The flag ``edge`` is 1 if any of the sixteen
   positions was clamped or moved off the hole, else 0.
5. Lattice position. ``l = (k - k0 - x * (s mod y)) mod (x * y)``, from 0 to ``x * y - 1``.
6. Filter. ``cls`` is ``OVERRIDE_CLASS`` if ``OVERRIDE`` is set, else the stream's ``class``.
   ``f = (BASE + l + cls * CLASS_STRIDE + edge * EDGE_STRIDE) mod 128``.
7. Taps. Tap ``n`` of read cycle ``c`` (``c = 0 .. W-1``, ``n = 0 .. N-1``) is tap
   ``t = c * N + n``. For ``t < 64`` it is window position ``j = t div 4`` at age ``u = t mod 4``:
   the pilot in ring entry ``(ring - u) mod 4`` of that position. Taps 64 and above are zero. Its
   coefficient is bits ``12n+11 : 12n`` of coefficient word ``(f * W + c) mod 1024``.
8. Accumulate. For each cycle, ``sum_i`` is the sum of the ``N`` exact products of a pilot's
   in-phase value and its coefficient (``sum_q`` likewise). The accumulator starts at zero and takes
   ``acc = sat32(acc + sum)`` in every cycle, where ``sat32`` clamps to
   ``[-2^31, 2^31 - 1]``. The result is ``sat16((acc + 512) >> 10)``, with the addition made wider than 32 bits,
   ``>>`` rounding towards minus infinity and ``sat16`` clamping to ``[-32768, 32767]``. Coefficients are 12-bit two's
   complement with 10 fraction bits.
9. Output. The result is rotated by ``+ramp(k)`` and sent with the cell's stream, symbol and
   carrier. A cell outside its lattice writes no pilot and sends ``i = q = 0``.
10. Tracker. See `Echo-spread tracker`_. The class chosen at a symbol's last cell applies from the
    stream's next cell on.

Rotation by ``a`` (units of 1/1024 turn) uses ``C = floor(16384 * cos(2 pi a / 1024) + 0.5)`` and
``S = floor(16384 * sin(2 pi a / 1024) + 0.5)``:

- ``i' = sat16((i * C - q * S + 8192) >> 14)``
- ``q' = sat16((i * S + q * C + 8192) >> 14)``

The pilot unit and the output stage use the same rotation, so the ramp restored is exactly the ramp
removed.

History words
~~~~~~~~~~~~~

Ring entry ``e`` of position ``p`` of a stream lies in half ``e mod 2`` (0 is bits 31:0) of word
``g = 128 * FIRST_SLOT + 2 * p + (e div 2)``, in bank ``g mod 6`` at row ``g div 6``. A pilot word
holds ``i`` in bits 15:0 and ``q`` in bits 31:16.

Echo-spread tracker
~~~~~~~~~~~~~~~~~~~

For each symbol of a stream, the tracker takes the pilots written by that symbol's gain references,
in arrival order, as ``P_m = (i >> 8, q >> 8)`` (8-bit values). It sums the energy and the
correlations at lags of one, two and three pilots:

- ``E = sum over m of (Pi_m^2 + Pq_m^2)``
- ``R_d = sum over m >= d of (Pi_m * Pi_(m-d) + Pq_m * Pq_(m-d))`` for ``d = 1, 2, 3``

The sums start at zero at a cell with ``first`` set. A stream clear resets ``class``,
``candidate`` and ``count`` but not the sums of a symbol in progress. At the cell with ``last`` set, after that
cell's own pilot, the candidate class is 0 if ``2 * R_3 >= E``, else 1 if ``2 * R_2 >= E``, else 2 if
``2 * R_1 >= E``, else 3. Then:

- if the candidate equals ``candidate``, ``count = min(count + 1, 4)``; otherwise
  ``candidate`` takes it and ``count = 1``;
- if ``count = 4`` and ``candidate`` differs from ``class``, ``class = candidate``.

So a class changes after four consistent symbols and never after three.

Timing and throughput
~~~~~~~~~~~~~~~~~~~~~

An estimate takes ``W`` cycles of the MAC array, and a gain reference one more cycle for its
pilot write. The block starts an estimate only when the four-entry output FIFO can take every
estimate in flight, so a low ``est_ready`` stops the estimates and then ``cell_ready``, never a
half-done estimate. At ``N`` = 4 the peak rate is 6.44 M estimates a second.

Registers
---------

The AXI4-Lite slave handles one access at a time. A write whose address and data have both
arrived goes before a waiting read. Every write must have all four strobes set. The two low
address bits are ignored. ``OKAY`` is 0 and ``SLVERR`` is 2 on ``BRESP`` and ``RRESP``.

.. list-table::
   :header-rows: 1
   :widths: 18 16 10 56

   * - address
     - name
     - access
     - content
   * - 0x0000
     - ``ID``
     - RO
     - 0x454E0000 + ``W`` * 256 + ``N``
   * - 0x0004
     - ``STATUS``
     - RO
     - bit 0 ``CORE_RESET``: the core is in reset; bit 1 ``BUSY``: the core is in reset, the
       history is being initialised or a configuration is being applied
   * - 0x0008
     - ``DROPPED``
     - RO, core
     - bits 15:0, cells of disabled streams, saturating at 0xFFFF
   * - 0x000C
     - ``OUTSIDE``
     - RO, core
     - bits 15:0, cells outside their lattice, saturating at 0xFFFF
   * - 0x0100 + 16 s
     - ``STREAM_CFG`` (stream ``s``)
     - RW, core
     - bit 0 ``ENABLE``, bits 3:1 ``MODE``, bits 6:4 ``OCCUPANCY``, bits 13:8 ``FIRST_SLOT``,
       bits 18:16 ``SLOT_COUNT``, bits 31:22 ``SLOPE`` (two's complement, 1/1024 turn a carrier)
   * - 0x0104 + 16 s
     - ``STREAM_FILTER``
     - RW, core
     - bits 6:0 ``BASE``, bits 14:8 ``CLASS_STRIDE``, bits 22:16 ``EDGE_STRIDE``, bit 24
       ``OVERRIDE``, bits 27:26 ``OVERRIDE_CLASS``
   * - 0x0108 + 16 s
     - ``STREAM_STATUS``
     - RO, core
     - bits 1:0 ``class``, bits 3:2 ``candidate``, bits 6:4 ``count``, bits 9:8 ``ring``
   * - 0x2000 + 8 a
     - ``COEF_LOW`` (word ``a``)
     - RW
     - write: bits 31:0 of word ``a`` go to the staging register; read: bits 31:0 of word ``a``
       (core)
   * - 0x2004 + 8 a
     - ``COEF_HIGH`` (word ``a``)
     - RW, core
     - write: stores bits 63:32 from the write and bits 31:0 from the staging register into word
       ``a`` at once; read: bits 63:32 of word ``a``

Stream ``s`` runs from 0 to 47 and word ``a`` from 0 to 1023. Unlisted bits read as zero and are
ignored on writes. Every register resets to zero. A response with ``SLVERR`` carries zero read
data. Accesses marked "core" are served by the core
and take a few cycles. Any other address, a write to a read-only register and a write with a strobe
low are answered with ``SLVERR`` and have no effect.

Coefficient words
~~~~~~~~~~~~~~~~~

Word ``a`` of the coefficient memory holds ``N`` coefficients, coefficient ``n`` in bits
``12n+11 : 12n``. Filter ``f`` takes words ``f * W`` to ``f * W + W - 1``, so the memory holds
``floor(1024 / W)`` filters (46, 64 and 73 for ``N`` = 3, 4 and 5). You must write a word's low
half first and its high half second. An estimate then sees either the whole old word or the whole
new one. A read of ``COEF_LOW`` returns the memory, not the staging register. The staging register
is cleared by the AXI reset only.

Stream configuration
~~~~~~~~~~~~~~~~~~~~

A ``STREAM_CFG`` write is refused with ``SLVERR`` and has no effect if ``MODE`` is above 4,
``OCCUPANCY`` is above 5, ``MODE`` is C or D with an occupancy other than 3 or 5, ``SLOT_COUNT`` is
not 1 to 5, or ``FIRST_SLOT + SLOT_COUNT`` is above 48. The check is made whether or not ``ENABLE``
is set. Slots of different streams must not overlap, which the block does not check.

Configuration changes
~~~~~~~~~~~~~~~~~~~~~

A write to ``STREAM_CFG`` or ``STREAM_FILTER`` is applied at a cell boundary:

1. ``cell_ready`` falls, and every accepted cell finishes its history accesses with the old
   configuration. This waits for ``est_ready`` where the output FIFO is full.
2. If the write sets ``ENABLE`` and the stream was disabled, or changes ``MODE``, ``OCCUPANCY``,
   ``FIRST_SLOT`` or ``SLOT_COUNT`` of an enabled stream, the stream is cleared: every word of its
   new slots is written to zero and its ring count and tracker state return to zero.
3. Otherwise, if the stream stays enabled and ``SLOPE`` changes by ``D``, every pilot of positions
   0 to ``ptop`` (all four ring entries) is rotated by ``-(kp * D) mod 1024``, where
   ``kp = kmin + x * p``, so the stored pilots match the new ramp.
4. The register takes the new value, the write is answered, and ``cell_ready`` can rise again.

The write response (``BVALID``) rises before ``cell_ready`` rises again, so every cell accepted
before ``BVALID`` rises uses the old configuration and every later cell the new one. Estimates
already in the MAC array and the output FIFO carry what they need and are not affected. Disabling
a stream clears nothing, even where the same write changes its slots: the clear comes with the
next enable.

Ordering
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - requests that meet
     - outcome
   * - a pilot write and the reads of later cells
     - a gain reference's pilot is written before that cell's first read, so an estimate sees the
       pilots of every earlier cell of its stream and its own
   * - a ``COEF_HIGH`` write and an estimate reading the word
     - the estimate sees the whole old word or the whole new word; the access waits at most one
       core cycle and never delays an estimate
   * - a coefficient read and a coefficient write of the same word
     - the slave serves one at a time; a write that has its address and data goes first
   * - a configuration write and cells in flight
     - as in `Configuration changes`_
   * - a core-side access and a core reset
     - see `Resets`_

Resets
------

Both resets are asynchronous inputs. Each passes, on both edges, through a two-stage synchronizer
of its own clock, so every flip-flop that a reset clears changes through its data input just after
an edge of its own clock. The clocks must run during a reset.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - reset
     - minimum length
     - effect
   * - ``rst_n`` alone
     - 4 ``clk`` cycles
     - The core returns to its reset state: cells and estimates in flight are discarded, the
       counters, ring counts and tracker states are cleared, ``cell_ready`` and ``est_valid`` are
       low. The register file, the staging register and the coefficient memory keep their
       contents. When the reset ends, the whole history is written to zero (1,024 cycles) before
       ``cell_ready`` rises.
   * - ``axi_rst_n`` alone
     - 3 ``axi_clk`` cycles
     - Every AXI ready and response valid is low. The register file and the staging register return
       to zero, so every stream is disabled. The core is reset as by ``rst_n``, including the
       history initialisation when it ends, since every running stream loses its configuration.
   * - both
     - 3 ``axi_clk`` cycles, each
     - both effects

A reset takes effect at most three edges of its clock after its input falls, and ends at most
three edges after it rises. ``est_valid`` can fall during a reset without ``est_ready``: an estimate
that was offered but not taken is lost. No port accepts a transfer while the logic behind it is in
reset.

A core-side access (marked "core" above) that starts while ``STATUS.CORE_RESET`` is set gets
``SLVERR`` and has no effect. A core-side access that is pending when the slave sees a core reset
is answered with ``SLVERR`` within two ``axi_clk`` cycles, and never waits for the core. A write
ended this way may or may not have landed. Accesses that the core does not serve (``ID``,
``STATUS``, a ``COEF_LOW`` write) are answered normally during a core reset.

Response times
~~~~~~~~~~~~~~

With the core running, a non-core access is answered within 3 ``axi_clk`` cycles and a
coefficient or status access within 8, counted from the edge at which the slave takes the
address, and with no other access in progress. A configuration write waits for the cells in flight, for
the output FIFO to drain where ``est_ready`` is low, and then for the stream clear (up to 115
cycles) or the pilot rotation (up to 6,000 cycles).
