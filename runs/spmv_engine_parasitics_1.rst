Engine parasitics with the trunk's own route
============================================

The tree and global route stages of the engine read the trunk's parasitics from its own
route over each estimate (flow of commit a462cc5 to c740d04). On the slice's rebuild this
gave two symptoms that did not fit together: hold repair after the tree ended at +5.0 ps in
its own report, yet the stage then measured -24.3 ps (it had read -91.8 ps on the previous
trial), and hold repair on the first global route inserted nothing before the stage stopped.
These runs find the cause and fix it. All runs are on the engine of this flow in
``build/spmv_engine``, built with ``make engine-slice-abstract`` and ``make engine-grt`` on
the abstract of the rebuilt slice's tree stage (``ENGINE_SLICE_VIEWS_DIR=build/spmv_engine/slice``),
four threads. The separate OpenROAD sessions read the tree stage's database with both
corners, the flow's constraints and layer settings.

Cause
-----

``read_spef`` replaces the whole parasitic view of a corner. Read after
``estimate_parasitics``, the trunk's SPEF left every other net without wire parasitics, so
the tree's balance, its repair and every figure of the two stages were timed with wire
parasitics on the 69 to 73 trunk nets alone. The sessions on the tree stage's database
(flow of commit c740d04) read:

.. list-table:: One database, three parasitic views (both corners)
   :header-rows: 1

   * - View
     - Drivers without parasitics
     - Setup
     - Hold
   * - Placement estimate alone
     - 330
     - -340.2 ps
     - -26.2 ps
   * - Trunk's SPEF read over the estimate (the flow's view)
     - 25,527
     - +46.7 ps
     - -24.3 ps
   * - Estimate with the trunk's nets swapped in from their route (new)
     - 330
     - -338.2 ps
     - -8.4 ps

The net ``_05103_`` (``_16693_/Y`` to ``head_data[10]/D``), for example, had 0.00 fF of wire
in the flow's view and 0.57 fF in the estimate. Hold repair estimates the nets that it
changes into the view it finds, so its own report counted wire on those nets and none on the
rest. Reading the trunk's SPEF again after repair threw its estimates away: the worst hold
path and slack came back to the value before repair to the last digit (-24.288737 ps),
while the clock arrivals at its registers did not change. The trunk's own estimate lies
about 70 ps later than its route at every tap (for example ``clock_gated_tap_8/Y`` 529.4 ps
estimated, 460.2 ps routed, at SS), with the same spread, so the route was worth keeping.

The stage's hold repair on the first global route stopped differently on the two trials:
with GRT-0232 on the previous one, and with a crash (signal 11) right after its first
legalization on this one, in the resizer's incremental reroute of the nets that it changes.
That reroute stops the stage on any overflow.

Fix
---

``engine_estimate`` in ``flow/spmv_engine/clock_trunk_route.tcl`` takes the place of every
estimate in the tree and global route stages. It writes the estimate (placement or global
route) as SPEF a corner, swaps the trunk's nets in from their own route, reads the whole
file, and fails the stage when more drivers lack parasitics afterwards than after the
estimate alone. A session showed the check failing on the old way of reading (21,593
drivers without parasitics against 70, on the placed database) and passing on the merged
file. Each call takes about 9 seconds.

Before the repair on the first global route the stage now lets the resizer's incremental
reroute keep overflow (``grt::set_allow_congestion``). The second full route after repair
runs without that allowance, so the stage still fails if overflow is left.

Results
-------

Both trials ran on the same views. Trial 1 is the flow of commit c740d04, trial 2 the flow of
commit ffd4ab1, with the fix. Figures are worst of both corners unless a corner is named.

.. list-table:: Tree stage (``post_cts``)
   :header-rows: 1

   * - Figure
     - Trial 1, trunk SPEF over the estimate
     - Trial 2, trunk swapped into the estimate
   * - Setup after setup repair
     - +113.8 ps
     - -6.8 ps
   * - Hold buffers added; setup and hold after
     - 2,367; +32.9 ps and -24.3 ps (repair's own report +5.0 ps)
     - 2,307; -38.7 ps and +4.6 ps
   * - Port registers off the registers' mean, SS and FF
     - 34 ps and 21 ps
     - 35 ps and 22 ps
   * - Slices' clock pins, SS and FF (spread)
     - 221 and 129 ps (1 ps)
     - 253 and 144 ps (1 ps)
   * - Worst register clock-pin slew, SS
     - 18.6 ps
     - 28.0 ps
   * - Trunk routed in detail
     - 73 nets, no violations
     - 73 nets, no violations

Trial 2's global route stage (stopped by hand, so no database was written):

- The first full route ended without overflow after 15 extra rounds (578 s).
- On its parasitics, repair of slew and capacitance took 126 buffers on 70 nets. Setup read
  -253.1 ps at 70 endpoints before repair (worst ``u_clock.hold_q[1]``, reached from
  ``nz_tvalid`` through eleven gates and captured on the free trunk) and +1.7 ps after it.
- Hold repair found 282 endpoints at -39.1 ps and ended at -28.6 ps
  (``u_row_length.data_q[36]/SI``) after 277 hold buffers, without GRT-0232 or a crash.
- The second full route still had overflow after its 30 rounds, in the band's centre
  (horizontal, x = 441 to 444 um, y = 184 to 194 um, one track over on 170 routing cells at
  round 25). The router then dropped the non-default rule of the trunk net
  ``clock_gated_l0_0_net`` (GRT-0273) and began its rounds again. It was stopped after 13
  more rounds, 67 minutes into the stage, because it was not converging.

What this changes and what is open
----------------------------------

The figures of the tree and global route stages in the records from commit a462cc5 on
(*Engine trunk drawn before global route*, and the trial on the rebuilt slice's base views in
it) were timed with wire parasitics on the trunk alone, and are superseded. Clock arrivals
below the taps there also had no wire on the leaf nets. The port-register and slice-pin
figures above changed little, since the balancing measures them in the same view as it
balances.

Open:

- The second full route after repair does not remove the overflow in the band's centre that
  the first route removed. The repair's 453 new cells go there. Options for the next run
  are the router's incremental pass after repair, now that the resizer's reroute keeps its
  overflow, and less load in the band's centre.
- Hold at scan inputs between registers on different leaves (``u_row_length.data_q[36]/SI``,
  -28.6 ps) was not repaired on global-route parasitics.
- The input paths into the clock controller (``nz_tvalid`` to ``u_clock.hold_q``) are the
  worst setup paths and lose most after hold repair.
- The engine has not been built on the final slice's views, and not routed.
