Engine clock tree with the registered gate enable
=================================================

This run rebuilt ``spmv_engine`` from synthesis of the RTL with the registered
engine-gate enable (``make engine-slice-abstract``, ``make engine-place``,
``make engine-cts`` in ``build/spmv_engine``, four threads). The slice was the
abstract of its clock-tree database (``build/spmv_slice`` 4_cts.odb of 11:26),
one corner a session. Its view gives the slice's registers 310 to 487 ps of
latency from its clock pin at SS (175 to 287 ps at FF). The slice is not
routed, so every figure here is an estimate from placement parasitics.

Placement
---------

Two placement changes came from reading the worst paths.

- The first register of each inbound stream bit (386 flops, mostly
  ``u_x_loader.data_q`` and ``u_row_length.data_q``) is put under its pin at
  the north centre after global placement. The placer had put the x register
  250 um west of its pins.
- The engine-level flops, the short logic into their data pins and the core
  reset synchronizer are gathered beside the engine gate. With the registered
  enable, the worst path ran from the pins' handshakes into ``u_clock.hold_q``
  across the strip (-195.7 ps), and then from the synchronizer in the west
  column to the stream readies (-285.5 ps).

.. list-table:: Legal placement, func mode at SS, ideal clocks
   :header-rows: 1

   * - Placement
     - Setup WNS / TNS (ps)
     - Worst path
   * - Inbound registers under their pins, the gate's enable logic beside it
     - -195.7 / -927.9
     - ``nz_tvalid`` to ``u_clock.hold_q[0]``
   * - The engine flops and their data logic beside the gate too
     - -285.5 / -1,236.9
     - core reset synchronizer to ``rl_tready``
   * - The core reset synchronizer beside the gate too (this run)
     - -137.5 / -370.7
     - core reset synchronizer to ``y_tvalid``

The reset now reaches the north-centre readies and the south-west ``y_tvalid``
through logic from one synchronizer, about 500 um apart, and no single place
for it meets both output budgets.

Clock tree
----------

The tree is built of BUFx12 on wires estimated on M5. Before the tree, the
ungated registers of ``clk`` are moved behind a buffer of their own so that the
engine gate has the clock pin to itself, and the four slice clock pins are
moved behind a buffer on the gate's output. After the tree, each slice pin is
trimmed by a chain of BUFx4 so that the slice's mean latency (its view's
minimum and maximum averaged) meets the top registers' mean arrival, and the
gate's two enable registers are hung on the net of their own clock path
clocked nearest half the registers' mean.

The variants were judged by the arrivals that the tree builder left, at SS with
placement parasitics, on the same placement:

.. list-table:: Tree variants, arrivals at SS
   :header-rows: 1

   * - Variant
     - Engine gate (ps)
     - Slice pins (ps)
     - Top registers of ``clk`` (ps)
     - Delay buffers
   * - Stock (only the y RAMs taken off)
     - 253
     - 638 to 715
     - 1,112 to 1,410, mean 1,214
     - 277
   * - Branches split off, roots BUFx12f (trees built on them)
     - 169
     - 676 to 766
     - 1,265 to 1,786, mean 1,435
     - 263
   * - Branches split off, roots BUFx12 (this run)
     - 120
     - 596 to 602
     - 908 to 1,357, mean 1,103
     - 1,293

With BUFx12 roots the tree builder takes the port net, the gate's net and the
two new nets for built (``CTS-0105``), and only its repair of long clock wires
buffers them (96 buffers in 8 nets). That variant gave the lowest latency and
was kept. The latency is still set by the slices: their pins are reached at
about 600 ps and their registers average 399 ps more, so the balancer brings
the top's registers to about 1.1 ns. A faster branch to the slices is the next
lever; it is not in this run.

Without the balancer (``-no_insertion_delay``) the top's registers spread from
91 to 1,186 ps, so that variant was not carried on.

Results
-------

The stage's own figures (both corners loaded, placement parasitics):

.. code-block:: text

   post_cts: slice view latency 310 to 487 ps at SS, target pin arrival 705 ps
   post_cts: u_slice_0 clock pin at 713 ps after 4 buffers, its registers' mean 1112 ps
   post_cts: 2 enable registers hung near 552 ps
   post_cts: after balancing, registers of clk 570 to 1361 ps, mean 1103 ps
   post_cts: setup repaired, setup -317.7 ps, hold -743.4 ps
   post_cts: hold repair stopped: RSZ-0060
   post_cts: setup -331.5 ps, hold -693.8 ps

Each mode and corner was then timed in a session of its own with the committed
SDC, propagated clocks and placement parasitics
(``flow/spmv_engine/corner_timing.tcl`` on a copy of 4_cts.odb):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS / TNS (ps)
     - Hold WNS / TNS (ps)
   * - func, SS
     - -326.7 / -22,959.1
     - -693.8 / -193,694.5
   * - func, FF
     - -2.0 / -2.0
     - -433.1 / -182,030.6
   * - shift, SS
     - +361.1 / 0
     - -693.8 / -905.9
   * - shift, FF
     - +555.9 / 0
     - -433.1 / -670.0

.. list-table:: Against the previous tree
   :header-rows: 1

   * - Figure
     - Previous run
     - This run
   * - Top registers of ``clk`` at SS (ps)
     - 1,352 to 1,488 (leaf means)
     - 908 to 1,357, mean 1,103 (each register)
   * - Engine gate's clock pin at SS (ps)
     - 240
     - 120
   * - Delay buffers in the tree
     - 312 and 1,613 added after it
     - 1,293, and 15 at the slice pins
   * - Setup at the gate's enable, func SS (ps)
     - -799.5
     - +161.1 (hold +737.9)
   * - Worst setup, func SS (ps)
     - -799.5
     - -326.7
   * - Worst hold, func SS / FF (ps)
     - -405.5 / -342.0
     - -693.8 / -433.1
   * - Hold buffers
     - none
     - 1,284 inserted before the 5% limit (RSZ-0060)
   * - Top cells after the stage, taps excluded
     -
     - 24,037 cells, 4,386.7 um2 (3,900.3 um2, taps included, in the legal placement)

The worst setup paths are the core reset synchronizer to the stream readies
(-326.7 ps) and ``nz_tlast`` to ``u_clock.wake_q`` (-322.5 ps), which the early
branch costs. Without it, the registers at 1.1 ns left the gate's enable at
-415.2 ps, so the early branch stays.

The worst hold paths are of two kinds. The two early enable registers each
feed the next flop of their scan chain, which is clocked about 550 ps later
(-693.8 ps at SS). The others run between the ungated registers, which the
balancer delays by a chain of about 50 BUFx12 at their root, and the gated
ones: the two branches agree at SS but not at FF, where the chain is the
slower (launch at 489 ps, capture at 816 ps on one path). Hold repair ran out
of its 5% buffer allowance (1,284 buffers) with 3,600 endpoints left.

Not checked here: routed parasitics, the typical corner, the slice's routed
views (its abstract comes from its clock-tree database), and the y RAMs'
clock arrival after they were hung on the register tree.
