Engine clock tree and first global route
========================================

This run took ``spmv_engine`` from a new legal placement through the clock tree
and into global routing, with ``make engine-place``, ``make engine-cts`` and
``make engine-route`` in ``build/spmv_engine``. The slice was the abstract of
its clock-tree database (4_cts.odb of 07:12, 198.18 x 181.98 um), written at
SS, TT and FF, one corner a session, so its clock latency came from its own
tree: 297 to 507 ps at SS, 165 to 287 ps at FF. The slice was not routed and
has neither routed views nor a GDS, so every figure here is an estimate. The
run did not reach detailed routing, the GDS or sign-off.

Placement
---------

The strip followed the slice's LEF to 864.9 x 192.2 um (4.50 to 1) with a core
of 862.7 x 190.1 um and a utilization of 51.3% by the specification's count.
Global placement converged at an overflow of 0.093, and the legal placement
was at -148.5 ps (func) and +354.7 ps (shift) at SS with ideal clocks. The
worst functional path is a single-cycle path of the row-length distributor to
slice 3's length queue, which crosses about 500 um of the strip.

Clock tree
----------

The tree starts at the ``clk`` pin at the north edge centre, where the
engine-level gate sits (its clock pin at 240 ps). ``pclk`` has its own tree.
The tree builder kept the slices and the 103 clock gates on ``engine_clk`` as
macro sinks and balanced them without the gates' own branches.

.. code-block:: text

   [INFO CTS-0011]  Clock net "engine_clk" for macros has 108 sinks.
   [INFO CTS-0011]  Clock net "engine_clk_regs" for registers has 370 sinks.
   [INFO CTS-0037] Total number of delay buffers: 312

In a first trial the gates' clock pins arrived between 534 and 1,057 ps and
the registers between 850 and 1,270 ps at SS. The hook after the tree
(``post_cts.tcl``) now removes the tree builder's delay buffers ahead of the
latest leaves, puts chains of BUFx4 ahead of the early leaves' drivers, and
hangs the y RAMs' clock pins on the nearest register leaf of ``engine_clk``.

.. code-block:: text

   post_cts: 8 of 45 delay buffers removed ahead of late leaves
   post_cts: 1613 delay buffers toward 1377 ps, leaf means of clk now 1352 to 1488 ps
   post_cts: setup -821.3 ps, hold -405.5 ps

The constraints were read again with the tree built, so the port delays
count from the registers' mean arrival, and setup was repaired at SS.

Each mode and corner was then timed on 4_cts.odb in a session of its own, with
the committed SDC, propagated clocks and placement parasitics:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS / TNS (ps)
     - Hold WNS / TNS (ps)
   * - func, SS
     - -799.5 / -27,679.5
     - -405.5 / -218,831.9
   * - func, FF
     - -234.7 / -445.5
     - -342.0 / -207,643.0
   * - shift, SS
     - +420.7 / 0
     - -160.5 / -2,019.2
   * - shift, FF
     - +697.7 / 0
     - -106.6 / -1,437.1

Most hold misses are functional paths (scan shift misses only 2 ns in all).
The tree balances each slice's clock pin against the maximum latency of its
view (507 ps at SS), while its earliest registers see 297 ps, so paths out of a
slice arrive up to 210 ps early at the top's registers.

.. list-table::
   :header-rows: 1

   * - Figure
     - After the tree
   * - Register leaves of ``clk`` (mean arrival at SS)
     - 1,352 to 1,488 ps
   * - Setup, worst (both corners loaded)
     - -821.3 ps at ``u_clock.u_engine_gate.u_icg/ENA``
   * - Setup endpoints missed after repair
     - 279, TNS -20.3 ns
   * - Hold, worst
     - -405.5 ps
   * - Hold endpoints missed
     - 4,334 (before any hold repair)

Why the tree does not close
---------------------------

The engine-level gate's enable is computed in the same cycle from registers
and from the inbound streams' pins (a transfer at a pin opens the gate). The
gate's clock pin is at the root, about 1.1 ns before the registers that
launch the enable, and the pins' 530 ps budget counts from those registers'
mean arrival. A gate at the root of a tree this deep cannot take an enable
from its leaves. The latency comes from the two levels of gating across the
860 um strip and from the slices' own 300 to 500 ps. The fix lies with the
design: an enable launched from registers on the root clock, with the pin
transfer registered, or fewer levels of gating on the long axis.

Hold repair was tried with a limit of 25% more cells (6,491 buffers, and the
legalizer then could not place 134 cells in the north band) and of 5% (1,299
buffers, 29 cells left unplaced). Both stopped the stage with DPL-0036, so the
tree stage now repairs setup only and hold is left open.

Global route
------------

Global routing ran without the flow's incremental repair, on M2 to M7, with
M8 and M9 for the grid, and with 2,690 clock nets. The first pass left overflow,
and the router's extra iterations slowed from one to five minutes each. After
40 minutes it had reached the 19th of 30, and it was stopped there, so no
overflow figure was written. The north band now holds the inbound registers,
the x broadcast, the tree's 1,613 balancing buffers and its delay chains, and
its M2 to M5 tracks are the likely place of the overflow; the congestion map
was not read.

Early sign-off
--------------

``signoff run signoff/spmv_engine.toml --early build/spmv_engine/3_5_detail_place.odb``
passed lock, placement (taps), sdc, constrained and exceptions in both modes at
every corner, with the shift mode's resets held released:

.. code-block:: text

   PASS  constrained  19 of 19 items passed, 152 s
           note: timed by set_max_delay alone, with no port budget: presetn, rst_n
   PASS  exceptions   3 of 3 items passed, 152 s
   PASS  sdc          23 of 23 items passed, 154 s
   SIGNOFF PARTIAL spmv_engine (not signed off): 5 passed

The whole sign-off run was not started, since neither the slice nor the engine
is routed.

Open
----

- Hold in both modes (-405.5 ps) and the engine gate's enable (-821 ps).
- Detailed route, fill, GDS and sign-off of the engine, which wait for a
  routed slice and for the two items above.
- The y RAMs all hang on one register leaf (``clknet_leaf_18_engine_clk_regs``),
  44 to 152 um away, because no other register leaf of ``engine_clk`` lies in
  the west column.
