Slice clock tree and global route
=================================

This run took ``spmv_slice`` from a new floorplan through the clock tree and
into global routing. It did not reach detailed routing: global routing
overflowed at the pin channels of the RAM row, whose mouths have fewer
vertical tracks than the nets that leave them. With each pair's read
selection fenced into its channel the overflow fell from 13,836 to 1,418,
within the specification's channel width, but not to zero. No GDS, hand-off
view or complete sign-off came out of it.

The RTL is that of commit d1d7d86, built from a copy of ``rtl/`` in
``build/spmv_slice/rtl_d1d7d86`` (``make ... SLICE_RTL_FILES=...``), so that the
slice's stages did not restart while the RTL was being changed. Timing is from
the flow's own estimates (placement parasitics, slow and fast corners) with
the x RAMs' typical view derated by 10%, so every timing figure is an
estimate.

.. image:: spmv_slice_route.png
   :width: 400

The picture shows the slice after the clock tree with the read selection
fenced into the channels, and the global router's overflowed cells of the
routing grid in magenta.

Floorplan
---------

The core is now 196 um wide instead of the RAM row's minimum of 174.85 um,
so that four slices, the 56 um west column and three 4 um channels make an
engine of 852 um. At 54% utilization the height follows from the netlist:
196.02 x 183.87 um for the first synthesis of this run and 196.02 x 179.82 um
for the RTL of d1d7d86, which makes the engine about 852 x 187 um (4.6 to 1
with a 5 um north band). Each RAM pair is centred in its quarter of the width,
with 8 um between pairs and 4 um at the edges, and keeps its 7.56 um pin
channel. ``scripts/check_floorplan.py`` now also holds the core width and the
pair centres, and fails on the old 174.85 um placement with three misses.
``make slice-check`` passes on the new placement (51.7% utilization) and
``make slice-check-bad`` still fails as it must.

Clock tree
----------

The slice gate is moved to the clock pin before the tree is built, and the x
RAMs' clock pins are taken off their lane clocks. After the tree each RAM
hangs on the lane tree's net whose driver lies nearest its clock pin, through
a BUFx4 of its own at the channel mouth. The tree builder pads the branch of
the 19 ungated registers with delay buffers up to the latest gated register,
which left them about 56 ps after the mean arrival. The stage takes out the
delay buffers nearest to them while they lie over 10 ps after the mean::

    Ungated registers: 19, 55.9 ps after the mean
    Removed delaybuf_129_clk
    Ungated registers: 19, 33.6 ps after the mean
    Removed delaybuf_128_clk
    Ungated registers: 19, 11.4 ps after the mean
    Removed delaybuf_127_clk
    Ungated registers: 19, -10.9 ps after the mean

The SDC is then read again with ``::clock_tree_built`` set, so that the port
delays count from the registers' mean arrival, and timing is repaired at both
corners with a hold margin of 10 ps::

    [INFO RSZ-0046] Found 4268 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 3048 hold buffers.
    figures cts corner slow wns 3.5 tns 0.0 hold 13.9
    figures cts corner fast wns 265.7 tns 0.0 hold 9.7
    figures cts clock slow mean 470.5 min 421.4 max 546.2 port_register_off 75.7 at x_data_q[142]$_DFFE_PP_/CLK
    figures cts clock fast mean 265.9 min 231.6 max 324.8 port_register_off 58.9 at x_data_q[142]$_DFFE_PP_/CLK
    figures cts clock_slew_max 68.6 at u_datapath/g_lane[0].u_lane/g_bank[0].u_bank/u_ram/clk
    figures cts cells 63224 slvt 15517 slvt_pct 24.5

A first tree run kept SLVT out of repair altogether. It could not upsize the
SLVT cells on the path from ``rst_n`` to the slice gate's enable, which missed
setup by 20.3 ps at the slow corner, so SLVT is now left open to repair and
its share is reported after each stage instead (29.5% before repair, 24.5%
after). That run also hung the RAMs straight on the tree, which gave their
clock pins 180 ps of slew; the buffer at each pin brought it to 68.6 ps at
the slow corner.

Global route
------------

The stock global route of the first tree (platform layer adjustment 0.25 on M2
to M5) overflowed, and so had one of the old 174.85 um placement::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              665717        213514           32.07%             3 /  1 / 9839
    M3              875398        350723           40.06%             1 /  8 / 2149
    M4              675407         96594           14.30%             3 /  1 / 1276
    M5              640821         70653           11.03%             0 /  5 / 572
    Total          2857343        731484           25.60%             7 / 15 / 13836

Overall usage is a quarter of the resources, yet every overflowed cell lay in
the RAM row, most of them over the RAMs themselves. The RAMs block M1 to M4,
so no horizontal track crosses them, and every such cell had ``capacity:0``.
Two causes were found.

Nets between two spaces of the RAM row (a pin channel, a gap between pairs or
an edge) cross a RAM on the shortest path. The placed netlist had 787 of
them, mostly x write data whose repair buffers served RAMs of two lanes. A
stage before the tree now splits each such net and gives every space but the
driver's a buffer at its mouth, above the row (957 buffers in this run), so
that the net runs across above the RAMs. That left no crossing net before the
tree, and 204 after the hold repair, whose buffers are legalized wherever
there is room.

The second cause remains. A channel's vertical tracks on M3 and M5 are all
that can carry nets out of it, and its mouth has fewer of them than the nets
that leave:

.. list-table::
   :header-rows: 1

   * - Channel (lane)
     - 0
     - 1
     - 2
     - 3
   * - Nets leaving the channel after the tree
     - 287
     - 508
     - 430
     - 309
   * - Tracks on M3 and M5, raw
     - 352
     - 334
     - 334
     - 335
   * - Tracks at the platform's 25% adjustment
     - 264
     - 251
     - 251
     - 251

Most cells in a channel are buffers on the RAM pins (hold and repair
buffers), and the read selection sits above the row, so every read bit leaves
the channel: of the 508 nets that cross lane 1's mouth, 177 are driven from
cells in the channel, and the others are write data and control entering it. Two RAMs put 534 signal pins into one channel. The 256 write data bits must
enter it whatever is placed there, and even with all read selection inside
the channel about 305 nets would cross its mouth, more than its 251 to 264
tracks. The router therefore takes nets over the RAMs to the free M5 tracks
above them, which is the overflow seen over the RAMs. At the specification's
widest channel of 8 um the mouth holds about 270 tracks, so the RAM row can't
route within the specification as the netlist stands.

The split alone did not lower the overflow. The flow's own global route of
this run was stopped after 35 iterations, still over the RAMs and at the
channel mouths::

    congestion-25.rpt: 12,483 overflowed cells, total overflow 15,432, all below the RAM row's top

A trial with 14 um channels, which the specification does not allow, ran the
same stages with ``SLICE_PIN_CHANNEL=14 SLICE_PAIR_GAP=1.08`` in
``build/spmv_slice/channel14``. Four such pairs still fit in the 196 um core
(4 x 47.44 um with 1.08 um gaps), so the engine keeps its width. The same
8-iteration global route as the first tree's trial left a tenth of the
overflow, all at the mouths of the two middle channels, whose 477 and 507
leaving nets match their tracks (about 490 at the adjustment)::

    M2              645585        182894           28.33%             2 /  0 / 330
    M3              854983        311798           36.47%             1 /  8 / 646
    M4              659515        109386           16.59%             1 /  2 / 91
    M5              627615         71411           11.38%             0 /  6 / 282
    Total          2787698        675489           24.23%             4 / 16 / 1349

The channel's mouth is therefore the cause.

Read selection in the channels
------------------------------

The read selection of a pair is compact: tracing from the RAMs' read data to
the lane's first registers finds 352 cells with 11 select inputs and 32
outputs. The floorplan now fences those cells into their channel (an
exclusive region between the pair, up to the RAMs' top), which also keeps all
other cells out of it. The nets that leave a channel fell to 308 to 319 at
placement (309 to 320 after the tree). Global routing now derates M3 and M5 by
5% instead of the platform's 25%, which gives the mouths 317 to 334 tracks,
and splits the RAM row's nets again first (53 nets after the tree, whose hold
buffers had crossed the row).

The fence lengthens the read paths. After the tree and repair::

    [INFO RSZ-0032] Inserted 8406 hold buffers.
    figures cts corner slow wns -45.0 tns -219.9 hold 18.1
    figures cts corner fast wns 161.8 tns 0.0 hold 9.2
    figures cts clock slow mean 496.8 min 429.0 max 544.6 port_register_off 67.7 at u_datapath/g_lane[0].u_lane/u_multiplier/sum_row_1[7]$_DFFE_PP_/CLK
    figures cts clock fast mean 280.0 min 235.5 max 316.8 port_register_off 44.6 at u_datapath/g_lane[0].u_lane/u_multiplier/sum_row_1[7]$_DFFE_PP_/CLK
    figures cts clock_slew_max 64.7 at u_datapath/g_lane[1].u_lane/g_bank[1].u_bank/u_ram/clk
    figures cts cells 61003 slvt 15575 slvt_pct 25.5

The same 8-iteration global route as the first tree's trial, with these
settings, left about a tenth of the overflow, at the mouths of the two middle
channels and of the gap between them::

    M2              643101        184858           28.74%             1 /  0 / 119
    M3             1066611        355902           33.37%             0 /  7 / 827
    M4              653855        139007           21.26%             4 /  0 / 112
    M5              762798        113203           14.84%             1 /  3 / 360
    Total          3126365        792970           25.36%             6 / 10 / 1418

This was a trial outside the flow's own global route stage, which has not run
on this database. The middle channels carry 317 and 320 nets against about
318 tracks, so they remain at their limit. An 8 um channel (the
specification's widest) adds about 20 tracks to each.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - 174.85 um placement
     - 196 um, first tree
     - 196 um, split nets
     - 14 um channels (trial)
     - read selection fenced
   * - Core (um)
     - 174.85 x 206.82
     - 196.02 x 183.87
     - 196.02 x 179.82
     - 196.02 x 179.82
     - 196.02 x 179.82
   * - Cells after the tree
     -
     - 61,898
     - 63,224
     - 61,796
     - 61,003
   * - SLVT share after the tree
     -
     - 25.6%
     - 24.5%
     - 25.2%
     - 25.5%
   * - Setup WNS slow, hold fast, after the tree (ps)
     -
     - -20.3, -36.3
     - +3.5, +9.7
     - -11.1, +9.6
     - -45.0, +9.2
   * - Global route overflow
     - 18,276 (30 iterations)
     - 13,836 (8 iterations)
     - 15,432 (stopped)
     - 1,349 (8 iterations)
     - 1,418 (8 iterations)

Not done or not checked
-----------------------

The next steps are the flow's own global route stage on the fenced database,
the setup paths that the fence lengthened, and detailed routing. Detailed
routing, antenna repair, fill, the GDS and the hand-off views were not
reached, so ``make slice-final`` and ``make slice-views`` have not run and
``build/spmv_slice/views`` is empty. The engine's own abstract of the newest
slice database (the tree) stands in for the views until then.

A whole sign-off run (``signoff run signoff/spmv_slice.toml --out
build/signoff/spmv_slice_full -j 6``) gave SIGNOFF FAIL. Lock, design, bench,
coverage and size passed, and the gate simulation passed on the synthesized
netlist (49,447 cells). Mutants caught 25 of 30 (83.3%, at least 85%), and
every check that reads the layout or the final netlist stopped for want of
``6_final.odb``. Each miss stands in ``signoff/pending``. Port registers lay up to 75.7 ps (slow) and 58.9 ps
(fast) from the mean arrival in the second tree, against 5% of the period
(58.8 ps), because the gate of the 256 x data registers had the deepest
subtree, and up to 67.7 ps (slow) in the fenced one. The clock slew at
the typical corner was not measured. In this run the second RAM of each pair
hung on the first one's clock buffer, since the search for the nearest tree
net also walked through that buffer, so it sits behind two buffers. The stage
now skips the RAMs' own buffers, and the net split now also avoids net names
left by buffers that repair removed (it stopped on such a name when first run
a second time). Both changes came after the fenced tree was built, so the
next ``make slice-cts`` builds it again.
