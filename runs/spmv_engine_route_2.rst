Engine global and detailed route
================================

This run took ``spmv_engine`` from the clock tree of the clock record
(``spmv_engine_clock_1.rst``) through global and detailed routing on the
abstract of the slice's clock-tree database. The slice was not routed, so
every timing figure rests on its abstract.

Global route settings
---------------------

Until this run the engine's global routing took neither layer limits nor
adjustments: the engine's own floorplan stage does not call
``set_routing_layers``, and ``ROUTING_LAYER_ADJUSTMENT`` is read only by the
stock floorplan. The stage hook (``pre_global_route.tcl``) now sets signals on
M2 to M7, the tree on M4 to M7, and an adjustment for each layer.

The congestion map of a first global route on the legal placement (5 rounds,
M2 0.5, M3 0.3, M4 to M7 0.25) put almost all overflow in the top 45 um of the
strip between x = 120 and 520 um: horizontal overflow over the north band and
the slices' upper edge, where only M6 runs horizontally above a slice, and
vertical overflow on M7 over slices 0 and 1, from wires that leave M6 to find
room further south. Counting nets whose pins straddle a vertical line gave
about 1,240 at x = 350 um and 718 at the centre. The largest single group was
the 256 bits of ``x_tdata``, whose first register the placer had put 250 um
west of its pins, so the stream ran past slices 0 and 1 twice.

.. list-table:: Global route trials before the tree (overflow as GRT-0096 counts it)
   :header-rows: 1

   * - Placement, adjustments
     - Rounds
     - Total overflow
     - M6 overflow
   * - as placed, M4 to M7 at 0.25
     - 5
     - 275,324
     - 198,230
   * - inbound registers under their pins, M4 to M7 at 0.25
     - 5
     - 250,821
     - 177,110
   * - same, M4 and M5 at 0.2, M6 and M7 at 0.05
     - 10
     - 132,695
     - 106,992

With the last setting the congestion reports' summed overflow fell from 66,118
(18,016 cells of the routing grid) after 5 rounds to 26,448 (11,704 cells)
after 10; that trial was stopped after 14 rounds for time. The utilization
check allows no taller north band (the engine is at 51.1% against 52% +- 4),
so the settings above were kept.

Global route after the tree
---------------------------

The tree adds 2,053 clock nets, 1,293 delay buffers and 1,284 hold buffers,
most of them in the north band, and the overflow after the tree was about
twice that before it. Each round took 1.5 to 3 minutes, against under one
before the tree. These runs used the ORFS stage directly (``make -f
$FLOW_HOME/Makefile ... do-5_1_grt SKIP_INCREMENTAL_REPAIR=1``, five threads),
on the clock-tree database of the clock record:

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - 40 rounds
     - stopped after 9 rounds for time; at round 5 the congestion report held
       its cap of 20,000 cells with 129,259 of overflow
   * - 12 rounds
     - 113,642 after 4 rounds and 107,406 after 8 (both at the report's cap).
       After its rounds the router dropped the tree's double-spacing rule from
       a few root nets at a time and started its rounds again (12 nets and
       about 24 rounds in 50 minutes); stopped
   * - 4 rounds, the tree's non-default rule taken off all 223 nets first
     - finished its rounds in 4 min 39 s with a total overflow of 497,234
       (M6 292,542, M4 59,394, M7 55,035, M2 43,343), 1,285,189 um of wire on
       25,523 nets; the flow's incremental pass after the first route then
       stopped the stage with ``GRT-0116``

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              409388        211013           51.54%            11 /  1 / 43343
   M3              660553        239882           36.32%             2 / 10 / 15202
   M4              571632        300819           52.62%            18 /  1 / 59394
   M5              561985        169393           30.14%             1 / 10 / 31718
   M6             1493653        685290           45.88%            68 /  1 / 292542
   M7             3564580        413291           11.59%             2 / 11 / 55035
   Total          7261791       2019688           27.81%            102 / 34 / 497234

No global route reached zero overflow, so detailed routing, fill, the final
database and the GDS were not made, and no whole sign-off run was possible.
The slice was itself still in detailed routing at the end of this run, so no
slice GDS existed to merge either.

What is open
------------

M6 is the only horizontal layer over the slices, and the top's horizontal
wiring runs along the slices' north edges, where all 560 pins of each slice
stand. Within the engine's floorplan (51.1% utilization, 52% +- 4 allowed)
there is no room for a taller north band. The next steps are in the floorplan
and placement: fewer wires along the band (the y results and scan chains of
slices 1 to 3 run to the west column, and synthesis kept 256 of the 1,024 x
stage registers, ``u_x_loader.stage_data_q[3]``, each of which drives the
``x_data`` pins of all four slices through an inverter), and less crowding of
the band by the tree's delay and hold buffers, which a faster branch to the
slices would remove.

Not checked: detailed routing, antennas after routing, DRC, LVS, IR drop and
routed timing.
