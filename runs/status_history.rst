Status history
==============

The README gives the current status. This record keeps the status narratives that it held
before, newest first, with the commits and runs that their figures came from.

Status at commit 9b3c87e
------------------------

This is the README's status section as it stood at commit 9b3c87e, when the slice had been
rebuilt and signed off with the ECO's larger hold margin and the rebuilt engine's first
global route needed 73 rounds. It is kept as written there, in the README's Markdown.

::

    The slice is signed off (run `spmv_slice_s17`, rebuilt with the ECO's larger hold margin)
    and the engine is not. The RTL is frozen (engine at commit cefce26,
    slice at commit 95d7e81), and both levels pass their testbench at full throughput.

    The engine's flow now reaches detailed routing on its designed clock network (on the
    slice's tree-stage abstract, not yet on the routed slice's views). Global route with repair
    and incremental routes ends at setup +0.9 ps and hold +5.0 ps on both corners with no
    overflow, port registers within 35.9 ps (SS) and 22.7 ps (FF) of the mean and the slices'
    clock pins within 0.6 ps (runs/spmv_engine_global_route_8.rst, commit 6085b9a). Its first
    detailed route left 1,503 violations, 1,135 of them where the pin placer had packed all
    128 `rl_tdata` pins into 13 um and their registers and buffers filled the band to 93%;
    the same route showed that 39 fixed clock-trunk cells sat in flipped rows without their
    row's orientation and that 113 had no supply connection (runs/spmv_engine_route_5.rst).
    The pins are now spread over 120 um and the trunk cells take their row's orientation and
    supplies (commits d78fae2, 4f9d4a4, 785db39). Rebuilt with these fixes, the engine repeats
    the tree's figures, but its first global route kept vertical overflow (73) above slice 1's
    top edge after 30 rounds, where the previous build had none; with 80 rounds it ended
    without overflow at round 73 (106 minutes) and repair left setup -15.3 ps and hold +4.3 ps.
    It has not been routed (runs/spmv_engine_global_route_9.rst). An ECO stage for the engine exists (commit 86e8b55); its repair session has run once, on
    the faulty first route (setup +0.4 ps and hold -54.9 ps after it, runs/spmv_engine_eco_1.rst),
    and its route has not run. Every open item stands in signoff/pending with its figure and cause, and the run
    records in runs/ give the history (runs/status_history.rst holds the earlier status notes).

Status at commit c740d04
------------------------

This is the README's status section as it stood at commit c740d04, when the slice had been
rebuilt and signed off on a new machine and the engine's global route stopped in hold repair.
It is kept as written there, in the README's Markdown.

::

    The slice is signed off; the engine is not. Every engine miss stands in signoff/pending
    with its figure and cause. The RTL is frozen (engine at commit cefce26, slice at commit
    95d7e81), and both levels pass their testbench at full throughput.

    The slice's final result is its ECO on the routed slice (`SLICE_FINAL`, default `eco`),
    which pulls the port registers' clock branches back to the mean and repairs slew, capacitance
    and hold. Rebuilt from synthesis with `make slice-final-result slice-views` at commit
    22d5f99's flow, its whole run `spmv_slice_s16` (`signoff run signoff/spmv_slice.toml
    --record`) ended `SIGNOFF PASS spmv_slice` (runs/spmv_slice_route_5.rst): setup +2.0 ps at
    SS, hold +6.5 ps at FF, port registers within 32.2 ps of their mean at SS, no slew miss,
    IR drop 0.36%, 73.11 mW at full load. Hold at FF stays under the 8 ps that the engine's
    flat timing calls for, and flat timing has not been run on this slice.

    The engine's clock network is designed from the floorplan (specification, *Engine clock
    network*): a trunk placed before global placement, clock gates copied to each tap, the tree
    builder only below the taps and measured balancing after it. After the tree every port
    register lies within 36 ps of the registers' mean at SS and 24 ps at FF, and the slices'
    clock pins within 1 ps. Two changes cleared the band's centre for global routing: the
    nonzero pins now stand over each lane's own slice pins, and hold repair uses the kit's hold
    buffers, which took the hold cells after the tree from 4,765 to 2,396. The first global
    route now ends without overflow after 13 rounds (runs/spmv_engine_global_route_6.rst).
    The trunk's nets are now routed alone at the end of the tree stage, so that no later route
    detours them (runs/spmv_engine_global_route_7.rst). The repair after the first route is
    still open: on the rebuilt slice's base views, hold repair on the first route's parasitics
    (1,140 endpoints, worst -91.8 ps at scan inputs) inserted no buffer and the stage stopped
    with GRT-0232 before its second full route. The engine has therefore not
    been routed on this flow, and its routed figures below are from the route of commit
    1eb7c75's flow, whose databases are from an earlier machine.

    | Target | Limit | Measured | Run and commit |
    |---|---|---|---|
    | Throughput, workload run | at least 15.8 nonzeros a cycle | 15.987 | bench of `engine_function4`, commit ccb8da1 |
    | Throughput, rows of four nonzeros | at least 15.8 | 16.000 | same |
    | Engine bench, line and branch coverage | all pass; at least 90% each | 15 of 15; lines 99.84%, branches 99.83% | `engine_function4`, commit ccb8da1 |
    | Engine mutants caught | at least 85% | 93.3% (control 90%) | `engine_function4`, commit ccb8da1 |
    | Control outputs after reset, four-state run | none unknown | none unknown in 424 checks | `make check-four-state` in CI |
    | Slice bench, coverage, mutants | all pass; 90% each; 85% | 14 of 14 and 22 of 22 gate-level runs; lines 99.72%, branches 99.71%; 93.3% (control 85%) | `spmv_slice_full4`, commit 9e08319 (slice flow of commit db2b45f) |
    | Slice setup and hold, routed, both modes, SS, TT and FF | met | pass (setup +2.0 ps, hold +6.5 ps) | `spmv_slice_s16`, SIGNOFF PASS, flow of commit 22d5f99 |
    | Slice slew, capacitance, fanout | within limits | pass | same |
    | Slice port registers off their mean | at most 58.8 ps | 32.2 ps at SS: pass | same (runs/spmv_slice_eco_5.rst) |
    | Slice DRC, LVS, routing, grid, IR | clean; IR within 0.6% | pass; IR 0.36% at full load (73.1 mW) | same |
    | Slice utilization, SLVT share, clock gating, scan shift | 54% within 4 points; at most 32%; at least 92%; every chain | pass: 57.1%; 22.3%; 134 gates for 7,085 flops; 8 chains | `make check-utilization`, `check-slvt`, `check-clock-gating`, `check-scan-slice` on the ECO slice (runs/spmv_slice_route_5.rst) |
    | Engine clock, port registers off the mean | at most 59 ps at SS and FF | 36 ps and 24 ps after the tree; 95 ps and 73 ps after a second full global route (repair B), whose trunk legs detoured; routed 388 ps on the earlier clock tree: open | runs/spmv_engine_global_route_6.rst, commit ed7b61e; `spmv_engine_full2`, commit 1eb7c75 |
    | Engine clock-pin slew | at most 60 ps at TT | 33.4 ps at SS after the tree, 49.4 ps at SS after repair B's second route; routed 484 ps on the earlier tree: open | same |
    | Engine global route | no overflow, setup within 30 ps | first route: no overflow after 13 rounds; after repair, setup -40.2 ps on the first route's parasitics, and the repaired route is not yet made (incremental pass stopped after 78 minutes; a second full route left setup at -680.8 ps): open | runs/spmv_engine_global_route_6.rst, commit ed7b61e |
    | Engine setup, hold, routed | met | earlier route: setup -491.3 ps, hold -503.1 ps: open, not routed since | `spmv_engine_full2`, commit 1eb7c75 |
    | Engine routing, DRC, LVS | clean | earlier route: 11 routing violations, 1 LVS short; DRC passes on its sampled windows: open | `spmv_engine_full2` |
    | Engine static IR drop at full load | 1.8% a rail | PDNSim with the slice's wider pins: VDD 3.73%, VSS 2.48%; sign-off on the earlier route: 5.80% and 8.27%: open | runs/spmv_engine_ir_2.rst; `spmv_engine_full2` |
    | Top cells | at most 28,000 | 24,172 standard cells after the tree, 2,396 of them hold buffers; 612 more hold buffers after the first global route | runs/spmv_engine_global_route_6.rst, commit ed7b61e |
    | Slice power at idle, 40% duty and full load | reported; RAM figures estimated | 25.35, 57.24 and 73.10 mW in all; standard cells 0.31, 13.79 and 29.59 mW | `spmv_slice_power_idle`, `_duty40`, `_workload`, commit 6b3b431 (slice flow of commit db2b45f) |
    | Power ratios, standard cells | idle at most 15%, 40% duty at most 55% of full load | 1.7% and 47.9% on the earlier route | `make check-power-ratio`, earlier route (runs/status_history.rst) |

    Open items:

    - Slice: hold at FF met by 6.5 ps, under the 8 ps that the engine's flat timing calls for.
    - Engine global route: the repair after the first route (GRT-0232 during hold repair, runs/spmv_engine_global_route_7.rst). Earlier: The router's incremental pass
      for its hold buffers in the band's centre runs for over an hour, and a second full route
      detours the trunk's legs. The first route itself already moves the slices' clock branch
      by about 100 ps; kept to M6 and M7, the clock nets came within 47 ps in a session of
      their own. The trunk's legs need a route that congestion cannot move, and the band's
      centre less load (the row-length pins and their hold buffers).
    - Engine hold at global route: on the first route's parasitics about 650 endpoints miss
      hold by up to 66 ps where the tree's estimate met it, most of them inbound row-length
      registers, whose input delay counts from a reference register with no common clock path.
    - Engine clock gate enables: setup -40.2 ps on a tap's gate copy's enable after repair on
      the first route's parasitics.
    - Engine IR drop as sign-off measures it, and whether sign-off feeds a hardened slice at one
      point: its IR check needs routed nets (on a global-route database it stops with
      "extraction found no routed net"). PDNSim reads 3.73% and 2.48% with the slice's wider
      supply pins.
    - Engine LVS wells, a row with a `tool:` reason: the evidence that would settle it needs an
      engine GDS (`flow/spmv_engine/gds_taps.py` counts the taps inside each slice cell of one).
    - An ECO stage on the routed engine, and the engine's hand-off views (`make views` writes
      them, not yet run).
    - The engine's power at the three loads, `make signoff` in one go, a whole run with
      `--record` on the engine, and release 1.0.

Status at commit d1f77ea
------------------------

This is the README's status section as it stood at commit d1f77ea, before the engine's
trunk was drawn ahead of global routing and the slice's ECO became its final result. Its
table is kept as written there, in the README's Markdown.

::

    The design is not signed off. Neither level has a `SIGNOFF PASS`, and every miss stands in
    signoff/pending with its figure and cause. The RTL is frozen (engine at commit cefce26,
    slice at commit 95d7e81), and both levels pass their testbench at full throughput.

    The slice was rebuilt from its floorplan with three flow changes (commits 1bda2b3 and
    db2b45f): the repair after global route limits fanout to 24, the hold margin is 20 ps, and
    the M5 supply pins are 0.504 um wide. It routed with no violation (runs/spmv_slice_route_4.rst).
    Its whole sign-off run with `--record` (`spmv_slice_full4`) passes slack in every mode and
    corner (setup +1.7 ps, hold +7.0 ps), LVS, the grid and power. Two items are open. Slew is
    over the limit on 16 pins of two nets. The port registers lie up to 83 ps from their mean at
    SS against 58.8 ps, because the tree builder padded the branches of the three port clock
    gates with delay buffers up to the latest gated branch. An ECO that takes nine of those
    buffers out brings them within 32 ps on the unrouted ECO database, but its detailed route
    did not converge in the time it had (runs/spmv_slice_eco_4.rst), so the slice's views still
    come from the base route.

    The engine's clock network is designed from the floorplan (specification, *Engine clock
    network*): a trunk placed before global placement, clock gates copied to each tap, the tree
    builder only below the taps and measured balancing after it. After the tree every port
    register lies within 36 ps of the registers' mean at SS and 24 ps at FF, and the slices'
    clock pins within 1 ps. Two changes cleared the band's centre for global routing: the
    nonzero pins now stand over each lane's own slice pins, and hold repair uses the kit's hold
    buffers, which took the hold cells after the tree from 4,765 to 2,396. The first global
    route now ends without overflow after 13 rounds (runs/spmv_engine_global_route_6.rst).
    The repair after that route is still open. The flow's incremental pass for its hold buffers
    did not end in 78 minutes, and a second full route detoured the trunk's legs, so that the
    slices' clock pins came 105 ps apart and setup read -680.8 ps. The engine has therefore not
    been routed on this flow, and its routed figures below are from the route of commit
    1eb7c75's flow, whose databases are from an earlier machine.

    | Target | Limit | Measured | Run and commit |
    |---|---|---|---|
    | Throughput, workload run | at least 15.8 nonzeros a cycle | 15.987 | bench of `engine_function4`, commit ccb8da1 |
    | Throughput, rows of four nonzeros | at least 15.8 | 16.000 | same |
    | Engine bench, line and branch coverage | all pass; at least 90% each | 15 of 15; lines 99.84%, branches 99.83% | `engine_function4`, commit ccb8da1 |
    | Engine mutants caught | at least 85% | 93.3% (control 90%) | `engine_function4`, commit ccb8da1 |
    | Control outputs after reset, four-state run | none unknown | none unknown in 424 checks | `make check-four-state` in CI |
    | Slice bench, coverage, mutants | all pass; 90% each; 85% | 14 of 14 and 22 of 22 gate-level runs; lines 99.72%, branches 99.71%; 93.3% (control 85%) | `spmv_slice_full4`, commit 9e08319 (slice flow of commit db2b45f) |
    | Slice setup and hold, routed, both modes, SS, TT and FF | met | pass (setup +1.7 ps, hold +7.0 ps) | same |
    | Slice slew, capacitance, fanout | within limits | 16 pins over the 320 ps slew limit at SS (worst 346 ps), on the scan enable's tree: open | same |
    | Slice port registers off their mean | at most 58.8 ps | 83.3 ps at SS, 65.9 ps at TT, 59.8 ps at FF: open | same |
    | Slice DRC, LVS, routing, grid, IR | clean; IR within 0.6% | DRC, LVS, routing and grid pass; IR 0.36% at full load (73.1 mW) | same |
    | Slice utilization, SLVT share, clock gating, scan shift | 54% within 4 points; at most 32%; at least 92%; every chain | 57.0%; 22.4%; 99.7%; 8 chains of 885 and 886 flops | `make check-utilization`, `check-slvt`, `check-clock-gating`, `check-scan-slice` on the rebuilt slice |
    | Engine clock, port registers off the mean | at most 59 ps at SS and FF | 36 ps and 24 ps after the tree; 95 ps and 73 ps after a second full global route (repair B), whose trunk legs detoured; routed 388 ps on the earlier clock tree: open | runs/spmv_engine_global_route_6.rst, commit ed7b61e; `spmv_engine_full2`, commit 1eb7c75 |
    | Engine clock-pin slew | at most 60 ps at TT | 33.4 ps at SS after the tree, 49.4 ps at SS after repair B's second route; routed 484 ps on the earlier tree: open | same |
    | Engine global route | no overflow, setup within 30 ps | first route: no overflow after 13 rounds; after repair, setup -40.2 ps on the first route's parasitics, and the repaired route is not yet made (incremental pass stopped after 78 minutes; a second full route left setup at -680.8 ps): open | runs/spmv_engine_global_route_6.rst, commit ed7b61e |
    | Engine setup, hold, routed | met | earlier route: setup -491.3 ps, hold -503.1 ps: open, not routed since | `spmv_engine_full2`, commit 1eb7c75 |
    | Engine routing, DRC, LVS | clean | earlier route: 11 routing violations, 1 LVS short; DRC passes on its sampled windows: open | `spmv_engine_full2` |
    | Engine static IR drop at full load | 1.8% a rail | PDNSim with the slice's wider pins: VDD 3.73%, VSS 2.48%; sign-off on the earlier route: 5.80% and 8.27%: open | runs/spmv_engine_ir_2.rst; `spmv_engine_full2` |
    | Top cells | at most 28,000 | 24,172 standard cells after the tree, 2,396 of them hold buffers; 612 more hold buffers after the first global route | runs/spmv_engine_global_route_6.rst, commit ed7b61e |
    | Slice power at idle, 40% duty and full load | reported; RAM figures estimated | 25.35, 57.24 and 73.10 mW in all; standard cells 0.31, 13.79 and 29.59 mW | `spmv_slice_power_idle`, `_duty40`, `_workload`, commit 6b3b431 (slice flow of commit db2b45f) |
    | Power ratios, standard cells | idle at most 15%, 40% duty at most 55% of full load | 1.7% and 47.9% on the earlier route | `make check-power-ratio`, earlier route (runs/status_history.rst) |

    Open items:

    - Slice: slew on 16 pins of two nets, and port registers up to 83 ps from their mean at SS,
      whose cause is traced (the tree builder's delay buffers ahead of the three port clock
      gates). The ECO for both (`make slice-eco`) has not routed to completion. Hold at FF is
      met by 7.0 ps, under the 8 ps that the engine's flat timing calls for.
    - Engine global route: the repair after the first route. The router's incremental pass
      for its hold buffers in the band's centre runs for over an hour, and a second full route
      detours the trunk's legs. The first route itself already moves the slices' clock branch
      by about 100 ps; kept to M6 and M7, the clock nets came within 47 ps in a session of
      their own. The trunk's legs need a route that congestion cannot move, and the band's
      centre less load (the row-length pins and their hold buffers).
    - Engine hold at global route: on the first route's parasitics about 650 endpoints miss
      hold by up to 66 ps where the tree's estimate met it, most of them inbound row-length
      registers, whose input delay counts from a reference register with no common clock path.
    - Engine clock gate enables: setup -40.2 ps on a tap's gate copy's enable after repair on
      the first route's parasitics.
    - Engine IR drop as sign-off measures it, and whether sign-off feeds a hardened slice at one
      point: its IR check needs routed nets (on a global-route database it stops with
      "extraction found no routed net"). PDNSim reads 3.73% and 2.48% with the slice's wider
      supply pins.
    - Engine LVS wells, a row with a `tool:` reason: the evidence that would settle it needs an
      engine GDS (`flow/spmv_engine/gds_taps.py` counts the taps inside each slice cell of one).
    - An ECO stage on the routed engine, and the engine's hand-off views (`make views` writes
      them, not yet run).
    - The engine's power at the three loads, `make signoff` in one go, a whole run with
      `--record` on the engine, and release 1.0.

Status at commit 2dd6e51
------------------------

This is the README's status section as it stood at commit 2dd6e51, before the engine's clock
network was designed from the floorplan. Its table is kept as written there.

The design is not signed off. The RTL was frozen at commit 9dbcd1d (the slice's three
assertions, which only simulation reads, changed at 5c08dc6 for a failing gate-level run).
At commit cefce26 the engine's RTL gained register stages on the paths that cross the strip
into ``u_clock.busy`` and the row-length queues' counts, which the engine's timing at global
route called for (runs/spmv_engine_global_route_5.rst). The slice's RTL is unchanged since
commit 95d7e81. Both levels pass their testbench at full throughput.

The slice, ``spmv_slice``, was rebuilt from an empty build folder with `make slice-final
slice-views` on the flow of commit 12de727 (3 hours 40 minutes on eight threads,
runs/spmv_slice_route_3.rst). It is routed with no routing violation and has a GDS and its
hand-off views. Its whole sign-off run (``build/signoff/spmv_slice_full3``, with ``--record``)
ends ``SIGNOFF OPEN``: 26 groups pass, hold among them (+1.1 ps at FF), and the one miss left
is slew on six nets with 67 to 85 loads, four of them strung along the lanes' pin channels
(319 pins over the 320 ps limit at SS).

The engine, ``spmv_engine``, was last routed on the flow of commit 1eb7c75 with the frozen
RTL (runs/spmv_engine_route_4.rst): 11 routing violations were left. Its whole sign-off run
on that route (``build/signoff/spmv_engine_full2``, runs/spmv_engine_signoff_2.rst) ends
``SIGNOFF OPEN``: 21 groups pass, among them the bench, coverage, mutants, gate-level runs,
equivalence, structure, crossings, DRC on the windows it samples and power; routing (11),
LVS (1 short, and untapped wells inside the slices that the engine's run judges without the
slices' taps), IR drop, timing, clock slew and skew, slew, the slice's level and the record
are open. That database no longer exists on this machine, and the engine has not been
routed since. Every open item stands in signoff/pending with its figure and cause.

Since that route the engine's flow and RTL have changed, each judged before routing:

- the tree stage balances the leaves and hangs the reset registers early (commit aab7daa);
- global placement aims at a density of 0.35 instead of 0.75, which cleared the crowded
  band centre that held all the overflow (commit f477496);
- the register stages in the RTL (commit cefce26): at global route with the same flow and
  the same slice abstract, setup -465.4 ps against -688.1 ps for the frozen RTL, overflow
  161 against 123 (runs/spmv_engine_global_route_5.rst);
- the grid has M8 and M9 mesh straps every 10 um between the bump straps (commit 8ebed18),
  which PDNSim reads as 3.74% on VDD and 4.77% on VSS against 5.59% and 8.09% for the
  routed engine's grid (sign-off: 5.80% and 8.27%) (runs/spmv_engine_ir_1.rst).

The engine's timing is now set by its clock tree: on global-route parasitics the top's
registers are clocked over about 830 ps, against 350 to 400 ps on the placement estimate
that the tree is balanced with.

Slice figures are from ``build/signoff/spmv_slice_full3``. Engine figures are from
``build/signoff/spmv_engine_full2``, from runs on the earlier route of commit a949fb2's flow
where the row says so, or from the flow's own reports, which are estimates. Engine bench,
coverage and mutant figures are from ``build/signoff/spmv_engine_function2`` on the frozen
RTL and the bench of commit 5dcafa2 (runs/function_2.rst), and from ``build/signoff/spmv_engine_function3``
on the RTL with the register stages.

::

    | Target | Limit | Measured | Run |
    |---|---|---|---|
    | Throughput, workload run | at least 15.8 nonzeros a cycle | 15.987 | bench in `spmv_slice_full3` and `spmv_engine_function3` |
    | Throughput, rows of four nonzeros | 16 | 16.000 | same |
    | Bench runs, RTL and final slice netlist | all pass | bench 14 of 14 items, gate-level runs 22 of 22 on the final slice | `spmv_slice_full3` |
    | Engine gate-level runs, synthesised and final netlists | all pass | 22 of 22, from three random starts and from all ones (bench before commit 5dcafa2) | `spmv_engine_full2` |
    | Engine equivalence (final to synthesised, final to RTL), structure, crossings | pass | equiv 6 of 6, rtl 6 of 6, structure 7 of 7, crossings 218 matched | `spmv_engine_full2` |
    | Line and branch coverage | at least 90% each | engine 99.84%, 99.83% with the register stages (99.8%, 99.8% frozen); slice 99.72%, 99.71% | `spmv_engine_function3` (lock, design, bench, coverage and mutants on the RTL of commit cefce26); `spmv_engine_function2`; `spmv_slice_full3` |
    | Mutants caught | at least 85% | engine 93.3% (28 of 30, control 90%) on both RTLs, with the same survivors; slice 93.3% (control 85%); the survivors are traced in runs/function_2.rst | as above; `spmv_slice_full3` |
    | Control outputs after reset, four-state run | none unknown | none unknown in 424 checks | `make check-four-state` in CI |
    | Scan shift through every chain | every chain shifts | slice 8 chains of 885 to 886 flops on the rebuilt routed slice; engine 40 chains (4,042 flops) on the routed engine | `make check-scan-slice` (rebuilt slice), `make check-scan-engine` (commit 1eb7c75's route) |
    | Slice setup, both modes, SS, TT and FF, routed | met | worst +30.3 ps at SS | `spmv_slice_full3` |
    | Slice hold, both modes, routed | met | worst +1.1 ps at FF | `spmv_slice_full3` |
    | Slice slew, capacitance, fanout | within limits | 319 pins over the 320 ps slew limit at SS (worst 582 ps), on six nets: open | `spmv_slice_full3` |
    | Slice DRC, LVS, antennas, routing, grid | clean | pass | `spmv_slice_full3` |
    | Engine setup and hold after its tree | met | setup -82.7 ps, hold -384.2 ps after 1,196 hold buffers (both corners, flow constraints): open | runs/spmv_engine_route_4.rst |
    | Engine tree | registers balanced with the slices | after the tree, top's registers 610 to 918 ps (mean 765), slices' registers' mean 774 to 788 ps, at SS (estimate); routed, port skew 388 ps and clock slew 484 ps: open | runs/spmv_engine_route_4.rst, `spmv_engine_full2` |
    | Engine global route, flow of commit f477496 and RTL of commit cefce26 (not routed) | timing met, no overflow | setup -465.4 ps, hold -543.3 ps on global-route parasitics (both corners, flow constraints), overflow 161, with a slice abstract from the slice's tree database: open | runs/spmv_engine_global_route_5.rst |
    | Engine global route | no overflow | 234 after 15 rounds (M4 80, M6 64): open | runs/spmv_engine_route_4.rst |
    | Engine detailed route | no violation | 11 after seven rounds (4,770 after two in the earlier route): open | `spmv_engine_full2` |
    | Engine DRC, LVS | clean | DRC passes (the deck on 348 of the die's 1,740 windows, as sign-off samples a die this size); LVS: 1 short, and 1,580 wells inside the slices judged without the slices' taps (a tool row; the slice's own LVS passes). Earlier route: 11 DRC rules, 151 shorts | `spmv_engine_full2`; earlier route `spmv_engine_full1` |
    | Engine setup and hold, routed | met | setup func SS -491.3 ps (347 endpoints), hold SS -503.1 ps (1,899 endpoints), FF -425.4 ps; slew on 386 pins: open | `spmv_engine_full2` |
    | Flat timing across the hierarchy, OpenSTA, both netlists and each level's SPEF | met | func SS setup -491.3 ps, hold -491.6 ps; FF hold -424.2 ps; across the slices' edges setup -370.6 ps, hold -131.9 ps: open | `make check-flat-timing` (build/checks/flat_timing/report.txt), commit 1eb7c75's route |
    | SLVT share | at most 32% of cells | slice 24.7% (rebuilt, routed); engine 6.9%, with its slices 23.4% (engine placed at commit f477496's flow, frozen RTL) | `make check-slvt` |
    | Flops behind a clock gate | at least 92%, gates at engine, slice and lane level | slice 99.7%, whole engine 99.4% (top 95.2%), all three levels found (rebuilt slice, engine placed as above) | `make check-clock-gating` |
    | SRAM enables in idle cycles | none | none in 4,137 idle cycles, every x bank enable from a nonzero or a write (7,210 reads) | `make check-ram-enables`, RTL of commit cefce26 |
    | Utilization | slice 54%, engine 52% | slice 55.4% (rebuilt, routed), engine 50.9% (placed as above) | `make check-utilization` |
    | Idle power / full load, standard cells | at most 15% | engine 1.7% (2.08 of 124.2 mW: top 0.86 and 11.90, each slice 0.31 and 28.08); slice alone 1.1%, top alone 7.2% | `make check-power-ratio` on `build/signoff/spmv_{engine,slice}_power_{idle,duty40,workload}`, engine on the two-round route |
    | 40% duty power / full load, standard cells | at most 55% | engine 47.9% (59.5 of 124.2 mW); slice alone 46.8%, top alone 58.8% | same |
    | Static IR drop at 1.25 x full load | 3% (0.6% slice, 1.8% top) | slice 0.25% (1.77 mV) at full load against its 0.6% share; engine VDD 5.80% (40.6 mV at a y RAM in the west column), VSS 8.27% (57.9 mV inside slice 3) with each slice at its own 71.59 mW; the new grid 3.74% and 4.77% in PDNSim, not yet measured by sign-off: open | `spmv_slice_full3`, `spmv_engine_full2`, `make engine-ir-estimate` |
    | Slice cells (synthesis) | about 26,000 | 49,447 in the netlist that sign-off reads, 63,133 routed | `spmv_slice_full3` |
    | Top cells (placed, with the tree) | about 14,000 | 21,971, 1,196 of them hold buffers | `spmv_engine_full2` |


The slice has about twice the specification's estimated cells. ``LANES`` stays 4, because
three lanes can reach only 12 nonzeros a cycle against the goal of 15.8. Run folders named
above from before the slice's rebuild (``spmv_engine_full2``, ``spmv_engine_function2``, the
power runs) were made on an earlier machine and are not on this one; their figures stand as
their run records give them. The main open items are these:

- The engine's clock tree. It is balanced on placement estimates, and on global-route
  parasitics the top's registers are clocked over about 830 ps and the slices' branch
  reaches slices 0 and 1 about 150 ps after slices 2 and 3. Setup (-465.4 ps at global
  route with the register stages) and hold (-543.3 ps, mostly stream input registers
  clocked late against the mean arrival their input delay counts from) wait on it.
- The engine has not been routed with the register stages, the new placement density or
  the new grid, so its routing (11 violations on the last route), LVS short, clock slew and
  skew, slew and IR drop have no sign-off figure on the current flow.
- IR drop at the engine as sign-off measures it: PDNSim, which agrees with sign-off's
  figures on the routed engine's grid to 0.2 points, feeds each slice's current at one point
  of its pins at the slice's centre, and the run along the slice's 0.12 um M5 pin from there
  carries much of the drop (runs/spmv_engine_ir_1.rst). The new grid reads 3.74% and 4.77%
  there against the limit of 1.8%.
- The slice's slew on six high-fanout nets, four of them along the lanes' pin channels,
  which the repair after global route did not split. Since commit 1bda2b3 the flow limits
  fanout to 24 for that repair, which on the rebuilt slice's tree database left no pin over
  the limit at global route (403 before); the slice has not been routed with it
  (runs/spmv_slice_route_3.rst).
- Hold at FF in the slice is met by 1.1 ps, less than the 4 to 6 ps that flat timing read
  worse inside the slice on the earlier route.
- A sign-off run with ``--record`` on the engine, and ``make signoff`` run through in one go.
