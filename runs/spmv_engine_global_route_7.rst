Engine trunk drawn before global route
======================================

Note added later: the sessions and stages of this record read the trunk's SPEF over the
estimate, which left every other net without wire parasitics (*Engine parasitics with the
trunk's own route*). Its timing and clock-arrival figures were made in that view and are
superseded there.

The previous record (*Engine global route with the designed clock network*) found that the
first full global route already moves the slices' clock branch by about 100 ps. These runs
find where, and draw the trunk's wires before the rest of the engine is routed. All runs
are on the engine of this flow in ``build/spmv_engine`` with the base slice's views (slice
flow of commit db2b45f); separate OpenROAD sessions on the tree stage's database use the
flow's layer settings and the SS views, four threads.

Where the first route moves the trunk
-------------------------------------

A session of its own routed the tree stage's database as the flow does (FastRoute, clock
nets on M4 to M7, 13 rounds against overflow) and compared each trunk net's routed length
with its pins' half perimeter (``grt::route_layer_lengths``):

.. list-table:: Trunk nets after the first full route (um)
   :header-rows: 1

   * - Net
     - Half perimeter
     - Routed
     - Of it on M5 and M7 (vertical)
   * - ``clock_slice_pair_0_net`` (to slices 0 and 1)
     - 202.4
     - 353.1
     - 55 and 94
   * - ``clock_slice_pair_1_net`` (to slices 2 and 3)
     - 202.4
     - 254.6
     - 31 and 20
   * - ``clock_slice_centre_net``
     - 404.4
     - 541.8
     - 127 and 10
   * - ``clock_gated_l3_2_net``
     - 53.9
     - 171.7
     - 2 and 113
   * - ``clock_free_l3_2_net``
     - 53.9
     - 190.0
     - 1 and 133
   * - ``clock_free_l0_0_net``
     - 431.4
     - 603.3
     - 3 and 167

The trunk runs along the band on the horizontal layers (M4 and M6). In the rounds against
overflow, the router moved its legs up or down out of the band's crowded rows, over the
slices or the RAM columns, and back: vertical runs of 50 to 170 um on legs that need none.
The slices' leg to slices 0 and 1 took the longest detour, which is the 100 ps between the
two slice pairs.

Two other routers or settings were tried first, each in a session of its own:

* CUGR (``global_route -use_cugr``) routed in 51 s and kept the trunk straight (slices' pins
  327.1, 327.1, 321.4 and 321.3 ps at SS), but left 12,884 nets with overflow (25,347 of
  total wire overflow) under the flow's layer adjustments; not usable.
* Clock nets on M6 and M7 only (earlier record): slices' pins 346 to 300 ps; in the flow's
  stage it needed 15 rounds and left setup worse after repair.

The trunk routed alone
----------------------

``set_nets_to_route`` restricts the global router to the 74 nets under the trunk's rule.
Routed alone, the trunk is straight (4,703 um against 4,561 um of half perimeter on M6 and
M7) and the slices' pins lie within 1 ps. The detailed router then draws those nets alone:

.. list-table:: Detailed route of the trunk alone (separate sessions)
   :header-rows: 1

   * - Trunk layers
     - Time (four threads, pin access included)
     - Violations after each round
   * - M4 to M7
     - 693 s
     - 2, 0
   * - M6 and M7, double width and spacing
     - 1,118 s
     - 1,585, 82, 52, 6, 3, 3, 0

The global router leaves a net that has wires alone (it routes only nets without wires),
so a full global route after that keeps the trunk's course, and it kept the trunk's 74
guides. It needed the same 13 rounds against overflow (409 s).

It gives a net with wires no parasitics either: the estimate after that route read the
slices' pins at 161 ps and the registers' mean at 502 ps, without the trunk's wire. The
trunk's parasitics therefore come from its own route: the estimate of the trunk routed
alone is written as SPEF, and read over every later estimate (``read_spef`` replaces those
nets' parasitics and keeps every other net's, which a session checked; repair of slew and
setup after it did not replace them).

.. list-table:: Clock arrivals at SS, trunk drawn on M6 and M7, then a full global route
   :header-rows: 1

   * - Figure
     - Placement estimate with the trunk's own parasitics
     - Full global route with the trunk's own parasitics
   * - Registers' mean (4,374 clock pins)
     - 670.0 ps
     - 678.2 ps (+1.2%)
   * - Latest register
     - 703.7 ps
     - 715.9 ps
   * - Slices' clock pins, 0 to 3
     - 272.6, 272.5, 272.0, 271.9 ps
     - 278.2, 278.2, 277.8, 277.5 ps

Against the first full route with the trunk routed among everything else (registers' mean
788.5 ps, latest 859.1 ps, slices' pins 414.7 to 314.3 ps), the drawn trunk keeps the
arrivals within 1.2% of the estimate and the slices' pins within 1 ps.

The flow
--------

The tree stage now ends by drawing the trunk (``flow/spmv_engine/clock_trunk_route.tcl``,
called from ``post_cts.tcl``): once the slices' delay section is set, it holds every cell
on the trunk's nets in place, keeps repair off those nets, routes them alone globally on M6
and M7, writes their parasitics (one SPEF a corner beside the tree stage's database), reads
them over every estimate from there on, and after hold repair routes them in detail. The
stage fails if any trunk net is left without wires or the router ends with a violation.
The global route stage reads the trunk's parasitics over its estimates before it reads the
constraints again, and before and after its repair.

Trial on the rebuilt slice's base views, with a second full route after repair
------------------------------------------------------------------------------

On a new machine the engine was built from synthesis to global route on the base route's
views of the rebuilt slice (``make SLICE_FINAL=base ENGINE_SLICE_VIEWS_DIR=build/spmv_slice/base_views
engine-grt``, flow of commit 15ea8a6). After the tree (post_cts): setup +27.1 ps, hold
-91.8 ps (worst of both corners; 1,635 hold cells added); port registers within 33 ps of
the registers' mean at SS and 20 ps at FF; slices' clock pins 223 ps at SS and 130 ps at
FF (spread 1 ps); worst register clock-pin slew 18.6 ps at SS. The first full route ended
without overflow after 12 extra rounds (182 s). Repair on its parasitics found no setup
violation and 1,140 hold endpoints (worst -91.8 ps, scan inputs of the x loader's stage
registers); hold repair inserted no buffer in its first 40 rounds, and the stage then
stopped with GRT-0232 (routing congestion too high), before the second full route, so
that variant was not reached. Open: the hold misses at scan inputs after the tree (the
earlier machine's tree stage left -47.9 ps), and why hold repair on global-route
parasitics inserts nothing and ends in the router's congestion error.
