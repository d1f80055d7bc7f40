Engine detailed route on the designed clock network
===================================================

The global route of runs/spmv_engine_global_route_8.rst (slice tree-stage abstract, setup
+0.9 ps, hold +5.0 ps, no overflow) passed the gate and was routed in detail with
``make engine-route ENGINE_SLICE_VIEWS_DIR=build/spmv_engine/slice ENGINE_ROUTE_THREADS=6``
(six threads, since the slice's rebuild held eight of the machine's fifteen cores; the flow
pins twelve). The router stops after seven rounds (``ENGINE_ROUTE_ROUNDS`` 6).

.. list-table:: Rounds (build/spmv_engine/logs/asap7/spmv_engine/base/5_2_route.log)
   :header-rows: 1

   * - Round
     - Violations after it
     - Minutes
   * - 0
     - 18,656
     - 23.6
   * - 1
     - 3,523
     - 28.1
   * - 2
     - 2,314
     - 9.3
   * - 3
     - 1,807
     - 7.7
   * - 4
     - 1,654
     - 6.2
   * - 5
     - 1,574
     - 5.8
   * - 6
     - 1,503
     - 5.9

Whole step 94 minutes; 628,171 um of wire after round 0, no antenna violation
(``check_antennas``).

Where the violations are
------------------------

All 1,503 lie in the north band between x = 410 and 446 um and y = 186 and 195 um, and
1,135 of them between x = 415 and 425 um (the route's DRC report, read by a short script):
616 end-of-line keep-out, 472 shorts, 158 metal spacing, 146 end-of-line spacing, 76 cut
spacing, 20 cut shorts, 15 recheck; 582 on M2, 439 on M4, 344 on M3, the rest on vias,
M5 and M6.

Cells in that 12 x 8 um window of the global-route database (a short odb script) cover
89.6 of its 96 um2 (93%): 131 HB4 hold buffers, 83 SDFHx1 row-length registers, 74 BUFx2,
47 BUFx16f input buffers, 21 BUFx12 clock buffers and a few gates. The band around it is
at 28 to 62% in 10 um columns. The pin placer had put all 128 ``rl_tdata`` pins within
13 um (x = 421.8 to 434.8 um) inside their 120 um region at the north centre, since it runs
before any cell is placed; global placement puts each bit's register under its pin, and
each register takes an input buffer and a hold buffer. Global routing had no overflow there,
because its capacity counts tracks, not the pin access that 93% of cells leaves.

Fix, in the next run
--------------------

``flow/spmv_engine/pins.tcl`` now places the 128 ``rl_tdata`` pins itself, evenly over the
120 um at the north centre (x = 372.9 to 492.0 um on that floorplan), slice 0's field
westmost, each on an M5 track at least two tracks from an ``x_tdata`` pin. The other
stream controls stay in the pin placer's region. The engine is being rebuilt from its
floorplan on this change; its figures are recorded when it has run.

Trunk cells on the wrong rails
------------------------------

The flow's final report on this route (``do-finish``, run by hand outside make, since the
pin change above had already changed the stage stamps) stopped in its power-grid check:
``[ERROR PSM-0069] Check connectivity failed on VDD``, with the engine gate
``u_clock.u_engine_gate.u_icg`` unconnected at 434.97, 193.86 um. The gate sat R0 in the
top row, which is flipped (MX), so its VDD pin lay on the row's VSS rail. A short odb
script compared every cell's orientation with its row's: 75,034 agree, and the 39 that do
not are the trunk stage's fixed cells (38 BUFx12 and the engine gate), which
``flow/spmv_engine/clock_trunk.tcl`` placed without an orientation. The stage now gives each
cell its row's orientation. Earlier engine databases made by that script were not checked
for it.

Trunk cells without supply
--------------------------

Sign-off's IR check on this route's final database
(``signoff run signoff/spmv_engine.toml --only ir -D engine_result=base``, out folder
build/signoff/engine_ir_route5) stopped: "the current of clock_delay_0, clock_delay_1,
clock_delay_2 and 110 more cannot be counted, since their supply pins are on no supply
net". The trunk stage creates its cells after the grid stage's global connection and marks
the buffers do-not-touch, which every later global connection skips (ODB-0383), and odb
refuses to connect a do-not-touch cell's pin (ODB-0369). The stage now connects each trunk
cell's VDD and VSS pins before it marks them (234 pins on the next run's floorplan).
A second IR run on a copy of the database with those 226 pins connected by a short odb
script (build/signoff/engine_ir_route5b) stopped in its grid check, since VDD and VSS are
not in one piece: the 39 cells of the wrong orientation above still have their supply pins
off their rails. How sign-off feeds a slice (the IR row) therefore waits for the next route.

Not done on this route: the GDS and a whole sign-off run. The slice views are
the tree-stage abstract's, not the routed slice's, so no figure here stands for the final
engine.
