Polmont-SPMV interface
======================

This is what you see at the ports and registers of ``spmv_engine`` and of its hardened
slice, ``spmv_slice``. The rules behind the streams (packing, blocks, arithmetic) are in the
*Polmont-SPMV specification*. ``LANES`` is 4.

Engine ports
------------

The streams follow AXI4-Stream. A beat moves on the rising edge of ``clk`` that sees
``tvalid`` and ``tready`` high. A ready output may fall or rise in any cycle, and the engine
never takes back a beat it has shown on ``y_tvalid``.

When the engine has been idle for a few cycles, the ready outputs of the three inbound
streams are low. If a stream can take a beat, its ready then rises no later than the cycle
after its ``tvalid`` rises, and the beat moves in that cycle. A source must therefore raise
``tvalid`` without waiting for ``tready``, as AXI4-Stream requires. While work is in flight,
and for a few cycles after, a ready does not wait for its ``tvalid``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - north, centre
     - core clock
   * - ``rst_n``
     - in
     - 1
     - async
     - north, centre
     - core reset, low active
   * - ``nz_tvalid``, ``nz_tready``, ``nz_tlast``
     - in, out, in
     - 1
     - ``clk``
     - north, centre
     - nonzero stream, ``nz_tlast`` on the last beat of a pass
   * - ``nz_tdata``
     - in
     - 192 x ``LANES``
     - ``clk``
     - north, above each slice
     - lane i in bits 48i+47:48i (value 31:0, column 42:32, pad 47)
   * - ``rl_tvalid``, ``rl_tready``, ``rl_tlast``
     - in, out, in
     - 1
     - ``clk``
     - north, centre
     - row-length stream, ``rl_tlast`` on the last beat of a pass
   * - ``rl_tdata``
     - in
     - 128
     - ``clk``
     - north, centre
     - slice s: field 0 in bits 32s+15:32s, field 1 in bits 32s+31:32s+16
   * - ``x_tvalid``, ``x_tready``, ``x_tlast``
     - in, out, in
     - 1
     - ``clk``
     - north, centre
     - x stream, ``x_tlast`` on the last beat of a tile
   * - ``x_tdata``
     - in
     - 256
     - ``clk``
     - north, above slices 1 and 2
     - column 8a+i in bits 32i+31:32i of beat a. Bits 0 to 127 stand above the same bits
       of slice 1's ``x_data``, bits 128 to 255 above those of slice 2.
   * - ``y_tvalid``, ``y_tready``, ``y_tlast``
     - out, in, out
     - 1
     - ``clk``
     - south, west end
     - y stream, ``y_tlast`` on the last beat of a block
   * - ``y_tdata``
     - out
     - 128
     - ``clk``
     - south, west end
     - row 4a+i of the block in bits 32i+31:32i of beat a
   * - ``pclk``
     - in
     - 1
     -
     - west
     - APB clock
   * - ``presetn``
     - in
     - 1
     - async
     - west
     - APB reset, low active
   * - ``paddr``
     - in
     - 12
     - ``pclk``
     - west
     - byte address, bits 1:0 ignored
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - 1
     - ``pclk``
     - west
     - APB3 control
   * - ``pwdata``, ``prdata``
     - in, out
     - 32
     - ``pclk``
     - west
     - APB3 data
   * - ``pready``, ``pslverr``
     - out
     - 1
     - ``pclk``
     - west
     - APB3 response
   * - ``irq``
     - out
     - 1
     - ``pclk``
     - west
     - interrupt, high active
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - static in ``func``
     - west
     - scan shift enable, reset synchronizer bypass
   * - ``scan_in``, ``scan_out``
     - in, out
     - ``SCAN_CHAINS``
     - ``clk``, ``pclk``
     - west
     - scan chains, outputs low in the RTL

Registers
---------

The registers are 32 bits wide at word addresses. An access to an address that is not
listed ends with ``pslverr``, reads as zero and writes nothing. A write to a read-only
field is ignored. The engine registers live in the ``clk`` domain, and an access to one of
them takes four wait states at the rated clocks (``clk`` at 850 MHz, ``pclk`` at 100 MHz).
``BRIDGE`` lives in the ``pclk`` domain and answers at once. Every bit not listed reads as zero.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Access
     - Reset
     - Meaning
   * - ``0x000``
     - ``CTRL``
     - 0 ``ENABLE``
     - RW
     - 0
     - the engine takes beats and runs while set
   * - ``0x004``
     - ``STATUS``
     - 0 ``BUSY``, 1 ``TILE_LOADED``, 2 ``LOADING``
     - RO
     - 0
     - ``BUSY`` is set while a beat, entry or result is moving in the engine. A loaded tile
       alone does not set it. ``TILE_LOADED`` is set while a tile is loaded and its pass has
       not ended, and ``LOADING`` while a tile is being taken.
   * - ``0x008``
     - ``ERROR``
     - 0 ``COLUMN``, 1 ``ORDER``, 2 ``TILE``
     - W1C
     - 0
     - sticky error flags
   * - ``0x00C``
     - ``IRQ_ENABLE``
     - 0 ``PASS``, 1 ``ERROR``
     - RW
     - 0
     - interrupt enables
   * - ``0x010``
     - ``IRQ_STATUS``
     - 0 ``PASS``, 1 ``ERROR``
     - W1C
     - 0
     - ``PASS`` is set when a pass has ended in every slice. ``ERROR`` is set when an error is
       detected, whether or not its flag in the ``ERROR`` register was already set.
   * - ``0x014``
     - ``PASS_COUNT``
     - 31:0
     - RO
     - 0
     - passes ended since reset, modulo 2^32
   * - ``0x018``
     - ``NZ_COUNT``
     - 31:0
     - RO
     - 0
     - non-padding lanes taken since reset, modulo 2^32
   * - ``0x01C``
     - ``Y_COUNT``
     - 31:0
     - RO
     - 0
     - y beats sent since reset, modulo 2^32
   * - ``0x020``
     - ``PARAMS``
     - 3:0 ``LANES``, 7:4 ``SLICES``
     - RO
     - 4, 4
     - build parameters
   * - ``0x800``
     - ``BRIDGE``
     - 0 ``CORE_RESET``, 1 ``CORE_IN_RESET``
     - W1C, RO
     - 0, 0
     - a core reset has been seen since the bit was cleared; the core is in reset now.
       ``BRIDGE`` shows a core reset from at most four ``pclk`` cycles after ``rst_n`` falls.

``irq`` is high while any bit of ``IRQ_STATUS`` is set together with its bit of
``IRQ_ENABLE``. It follows ``IRQ_STATUS`` within a few ``pclk`` cycles and is held low during
an APB reset.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A W1C write to ``ERROR`` or ``IRQ_STATUS`` in the cycle in which the engine raises the
       same bit
     - the bit stays set
   * - A read of a counter while it counts
     - the value in the ``clk`` cycle in which the engine takes the request
   * - ``CTRL.ENABLE`` cleared while a beat is offered
     - the beat moves only if ``tready`` was high in that cycle; readies then stay low
   * - A beat offered while the engine is idle
     - ``tready`` rises in the next cycle if the stream can take the beat, and the beat moves
       then
   * - An x write and a nonzero read of one x bank
     - never meet: the x stream is taken only between passes, and ``nz_tready`` is low while
       a tile loads
   * - A result write and a drain read of one y RAM in one cycle
     - the write goes first, the read waits a cycle
   * - Results of two blocks on one y bank
     - never meet: block b+2 waits until bank b mod 2 is drained
   * - The order of the nonzero and row-length streams
     - free: either may run ahead, and each waits for the other
   * - An APB access pending across a core reset
     - ends with ``pslverr``, and ``BRIDGE.CORE_RESET`` is set. An access that the core took
       before the reset may still end without ``pslverr`` up to four ``pclk`` cycles after
       ``rst_n`` falls. The reset then returns what it wrote to the reset value.
   * - An APB access while the core is in reset
     - ends at once with ``pslverr``
   * - An APB reset during an access
     - the access is dropped. A write that had already reached the core may still land, and
       no other engine register changes.
   * - Several results of one slice in one cycle
     - they leave one a cycle, in the order of the lanes at which their rows end

Slice ports
-----------

All slice ports are on ``clk``, on the slice's north edge, and registered inside. The slice
is a hardened block placed four times, and only the engine connects to it.

The slice's handshakes work as credits. Every cycle with ``nz_valid``, ``rl_valid`` or
``res_valid`` high moves one beat, entry or result. ``nz_ready`` and ``rl_ready`` fall while
the slice still has room for the beats and entries that arrive in the next four cycles, and
``res_valid`` rises only when ``res_ready`` was high two cycles earlier. The engine takes
every result.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - clock and synchronous reset from the engine
   * - ``nz_valid``, ``nz_ready``, ``nz_last``
     - in, out, in
     - 1
     - nonzero beat handshake, with four cycles of ready latency
   * - ``nz_data``
     - in
     - 48 x ``LANES``
     - the slice's lanes
   * - ``rl_valid``, ``rl_ready``
     - in, out
     - 1
     - one length-queue entry a cycle
   * - ``rl_length``
     - in
     - 12
     - row length, 0 to 2,048
   * - ``rl_last``
     - in
     - 1
     - the row is the slice's last of its block
   * - ``rl_empty``
     - in
     - 1
     - the entry is a block with no row for this slice
   * - ``rl_end``
     - in
     - 1
     - the entry is the end of a pass
   * - ``bank_free``
     - in
     - 2
     - one-cycle pulse when a y bank is drained
   * - ``x_valid``, ``x_addr``, ``x_data``
     - in
     - 1, 8, 256
     - write x beat ``x_addr`` into both banks of every lane
   * - ``col_limit``
     - in
     - 12
     - columns of the current tile, 8 to 2,048
   * - ``res_valid``, ``res_ready``
     - out, in
     - 1
     - result handshake
   * - ``res_row``, ``res_bank``, ``res_data``
     - out
     - 8, 1, 32
     - the row within the slice's share of the block, its bank, its FP32 sum
   * - ``idle``
     - out
     - 1
     - no beat or result in the slice
   * - ``pass_done``
     - out
     - 1
     - one-cycle pulse when the beat with ``nz_last`` has done its x reads
   * - ``err_column``, ``err_order``
     - out
     - 1
     - one-cycle pulses for the engine's error flags
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - scan shift enable and reset bypass
   * - ``scan_in``, ``scan_out``
     - in, out
     - ``SCAN_CHAINS``
     - scan chains, outputs low in the RTL
