Engine ECO session, first trial
===============================

A trial of the engine's ECO session (``flow/spmv_engine/eco.tcl``, commit 86e8b55) on the
first detailed route of the designed clock network (runs/spmv_engine_route_5.rst), run by
hand with the same ORFS ``run`` calls as ``make engine-eco``, since that route's stage stamps
had already moved on to the pin change: the base views at slow and fast
(``views_out.tcl``, into build/spmv_engine/base_views), then the ECO session with the
make file's settings (slew and capacitance margins 10%, hold margin 5 ps, setup margin
10 ps), four threads. That route has 1,503 routing violations and the 39 trunk cells of the
wrong orientation, and the slices are timed by the tree-stage abstract, so the figures
test the stage, not the engine.

Base views: clock latency from the pin to the registers' mean 656 ps at SS and 420 ps at FF.

.. list-table:: The ECO session's own figures (both corners, extracted top, abstract slices)
   :header-rows: 1

   * - Step
     - Setup
     - Hold
     - Slew misses
   * - before
     - -112.7 ps (TNS -4,206.6 ps)
     - -80.5 ps (TNS -17,561.8 ps)
     - 37
   * - after repair_design
     - -112.7 ps
     - -80.5 ps
     - 10
   * - after setup repair (79 resized, 1 cloned, 3 pin swaps)
     - +0.3 ps
     - -80.5 ps
     - 10
   * - after hold repair (1,105 hold cells; RSZ-0064)
     - +0.4 ps
     - -54.9 ps (TNS -218.9 ps) at ``u_row_length.tready_q``/D
     - 10

The session legalized the changed cells, destroyed the wires of 1,294 of the 2,432 changed
nets, and wrote 6_0_eco.odb; its detailed route was not run on this faulty route. The
session's cell count read -46,711, because it counted before the fill was removed; it now
counts after. The route shows setup and hold far worse on extracted parasitics than the
global route's +0.9 and +5.0 ps; this route's shorts and its slices' abstract views make
that comparison unreliable, and it has not been traced.
