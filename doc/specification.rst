Polmont-SPMV specification
==========================

Polmont-SPMV computes y = A x for a sparse FP32 matrix A that arrives as a stream of
nonzeros. It is built in ASAP7 at 850 MHz (1.176 ns) as four placements of one hardened
slice, ``spmv_slice``, inside the engine top level, ``spmv_engine``. Each slice has
``LANES`` lanes (4, and 3 is allowed), and each lane reads its own copy of a tile of x of up
to 2,048 columns. The top distributes the streams, loads x, collects y and holds the APB
registers. The ports and registers that you see from outside are given in the interface
document (*Polmont-SPMV interface*). This document gives the rules behind them.

The row interleaving follows Dickov et al., "Row-interleaved streaming data flow
implementation of Sparse Matrix Vector Multiplication in FPGA", section 3.2, in which four
rows take turns on one accumulator. The packing of several rows into one beat, the padding
marker, the block and bank rules and the result order below are this design's own.

Data flow
---------

You program the engine over APB and set ``CTRL.ENABLE``. The memory-side fabric then
sends three AXI4-Stream streams, and the engine returns y on a fourth.

A pass multiplies the rows of A by one tile of x. It starts with the tile on the x stream:
``N`` beats of eight FP32 values (1 <= ``N`` <= 256), column 8a+i of the tile in bits
32i+31:32i of beat a, and ``x_tlast`` on the last beat. The tile then holds ``8N`` columns,
which is the column limit of the pass. The nonzeros of the pass follow on the nonzero stream
and the row lengths on the row-length stream. ``nz_tlast`` marks the last nonzero beat of the
pass and ``rl_tlast`` the last row-length beat. A pass with no nonzero and no row still sends
one nonzero beat, all padding, with ``nz_tlast``.

The engine takes the streams in this order by its ready outputs, so the fabric may offer
all three at once:

#. After reset, and from the last nonzero beat of a pass, ``nz_tready`` stays low.
#. The x stream is taken only while no pass is running and every slice has finished the
   x reads of the previous pass (see `Pass sequencing`_).
#. ``nz_tready`` rises once every slice has written the whole tile.
#. The row-length stream is taken whenever the slices' length queues have room. Lengths of
   the next pass may arrive early and wait behind the end of the current pass.

The results of a pass are partial sums over one column tile. The vector unit adds the
partial sums of the column tiles.

Blocks and slices
~~~~~~~~~~~~~~~~~

The rows of a pass are cut into blocks of 1 to 1,024 rows. Each block uses one y bank,
and blocks alternate between bank 0 and bank 1, counted from reset over all passes. Every
block ends within its pass. Row r of a block belongs to slice r mod 4 and is that slice's
row r/4 of the block (``res_row``), so a slice owns at most 256 rows of a block.

The host permutes the rows of A so that each slice gets a similar number of nonzeros, and
y returns in the permuted order. The integration notes describe the permutation that the
reference model's stream writer uses.

Nonzero stream
~~~~~~~~~~~~~~

A nonzero beat carries 4 x ``LANES`` lanes of 48 bits (``nz_tdata``). Lane i is bits
48i+47:48i. Lanes ``LANES``s to ``LANES``s + ``LANES`` - 1 go to slice s, in lane order.

.. list-table:: Lane format
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 31:0
     - value
     - FP32 value of the nonzero
   * - 42:32
     - column
     - column within the tile, 0 to 2,047
   * - 46:43
     - reserved
     - zero in a nonzero lane
   * - 47
     - pad
     - 1 marks a padding lane, which carries nothing and claims no row

A lane whose ``pad`` bit is 0 is used by a row (see `Packing`_). Bits 46:32 of such a lane
are taken as one 15-bit column, and a column at or above the column limit of the pass
raises ``err_column``, for the lane of an empty row too. The row still counts the lane, and
its result is then undefined. The stream writer puts column 0 into the lane of an empty
row.

Row-length stream
~~~~~~~~~~~~~~~~~

A row-length beat (``rl_tdata``, 128 bits) has two 16-bit fields for each slice. Slice s
has field 0 in bits 32s+15:32s and field 1 in bits 32s+31:32s+16, and field 0 comes first.

.. list-table:: Field codes
   :header-rows: 1

   * - Code
     - Meaning
   * - ``0x0000`` to ``0x0800``, bit 12 clear
     - a row of that length (0 to 2,048 nonzeros)
   * - the same with bit 12 set
     - a row that is the slice's last row of its block
   * - ``0x8000``
     - unused field, dropped
   * - ``0x8001``
     - the current block has no row for this slice
   * - any other
     - malformed: raises ``err_order`` and is dropped

``rl_tlast`` ends the row lengths of a pass. Every slice gets an end-of-pass entry after
its fields of that beat.

The fields of rows that start in one nonzero beat go into one row-length beat together.
A slice's ``0x8001`` entry for block b goes with the rows that start in the nonzero beat in
which the first row of block b starts, in any slice, or later where the slice's previous
entry comes later. Where a slice has more than two new fields (empty rows, or several
``0x8001`` entries), they go on into the next row-length beats.

Each slice takes its fields in stream order. A slice's sequence for one pass is therefore
its rows in row order, each block closed by a row with bit 12 set or by ``0x8001``, and
then the end of the pass.

The stream writer fills the fields in the order of the nonzero beats in which the rows
start. It walks the nonzero beats in order, and puts the fields of a beat into the current
row-length beat while every slice's new fields fit. Otherwise it closes the beat with
unused fields and opens the next one. A per-slice queue then holds only rows that its slice
reaches with beats it has already been sent, and every entry of block b lies no later than
the first row of block b+2, so the two streams cannot deadlock with queues of a few entries.

Packing
~~~~~~~

Each slice counts the nonzero beats of a pass from 0. Its k-th beat belongs to slot
k mod 4. A slot holds one row at a time, and the four slots take turns on one accumulator.
Within a beat the slice walks its lanes in order:

* A padding lane is skipped.
* If the slot holds a row that still needs nonzeros, the lane is that row's next nonzero.
  The row ends at the lane that holds its last nonzero, and the slot is free again.
* If the slot is free, the lane takes the next row from the slice's length queue. A row of
  length n >= 1 starts with this lane as its first nonzero. A row of length 0 (an empty row)
  uses the lane without its value and ends at once with the result +0.0.

A row therefore uses max(n, 1) lanes, and rows start in row order within a slice. Padding
may stand anywhere. The stream writer pads every lane of a free slot that has no row it may
start, and the unused lanes at the end of a pass.

A free slot that meets a non-padding lane waits for a length if the queue is empty. A
non-padding lane that meets the end-of-pass entry raises ``err_order`` and is taken as
padding.

Two open blocks
~~~~~~~~~~~~~~~

At most two blocks are open at once. A slice keeps one credit for each y bank, both set
after reset. It spends the credit of bank b mod 2 when it enters block b, with the block's
first row or with its ``0x8001`` entry, and gets it back when the top reports that the bank
is drained (a one-cycle pulse on ``bank_free[b mod 2]``). A slice without the credit holds
its beat until the pulse comes.

The stream writer keeps to these rules, so that a legal stream never waits forever:

* No row of block b+2 starts until every slice has ended every row of block b and of every
  earlier block.
* A row of block b+2 starts only in a later nonzero beat than the beat in which the last row
  of block b ends, in any slice. The lanes after that last row are padding.
* Every entry of block b, in every slice, lies in no later row-length beat than the first
  row of block b+2. The engine takes a row-length beat only when every slice's queue has
  room, and then takes the whole beat, so an entry of block b behind a queue of rows that
  wait for block b's bank is never taken.

A slice takes a ``0x8001`` entry as soon as it reaches the head of its length queue and
the bank's credit is there, without holding a beat. A credit is a count of 0 to 2, so that
a ``bank_free`` pulse that comes before the slice has taken the block's ``0x8001`` entry is
kept.

A slice that must hold a beat for the credit of a bank while one of its own slots still
holds a row of a block on that bank raises ``err_order``, because that bank can never drain.
This is the case of a beat that ends the slice's last row of block b and starts its first
row of block b+2.

A stream that starts block b+2 in one slice while another slice still holds a row of
block b breaks the first rule. The slices may then stop with no error raised, because no
single unit sees both slices. Other broken block structures give undefined y and may go
unreported: slices that close different numbers of blocks in one pass, a block in which
every slice sends ``0x8001``, a ``0x8001`` inside an open block, or a pass that ends inside
a block.

Pass sequencing
~~~~~~~~~~~~~~~

When a slice has processed the beat that carries ``nz_tlast``, it checks that every slot
is free and that the head of its length queue is the end-of-pass entry, and takes that entry.
When the beat's x reads are done, the slice sends a one-cycle ``pass_done`` pulse to the
top. The x loader starts the next tile only after all four pulses of the pass, so the last
beat never reads a word of the next tile.

A slot still holding a row at the end of the pass, or a row entry in place of the
end-of-pass entry, raises ``err_order``. The slice then drops its length entries up to and
including the next end-of-pass entry, frees its slots and still sends ``pass_done``. The y
of that pass is undefined, and the y stream may stop at the broken block.

Results and y
~~~~~~~~~~~~~

A slice returns at most one result a cycle with its block row (``res_row``) and bank
(``res_bank``), in the order of the lanes at which the rows end. Rows closed in the adder
tree, empty rows and rows closed in the accumulator are delayed to one latency, so this
order holds across the three kinds.

The y collector writes each result into the y RAMs and sends y in row order, one beat of
four rows, row 4a+i of the block in bits 32i+31:32i of beat a. A beat leaves as soon as its
four rows are written, and every beat of block b leaves before the first of block b+1. Words for rows past the end of the block are zero. ``y_tlast`` marks
the last beat of a block. Once that beat has left, the bank is free again and every slice
gets the ``bank_free`` pulse.

The top knows the number of rows in each block from the row-length stream. The y
collector uses it to find the last beat of a block and the words past its end.

Arithmetic
----------

The arithmetic is IEEE-754 binary32 with round to nearest even, with these changes:

* A subnormal input is taken as zero of the same sign.
* The exact result is rounded to 24 significant bits with an unbounded exponent. A rounded
  result below 2^-126 in magnitude becomes zero of the same sign, and one at or above 2^128
  becomes infinity of the same sign.
* Every NaN result is the quiet NaN ``0x7FC00000``. Infinity times zero and the sum of
  infinities of opposite signs are NaN.
* An exact zero sum is +0.0, unless both operands are -0.0.

Each product is rounded before it is added. The order of the additions is fixed as follows,
and the reference model reproduces it bit for bit.

Adder tree
~~~~~~~~~~

Within one beat, the products of one row are added by a binary tree over lane positions.
The first level adds lanes 0 and 1, and lanes 2 and 3. The second level adds the two results.
At each adder, an operand whose lanes hold no product of that row is absent, and an adder
with one operand passes it on unchanged. With three lanes, lane 2 has no partner at the first
level.

For example, a row on lanes 1, 2 and 3 of a beat sums to p1 + (p2 + p3), and a row on
lanes 0, 1 and 2 to (p0 + p1) + p2.

Accumulator
~~~~~~~~~~~

Each slot has one partial sum P. A row that ends in the beat in which it starts is closed
in the tree, and its result is the tree's sum. For a row that spans beats:

#. In its first beat, P is the tree's sum of its lanes there.
#. In each later beat with lanes of the row, P becomes P + H, where H is the tree's sum of
   the row's lanes in that beat.
#. In the beat that holds its last nonzero, P + H is the row's result.

Beat k+4 of a slot reads the sum that beat k wrote, so the loop is exactly four cycles at
full rate: slot read, a two-cycle add, and write-back with forwarding. Bubbles in the stream
never misalign the slots, because every beat carries its slot.

Units
-----

.. list-table::
   :header-rows: 1

   * - Level
     - Unit
     - Job
   * - top
     - nonzero distributor
     - Registers the nonzero beat at the pins and hands each slice its lanes. A beat is
       taken only when every slice can take it.
   * - top
     - row-length distributor
     - Hands each slice its fields and the end-of-pass entries, drops unused fields, and
       counts each block's rows for the y collector from each entry in the cycle after it is
       sent.
   * - top
     - x loader
     - Counts x beats to an address and broadcasts each beat to every slice, between passes.
   * - top
     - y collector
     - Writes results into the y RAMs and drains them in row order.
   * - top
     - engine control
     - Pass sequencing, enable and drain, the engine-level clock gate, errors, counters and
       the interrupt.
   * - top
     - APB bridge
     - APB slave in the ``pclk`` domain. The registers live in the ``clk`` domain and are
       reached over a four-phase request and acknowledge handshake.
   * - slice
     - ingress queue
     - Input FIFO for nonzero beats, deep enough to cover the top's ready latency.
   * - slice
     - row-length unit
     - Keeps each slot's row and remaining count, marks row ends and padding on every lane,
       numbers rows within the block, keeps the bank credits and turns empty rows into +0.0.
   * - slice
     - lane (``LANES`` of them)
     - Selects the x bank from the column, enables it only for a valid nonzero, selects the
       32-bit word and multiplies.
   * - slice
     - segmented adder tree
     - Adds the products of each row within the beat.
   * - slice
     - accumulator
     - Four slot partial sums and one FP32 adder.
   * - slice
     - result queue
     - Orders and delays results to one latency and sends one a cycle. It stops the
       slice's ingress early enough to hold every result still in flight.

The slice pipeline, in cycles of 1.176 ns: ingress register, ingress queue, row-length
unit, x bank address register, SRAM read (218 ps clock to output in its typical view, with
a 10% derate), word select and register, multiply in three stages, tree in four stages,
accumulator loop, result queue. The register that captures read data is loaded in the cycle
after every read and never stalls. Every pipeline stage loads only with a valid beat, so
that synthesis turns the stage enables into clock gates. Every port of the engine and of the
slice is registered next to its pin, and every path from a slice to the west column has at
least one pipeline register in the north band. A path from a slice output has only 40% of
the period in the top, so each slice's ``rl_ready`` is registered above the slice before its
row-length queue uses it. A slice therefore receives up to two length entries after its
``rl_ready`` falls, of the four that its ready latency allows.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Size (um)
     - Count
     - Use
   * - x bank
     - ``fakeram_256x128``
     - 16.72 x 84.0
     - 2 a lane, 32 in all
     - Column c is in bank c[2], address c[10:3], word c[1:0]. Beat a of the tile writes
       address a of both banks of every lane.
   * - y RAM
     - ``fakeram7_256x32``
     - 8.36 x 42.0
     - 2 a slice, 8 in all
     - Slice s has an even and an odd RAM. Its row j of a block on bank b is in RAM
       j mod 2 at address 128b + j/2.

Both macros have a single read-write port, one clock and their pins on one edge on M4. They
are instantiated only inside the wrappers ``x_bank`` and ``y_bank``. A RAM is enabled only for
a real access, so an idle cycle enables none. An x bank is enabled only for a valid nonzero of
its lane that selects it, or for an x write.

Splitting each slice's y rows into even and odd RAMs leaves each RAM a free cycle in every
other cycle when rows of four nonzeros end one a cycle, and the drain reads in those cycles.
A write has priority over a drain read of the same RAM.

The kit's simulation model of each macro ORs a write into the old word. Every simulation of
this project therefore uses the project's own model of each macro (``sim/``), with the same
ports, a write that replaces the word, and read data unknown after a cycle without an
enable.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 1.176 ns in ``func``, 10 ns in ``shift``
     - everything but the APB bridge's slave side
   * - ``pclk``
     - 10 ns, asynchronous to ``clk``
     - APB slave side, bridge status, interrupt output

Setup uncertainty is 35 ps and hold uncertainty 8 ps for both clocks. The modes are
``func`` and ``shift`` (scan shift, ``scan_en`` high).

Each reset (``rst_n`` for ``clk``, ``presetn`` for ``pclk``) is asserted asynchronously at
its pin, synchronized inside and used synchronously, because ASAP7 scan flops have no reset
pin. The internal core reset is stretched to 16 cycles so that it passes every reset
pipeline register, and while it is asserted every clock gate of the ``clk`` domain is open.
``test_mode`` bypasses the reset synchronizers.

While a domain is in reset, none of its ports accepts a transfer. A core reset alone stops
the streams, empties every queue and pipeline, and returns every engine register to its reset
value. The APB side sees every core reset, however short. After reset the core side raises a
notice that stays until the APB side has acknowledged it. The bridge then sets
``BRIDGE.CORE_RESET``, ends an access that was pending across the reset with ``pslverr``, and
the core side takes no request until it has seen the request line low. An access that the
core took before the reset may still end without ``pslverr`` up to four ``pclk`` cycles after
``rst_n`` falls. While the core is in reset, an access to an engine register ends at once
with ``pslverr``. An APB reset alone leaves the engine's traffic untouched and holds ``irq``
low. A write that had already reached the core may still land, and no other engine register
changes.

Enable and clock gating
~~~~~~~~~~~~~~~~~~~~~~~

Clearing ``CTRL.ENABLE`` stops the engine at a beat boundary. The ready outputs of the
three inbound streams fall first. Work in flight then drains, y included, and only then does
the engine-level gate close, so no handshake output is frozen high. Setting the bit again
resumes the pass where it stopped.

Clock gating has three levels on ``clk``, plus the stage enables. An engine-level gate
near the clock root stops the slices and the top's datapath while the engine is disabled or
idle. A slice-level gate at each slice's clock root and a lane-level gate for each lane stop
what is idle inside the slice. At 40% input duty with spread bubbles the unit gates rarely
close, so the stage enables carry the power saving there. At least 92% of the flops sit
behind a clock gate. Each gate has a test enable driven by ``scan_en``.

The engine-level gate sits at the clock root, a whole trunk's latency ahead of the
registers (*Engine clock network*), so a path from those registers or from a stream pin
cannot reach its enable in the same cycle. Its enable is therefore the OR of two registers on
the free ``clk`` and nothing else, placed beside the gate. They hang on the free trunk like
every free register: their path to the enable has the period less the trunk's latency
(about 1.18 ns less 0.5 ns at SS), and the stream pins that reach ``wake_q`` count their
input delay from the registers' mean arrival, which these registers share.

.. list-table::
   :header-rows: 1

   * - Register
     - High
   * - ``u_clock.wake_q``
     - in the cycle after a stream port takes a beat, or after a beat waits at a port that
       would take it with the gate open
   * - ``u_clock.open_q``
     - in the cycle after the core reset is asserted or ``u_clock.active_q`` is high, and
       for ``GATE_HOLD`` (8) further cycles after the last of these and after each cycle
       with ``wake_q`` high

Each top unit (the nonzero and row-length distributors, the x loader, the y collector and
each slice's return path) registers its own activity flag on the free ``clk`` beside its
logic, and ``u_clock.active_q`` is the OR of these registers. No path then crosses the strip
through a unit's logic and that OR in one cycle. The flag registers run on the free clock,
so that a flag raised as the gate closes still reaches ``active_q``. ``STATUS.BUSY`` reads a
copy of ``active_q`` taken a cycle later, so that the status wire to the west column does not
load the path from ``active_q`` to ``open_q``.

Each inbound ready output is registered from the value that the enable takes in the next
cycle, so a port takes a beat only in a cycle whose edge the gate passes. While the gate is
closed the readies are low. When a beat waits at a port that could take it, ``wake_q`` is
set, and in the next cycle the gate opens and ``tready`` rises. Waking from idle therefore
costs one cycle, while with work in flight the gate stays open and the readies behave as
without the gate. A beat offered while the engine is disabled, or at a port that could not
take it anyway, does not open the gate. The hold covers the lag of the units' activity
flags, up to four cycles for a slice's ``idle``. The units' flag registers, ``active_q`` and
the enable register each delay the gate's opening and closing alike by one cycle, so the
gaps between activity flags that the hold must bridge are unchanged. A beat at a port opens
the gate through ``wake_q`` alone, so these registers make the gate close later after the
last activity but never make a beat wait longer.

Engine clock network
~~~~~~~~~~~~~~~~~~~~

The core clock's network in the engine is designed from the floorplan and built by the flow
before global placement (``flow/spmv_engine/clock_trunk.tcl``, with its settings in
``flow/spmv_engine/clock_plan.tcl``). The tree builder works only below the trunk's taps.

.. list-table::
   :header-rows: 1

   * - Part
     - Cells and wires
   * - root
     - ``clk`` at the north edge's centre drives the engine gate and the delay section
   * - engine gate
     - ICGx5 in the band's top row under the pin, fixed; drives only the slices' branch
   * - slices' branch
     - three BUFx12 levels: the slices' centre, halfway between each pair (legs of 202 um),
       one tap above each slice's clock pin (legs of 101 um), whose net reaches that pin
       alone
   * - delay section
     - a chain of BUFx12 at the band's centre with six spare stages after it; both trunks
       hang on the same stage
   * - gated root, free root
     - a copy of the engine gate (same enable and test enable) and a BUFx12, both on the
       chosen stage of the delay section
   * - trunks
     - from each root a one-dimensional H-tree of BUFx12 along the band, levels 0 to 4 with
       legs of 215.7, 107.8, 53.9 and 27.0 um, then a tap buffer below each of the 16
       level-4 nodes (53.9 um apart); from the gated trunk's westmost level-3 node, two
       spine buffers feed five taps down the west column at the band taps' depth
   * - gate level
     - below each tap, a copy of each of the top's clock gates whose registers lie under
       that tap, and one BUFx12 for the tap's registers that sit behind no gate
   * - leaves
     - the tree builder's BUFx12 trees behind each gate copy and each of those buffers
       (``clock_tree_synthesis -clk_nets``), at most 20 sinks within 20 um; ``pclk``'s own
       tree from its pin
   * - y RAMs
     - each facing pair on a BUFx12 of its own, fed from the lower west spine, about a gate
       level and a leaf ahead of their registers (a RAM's clock pin is 25 fF)

Every node of a trunk level has the same buffer and the same two legs, and the gated and free
trunks have the same levels, so every register of the top is reached over the same number of
the same stages: the section, a root, five levels, a tap, one cell of the gate level and its
leaves. The free root is a buffer where the gated side has a gate, because OpenSTA passes no
edge through a gate whose enable is tied high. The two roots share the delay section, so the
free and gated registers part only below it.

The slices' registers sit the gate, the branch's three stages and the view's clock latency
below the pin. The delay section is sized from the slice view's latency at SS so that the
top's registers lead the slices' by 20 ps at FF, where the slices' outputs are closest to
their hold limit at the top. After the tree, two steps use measured arrivals rather than the
estimate:

#. Each group under the gate level (a gate copy or a tap's buffer, with its registers) whose
   mean arrival at SS lies more than 12 ps before the latest group's gets BUFx12 stages ahead
   of it. A group more than 80 ps after the median is left out of the target and reported.
   A group that is mostly inbound port registers aims 35 ps earlier: their input delay
   counts from a reference register that shares no clock path with them, so the derates
   cost their hold checks about 40 ps at FF.
#. The two roots move to the stage of the delay section that brings the top's registers
   closest to 20 ps ahead of the slices' at FF, and the spare stages after it are removed.

The trunk's nets carry a non-default rule of double width and double spacing on M6 and M7
for their global route, which so keeps room for two tracks a leg; their detailed route draws
them at the layers' default width, and the nets keep a mark in place of the rule. This
departs from the plan that kept the rule on through detailed routing: under the rule the
detailed router drew 30 of the 73 trunk nets partly on M3 to M5 at default width, away
from the global route's M6 (the run record *Engine routed on the final slice's views*), and
the free trunk's west taps came about 90 ps after the gated trunk's on extracted
parasitics. Without the rule, every trunk net lay on M6 and M7 with stubs of at most
1.4 um in a trial on the same database; the tree stage now fails if a trunk net runs more
than 10 um below M6. The trunk's wires are drawn at the end of the tree
stage, before anything else is routed: its nets alone are routed globally on M6 and M7 and
then in detail, with every cell on them held in place and kept from repair
(``flow/spmv_engine/clock_trunk_route.tcl``). The global router leaves a net with wires
alone, so the full global route cannot detour a trunk leg around congestion in the band,
as its rounds against overflow did when the trunk was routed with everything else (the
legs to slices 0 and 1 grew to 1.74 times their half perimeter, and the slices' clock pins
came about 100 ps apart). The global router gives a net with wires no parasitics, so every
estimate from the tree stage on takes the trunk's parasitics from its own route, kept as
SPEF beside the tree stage's database. The estimate of every other net is written as SPEF
too, and the two are read as one file, because a SPEF read over an estimate replaces it for
every net. The other clock nets are routed on M4 to M7, and the
clock's wire estimate for the tree below the taps averages those layers. The trunk occupies the
band's lowest seven full rows, below the rows where placement puts the inbound stream and x
stage registers by hand. Every cell of the trunk is placed and fixed before global
placement.

The tree stage fails if a register of the top hangs on a net that the tree builder is not
given. It repairs hold with a margin of 5 ps, since a margin of 15 ps gave each of about
4,000 scan links a buffer. Hold repair after the tree and after global route may use the
kit's hold buffers (``HB1xp67`` to ``HB4xp67``), which the flow otherwise bars. With
``BUFx2`` alone it took about 4,200 cells, two or three in a row on each inbound stream
bit, and they crowded the band under the stream pins.

The global route stage repairs slew, capacitance, setup and hold on its first route's
parasitics inside one incremental pass, so that every net that repair leaves alone keeps its
first route. The network is judged at the tree
and at global route, at SS and at FF, by these targets. Detailed routing starts only when
they hold at global route.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
   * - port registers' latency, off the mean latency of the top's registers
     - at most 59 ps (5% of the period)
   * - the four slice clock pins' spread
     - at most 15 ps
   * - the top's registers' mean less the slices' (pin plus the view's mean latency)
     - about -20 ps at FF
   * - register clock-pin slew
     - at most 60 ps at TT
   * - the registers' mean latency at global route against the tree's estimate
     - within 10%, about 50 ps

The network has these known weaknesses. The top and the slices part at the engine gate, so
the 5% derates act on about 550 ps of unshared clock path on each side of a path between them
at SS. Scan chains are stitched by placement across taps and gate copies, and their links get
hold buffers rather than lockup latches. The free trunk runs while the engine is idle, which
adds about 0.3 mW by estimate.

Scan
~~~~

Full scan uses ASAP7 scan flops in chains of at most 1,000 flops, each chain in one clock
domain and stitched by placement. No chain ends on the first stage of a synchronizer. The
slice declares its scan ports in its RTL (outputs tied low there) so that its LEF and RTL
agree, and the flow rewires them.

Errors
------

.. list-table::
   :header-rows: 1

   * - Flag
     - Raised when
   * - ``COLUMN``
     - a nonzero lane has a column at or above the column limit of its pass
   * - ``ORDER``
     - a row-length field is malformed, a slice gets more than 256 rows of one block, a
       non-padding lane meets the end of a pass, a pass ends with a row still open or with a
       row entry in place of its end, or a slice waits for a bank that its own open row holds
   * - ``TILE``
     - an x tile reaches 256 beats without ``x_tlast``. The 256th beat then ends the tile,
       and the pass runs with the whole tile.

Each condition of the table is reported. The broken block structures of `Two open blocks`_
may go unreported. The engine may stop after an ``ORDER`` error, and a core reset brings it
back.

Floorplan and power
-------------------

The engine is a strip between the memory-side fabric to the north and the vector unit to
the south. Its inbound streams are on the north edge, y on the south edge at the west end,
and APB, interrupt and scan on the west edge. The core clock enters at the north edge
centre, where the engine-level gate sits, and enters each slice at its north edge centre.

The core clock's network is planned in *Engine clock network* (section *Clocks, resets and
modes*).

.. list-table::
   :header-rows: 1

   * - Region
     - Place
     - Contents
   * - west column
     - x = 0, about 56 um wide
     - APB bridge and engine control in the north part, the y collector and its eight y RAMs
       in the south part, y pins under them
   * - slices 0 to 3
     - in a row east of the west column, R0, flush with the south edge, channels of 10 um
       at most
     - one ``spmv_slice`` each
   * - north band
     - above the slices, 10.8 um
     - nonzero and row-length registers above their slices, the x loader and the x
       broadcast's repeaters and pipeline registers, pipeline registers on every path from a
       slice to the west column, the engine gate in its top row, the clock trunk and the
       slices' clock branch in its lowest seven rows

Inside a slice, the eight x RAMs sit in a row along the south edge as four facing pairs,
one pair a lane. The left RAM of a pair is MY and the right one R0, so both face a pin
channel of 12 um. The channel holds the pair's read selection, which narrows the 256 read
bits to 32 before they leave it, and the RAMs' write data, address and enables enter it
from above. A channel of 6 to 8 um, as first planned, does not route, because every net
that leaves it must use one of the M3 and M5 tracks of its mouth (see the design review's
physical findings). The RAMs are clocked about 80 ps ahead of the registers' mean arrival
at the slow corner, which meets their 50 ps hold without a chain of buffers on every input
and gives the read path the same time. The lane's multiplier sits above its pair. The tree,
accumulator and result queue sit in the middle of the logic band, and the ingress queue and
row-length unit along the north edge, next to the pins.

Each bit of ``x_tdata`` enters straight above the same bit of ``x_data`` of slice 1 (the
lower 128 bits) or slice 2 (the upper 128), with its inbound and stage registers below it
in the band, so the broadcast leaves each column once and runs along the strip only to the
other slices. With all 256 bits within 60 um of the
centre, the broadcast left one spot in both directions and global routing overflowed there.

Slices route signals on M1 to M5 and keep their power on M1, M2 and M5, with M5 straps as
their power pins. The top routes on M1 to M7 and crosses the slices on M6 and M7. Over the
slices, M6 is the only horizontal layer. The engine's stages block M5 over each slice with
routing blockages of their own, and read the slice's LEF without its M5 blockage, because
the global router halves M6's capacity above a macro's M5 blockage (the design review's
physical findings). The blockages keep 84 nm from each slice pin on M5, since the router
takes a blockage as wide metal, which needs 72 nm. The top
grid adds M6 straps over the slices, joined to the slice pins, M7, and M8 and M9 fed from
bumps at a 50 um pitch for each rail. The static IR limit of 3% at 1.25 times full load is
2.4% at full load, shared as 0.6% in the slice and 1.8% at the top. Each x RAM counts 3 mW
and each y RAM 1 mW in that analysis, as estimates.

Sizes
~~~~~

Utilization counts every standard cell and every RAM over the core: 54% in a slice and
52% at the engine, slices included. The outlines below follow from the netlists of the
RTL frozen at commit 9dbcd1d, and the flow recomputes them from each synthesis.

.. list-table::
   :header-rows: 1

   * - Level
     - From the netlist
     - Outline
   * - ``spmv_slice``
     - 49,447 cells in the synthesized netlist, with 20% growth for scan, tree and repair,
       and eight x RAMs (11,236 um2); 61,924 cells once routed
     - core 196.02 x 179.82 um, die 198.18 x 181.98 um (55.1% once routed)
   * - ``spmv_engine``
     - four slices, the top's cells and eight y RAMs
     - core 862.70 x 192.78 um, die 864.86 x 194.94 um (4.44 to 1, 50.6% placed)

The planned sizes follow the measured counts at ``LANES`` = 4. The first estimate of about
26,000 cells a slice and 14,000 at the top assumed about 0.11 um2 a cell. The slice's frozen
netlist has 49,447 cells and its routed database 61,924 to 63,133 (*Slice route* records),
and the top's netlist about 14,100. ``LANES`` stays 4 although the slice is about twice the
first estimate: four lanes in each of four slices give the 16 lane copies of the x tile, the
40 RAMs (32 x banks and 8 y banks) and 16 nonzeros a cycle, which the throughput target of
15.8 nonzeros a cycle on rows of four needs. Three lanes would give 12 a cycle.

``LANES`` is set once, in the package ``spmv_config_pkg``, which the engine, its slices and
the testbench read. The engine instantiates its slices with no parameter override, as a
hardened block must be, so its slices always have its lane count.

The slice's width is not set by its RAM row, which needs 174.85 um (four pairs of
2 x 16.72 um around a 7.56 um pin channel, three gaps and two edges), or 192.5 um with
the 12 um channels. It is set so that the engine comes near 4.5 to 1: a west column, four
slices and three channels of at most 4 um give about 863 um against the height of the
slice plus a north band of 10.8 um. The north band grew from the planned 5 um because
the pipeline registers and repeaters that run along the strip did not fit in 5 um (see
the engine's placement record), and again from 8.1 um because the clock tree's and hold
repair's buffers crowded its M2 in global routing.

Throughput
----------

The engine sustains 16 nonzeros a cycle (12 with three lanes) for rows of four or more
nonzeros, lost only at pass ends and where the two-block rule holds a slice. Shorter rows
reach 0.75 to 1 result a slice a cycle, because the row-length unit takes one length entry a
cycle into a window of ``LANES`` entries. A beat that starts a row on every lane therefore
takes ``LANES`` + 1 cycles, and a deeper result queue would change nothing. The testbench
measures these rates over the nonzero stream with passes of 4,000 rows in blocks of 1,024
rows, every stream at full rate and ``y_tready`` high:

.. list-table:: Results a slice a cycle for short rows
   :header-rows: 1

   * - Nonzeros a row
     - Four lanes
     - Three lanes
   * - 0 or 1
     - 0.81
     - 0.75
   * - 2
     - 1.00
     - 0.80
   * - 3
     - 0.78
     - 1.00

Verification
------------

The Python reference model (``model/engine.py``) executes the three streams as this
document describes and is bit-exact. Its stream writer (``model/stream_writer.py``) turns a
matrix into streams, and ``make cases`` writes the test cases in tests/cases. The engine
testbench, written from this document and the interface document, checks every y word
against the model's in eleven runs over the twelve cases of tests/cases. Its ``workload`` run gives the throughput figure
and the activity for full-load power, and its ``idle`` and ``duty40`` runs give the other
two power points. Each finding of the design review names the run that covers it.

The RTL was frozen at commit 9dbcd1d. The slice's logic is unchanged since the first freeze
at commit 95d7e81. The engine's logic has changed twice since then. The engine gate's
registered enable (DR-19) came from the engine's first clock-tree run. The engine's timing on
global-route parasitics (*Engine tree balancing, judged at global route*, section *What is
left*) then showed two kinds of path crossing the strip in one cycle, into ``u_clock.busy``
(401.9 ps short of setup) and into the row-length queues' row counts (up to 312.1 ps short),
and called for these register stages, made at commit cefce26:

* each top unit's activity flag ahead of ``u_clock.active_q``, and a copy of ``active_q``
  for ``STATUS.BUSY``
* each slice's ``rl_ready`` above the slice
* each row-length queue's head in a register of its own, with the queue's row count and
  count errors taken from its port register a cycle after each entry is sent

They leave the slice and the rules at the ports as they were, and cost no cycle of
throughput at full rate. At commit 5c08dc6 the slice's three assertions, which simulation
alone reads, were made to wait for a first reset: the engine's gate-level runs from a random
start, which use the slice's RTL as its model, stopped on them before any reset had reached
the slice. A later change needs a reason from a report, a review finding or a failing test,
named in its commit.
