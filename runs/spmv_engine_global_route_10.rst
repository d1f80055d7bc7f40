Engine on the final slice's views: tree and first global route
==============================================================

Flow of commit 8849dea (that of commit 785db39, with the first global route's 80 rounds of
congestion repair now set in flow/spmv_engine.mk), on the hand-off views of the signed-off
slice (build/spmv_slice/views, run ``spmv_slice_s17``), from the slice abstract through
global route in build/spmv_engine: ``make engine-slice-abstract && make engine-grt``, four
threads. The stages up to the tree ran on 2026-12-23 from 06:02 to 06:35, the global route
from 07:04 to 07:20.

.. list-table::
   :header-rows: 1

   * - Figure
     - Tree stage
     - Global route, after repair and its incremental routes
   * - setup, worst of SS and FF
     - +14.6 ps
     - -25.7 ps (TNS -25.7 ps, one endpoint)
   * - hold, worst of SS and FF
     - +5.0 ps, 2,267 hold cells
     - +4.9 ps, 124 more hold buffers
   * - port registers off the registers' mean, SS / FF
     - 35 ps / 21 ps
     - 37.1 ps / 22.8 ps
   * - slices' clock pins at SS (spread)
     - 258/257/257/257 ps (1 ps)
     - 263/262/262/262 ps (0.6 ps)
   * - top's registers less the slices' registers, SS / FF
     - -55 ps / -27 ps
     - -54.2 ps / -26.1 ps
   * - worst register clock-pin slew at SS
     - 28.9 ps
     - 37.3 ps
   * - clock arrivals against the tree's estimate
     -
     - mean +1.0%, worst register 2.2%
   * - overflow
     -
     - none: the first route needed 14 of its 80 rounds (388 s); none after repair

The top-less-slices figures are valid here, since the slice abstract was not rewritten while
the stages ran. The one setup miss is an output path: the core reset synchronizer's last
stage (``u_reset.u_core_sync.stage_q[1]``) through two buffered wires across the strip to
``y_tvalid``, 1,341.7 ps against its output budget; 3 slew misses remain in the flow's view.

The spot above slice 1's top edge that needed 73 rounds on the tree-stage abstract
(runs/spmv_engine_global_route_9.rst) cleared in 14 rounds on the final views. Slice 1 has
163 of its M5 pins between x = 300 and 360 um at its top edge (y = 183.06 um, 11.9 um below
the die's top), where the band's routing cells straddle the slice's edge and lose M5 to the
slice's blockage; the other slices have the same pins at the same offset but lie further
from the band's centre, where the top's stream logic sits. That is where the demand comes
from; why the tree-stage abstract needed so many more rounds was not traced.

The gate before detailed routing passed (``route_gate.py``: overflow 0, setup -25.7 ps
within 30 ps, port registers 37.1 and 22.8 ps within 59 ps, slices' pins within 0.6 ps), and
``make engine-route`` started on twelve threads.
