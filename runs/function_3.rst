Three lanes a slice, and passes of many small blocks
===================================================

Two faults of the engine's function were found with streams that the specification allows.

The engine built with ``LANES`` = 3 instantiated its four slices without passing ``LANES``,
so each slice was elaborated with four lanes. Its 192-bit nonzero input took the engine's
144-bit lane group zero-extended, and every beat had a fourth lane with pad bit 0, value
+0.0 and column 0. That lane took the slot's next row or the next nonzero of the open row,
and at the pass end it met the end-of-pass entry and raised ``ORDER``. ``LANES`` now lives
in one package, ``spmv_config_pkg``, which the engine, the slice and the bench read, and the
engine instantiates its slices with no parameter override. Passing ``LANES`` to the slice
instances was tried first: sign-off's design check of the slice, whose bench is the engine's,
failed it (``bench/parameters: 4 overrides of the design's parameters:
rtl/engine/spmv_engine.sv:388 spmv_slice #``), since a hardened block is instantiated with
no parameter override.

A pass of more than ten blocks of one to three rows hung. The row-length distributor takes
a beat only when every slice's queue has room, and a slice's queue also holds a block's end
until the y collector has a free block count. The stream writer put a slice's ``0x8001``
entries for blocks after its last row behind the last nonzero beat. Slice 0 then waited for
bank 0's credit to enter block 2 with its queue full of the rows of later blocks, while
block 0's count needed the ``0x8001`` entries of slices 1 to 3 in a row-length beat that was
never taken. The writer's rule changed instead of the engine: a slice's ``0x8001`` entry for
block b now goes with the nonzero beat in which block b's first row starts, or with a later
beat if the slice's previous entry comes later. Every entry of block b then comes before the
first row of block b+2 (specification, *Row-length stream* and *Two open blocks*;
integration notes, *Writing the streams*). The model's tests check this order on every case
and see it fail on the old placement of the 12-block pass.

Tests
-----

New cases from the model's writer (``make cases``), run in the bench's ``short`` run and,
for ``blocks120``, in ``backpressure`` with random gaps and random ``y_tready``:

* ``full_beat``: slice 0's first row on every lane of a beat at three lanes, its second row in
  the next beat. At three lanes this is the pass 14000, 64000, 128000, 256000 and 16000,
  64000, 128000, 256000.
* ``blocks12``, ``blocks200``: 12 and 200 blocks of one row of one nonzero, without the
  permutation.
* ``blocks120``: 120 blocks of one to three rows of one to three nonzeros.
* ``rows0`` to ``rows3``: 4,000 rows of one length in blocks of 1,024 rows, for the result
  rate of short rows (``FIGURE results_per_cycle_rowsN``).

The engine's bench also runs at three lanes (``make check-lanes3``, part of ``make check``):
it is built with a copy of ``spmv_config_pkg`` that sets ``LANES`` = 3, reads the cases of
``tests/cases/lanes3`` and runs ``workload``, ``short``, ``backpressure`` and ``reload``.

Before and after
----------------

Each test was run on the tree before the change (the RTL or the writer of commit fb1e4e8)
and after it.

.. list-table::
   :header-rows: 1

   * - Test
     - Before
     - After
   * - ``short`` at three lanes, ``full_beat`` first
     - BENCH FAIL: y beat 1 is ``487a0000 47fa0000 477a0000 00000000``, expected word 0
       ``467a0000``
     - BENCH PASS
   * - ``workload`` at three lanes
     - BENCH FAIL at y beat 0
     - BENCH PASS, 11.992 nonzeros a cycle
   * - ``short`` at four lanes, ``blocks12`` from the old writer
     - watchdog: x 1/1, nz 6/6, rl 6/12, y 0/12 beats, every ready low
     - BENCH PASS
   * - the same with ``blocks200`` in its place
     - watchdog: nz 7/100, rl 6/200, y 0/200
     - BENCH PASS
   * - the same with ``blocks120`` in its place
     - watchdog: nz 7/134, rl 7/164, y 0/120
     - BENCH PASS

The old writer gave 12, 200 and 164 row-length beats for the three passes; the new one gives
6, 100 and 70. Of the earlier cases only ``short`` changed (its row-length stream).

Result rate of short rows, rows a slice takes a cycle over the nonzero stream's window
(``short`` run; four lanes in ``build/signoff/spmv_engine_function4``, three lanes in
``make -C tests/engine lanes3``):

.. list-table::
   :header-rows: 1

   * - Nonzeros a row
     - Four lanes
     - Three lanes
   * - 0
     - 0.810
     - 0.755
   * - 1
     - 0.810
     - 0.755
   * - 2
     - 1.005
     - 0.799
   * - 3
     - 0.779
     - 1.000

Rows of two at four lanes read 1.005, above the result port's one a cycle, because the
window of the nonzero stream ends before the last results have left the slices.

Netlist
-------

``make engine-slice-abstract engine-synth`` with the engine's RTL before and after the change,
each in a build folder of its own and on the same slice abstract (of the placed slice), wrote
netlists of 91,529 lines that differ only in the ``src`` attributes of the top module and of
the four slice instances (file name and line). The slice's
synthesis (``make slice-final-result``, synthesis stage) wrote a netlist identical to the one
of the RTL before the change (333,339 lines).
The four-lane layout, its ECO rounds and its sign-off figures therefore stand for the changed
RTL.

Sign-off runs
-------------

``signoff run signoff/spmv_engine.toml --only lock,design,bench,coverage,mutants -j 4 --out
build/signoff/spmv_engine_function4``: SIGNOFF PARTIAL, five groups pass.

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
   * - Bench runs
     - 15 of 15 items, 15.987 nonzeros a cycle on the workload, 16.000 on rows of four
   * - Lines covered
     - 99.839% (1,237 of 1,239; not ``slice_feeder.sv`` lines 85 and 86)
   * - Branches covered
     - 99.832% (594 of 595)
   * - Mutants caught, all
     - 93.3% (28 of 30), survivors 10 and 35
   * - Mutants caught, control
     - 90% (18 of 20), survivors 94 and 100

The four survivors are those of run record *Surviving mutants and the bench's new checks*,
with the same draw. The slice's ``signoff run signoff/spmv_slice.toml --only
lock,design,bench,coverage,mutants --out build/signoff/spmv_slice_function4`` passes its five
groups: 14 of 14 bench items (the slice tested as the engine's four instances), lines 99.717%
and branches 99.712%, mutants 90% (27 of 30) and 85% for control (17 of 20), whose survivors
14, 26, 31, 99, 100 and 113 are those of the same run record. The four-state reset run passes (424 checks).

Not run on this change: the gate-level runs, equivalence on the final netlist and the layout
checks, which need the engine's routed database.
