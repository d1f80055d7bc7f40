Testbench, coverage and mutants on the first full RTL
=====================================================

These runs judged the engine testbench on the RTL at commit 95d7e81, the commit at which
the RTL is frozen for the trial netlist. Each was a ``signoff run`` with ``--only`` and an
``--out`` folder of its own under build/signoff.

Bench
-----

All eleven runs pass on the RTL at both levels (``lead_bench2`` for the engine,
``lead_slice_bench`` for the slice tested where it stands as ``dut.u_slice_0`` to
``dut.u_slice_3``).

::

    PASS  bench        15 of 15 items passed, 74 s
    figures: bench_nz_per_cycle=15.987 ... bench_nz_per_cycle_duty40=6.398 ... bench_nz_per_cycle_rows4=16

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Limit
   * - ``nz_per_cycle``, workload (3 blocks of 1,024 rows, 4 to 16 nonzeros)
     - 15.987
     - at least 15.8
   * - ``nz_per_cycle_rows4`` (rows of exactly four nonzeros)
     - 16.000
     - 16 (specification)
   * - ``nz_per_cycle_duty40`` (two beats in every five cycles)
     - 6.398
     - 6.4 offered

Coverage
--------

``lead_coverage``: lines 99.3%, branches 98.4% (limit 90% each). One point in code that
constants switch off was not counted. The FP32 adder and multiplier branches for special
values were reached only by the bench's special-value runs, which were added after this run.

Mutants
-------

The first run (``lead_mutants``, RTL at bf5e3b0 with the bench of that time) caught 20 of
30 mutants over all modules and passed the control bar. The bench then gained special FP32
values, a tile without ``x_tlast``, column limits at their boundary, ORDER faults injected
into one slice at a time, back-to-back core resets and random gaps on every stream. The CI
run at commit e732ce9 (``ci_engine_function``) caught 23 of 30 and still passed the control
bar.

::

    FAIL  mutants      1 of 2 items passed, 852 s
            fail all: 76.667 % (at least 85), 23 of 30 caught (7 others proved equivalent, 2 set aside)

The seven survivors are the engine gate's hold count and its x transfer term, a
carry-save bit of a multiplier, an alignment term of the accumulator's adder, a term of the
row-length unit's end walk, a term of the y row tracker and the bridge's reset-notice
handshake. None of them has yet been reached at the ports by a run. The miss stands in
signoff/pending.

Not run
-------

Gate-level simulation, equivalence and every layout check need the routed databases and
were not run here.
