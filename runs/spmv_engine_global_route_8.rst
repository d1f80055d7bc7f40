Engine global route with incremental routes after repair
========================================================

Flow of this commit, on the abstract of the rebuilt slice's tree stage
(``make engine-grt ENGINE_SLICE_VIEWS_DIR=build/spmv_engine/slice``, four threads, build
folder ``build/spmv_engine``). The tree stage was rerun by make on the same placement and
repeats trial 2 of runs/spmv_engine_parasitics_1.rst to the last digit: setup -38.7 ps,
hold +4.6 ps with 2,307 hold buffers, port registers 35 ps (SS) and 22 ps (FF) off the
registers' mean, slices' clock pins 253/252/252/252 ps at SS, clock-pin slew 28.0 ps.

Change
------

The stage repaired on the first route's parasitics and then routed the whole design a
second time. Two faults lay in that order:

* ``detailed_placement`` after ``repair_design`` moved cells up to 71.5 um without an
  incremental route around it, so that the next estimate timed the moved cells' nets on
  their old routes. Trial 2 then read -253.1 ps of setup into ``u_clock.hold_q[1]`` and
  hold repair stopped at -28.6 ps on a scan input.
* The second full route after repair did not remove its overflow in the band's centre
  (trial 2: 170 routing cells after 30 rounds, stopped after 67 minutes).

The stage now wraps each ``detailed_placement`` in ``global_route -start_incremental`` and
``-end_incremental``, as the flow's own repair does, and drops the second full route.
``global_route`` sets the congestion allowance anew at each call, so each incremental call
carries ``-allow_congestion`` and the last one reports its congestion table, whose total
overflow the stage writes to its figures; the gate before detailed routing refuses any
overflow. (The first attempt of this change counted overflow from the router's congestion
report, which the router writes only when there is overflow: the stage stopped with no
report, as its check requires, and was run again with the table.)

Result
------

.. list-table:: First global route, repair and incremental routes (both corners loaded)
   :header-rows: 1

   * - Figure
     - Trial 2 (two full routes)
     - This run
   * - first route
     - no overflow after 15 rounds
     - the same, 624 s
   * - repair_design
     - 126 buffers, 38 resized
     - the same
   * - setup before repair
     - -253.1 ps, 70 endpoints
     - -122.1 ps, 29 endpoints (u_clock.hold_q[1])
   * - setup after repair
     - +1.7 ps
     - +0.9 ps (3 buffers, 34 resized)
   * - hold before repair
     - -39.1 ps, 282 endpoints
     - -14.0 ps, 171 endpoints
   * - hold after repair
     - -28.6 ps (u_row_length.data_q[36]/SI)
     - +5.0 ps, 171 hold buffers
   * - overflow after repair
     - 170 routing cells after the second full route
     - 0 (incremental route's table)
   * - port registers off the mean, SS / FF
     - not reached
     - 35.9 ps / 22.7 ps
   * - slices' clock pins, SS
     - not reached
     - 259/259/258/258 ps (spread 0.6 ps)
   * - clock arrivals against the tree's estimate
     - not reached
     - mean 646 ps against 640 ps (+1.0%), worst register 4.8%
   * - worst register clock-pin slew (SS)
     - not reached
     - 35.7 ps
   * - slew and capacitance misses (flow's view)
     - not reached
     - 3 and 0
   * - stage time
     - stopped
     - about 24 minutes

A diagnostic script read the gcell grid saved in ``5_1_grt.odb`` layer by layer (M2 to M7):
no gcell's usage exceeds its capacity, which agrees with the incremental route's table.

The gate before detailed routing passed on these figures (overflow 0, setup +0.9 ps, port
registers within 59 ps, slices' clock pins within 15 ps). Detailed routing of this
database is recorded separately.
