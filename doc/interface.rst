Enid-CHE interface
==================

Enid-CHE takes the cells of up to 48 DRM streams from the OFDM demodulator and returns one complex
channel estimate for every cell of an enabled stream. This document gives what you can see at the
ports and in the registers, fully enough to verify the block from it. The design behind it is in
the Enid-CHE specification.

The block has one sizing parameter, the number of MAC columns ``N``. An estimate takes ``W`` read
cycles, where ``W`` is ``ceil(64 / N)`` rounded up to an even number (22, 16 and 14 for ``N`` = 3, 4
and 5). This release is built with ``N`` = 3, so ``W`` is 22 and ``ID`` reads 0x454E1603. Cycle
counts in this document are core (``clk``) cycles unless they name ``axi_clk``.

Release 1.2 added clock gates inside the block and changed nothing that this document describes.
Every port's cycle behaviour, every register and the reset timing are as in release 1.1. Releases
1.3 and 1.3.1 change nothing at the ports either: 1.3 added spare cells, and 1.3.1 issues each AXI
coefficient access to its memory bank once instead of up to five times, with the AXI response in the
same cycle as before and the estimate reads unchanged. Release 1.4 is the 133 MHz speed grade
(``clk`` 7.5 ns, ``axi_clk`` 15.0 ns). Its multiply takes one more pipeline stage, so every estimate
leaves the east port one core cycle later than before. Every other port's cycle behaviour, every
AXI answer time and every estimate value stay as they were. Release 1.4.1 changes nothing at the
ports: it signs off the 1.4 layout at the specification's 103 MHz (``clk`` 9.708 ns, ``axi_clk``
19.416 ns) as well, where every cycle count of this document holds as at 133.33 MHz.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 30 8 10 52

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
   * - ``s_axi_awaddr[13:0]``, ``s_axi_awvalid``, ``s_axi_awready``
     - in, in, out
     - ``axi_clk``
     - AXI4-Lite write address, byte address (north edge)
   * - ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``, ``s_axi_wvalid``, ``s_axi_wready``
     - in, in, in, out
     - ``axi_clk``
     - write data and strobes
   * - ``s_axi_bresp[1:0]``, ``s_axi_bvalid``, ``s_axi_bready``
     - out, out, in
     - ``axi_clk``
     - write response
   * - ``s_axi_araddr[13:0]``, ``s_axi_arvalid``, ``s_axi_arready``
     - in, in, out
     - ``axi_clk``
     - read address, byte address
   * - ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``, ``s_axi_rvalid``, ``s_axi_rready``
     - out, out, out, in
     - ``axi_clk``
     - read data and response
   * - ``scan_en``, ``scan_mode``
     - in
     -
     - scan shift enable and test mode, both 0 in functional use
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - both
     - eight scan chains (south edge). While ``scan_en`` is 0, ``scan_in`` may toggle and is ignored,
       and ``scan_out`` stays 0.

The AXI port has no PROT signals. Both streams use the usual valid/ready handshake: a transfer
happens at a rising ``clk`` edge where valid and ready are both high. Every output comes straight
from a register. Once ``est_valid`` is high it stays high, with ``est_data`` unchanged, until
``est_ready`` takes the estimate, except in a reset. ``cell_ready`` can rise and fall without a
transfer. ``est_data`` and ``s_axi_rdata`` carry no meaning while their valid is low. After the first
reset of each domain no control output (ready, valid or response code) is unknown.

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
     - stream 0 to 47 (48 to 63 are treated as a disabled stream)
   * - 45:38
     - ``symbol``
     - symbol index within the transmission frame
   * - 55:46
     - ``carrier``
     - carrier index ``k``, two's complement (-512 to 511)
   * - 59:56
     - ``type``
     - cell type, where 1 is a gain reference and every other value a cell without a known value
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

The tracker keeps one set of sums for the whole block, not one a stream, so the demodulator's rule
that streams interleave only between symbols matters here. Pilots of another stream's cells that come
between a symbol's ``first`` and ``last`` cells enter that symbol's sums, and a cell with ``first``
set restarts the sums whatever its stream. A symbol that the block takes without its first cell
(its stream enabled in mid-symbol, or the rest of a symbol after a core reset) adds its pilots to
the sums in progress, so its candidate is free. The reference model keeps the sums per stream, so it
agrees with the block only while the rule holds.


Timing and throughput
~~~~~~~~~~~~~~~~~~~~~

An estimate takes ``W`` cycles of the MAC array, and a gain reference inside its lattice one more
cycle for its pilot write. The peak rate is therefore one estimate every 22 core cycles at ``N`` = 3,
6.06 M/s at 133.33 MHz. From an idle block with ``est_ready`` high, an estimate is transferred 60
core cycles after its cell's transfer, or 61 for a gain reference inside its lattice. The latency is
given for orientation: no handshake depends on it.
The block starts an estimate only when the four-entry output FIFO can take every estimate in
flight, so a low ``est_ready`` stops the estimates and then ``cell_ready``, never a half-done
estimate. The block holds at most eight cells of enabled streams whose estimates have not left
(four estimates in flight and four cells waiting). A cell of a disabled stream that waits in the
input buffer behind a cell of an enabled stream takes one of these places until it is dropped. With
``est_ready`` low from an empty block it takes eight cells, counting any such waiting cell, and
then keeps ``cell_ready`` low until an estimate is taken. No cell and no estimate is lost to
backpressure.

Registers
---------

The AXI4-Lite slave serves one access at a time. Addresses are byte addresses of 32-bit registers,
and the two low address bits are ignored. Every write must have all four strobes set. ``OKAY`` is 0
and ``SLVERR`` is 2 on ``BRESP`` and ``RRESP``, and a response with ``SLVERR`` carries zero read data.

.. list-table::
   :header-rows: 1
   :widths: 16 18 12 54

   * - address
     - name
     - access
     - reset value
   * - 0x0000
     - ``ID``
     - RO
     - 0x454E0000 + ``W`` * 256 + ``N``, a constant
   * - 0x0004
     - ``STATUS``
     - RO
     - 0x3 during a core reset, 0x2 while the history is initialised after either reset, then 0
   * - 0x0008
     - ``DROPPED``
     - RO, core
     - 0 after either reset
   * - 0x000C
     - ``OUTSIDE``
     - RO, core
     - 0 after either reset
   * - 0x0100 + 16 s
     - ``STREAM_CFG`` (stream ``s``)
     - RW, core
     - 0 after an AXI reset, kept through a core reset
   * - 0x0104 + 16 s
     - ``STREAM_FILTER``
     - RW, core
     - 0 after an AXI reset, kept through a core reset
   * - 0x0108 + 16 s
     - ``STREAM_STATUS``
     - RO, core
     - 0 after either reset and after a clear of the stream
   * - 0x2000 + 8 a
     - ``COEF_LOW`` (word ``a``)
     - RW, core read
     - The word is never reset. The staging register is 0 after an AXI reset and is kept through a
       core reset.
   * - 0x2004 + 8 a
     - ``COEF_HIGH`` (word ``a``)
     - RW, core
     - The word is never reset.

Stream ``s`` runs from 0 to 47 and word ``a`` from 0 to 1023. An access marked "core" is refused
with ``SLVERR`` and has no effect where it meets a core reset, by the rule in `Resets`_. That covers
every access except an ``ID`` or ``STATUS`` read, a ``COEF_LOW`` write and an access that is refused
anyway. The register file and the coefficient memory are unknown after power-up. The register file
is defined after the first AXI reset, and a coefficient word once it has been written.

.. list-table::
   :header-rows: 1
   :widths: 18 10 20 52

   * - register
     - bits
     - field
     - meaning
   * - ``STATUS``
     - 0
     - ``CORE_RESET``
     - 1 while the slave sees the core reset of ``rst_n``. A read of ``STATUS`` returns the state
       of both bits at the edge of its answer, ``H + 1``.
   * - ``STATUS``
     - 1
     - ``BUSY``
     - 1 from the core reset until the history initialisation after it ends. It rises at the
       ``clk`` edge at which the core reset acts, so a read answered at ``X`` (see `Resets`_)
       returns 0x1 where ``X`` is the third ``clk`` edge of the reset and 0x3 where it is the
       fourth. It falls
       up to 12 ``clk`` edges before ``cell_ready`` rises, so a read can return 0 while
       ``cell_ready`` is still low.
   * - ``DROPPED``
     - 15:0
     - count
     - cells of disabled streams, saturating at 0xFFFF
   * - ``OUTSIDE``
     - 15:0
     - count
     - cells outside their lattice, saturating at 0xFFFF
   * - ``STREAM_CFG``
     - 0
     - ``ENABLE``
     - 1 enables the stream
   * - ``STREAM_CFG``
     - 3:1
     - ``MODE``
     - robustness mode, 0 to 4 for A to E
   * - ``STREAM_CFG``
     - 6:4
     - ``OCCUPANCY``
     - spectrum occupancy, 0 to 5
   * - ``STREAM_CFG``
     - 13:8
     - ``FIRST_SLOT``
     - first history slot of the stream
   * - ``STREAM_CFG``
     - 18:16
     - ``SLOT_COUNT``
     - number of history slots, 1 to 5
   * - ``STREAM_CFG``
     - 31:22
     - ``SLOPE``
     - delay-centre ramp, two's complement, 1/1024 turn a carrier
   * - ``STREAM_FILTER``
     - 6:0
     - ``BASE``
     - first filter of the stream's set
   * - ``STREAM_FILTER``
     - 14:8
     - ``CLASS_STRIDE``
     - filter step from one spread class to the next
   * - ``STREAM_FILTER``
     - 22:16
     - ``EDGE_STRIDE``
     - filter step for the edge case
   * - ``STREAM_FILTER``
     - 24
     - ``OVERRIDE``
     - 1 takes the class from ``OVERRIDE_CLASS`` instead of the tracker
   * - ``STREAM_FILTER``
     - 27:26
     - ``OVERRIDE_CLASS``
     - class used while ``OVERRIDE`` is set
   * - ``STREAM_STATUS``
     - 1:0, 3:2, 6:4, 9:8
     - ``class``, ``candidate``, ``count``, ``ring``
     - the stream's tracker state and ring count (see `Per-stream state`_)
   * - ``COEF_LOW``
     - 31:0
     - low half
     - A write goes to the staging register only. A read returns bits 31:0 of word ``a`` in the
       memory.
   * - ``COEF_HIGH``
     - 31:0
     - high half
     - A write stores bits 63:32 from the write and bits 31:0 from the staging register into word
       ``a`` at once. A read returns bits 63:32 of word ``a``.

Unlisted bits read as zero and are ignored on writes. No read has a side effect, and no register
clears on a read. A write to ``STREAM_CFG`` or ``STREAM_FILTER`` that is answered ``OKAY`` is applied
at a cell boundary, with ``cell_ready`` held low meanwhile (see `Configuration changes`_). These
accesses are answered with ``SLVERR`` and have no effect:

- a read or write of an unmapped address (0x0010 to 0x00FC, the fourth word of each stream at
  0x010C + 16 s, and 0x0400 to 0x1FFC)
- a write to ``ID``, ``STATUS``, ``DROPPED``, ``OUTSIDE`` or ``STREAM_STATUS``
- a write with any strobe low, whatever its address (a ``COEF_LOW`` write refused this way leaves the
  staging register as it was)
- a ``STREAM_CFG`` write with an illegal configuration (see `Stream configuration`_)
- a core access that meets a core reset, by the rule in `Resets`_

Counters and status
~~~~~~~~~~~~~~~~~~~

A cell of a disabled stream is counted in ``DROPPED`` at the second core edge after the edge that
takes it, or later where cells of enabled streams wait ahead of it in the input buffer. A cell
outside its lattice is counted in ``OUTSIDE`` when the block starts its estimate. A read of
``DROPPED``, ``OUTSIDE`` or ``STREAM_STATUS`` returns the value held just before the second
``axi_clk`` edge after the address handshake. A change at that edge shows in the next read, and none
is lost. A reset clears a counter even where a cell would count in the same cycle. To compare the
counters exactly, read them after every estimate due has left and no cell has been taken for ten
core cycles.

Coefficient words
~~~~~~~~~~~~~~~~~

Word ``a`` of the coefficient memory holds ``N`` coefficients, coefficient ``n`` in bits
``12n+11 : 12n``. Filter ``f`` takes words ``f * W`` to ``f * W + W - 1``, so the memory holds
``floor(1024 / W)`` filters (46, 64 and 73 for ``N`` = 3, 4 and 5). You must write a word's low
half first and its high half second. An estimate then sees either the whole old word or the whole
new one.

The staging register holds no address. A ``COEF_HIGH`` write stores whatever it holds into its own
word, even where the last ``COEF_LOW`` write named another word, and a ``COEF_HIGH`` write leaves the
staging register as it was. So several words can share one low half from a single ``COEF_LOW``
write. A read of ``COEF_LOW`` returns the memory, not the staging register. The staging register is
cleared by the AXI reset only.

Stream configuration
~~~~~~~~~~~~~~~~~~~~

A ``STREAM_CFG`` write is refused with ``SLVERR`` and has no effect if ``MODE`` is above 4,
``OCCUPANCY`` is above 5, ``MODE`` is C or D with an occupancy other than 3 or 5, ``SLOT_COUNT`` is
not 1 to 5, or ``FIRST_SLOT + SLOT_COUNT`` is above 48. The check is made whether or not ``ENABLE``
is set. In mode E every occupancy gives the same lattice. A ``STREAM_FILTER`` write is never
refused for its value. Slots of different streams must not overlap, which the block does not check
(see `Requests that meet`_ for what happens if they do).

Configuration changes
~~~~~~~~~~~~~~~~~~~~~

A write to ``STREAM_CFG`` or ``STREAM_FILTER`` that passes the check is applied at a cell boundary:

1. ``cell_ready`` falls, and every accepted cell finishes its history accesses with the old
   configuration. This waits for ``est_ready`` where the output FIFO is full.
2. If the write sets ``ENABLE`` and the stream was disabled, or changes ``MODE``, ``OCCUPANCY``,
   ``FIRST_SLOT`` or ``SLOT_COUNT`` of an enabled stream, the stream is cleared: every word of its
   new slots is written to zero and its ring count and tracker state return to zero.
3. Otherwise, if the stream stays enabled and ``SLOPE`` changes by ``D``, every pilot of positions
   0 to ``ptop`` (all four ring entries) is rotated by ``-(kp * D) mod 1024``, where
   ``kp = kmin + x * p``, so the stored pilots match the new ramp.
4. The register takes the new value, the write is answered, and ``cell_ready`` can rise again.

``cell_ready`` falls at the fifth core edge after the write's handshake. The register changes at the
``axi_clk`` edge at which ``BVALID`` rises, and ``cell_ready`` rises again one or two core cycles
later. So every cell accepted before ``BVALID`` rises uses the old configuration and every later cell
the new one. Estimates already in the MAC array and the output FIFO carry what they need and are not
affected. Disabling a stream clears nothing, even where the same write changes its slots. The clear
comes with the next enable. A slope change of a disabled stream rotates nothing. A write that
changes nothing still holds ``cell_ready`` low for about ten cycles. A write that arrives during the
history initialisation after a reset waits until the initialisation ends. The slave takes no other
access until the write is answered.

AXI handshakes
~~~~~~~~~~~~~~

The slave takes a write only with ``AWVALID`` and ``WVALID`` both high, and then raises
``AWREADY`` and ``WREADY`` together for one ``axi_clk`` cycle. Where one channel arrives first, both
readies stay low until the other arrives, for any number of cycles. ``ARREADY`` likewise rises for
one cycle. The idle slave raises a ready at the first edge at which it samples the valid high, so
the transfer takes place at the next edge, the second at which the valid is high. At each edge the
idle slave picks a write with both channels valid first, and otherwise a read with ``ARVALID``
high. A read therefore goes ahead of a write whose address or data has not arrived yet. AXI sets
no order between its read and write channels, so this is the slave's own rule.

A response stays valid, with its code and data, until ``BREADY`` or ``RREADY`` takes it, and the
slave takes no other access until then. The next ready can rise at the edge after the response is
taken. If a master lowers a valid while its ready is high, which AXI does not allow, the slave drops
the access and gives no response.

Response times
~~~~~~~~~~~~~~

``H`` is the ``axi_clk`` edge of the address handshake. The table gives the edge at which ``BVALID``
or ``RVALID`` rises with the core running and ``est_ready`` high.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - access
     - response valid from
   * - ``ID``, ``STATUS``, ``STREAM_CFG`` or ``STREAM_FILTER`` read, ``COEF_LOW`` write, and every
       access answered ``SLVERR`` at once (refused, or a core access whose decode edge ``H + 1``
       sees a core reset)
     - ``H + 1``
   * - ``DROPPED``, ``OUTSIDE`` or ``STREAM_STATUS`` read
     - ``H + 3``
   * - ``COEF_LOW`` or ``COEF_HIGH`` read, ``COEF_HIGH`` write
     - ``H + 5``, whether or not an estimate reads the same bank
   * - ``STREAM_FILTER`` write, ``STREAM_CFG`` write without a clear or rotation
     - ``H + 6`` with no cell in flight
   * - ``STREAM_CFG`` write with a stream clear
     - ``H + 6 + ceil(r / 2)``, with no cell in flight, where
       ``r = floor((128 (FIRST_SLOT + SLOT_COUNT) - 1) / 6) - floor(128 FIRST_SLOT / 6) + 1`` is the
       number of history rows that the new slots touch: 22 for one slot, 43 or 44 for two, 64 or 65
       for three, 86 for four, and 107 or 108 for five
   * - ``STREAM_CFG`` write with a pilot rotation
     - ``H + 10 + floor(15 (ptop + 1) / 2)``, with no cell in flight (``ptop`` as in
       `Processing one cell`_)

A configuration write also waits for the cells in flight, for the output FIFO to drain where
``est_ready`` is low, and for the history initialisation after a reset.

Resets
------

Both resets are asynchronous inputs. Each passes, on both edges, through a two-stage synchronizer
of its own clock, so every flip-flop that a reset clears changes through its data input just after
an edge of its own clock. The clocks must run during a reset. Outside a reset both clocks can stop
together, low, and the block goes on at the next edge. A reset acts at the third edge of its
clock after its input falls, counting the first edge that samples the input low as the first, and
the third edge after the input rises is the first at which the logic runs again. A metastable first
stage can add one edge to either. The AXI reset also resets the core, one core cycle before it
reaches the AXI ports. With ``scan_mode`` = 1 each reset bypasses its synchronizer and acts at the
first edge of its clock.

.. list-table::
   :header-rows: 1
   :widths: 14 16 40 30

   * - reset
     - minimum length
     - clears
     - keeps
   * - ``rst_n`` alone
     - 4 ``clk`` cycles
     - cells and estimates in flight, ``DROPPED``, ``OUTSIDE``, every ring count and tracker state,
       and the pilot history, which is written to zero when the reset ends (1,024 cycles)
     - the register file, the staging register, the coefficient memory and the AXI slave, which
       refuses only core accesses
   * - ``axi_rst_n`` alone
     - 3 ``axi_clk`` cycles
     - the AXI slave with the access in it, the register file (so every stream is disabled), the
       staging register, and all that ``rst_n`` clears
     - the coefficient memory
   * - both
     - 3 ``axi_clk`` cycles each
     - both lists
     - the coefficient memory

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - port or access
     - during the reset
     - after the reset
   * - ``cell_ready``
     - Low from the edge at which the core reset acts. Every cell taken at that edge or earlier
       whose estimate has not been taken by then is lost, without an estimate and without a count.
     - Low during the history initialisation. It rises at the 1,030th ``clk`` edge counted from
       the first one that samples ``rst_n`` high, or the 1,031st counted from the first
       ``axi_clk`` edge that samples ``axi_rst_n`` high.
   * - ``est_valid``
     - Falls at the edge at which the core reset acts, without ``est_ready``. An estimate taken
       at that edge is delivered, one still offered is lost.
     - Low until the first estimate of a cell taken after the reset.
   * - ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``, ``s_axi_bvalid``, ``s_axi_rvalid``
     - Low from the edge at which the AXI reset acts, whatever the master does. The access in
       progress ends without a response.
     - A ready can rise at the third ``axi_clk`` edge after ``axi_rst_n`` rises, for an access
       valid at that edge.
   * - AXI accesses, core reset alone
     - A core access is answered ``SLVERR`` and has no effect, by the rule below. Every other
       access is answered normally, and ``STATUS`` reads 0x3.
     - Core accesses are served again. ``STATUS`` reads 0x2 until the history initialisation ends,
       and a configuration write waits for that end.

The slave sees the core reset, and sets ``STATUS.CORE_RESET``, from ``X``, the first ``axi_clk``
edge after the second ``clk`` edge that samples ``rst_n`` low (the third or fourth ``clk`` edge),
until the same point after ``rst_n`` rises. A core access is answered ``SLVERR`` at the first
edge from ``H + 1`` to its normal answer at which the slave sees the core reset, and it never waits
for the core (``H`` as in `Response times`_). An access taken at the last edge at which the slave
sees the reset is therefore served. A coefficient write
ended this way has landed as a whole word or not at all, and either is allowed. Either reset clears
the request between the clocks on both sides, so nothing of an ended access lands after the reset.
A configuration
write ended this way leaves its register unchanged, and whatever the core had done of the apply is
lost with the history initialisation. A read ended this way returns zero data.

An AXI reset ends the access in progress without a response. A coefficient write in progress lands
as a whole word or not at all. No port accepts a transfer
while the logic behind it is in reset. The minimum lengths follow from the synchronizers, since the
synchronized core reset must last two ``clk`` cycles for an ``axi_clk`` edge to sample it (see the
Enid-CHE specification, Clocks, resets and modes).

Requests that meet
------------------

The table gives the outcome wherever two requests can meet on one register, word or resource.
Where it says "either", the order is free and a test must accept both outcomes.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - requests that meet
     - outcome
   * - an AXI write and read, with ``AWVALID``, ``WVALID`` and ``ARVALID`` first sampled high at
       the same edge
     - The write goes first. The read is taken after the write's response, so a read of the same
       register or coefficient word returns the written value.
   * - an AXI read and a write of which only the address or only the data has arrived
     - The read goes first and returns the old value. The write is taken once both of its channels
       are valid and the read's response has been taken.
   * - ``AWVALID`` before ``WVALID``, or ``WVALID`` before ``AWVALID``
     - Both readies stay low until both valids are high. Then the write goes ahead as usual, with
       the same outcome in either order.
   * - a read that follows a write of the same register or word, or the reverse
     - Each access sees every access answered before it. A register changes at the edge at which its
       write's ``BVALID`` rises, and a coefficient word before then.
   * - two configuration writes to one stream
     - The second is taken only after the first is answered, so it is applied second. Its clear or
       rotation is decided against the value that the first write left.
   * - a ``COEF_LOW`` write and a ``COEF_HIGH`` write of another word
     - The ``COEF_HIGH`` write stores the staging register into its own word (see
       `Coefficient words`_). Accesses are served one at a time, so a staging write never meets a
       ``COEF_HIGH`` write in flight.
   * - a ``COEF_HIGH`` write and an estimate that reads the same word or bank
     - The estimate sees the whole old word or the whole new one. For a cell taken before
       ``BVALID`` rises either is allowed, and a cell taken later sees the new word. The write
       waits at most one core cycle, never delays an estimate and is answered at ``H + 5``. An
       estimate that reads several words of a filter being rewritten word by word can see some old
       and some new words. To switch a whole filter at once, load the new filter elsewhere and
       write ``STREAM_FILTER``.
   * - a coefficient read and an estimate that reads the same bank
     - The read waits at most one core cycle and returns the memory word. The estimate is not
       affected.
   * - a configuration write and cells of that stream, or of any stream, in flight
     - The write is applied after every accepted cell has finished its history accesses, as in
       `Configuration changes`_. Cells taken before ``BVALID`` rises use the old configuration, and
       later cells the new one.
   * - a configuration write and a low ``est_ready`` with the output FIFO full
     - The apply waits until the held estimates can leave. ``cell_ready`` stays low and the write is
       not answered until then, and the slave takes no other access meanwhile.
   * - a configuration write and the history initialisation
     - The apply waits until the initialisation ends. ``cell_ready`` stays low throughout.
   * - a cell of a stream and a write that enables or disables it
     - A cell taken before ``BVALID`` rises is dropped or kept by the old ``ENABLE``, a later cell by
       the new one.
   * - a low ``est_ready`` while the pipeline is full
     - ``est_valid`` stays high with ``est_data`` unchanged. The block takes cells until it holds
       eight of enabled streams and then keeps ``cell_ready`` low. A cell of a disabled stream that
       waits in the input buffer behind a cell of an enabled stream takes one of the eight places
       until it is dropped. Nothing is lost.
   * - a count of ``DROPPED`` or ``OUTSIDE``, or a change of ``STREAM_STATUS``, in the cycle that a
       read samples it
     - The read returns the value before the change, and the next read shows it (see
       `Counters and status`_).
   * - a count or a ``STREAM_STATUS`` change in the cycle of a reset or a stream clear
     - The reset or clear wins and the value is zero. A stream clear never meets a change of its
       own stream's state, since the apply waits for the tracker.
   * - a gain reference's pilot write and the reads of later cells
     - The pilot is written before that cell's first read, so an estimate sees the pilots of every
       earlier cell of its stream and its own.
   * - two enabled streams whose slots overlap
     - They share those history words. Each reads and writes them as its own, and a clear or
       rotation of one changes the other's pilots. The estimates still follow `Estimates`_ on the
       shared words.
   * - cells of two streams within one symbol
     - The tracker's sums are shared (see `Echo-spread tracker`_).
   * - a write with a strobe low, to any address
     - ``SLVERR`` at ``H + 1`` and no effect. A ``COEF_LOW`` write refused this way leaves the
       staging register as it was.
   * - a read or write of an unmapped address or of the fourth word of a stream
     - ``SLVERR`` at ``H + 1`` with zero read data, and no effect.
   * - a core reset and a core access
     - ``SLVERR``, as in `Resets`_. A coefficient write ended this way has landed or not, either.
   * - an AXI reset and a core access in flight
     - No response. A coefficient write lands whole or not at all, either.
   * - a cell or estimate transfer and the edge at which the core reset acts
     - The cell is lost, and the estimate is delivered.
