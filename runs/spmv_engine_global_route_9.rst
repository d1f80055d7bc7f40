Engine rebuilt with spread row-length pins and corrected trunk cells
====================================================================

Flow of commit 785db39 (``rl_tdata`` pins evenly over the 120 um at the north centre; trunk
cells in their rows' orientation and with their supply pins connected), on the abstract of
the rebuilt slice's tree stage, from the floorplan:
``make engine-grt ENGINE_BUILD=build/spmv_engine_rl ENGINE_SLICE_VIEWS_DIR=build/spmv_engine/slice``,
four threads, beside the slice's ECO on eight.

.. list-table::
   :header-rows: 1

   * - Figure
     - Previous build (runs/spmv_engine_global_route_8.rst)
     - This build
   * - ``rl_tdata`` pins
     - x = 421.8 to 434.8 um
     - x = 372.9 to 492.0 um
   * - trunk stage
     - 117 cells, orientation not set, supplies unconnected
     - 117 cells, 234 supply pins connected
   * - densest 10 um column of the band (cell area over the band's area)
     - 62.1% (x = 420 to 430 um)
     - 62.6% (x = 320 to 330 um, as before); the centre at most 56.0%
   * - tree: setup, hold, hold cells
     - -38.7 ps, +4.6 ps, 2,307
     - -40.9 ps, +4.7 ps, 2,436
   * - tree: port registers off the mean, SS / FF
     - 35 ps / 22 ps
     - 35 ps / 21 ps
   * - tree: slices' clock pins at SS; clock-pin slew
     - 253/252/252/252 ps; 28.0 ps
     - 255/255/254/254 ps; 27.6 ps
   * - first global route
     - no overflow after 15 rounds
     - overflow after 30 rounds: total 73 (M7 52, M5 19, M6 2), stopped with GRT-0116

The 70 routing cells with overflow are all vertical but one, between x = 310 and 350 um and
y = 175 and 185 um, where the band meets the top of slice 1; the nets in them are the x
broadcast to slice 1 (``slice_x_data``), the return path from slices 1 and 2
(``g_return``) and top logic there. The band's cell density at x = 320 to 340 um is the
same in both builds, so the spread pins did not move cells there; the first route of the
previous build passed this spot with no overflow, and this one did not. The cause has not
been traced further, and no detailed route was made of this build.

A second first route of the same database with 80 rounds in place of 30 (stage settings given
on make's command line: ``ENGINE_GRT_ARGS='SKIP_INCREMENTAL_REPAIR=1
GLOBAL_ROUTE_ARGS="-congestion_iterations 80 -congestion_report_iter_step 10 -verbose"'``)
tests whether the spot is short of tracks or of rounds. Its congestion reports count the
routing cells with overflow: 251 after 10 rounds, 48 after 20, 75 after 30, 52 after 40, 27
after 50, 9 after 60 and 10 after 70, and none after round 73; the route took 6,376 s
(106 minutes, against 10 minutes for 15 rounds on the previous build). After repair and its
incremental routes (241 hold buffers) the stage read:

* overflow 0 in total after repair;
* setup -15.3 ps (TNS -37.3 ps), hold +4.3 ps, worst of both corners; 7 slew misses in the
  flow's view;
* port registers 38.0 ps (SS) and 23.8 ps (FF) off the registers' mean, slices' clock pins
  265/265/264/264 ps at SS (spread 0.6 ps); clock arrivals +1.0% on the tree's estimate,
  worst register 2.4%; clock-pin slew 29.2 ps.

Its gate figures pass (setup within 30 ps, no overflow). The stage's comparison of the top's
registers with the slices' (-87 ps at SS, -40 ps at FF) is not valid: the slice abstract in
build/spmv_engine/slice, which that report reads from its folder, was rewritten from the
final slice while this stage ran. This database was not routed in detail; the spot above
slice 1 needs a cause before the engine is built on the final slice's views, since a first
route that needs 73 rounds leaves no margin.
