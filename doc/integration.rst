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
beat, the writer collects each slice's new fields: first a ``0x8001`` entry for every block
that has no row for the slice and lies between the slice's previous row and its new one, then
the lengths of the rows that start in the beat, with bit 12 set on the slice's last row of a
block. If every slice's new fields fit into the open row-length beat (two fields a slice),
they go in. Otherwise the open beat is closed with ``0x8000`` in its free fields, and the new
fields start the next beat, continuing into further beats if a slice has more than two.
The ``0x8001`` entries for blocks after a slice's last row go in after the last nonzero beat,
and the last row-length beat carries ``rl_tlast``.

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
