Engine routed on the final slice's views
========================================

Flow of commit 8849dea, continuing the build of runs/spmv_engine_global_route_10.rst in
build/spmv_engine: ``make engine-route`` (twelve threads, seven rounds), then
``make engine-eco``, whose first steps are the finish and the base route's views; the base
GDS by ``make build/spmv_engine/results/asap7/spmv_engine/base/6_final.gds``. Sign-off on the
base route with ``signoff run signoff/spmv_engine.toml -D engine_result=base --only
parasitics,slack,clocks,electrical,power,ir,lvs -j 3 --out build/signoff/spmv_engine_base1``
(a partial run; drc, routing and the function checks were left out). 2026-12-23, 07:30 to
09:15. The databases of this build were removed when the tree stage reran with the fix below.

Detailed route
--------------

47 minutes; violations 15,341, 1,748, 883, 440, 347, 263 and 224 after rounds 0 to 6. All
224 lie in the band at x = 315 to 337 um, y = 185.5 to 191.8 um, above slice 1 (92 end-of-line
keep-out, 76 shorts, 21 end-of-line spacing, 17 metal spacing, 16 cut spacing, 2 cut shorts;
90 on M2, 80 on M4, 25 on M3), on the x broadcast to slice 1 (``slice_x_data``),
``u_x_loader.data_q`` and local nets. That 10 um column of the band holds the most cell
pins of the band (1,227 signal pins on 83 um2 of cells at x = 310 to 320 um, against at
most 1,071 elsewhere) and 26 of slice 1's M5 pins; it is the spot that needed many rounds in
the first global route of runs/spmv_engine_global_route_9.rst.

Sign-off on the base route (partial)
------------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - setup -99.9 ps at SS (``u_reset.core_reset`` to ``u_x_loader.limit_q[1][0]``, 36
       endpoints), output setup -149.0 ps (core reset synchronizer to ``y_tvalid``); hold
       -55.6 ps SS, -81.9 ps TT, -97.5 ps FF (204 endpoints at FF; worst
       ``u_slice_1/rl_ready`` to ``u_row_length.g_slice[1].ready_q``)
   * - clocks
     - clock-pin slew 27.8 ps at TT (passes; the pending row on clock slew now fails for
       having nothing under it); port registers 106.2 ps (SS), 96.7 ps (TT) and 90.5 ps (FF)
       off their mean, 117 of 1,565 over 59 ps at SS
   * - electrical
     - slew: 34 pins over 320 ps at SS, worst ``clkbuf_0_pclk/A`` 580.8 ps; no capacitance miss
   * - power
     - 332.4 mW at full load (workload run, TT): slices and RAMs 319.9 mW, standard cells
       31.8 mW (internal 26.5, switching 4.2, leakage 1.1), of which clock network 6.6 mW
   * - ir
     - VDD 4.02% (28.2 mV at the y RAM ``u_y_collector.g_slice[0].u_even.u_ram``, 6.3,
       29.8 um); VSS 2.66% (18.6 mV at ``u_slice_3``, 764.76, 92.08 um); limit 1.8%
   * - lvs
     - 1 open (``clock_slice_centre_net``: ``clock_slice_pair_0/A`` does not reach
       ``clock_slice_pair_1/A``), 38 shorts (the band's violations above), 1,560 n-wells
       without a tap inside the slices (the pending 'tool:' row)
   * - parasitics
     - ``clock_slice_centre_net`` without full parasitics (the open)

How sign-off feeds a slice (IR)
-------------------------------

Sign-off's voltage files (``ir/VSS.voltage.csv`` and ``ir/VDD.voltage.csv``) hold one row for
each slice, at its centre, and none along its pins: ``u_slice_3,VSS,M1,764.7600,92.0750,0.018645``
(slice 3 spans x = 665.28 to 863.46 um and y = 1.08 to 183.06 um), and likewise for the other
three slices at y = 92.075 um (VSS) and 92.07 um (VDD). Sign-off therefore feeds a hardened
slice at one terminal at its centre, as PDNSim does. The VSS figure is set there, at the
slices' single terminals (17.5 to 18.6 mV). The VDD figure is not: it is set by the y RAM in
the west column's south-west corner, as in PDNSim's estimate of runs/spmv_engine_ir_2.rst;
the slices' VDD terminals read 14.1 to 15.8 mV (2.0 to 2.3%).

LVS and the slices' wells
-------------------------

Sign-off's LVS notes say that the GDS's metal and vias were traced to the cells' pins, that
no device was extracted (the kit has no LVS deck), and that ``spmv_slice`` was "traced to
their pins, and not checked inside". The first n-wells it reports without a tap lie inside
slice 3 (764.37, 119.07 um and below). The slice's final GDS, which the engine's GDS merges
as the cell ``spmv_slice``, holds 4,468 tap cells (``gds_taps.py`` on the slice's GDS). An
engine GDS with the slices' cells opened by one level (``flow/spmv_engine/gds_flatten_slices.py``)
has not yet been judged, since this build's GDS was removed with its databases.

The base route's clock
----------------------

On the base route's extracted parasitics, the free trunk's level-1 stage took 215.7 ps at SS
(165.6 ps at FF) against the gated trunk's 78.2 ps at FF, and the hold misses follow from it:
``clock_free_l0_0_net`` had 219 um of its 432 um on M4 and ``clock_free_l1_0_net`` 216 um on M4,
while the gated trunk's legs ran on M6. The tree stage's own detailed route of the trunk had
already drawn them so (the tree stage's database): the global route, alone on M6 and M7,
had put every leg on M6, and the detailed router, under the trunk's double-width rule on M6
and M7, drew parts of 30 of the 73 trunk nets on M3 to M5 at default width. The trunk's
estimate, taken from its global route, did not show it, so the tree's balance and the global
route's figures (hold +4.9 ps) held only for the estimate.

A new check in the tree stage (``engine_check_trunk_layers``, flow/spmv_engine/clock_trunk_route.tcl)
fails when a trunk net has more than 10 um of wire below M6. Run by hand on this build's tree
database it failed, as it must: "30 trunk nets run off M6 and M7 for more than 10 um:
clock_gated_l2_0_net 25.5 um on M4; clock_gated_l2_1_net 107.8 um on M4; ...".

Trials of the trunk's route alone on that database (by hand, in OpenROAD sessions outside
make, six threads, its trunk wires destroyed first):

.. list-table::
   :header-rows: 1

   * - Trial
     - Detailed route
     - Trunk nets off M6 and M7
   * - trunk layers' global-route adjustment 0.6 (to spread the legs over more rows)
     - no violations after 20 rounds; the global router dropped the rule from 16 nets
     - 13 (``clock_gated_l0_0_net`` 379.9 um on M4)
   * - the rule on M2 to M7
     - 6,685 violations after round 0, 891 after round 5; stopped
     - not measured
   * - the rule kept for the global route, taken off for the detailed route
     - no violations
     - none; stubs of at most 1.4 um

The third is now the flow (clock_trunk_route.tcl): the trunk's wires are drawn at default
width on M6 and M7, and the specification's clocking section says so.

ECO on this route
-----------------

The engine's ECO session ran on this base route for the first time on a complete route:
before repair setup -149.9 ps and hold -97.5 ps in the flow's view, 34 slew misses; after
repair setup -93.1 ps (``y_tvalid``; rebuffering the path failed, RSZ-0075) and hold
-26.7 ps with 564 cells added. Its route step then stopped with DRT-0206 (checkConnectivity)
on ``clock_slice_centre_net``, the open above. The ECO's result is not used.
