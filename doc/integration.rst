Polmont-SPMV integration notes
==============================

The engine multiplies the rows of a sparse FP32 matrix by one tile of x in each pass and
returns partial sums. Your host software cuts the matrix into column tiles, reorders the
rows of each pass, writes the three input streams and adds up the partial sums that come
back. The reference model's stream writer (``model/stream_writer.py``) does all of this
except the final addition, and this note describes what it does so that you can call it or
follow it. The stream formats and the rules behind them are given in the *Polmont-SPMV
specification* and the *Polmont-SPMV interface*.

Preparing a matrix
------------------

Column tiles
~~~~~~~~~~~~

You cut the columns of the matrix into tiles of at most 2,048 columns and run one pass per
tile. A tile of w columns is sent as ceil(w/8) x beats, and its columns are numbered from 0
within the tile. The words of the last beat past column w are zero. Every row of the matrix
goes into every pass, and a row with no nonzero in the tile is sent as an empty row, so that
each pass returns one partial sum for every row.

Row permutation
~~~~~~~~~~~~~~~

Row r of a block belongs to slice r mod 4, and a pass runs at the pace of its busiest slice.
Before you write a pass, you reorder its rows so that each slice gets about the same number
of nonzeros. The writer does it in three steps:

#. Sort the rows by their nonzeros in this tile, longest first, and rows of equal length by
   row number.
#. Cut the sorted list into the blocks of the pass.
#. Deal each group of four consecutive rows of a block to the four slices, the longest row
   of the group to the slice that has the fewest lanes so far in the pass. An empty row
   counts as one lane.

Position p of the pass then holds row ``permutation[p]``. The permutation is worked out
for each pass from the rows' nonzeros in that tile, so two passes over one matrix can use
different orders. With the workload of 3,072 rows of 4 to 16 nonzeros, the writer puts its
30,472 nonzeros into 1,906 beats, one beat more than 30,472/16. You can turn the permutation
off (``permute=False``). The stream is still legal, but the slices then wait for each other.

Blocks
~~~~~~

The rows of a pass, in permuted order, are cut into blocks of 1,024 rows and a shorter
last block. Any block size from 1 to 1,024 is allowed, and ``block_sizes`` sets them one by
one. Each block of n rows returns ceil(n/4) y beats, the last one with ``y_tlast``, and the
words past its last row are zero.

Writing the streams
-------------------

The writer walks the nonzero beats in the order in which the slices will take them and
places every lane as the slice's row-length unit will read it:

* A slice takes its rows of a block in row order (positions s, s+4, ... of the block).
* In the k-th beat of the pass, slot k mod 4 of each slice fills that slice's lanes, first
  with the rest of the slot's open row, then with the slice's next rows as soon as the slot
  is free. Several rows can start and end in one beat.
* An empty row takes one lane, with column 0 and value 0.
* A free slot whose next row belongs to block b+2 is padded until every row of block b has
  ended, in every slice, in an earlier beat. A padding lane has only bit 47 set.
* The beat in which the last row ends carries ``nz_tlast``, and its unused lanes are
  padding.

The row-length fields follow the nonzero beats in which their rows start. For each nonzero
beat, the writer collects each slice's new fields in the slice's order: the lengths of the
rows that start in the beat, with bit 12 set on the slice's last row of a block, and a
``0x8001`` entry for each block that has no row for the slice. A slice's ``0x8001`` entry for
block b goes with the nonzero beat in which the first row of block b starts, in any slice,
or with a later beat if the slice's previous entry comes later. If every slice's new fields
fit into the open row-length beat (two fields a slice), they go in. Otherwise the open beat
is closed with ``0x8000`` in its free fields, and the new fields start the next beat,
continuing into further beats if a slice has more than two. The last row-length beat
carries ``rl_tlast``.

Every entry of block b, in every slice, then lies in no later row-length beat than the
first row of block b+2, as the specification's *Two open blocks* requires.

A pass with no row sends one nonzero beat of padding with ``nz_tlast`` and one row-length
beat of ``0x8000`` fields with ``rl_tlast``.

Reading y back
--------------

y comes back block by block, in the permuted order. With blocks of 1,024 rows, word i of
beat a of block k is position 1,024k + 4a + i of the pass, and you write it to row
``permutation[1024k + 4a + i]``. Once every pass of a matrix has returned, you add the
partial sums of the column tiles, row by row, in the vector unit. The additions within a
pass follow the specification's adder tree and accumulator, and the model reproduces them
bit for bit. The order of the additions across tiles is yours.

Using the model
---------------

The model runs on Python 3.11 with numpy for its tests. The writer takes a matrix in
compressed-row form with FP32 bit patterns as values and returns one set of streams per
tile, and the engine model executes the streams alone:

.. code-block:: python

   from stream_writer import CsrMatrix, concatenate, write_matrix
   import engine

   passes = write_matrix(matrix, x_words)
   result = engine.run(*concatenate(passes))
   # result.y_beats, result.error, passes[i].permutation

``make cases`` regenerates the engine bench's cases in ``tests/cases`` from fixed seeds, and
``make model-test`` runs the model's own tests. Each case folder holds these files, every one
beginning with a comment line that names its generator:

.. list-table::
   :header-rows: 1

   * - File
     - One line per
     - Contents (hex)
   * - ``x.hex``
     - x beat, every tile of every pass
     - 65 digits: ``x_tlast`` in bit 256, ``x_tdata`` below
   * - ``nz.hex``
     - nonzero beat, every pass
     - 193 digits: ``nz_tlast`` in bit 768, ``nz_tdata`` below
   * - ``rl.hex``
     - row-length beat, every pass
     - 33 digits: ``rl_tlast`` in bit 128, ``rl_tdata`` below
   * - ``y.hex``
     - expected y beat, every block of every pass
     - 33 digits: ``y_tlast`` in bit 128, ``y_tdata`` below
   * - ``counts.hex``
     - number
     - x beats, nonzero beats, row-length beats, y beats, lanes that carry a nonzero
       (empty-row lanes excluded), passes, expected ``ERROR`` value, and 1 if y is checked

The cases are ``workload``, ``rows4``, ``short``, ``long``, ``dr1``, ``dr2``, ``reload``,
``banded``, ``errors`` (a column past a 512-column tile, ``ERROR`` 1) and ``order`` (a
malformed field ``0x9000`` in place of an unused field in mid-pass, ``ERROR`` 2). In the two
error cases y is not checked.

Placing the engine on the chip
------------------------------

The chip carries eight engines. Each is one hardened block of 864.864 x 194.94 um, with
the memory-side fabric to its north and the vector unit to its south. ``make views`` writes the
engine's GDS, LEF, Liberty at each corner, netlist, SPEF and constraints from its routed
database, but the engine has not been routed with its current flow, so those views do not
exist yet. The figures that you need before they exist are given here, each with the run or
file that it comes from.

Pins
~~~~

The engine has 1,460 pins, placed by the flow's pin step (``flow/spmv_engine/pins.tcl``).
Pins on the north and south edges are on M5 and pins on the west edge on M4, at least two
tracks apart and 2 um clear of the corners. The east edge has no pins. The regions below are
those that the pin step printed in the current flow (``reports/pins.log`` in the engine's
build folder), in um along the edge from the die's lower left corner. The exact pin shapes will come with the engine's LEF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Pins
     - Edge
     - Layer
     - Region (um)
   * - ``clk``, ``rst_n``
     - 2
     - north
     - M5
     - 428.43 to 436.43
   * - ``nz_tdata``, bits 192s to 192s+191 for slice s
     - 768
     - north
     - M5
     - above their slice, each lane's 48 bits over that lane's ``nz_data`` pins of the slice,
       about 10 um wide: lanes 0 to 3 of slice 0 from 68.75, 109.26, 188.46 and 226.00, of
       slice 1 from 270.92, 311.44, 390.64 and 419.44, of slice 2 from 462.35, 504.20,
       583.98 and 621.52, of slice 3 from 664.52, 706.38, 786.16 and 823.69, in the pin
       step's database
   * - ``nz_tvalid``, ``nz_tready``, ``nz_tlast``, ``rl_tvalid``, ``rl_tready``,
       ``rl_tlast``, ``x_tvalid``, ``x_tready``, ``x_tlast``
     - 9
     - north
     - M5
     - 372.43 to 492.43
   * - ``rl_tdata``
     - 128
     - north
     - M5
     - evenly over 372.43 to 492.43, bit 0 westmost (slice 0's fields west, slice 3's
       east), 0.024 x 0.384 um, each at least two tracks from an ``x_tdata`` pin
   * - ``x_tdata``
     - 256
     - north
     - M5
     - each bit straight above the same bit of ``x_data`` of slice 1 (bits 0 to 127) or
       slice 2 (bits 128 to 255), 0.024 x 0.384 um, from 280.24 to 659.53 in the pin
       step's database
   * - ``y_tvalid``, ``y_tready``, ``y_tlast``, ``y_tdata``
     - 131
     - south
     - M5
     - 2.08 to 56.75, under the west column
   * - ``pclk``, ``presetn``, APB, ``irq``, ``scan_en``, ``test_mode``, ``scan_in``,
       ``scan_out``
     - 166
     - west
     - M4
     - the whole edge

Clocks
~~~~~~

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Period
     - Latency from the pin to the registers' mean arrival at SS, TT and FF
   * - ``clk``
     - north edge centre, M5
     - 1.176 ns in ``func``, 10 ns in ``shift``
     - 679.7, 514.8 and 421.1 ps (sign-off's clock figures on the routed engine with its
       ECO, partial run ``spmv_engine_eco1``; the engine is not signed off)
   * - ``pclk``
     - west edge, M4
     - 10 ns, asynchronous to ``clk``
     - 382.6, 278.2 and 228.0 ps (the earlier route's run ``spmv_engine_base1``)

Both clocks have a setup uncertainty of 35 ps and a hold uncertainty of 8 ps in both modes.

Inside the engine, ``clk`` drives two cells and nothing else: the engine-level clock gate
(ICGx5), fixed in the north band under the pin, which feeds only a branch of its own to each
slice's clock pin, and a short delay section of BUFx12 at the band's centre. Behind the
section a copy of the gate starts the gated trunk and a BUFx12 the free trunk. Both trunks
run along the band as one-dimensional H-trees of the same build with taps every 53.9 um, and
the gated trunk has five more taps down the west column. The section's length is set after
the tree so that the top's registers are clocked about 20 ps before the slices' registers at
FF. The *Polmont-SPMV specification* gives the whole design in section *Engine clock
network*.

Your clock tree must give the engine's ``clk`` pin the following:

* A free-running clock. The engine gates its own clock when it is idle, and it needs the
  free clock to see a beat arrive at a stream port.
* A slew no worse than a ``BUFx2_ASAP7_75t_R`` gives into the pin, because the engine's
  constraints time every input, ``clk`` and ``pclk`` included, with that driver.
* An arrival ahead of your own flops on the engine's streams by the engine's latency from
  the pin to its registers' mean arrival. The port budgets below are counted from that mean,
  so whatever your tree misses it by comes out of them. ``pclk`` and the APB budget work in
  the same way.

The engine's Liberty views give that latency, from the ``clk`` pin to the mean arrival at
the top's registers, at each corner. ``make views`` writes them from the routed engine, one
OpenROAD session a corner, from constraints without the port driver.

.. list-table:: Latency from the ``clk`` pin to the registers' mean (engine views, final ECO result)
   :header-rows: 1

   * - Corner
     - Latency
   * - SS
     - 646 ps
   * - TT
     - 494 ps
   * - FF
     - 407 ps

Port timing
~~~~~~~~~~~

The engine's constraints (``constraints/spmv_engine.func.sdc`` and
``constraints/spmv_engine.shift.sdc``) give each port the part of the cycle that lies
outside the engine, counted from the mean clock arrival at the engine's registers. For an
input it is the latest arrival at the pin, and for an output the time that your logic needs
after the pin. Every minimum is 0 ps, so an input may change at the pin from that reference
edge on, and an output changes no earlier than that edge. Any hold that your flops need
beyond it is yours to fix. Every output is timed into 5 fF, so your first cell should stand
next to the pin.

.. list-table:: Port budgets in ``func``
   :header-rows: 1

   * - Ports
     - Clock
     - Outside the engine
   * - ``nz_tvalid``, ``nz_tlast``, ``nz_tdata``, ``rl_tvalid``, ``rl_tlast``, ``rl_tdata``,
       ``x_tvalid``, ``x_tlast``, ``x_tdata`` (in), ``nz_tready``, ``rl_tready``,
       ``x_tready`` (out)
     - ``clk``
     - 530 ps
   * - ``y_tready`` (in), ``y_tvalid``, ``y_tlast``, ``y_tdata`` (out)
     - ``clk``
     - 470 ps
   * - ``paddr``, ``psel``, ``penable``, ``pwrite``, ``pwdata`` (in), ``prdata``,
       ``pready``, ``pslverr``, ``irq`` (out)
     - ``pclk``
     - 5 ns
   * - ``scan_in[38:0]``, ``scan_out[38:0]``
     - ``clk``
     - 588 ps (half the period)
   * - ``scan_in[39]``, ``scan_out[39]``
     - ``pclk``
     - 5 ns
   * - ``rst_n``, ``presetn``
     - none
     - no budget outside (the engine allows 1,176 ps from the pin to its synchronizers, with
       no hold check)
   * - ``scan_en``, ``test_mode``
     - none
     - held low

In ``shift`` every port on ``clk`` or ``pclk`` gets 5 ns outside, half of the 10 ns period.
``scan_en`` and ``test_mode`` are held high there, with 5 ns on ``clk``, and ``rst_n`` and
``presetn`` are held released.

These budgets hold only while the engine's port registers are clocked close to their mean.
The specification's target is 59 ps (5% of the period) of the mean at SS and at FF. The
routed engine's port registers lie within 47.8 ps of their mean at SS, 38.7 ps at TT and
33.2 ps at FF (estimates), and its outputs meet their budget at SS except ``y_tvalid``, which misses by
1.3 ps (``build/signoff/spmv_engine_eco3``, run record *Engine second ECO round*).

Resets
~~~~~~

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain. Each is low active,
asserted asynchronously at its pin, passed through a two-flop synchronizer and used
synchronously, because the kit's scan flops have no reset pin. Keep both clocks running
while a reset is asserted and through its release, since the engine's registers are cleared
only on clock edges. The core reset is held for 16 ``clk`` cycles after its synchronizer
releases it, so that it passes every reset pipeline, and every clock gate of the ``clk``
domain is open while it is asserted. While a domain is in reset, none of its ports takes a
transfer.

The specification sets no order between the two resets. Either may be asserted and
released alone at any time, with the effects in the table below. At power-up you assert
both. The engine's testbench releases ``presetn`` first and ``rst_n`` 5.1 ns later, waits
until ``BRIDGE`` reads ``CORE_RESET`` set and ``CORE_IN_RESET`` clear, clears ``CORE_RESET``
and then sets ``CTRL.ENABLE``. After every core reset ``CTRL`` reads zero and
``BRIDGE.CORE_RESET`` stays set until software clears it, so your driver can tell that the
engine must be set up again.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - In its own domain
     - In the other domain
   * - ``rst_n``
     - stops the streams, empties every queue and pipeline and returns every engine
       register to its reset value
     - an APB access pending across the reset ends with ``pslverr``, or normally up to four
       ``pclk`` cycles after ``rst_n`` falls if the core took it before the reset, an access
       while the core is in reset ends at once with ``pslverr``, and ``BRIDGE.CORE_RESET`` is
       set
   * - ``presetn``
     - the APB port takes no access, an access in progress is dropped, and ``irq`` is held
       low. An access may start in the first ``pclk`` cycle after ``presetn`` rises. It ends
       normally, with up to two more wait states.
     - the engine's traffic is untouched. A write that had already reached the core may
       still land, and no other engine register changes

Scan
~~~~

The engine has 40 scan chains, each in one clock domain and at most 1,000 flops long, with
their ports on the west edge. The flow's stitching stage (``flow/spmv_engine/scan_stitch.tcl``)
builds them after global placement. Chain 8s+k runs through chain k of slice s, with one top
flop next to each of its ports, ahead of and behind the slice. Chains 32 to 38 hold the top's
``clk`` flops in columns along the strip, each starting and ending at a flop next to its
ports, and chain 39 holds the ``pclk`` flops. The four flops of the two reset synchronizers
are on no chain, and ``test_mode`` bypasses them.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops
     - Run
   * - 0 to 31
     - ``clk``
     - the slice's chain (885 or 886 flops) and two top flops
     - ``make check-scan-slice`` on the routed slice rebuilt at commit 12de727's flow
       (trace in ``build/checks/scan_slice``)
   * - 32 to 38
     - ``clk``
     - 578 or 579
     - the scan stitching stage of the engine's placement with the clock trunk on the
       frozen RTL (*Engine clock network trials* run record)
   * - 39
     - ``pclk``
     - 57
     - same

The frozen RTL has 4,171 top scan flops. The chains of this placement have not yet been
shifted end to end (``make check-scan-engine`` needs the routed engine).

To flush the chains:

#. Hold ``rst_n`` and ``presetn`` released and ``test_mode`` and ``scan_en`` high.
#. Clock ``clk`` and ``pclk`` at 10 ns.
#. Shift a pattern into every ``scan_in``. Each chain returns it at its ``scan_out`` after
   exactly its length in cycles, inverted once for each flop (the scan flops have only a
   ``QN`` output) and once for each inverter on the chain.

``make check-scan-engine`` does this in simulation of the engine's netlist. On the routed
engine of commit 1eb7c75's flow all 40 chains shifted with their traced lengths, 4,042 top
flops in all.

Power
~~~~~

The engine has one supply, ``VDD`` and ``VSS``, for its cells and its 40 RAMs. Its grid
(``flow/spmv_engine/pdn.tcl``) has rails on M1 and M2 and straps on M5, M6 and M7 (over a
slice, M5 holds the slice's own straps, which are its supply pins), and on M8 and M9 the
straps that your bumps feed. On each of M8 and M9 each rail has a 1.6 um bump strap every 50 um, with
1.2 um mesh straps every 10 um between them. Each bump stands where its rail's M9 and M8
bump straps cross, under a 16 um pad.

.. list-table:: Bumps of one engine, in um from the die's lower left corner
   :header-rows: 1

   * - Rail
     - Bumps
     - x
     - y
   * - ``VDD``
     - 68
     - 44.132 + 50i, i = 0 to 16
     - 34.17 + 50j, j = 0 to 3
   * - ``VSS``
     - 68
     - 19.132 + 50i, i = 0 to 16
     - 9.17 + 50j, j = 0 to 3

The positions are those of ``signoff/spmv_engine.bumps.toml``, which ``make engine-bumps``
writes from the grid stage (``flow/spmv_engine/bumps.tcl``), and sign-off's IR analysis feeds
each bump at five points 3 um apart along its M9 strap. Place your bumps at these positions,
mirrored with the engine if you mirror it.

The requirement is a static drop within 3% per rail at 1.25 times full-load power, and the
drops of the levels add. The engine's levels take all of it, 2.4% at full load (3% at 1.25
times full load), shared as 0.6% in the slice and 1.8% at the top and measured with the
supply fed at the bumps above. The drop from your supply to those bumps comes on top, and
the requirements give no figure for it, so it is what is left of the chip's own budget.

.. list-table:: Static drop at full load
   :header-rows: 1

   * - Level
     - Limit
     - Figure
     - Run
   * - slice
     - 0.6%
     - 0.25% (1.77 mV), met
     - ``build/signoff/spmv_slice_full3``
   * - engine top, earlier grid
     - 1.8%
     - ``VDD`` 5.80%, ``VSS`` 8.27%, open
     - ``build/signoff/spmv_engine_full2``, route of commit 1eb7c75's flow
   * - engine top, final result
     - 1.8%
     - ``VDD`` 3.17% (at a y RAM in the west column's south-west corner), ``VSS`` 2.67% (at
       a slice's feed terminal), open; sign-off feeds each slice at one terminal at its
       centre and counts each y RAM at 3.43 mW
     - ``build/signoff/spmv_engine_eco3``, run record *Engine second ECO round*
   * - engine top, PDNSim stand-in
     - 1.8%
     - ``VDD`` 2.64%, ``VSS`` 1.57%, each slice's current spread along its M5 pins and each
       y RAM at 1 mW
     - ``make engine-ir-spread``, run record *Engine static drop with each slice's current
       spread along its pins*

The west column's ``VDD`` drop lies between your bumps and M9: its nearest ``VDD`` bump column
stands 44 um in from the west edge. A bump plan with a ``VDD`` column near that edge has not
been tried.

Power is measured by sign-off's power check at TT over three runs of each level's
testbench: ``idle``, ``duty40`` (two nonzero beats in every five cycles) and ``workload``
(full load, the sustained workload run). Each figure below comes from the run named with it,
one ``signoff run --only power`` a load (``make power-runs``). The RAM figures, and the totals
that contain them, are estimates: the RAMs have typical views only, and the analysis counts
each x RAM at 3 mW and each y RAM at 1 mW when enabled. The targets are standard-cell power at
idle of at most 15% and at 40% duty of at most 55% of that at full load
(``make check-power-ratio``).

.. list-table:: Power of one slice (mW), the slice routed with the flow of commit db2b45f
   :header-rows: 1

   * - Load
     - Total (estimate)
     - Standard cells
     - RAMs (estimate)
     - Clock network
     - Leakage, cells and RAMs
     - Run
   * - idle
     - 25.35
     - 0.31
     - 25.03
     - 0.01
     - 1.35
     - ``build/signoff/spmv_slice_power_idle``
   * - 40% duty
     - 57.24
     - 13.79
     - 43.45
     - 3.62
     - 1.25
     - ``build/signoff/spmv_slice_power_duty40``
   * - full load
     - 73.10
     - 29.59
     - 43.51
     - 6.33
     - 1.24
     - ``build/signoff/spmv_slice_power_workload``

The slice's standard cells draw 1.1% of their full-load power at idle and 46.5% at 40% duty.

.. list-table:: Power of the engine (mW), second ECO round's result, each slice at its own run's figure
   :header-rows: 1

   * - Load
     - Total (estimate)
     - Top's standard cells
     - Slices and RAMs (estimate)
     - Clock network
     - Leakage, top's cells and RAMs
     - Run
   * - idle
     - 302.73
     - 1.18
     - 301.55
     - 0.96
     - 1.09
     - ``build/signoff/spmv_engine_power_idle``
   * - 40% duty
     - 328.78
     - 8.89
     - 319.89
     - 5.78
     - 1.08
     - ``build/signoff/spmv_engine_power_duty40``
   * - full load
     - 332.54
     - 12.61
     - 319.93
     - 6.70
     - 1.08
     - ``build/signoff/spmv_engine_power_workload``

With the four slices' standard cells added, the engine's standard cells draw 2.44 mW at idle,
63.97 mW at 40% duty and 131.07 mW at full load, which is 1.9% and 48.8% of full load
(``make check-power-ratio``: pass). The top's own cells alone are at 9.4% and 70.5%, since
its stream registers and clock trunks run at every beat. Sign-off counts each y RAM at its
Liberty's power (2.43 mW at full load) plus the 1 mW of the limits, which it adds, so the
y RAMs stand at 3.43 mW each in the totals and in its IR analysis.

Keep-outs and abutment
~~~~~~~~~~~~~~~~~~~~~~

Treat the engine's outline as blocked to your signals on every layer. The engine's signals
use M1 to M7 over the whole outline (the slices M1 to M5, the top M1 to M7, crossing the
slices on M6 and M7), and M8 and M9 carry its grid and no signal. Your only metal over the
engine is the bump connection at the positions above.

The die is 864.864 x 194.94 um and its core is inset 1.08 um on every side (floorplan step
of ``build/spmv_engine``). The outline must not grow. The sign-off limits hold the die to
168,600 um2, and this outline has 168,596.6 um2.

Only the east edge has no pins, so two engines can abut without a channel only east edge
to east edge, one of them mirrored about its vertical axis (MY). Every other edge needs room
for what it meets: the fabric's wiring at the north edge (1,163 pins), the vector unit's at
the west end of the south edge (131 pins), and APB, interrupt and test at the west edge (166
pins). The bumps are placed from each engine's own core, and 864.864 um is not a multiple of
50 um, so the 50 um pattern does not continue across an abutment and your bump map must
follow each placed engine.

What has been checked
~~~~~~~~~~~~~~~~~~~~~

The engine is not signed off. Only ``SIGNOFF PASS`` from sign-off counts, and no engine run
has given it. Every open item stands in signoff/pending with its figure and cause. The setup,
hold, port-register and flat timing figures are estimates, because they rest partly on the
RAMs' Liberty views, which are typical only and are read at SS and FF as well.

.. list-table::
   :header-rows: 1

   * - Item
     - Result
     - Run
   * - Bench, coverage, mutants and gate-level runs on the frozen RTL
     - pass (15 of 15 bench items at 15.987 nonzeros a cycle, lines 99.84%, branches
       99.83%, mutants 93.3%, 22 of 22 gate-level runs)
     - ``build/signoff/spmv_engine_full3`` (second ECO round)
   * - Equivalence, structure, crossings, constraints and exceptions
     - pass
     - same
   * - DRC
     - pass
     - same
   * - Control outputs after reset in a four-state run
     - none unknown in 424 checks
     - ``make check-four-state`` in CI
   * - Scan shift through every chain, utilization, clock gating, SLVT share, RAM enables
       in idle cycles
     - pass (40 chains)
     - ``make own-checks`` on the third ECO round
   * - Slice sign-off
     - ``SIGNOFF PASS``
     - ``build/signoff/spmv_slice_s17``
   * - Engine setup and hold at SS, TT and FF in both modes
     - met, except output setup on ``y_tvalid`` (-1.3 ps at SS, an estimate)
     - ``build/signoff/spmv_engine_eco3`` (final result)
   * - Engine port skew and clock-pin slew
     - met (47.8 ps at SS against 58.8 ps, an estimate; 44.1 ps at TT against 60 ps)
     - same
   * - Engine slew
     - 4 pins over 320 ps at SS, on the enable net of one clock gate: open
     - same
   * - Engine routing and LVS
     - no routing violation, no short or open; 1,560 wells inside the slices judged without
       the slices' taps, for which the slice's own LVS stands in ('tool:')
     - same
   * - Engine static drop and power
     - as in *Power* above
     - as above
   * - Engine LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC
     - written by ``make views`` from the final result, one OpenROAD session a corner; read
       back only for the latency figures above
     - ``build/spmv_engine/views``
   * - Flat timing across the hierarchy
     - FAIL on the third ECO round (setup -78.9 ps flat at SS, -35.7 ps across a slice's
       edge; hold -2.0 ps at FF, +3.2 ps across an edge; estimates)
     - ``make check-flat-timing``
   * - DRC and the function checks on the third ECO round's result
     - not run; it differs from the second round's by 9 resized cells
     - none
   * - ``make signoff`` in one go from a clean checkout
     - not run
     - none
