Core resets as a slice's block ends
===================================

The y collector registers each slice's block row count (``block_valid``, ``block_rows``) for a
cycle before it queues it, and the register's valid bit is cleared by the core reset
(``rtl/engine/y_collector.sv``, the ``block_in_valid_q`` register). With that clear taken out,
every bench run still passed. A core reset that reaches the collector while a registered row
count waits to be queued then leaves the bit high through the reset, and the first cycle after
the reset queues the old row count as the first block of the next pass. No bench run put a core
reset in that cycle: the bench's other core resets fall while the engine is idle, after an
``ORDER`` error has stopped it, or at one point of the ``rows4`` case, whose two blocks of 1,024
rows end far from it.

The RTL is unchanged. The bench's ``reset_core`` run has a new phase.

Test
----

``reset_core`` now applies a core reset (``rst_n`` low for 3 ns) in each of 40 consecutive
``clk`` cycles, counted from the 20th nonzero beat of the ``blocks120`` case (120 blocks of
one to three rows), one reset for each cycle. Each reset is followed by the bridge's reset
notice, a check that ``CTRL`` reads 0, and the ``rows4`` case from the start, whose y is
checked beat by beat and whose ``PASS_COUNT``, ``NZ_COUNT``, ``Y_COUNT`` and ``ERROR`` are read
at its end. The specification (*Clocks, resets and modes*) says that a core reset empties
every queue and pipeline; a row count left from before the reset gives ``rows4``'s first block
the row count of a small block, and its first y beat comes out short.

The length is the bench's ``RESET_SWEEP_CYCLES``. With the fault (below), the resets that
failed were those 6 to 9, 37, 41, 69 and 73 cycles into the window: in this pass the cycles in
which a reset meets a registered row count come about 30 cycles apart, so a window of 40
cycles holds at least one of them.

Before and after
----------------

The bench was built with Verilator, as sign-off builds it, against the RTL as it is and
against a copy with the clear of ``block_in_valid_q`` replaced by an empty statement (line 90
of ``rtl/engine/y_collector.sv``). Neither copy was committed.

.. list-table::
   :header-rows: 1

   * - RTL
     - ``reset_core`` before the new phase
     - ``reset_core`` with it
   * - as committed
     - BENCH PASS, 23,051 cycles
     - BENCH PASS, 94,531 cycles
   * - without the clear
     - BENCH PASS
     - BENCH FAIL at the reset 6 cycles into the window: ``rows4: y beat 0 (block 0, rows 0 to
       3) is 0000000000000000c0758958c0a69470 last 1, expected
       3dc1d2c2425d6cd6c0758958c0a69470 last 0``

A scratch copy of the bench that runs one reset of the window at a time, given by a plusarg
(not committed), run against the copy without the clear, failed for the resets 6, 7, 8, 9 and
37 of 0 to 39, and for 41, 69 and 73 in a further run of 24 to 80; every other reset of
those windows passed.

The copy without the clear was built once more with the committed bench (after the edit
named under *Sign-off runs*) and failed ``reset_core`` with the same message.

The project's four-state run in Icarus (``scripts/four_state_check.sh``) on a clone with the
same change passes (424 checks): the register holds an unknown value through the first reset,
and the queue's ``if (push)`` treats an unknown as false, so no unknown reaches a control
output. That run cannot show this fault; the bench phase above does.

Sign-off runs
-------------

``signoff run signoff/spmv_engine.toml --only lock,design,bench,coverage,mutants -j 6 --out
build/signoff/spmv_engine_function5``: SIGNOFF PARTIAL, five groups pass.

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
   * - Bench runs
     - 15 of 15 items, 15.987 nonzeros a cycle on the workload, 16.000 on rows of four;
       ``reset_core`` 94,531 cycles (the longest run)
   * - Lines covered
     - 99.839%
   * - Branches covered
     - 99.832%
   * - Mutants caught, all
     - 93.3% (28 of 30), survivors 10 and 35
   * - Mutants caught, control
     - 90% (18 of 20), survivors 94 and 100

``signoff run signoff/spmv_slice.toml --only lock,design,bench,coverage,mutants -j 6 --out
build/signoff/spmv_slice_function5``: SIGNOFF PARTIAL, five groups pass: 14 of 14 bench items,
lines 99.717% and branches 99.712%, mutants 90% (27 of 30, survivors 14, 26 and 31) and 85%
for control (17 of 20, survivors 99, 100 and 113).

Both runs read the bench as committed. A first pair of the same runs, on the bench before its
last edit (which moved four repeated lines into the task ``restart_case`` and changed no
stimulus), gave the same figures except one: the slice's run set mutant 14, which inverts a
clock gate's test enable, aside by sign-off's rule for scan-mode mutants and redrew it, and
read 93.3% for all mutants. The run on the committed bench kept it as a survivor. The
figures above are those of the runs on the committed bench.

The survivors are those of run record *Surviving mutants and the bench's new checks*, with
the same draw. The removed clear of ``block_in_valid_q`` is not among sign-off's drawn mutants
in either run; it was run only as the copy above.

Not run on this change: the gate-level runs, which need the routed netlists; the bench at
three lanes (``make check-lanes3``) does not run ``reset_core``.
