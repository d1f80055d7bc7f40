Slice with 12 um pin channels, routed
=====================================

This run took ``spmv_slice`` from synthesis to a routed database with ``make
slice-place``, ``make slice-grt`` and ``make slice-final`` in ``build/spmv_slice``, on
the RTL frozen at commit 95d7e81 (the slice's RTL has not changed since). Timing during
the flow is the flow's own estimate (placement or global-route parasitics, SS and FF)
with the x RAMs' typical view derated by 10%, so those figures are estimates. The
routed figures come from the sign-off run named at the end.

Pin channels
------------

The first route record (*Slice clock tree and global route*) showed that the mouths of
7.56 um pin channels have fewer M3 and M5 tracks than the nets that leave them. The
channels are now 11.99 um wide (222 sites), which still fits four pairs in the 196 um
core (pairs centred in their quarters, 3.58 um between pairs). The read selection stays
fenced into its channel, but the fence is now inclusive.

A first placement with the exclusive fence failed legalization::

    [INFO DPL-0034] Detailed placement failed on the following 123 instances:
    [INFO DPL-0035]  u_datapath/g_lane\[2\].u_lane/wire8281
    [ERROR DPL-0036] Detailed placement failed.

All 123 cells lay in the channels (which the exclusive fence keeps for the read
selection) or over the RAMs, 20 to 60 um above the row's bottom, out of the legalizer's
default reach of 27 um. With an inclusive fence the buffers of the RAM pins may sit in
the channel, and the legalizer's reach is 200 um. The placement was then legal at 51.7%
utilization and ``make slice-check`` passed.

RAM clocks
----------

In the first record every RAM hung on the nearest leaf of its lane's tree, and hold
repair put 3,048 to 8,406 buffers on the RAM inputs, whose hold is 50 ps. The RAMs now
hang on the tree net whose clock reaches them about 80 ps before the registers' mean
arrival. The choice estimates the wire to the RAM's own buffer too lightly, so the lead
came out at 37 to 51 ps (slow) and 24 to 33 ps (fast)::

    Registers' mean clock arrival 495.8 ps, RAM clock target 415.8 ps
    RAM u_datapath/g_lane\[0\].u_lane/g_bank\[0\].u_bank/u_ram clock arrival slow 458.7 ps, fast 254.2 ps
    RAM u_datapath/g_lane\[2\].u_lane/g_bank\[1\].u_bank/u_ram clock arrival slow 444.4 ps, fast 245.5 ps

Even this lead cut the hold buffers to 1,740::

    [INFO RSZ-0046] Found 4498 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1740 hold buffers.
    figures cts corner slow wns -10.6 tns -13.8 hold 10.2
    figures cts corner fast wns 268.8 tns 0.0 hold 9.4
    figures cts clock slow mean 495.9 min 427.0 max 536.3 port_register_off 68.9 at u_datapath/g_lane[0].u_lane/x_word_3[20]$_DFFE_PP_/CLK
    figures cts cells 61587 slvt 15569 slvt_pct 25.3

Global route
------------

Global routing had no overflow after three extra iterations::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              645107        194180           30.10%             0 /  0 /  0
    M3             1071252        309052           28.85%             0 /  0 /  0
    M4              656209         90523           13.79%             0 /  0 /  0
    M5              766731         35734            4.66%             0 /  0 /  0
    Total          3139299        629489           20.05%             0 /  0 /  0

The flow's repair after global routing then failed to legalize 21 repair buffers that it
had put over the RAMs, for the same reason as at placement. The stage now skips that
repair and repairs in its own hook, with the same legalizer reach as placement::

    [INFO RSZ-0038] Inserted 37 buffers in 26 nets.
    [INFO RSZ-0032] Inserted 286 hold buffers.
    figures grt corner slow wns -22.3 tns -24.0 hold 9.4
    figures grt corner fast wns 271.7 tns 0.0 hold 9.9
    figures grt cells 61924 slvt 15575 slvt_pct 25.2

.. list-table::
   :header-rows: 1

   * - Figure
     - 7.56 um, read selection fenced (first record)
     - 12 um, RAMs clocked ahead
   * - Cells after the tree
     - 61,003
     - 61,587
   * - Hold buffers at the tree
     - 8,406
     - 1,740
   * - Setup WNS slow, hold fast, after the tree (ps)
     - -45.0, +9.2
     - -10.6, +9.4
   * - Global route overflow
     - 1,418 (8 iterations)
     - 0
   * - Setup WNS slow after global route (ps)
     -
     - -22.3

Detailed route
--------------

Detailed routing (six threads) took 3 hours 2 minutes, most of it in the first
three passes over the whole slice, and ended with no violation. M2 carried most
of the first pass's violations (end-of-line keep-out 6,615, short 1,554)::

    [INFO DRT-0199]   Number of violations = 18761.
    [INFO DRT-0199]   Number of violations = 3403.
    [INFO DRT-0199]   Number of violations = 2554.
    [INFO DRT-0199]   Number of violations = 155.
    [INFO DRT-0199]   Number of violations = 26.
    ...
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

Filler, the final report and the GDS followed (``make slice-final``). The slice's
GDS holds the x RAMs as empty cells, since the platform has no layout for them.

.. image:: spmv_slice_routed.png
   :width: 400

The picture is the flow's own routing view of the final database, reduced.

.. list-table::
   :header-rows: 1

   * - Figure
     - Routed slice
   * - Cells (taps and filler excluded)
     - 61,924, 8,060.9 um2
   * - SLVT share
     - 25.2%
   * - Wire length
     - 362,169 um, 574,743 vias
   * - Detailed-route violations, antenna violations
     - 0, 0
   * - Stage times (tree, global route, detailed route)
     - 12.6 min, 18.8 min, 182.5 min

Sign-off
--------

The first whole sign-off run (``signoff run signoff/spmv_slice.toml --out
build/signoff/spmv_slice_full -j 6``) passed lock, size, design, bench, coverage and
mutants, and found no miss in the gate simulation of the final netlist, equivalence,
the RTL check, structure, crossings, placement, macros, the grid, routing, antennas,
DRC, LVS, corners, clocks, SDC, constraints and exceptions (each of those failed only
on its stale pending row, which this run replaced). Setup is met in both modes at SS,
TT and FF, worst +84.1 ps. The misses::

    FAIL  electrical   fail slew/func/SS: 376 pins over; worst u_datapath/g_lane[3].u_lane/_1071_/A1 0.5654 ns (at most 0.32)
    FAIL  parasitics   fail SS: 32 of 62916 loaded nets have no or partial parasitics (unrouted or open?): _0221_, scan_in[1], scan_out[0] ...
    FAIL  slack        fail hold/func/SS: -0.080039 ns (at least 0), scan_in[0] to x_data_q[253]$_DFFE_PP_/SI
    OPEN  power        error run: the parasitics do not fit the layout (instance scan_out\[7\]_scan_buffer:A not found)

Scan stitching names each port buffer after its port bit (``scan_in[0]_scan_buffer``),
and OpenSTA's SPEF reader takes such a name for a bit of the port, so the buffers' pins
and nets got no parasitics and the power check could not read the SPEF. A stage at the
end of ``make slice-final`` (``flow/spmv_slice/final_names.tcl``) now renames them
(``scan_in_0_scan_buffer``), which changes no shape; it renamed 24 instances and nets
in the routed database. The affected checks were then run again (``--only
parasitics,slack,electrical,power,ir``, ``build/signoff/spmv_slice_names``), and the
power check at idle and 40% duty (``build/signoff/spmv_slice_power_idle`` and
``_duty40``)::

    FAIL  slack        fail hold/func/FF: -0.00734 ns (at least 0), x_data[253] to x_data_q[253]$_DFFE_PP_/D; 19 of 15384 endpoints miss
    FAIL  parasitics   3 of 4 items passed (the fourth is the stale pending row)
    ir    drop/VDD pass 0.23071 % (at most 0.6), 1.61 mV; drop/VSS pass 0.22414 %

With the parasitics complete, hold at SS and TT is met, and FF misses by 7.3 ps on the
x data input paths. The slew misses are unchanged.

.. list-table:: Slice power (mW), SS corner of the flow, TT for power, RAMs at 3 mW each as the specification estimates
   :header-rows: 1

   * - Workload
     - Total
     - RAMs
     - Standard cells
     - Share of full load
   * - ``workload`` (full load)
     - 71.59
     - 43.51
     - 28.08
     - 100%
   * - ``duty40``
     - 56.58
     - 43.45
     - 13.13
     - 46.8%
   * - ``idle``
     - 25.34
     - 25.03
     - 0.31
     - 1.1%

The shares are the slice's alone, worked out from the three reports. The project's
ratio check (``make check-power-ratio``) combines both levels and fails until the
engine has a final netlist.

Hand-off views
--------------

``make slice-views`` wrote the LEF, the netlist, and a Liberty view and SPEF for each of
SS, TT and FF from the renamed final database, one OpenROAD session a corner, with the
functional constraints and no port driver. Each session's own figures::

    figures views_slow corner slow wns 84.1 tns 0.0 hold 18.1
    figures views_slow clock slow mean 433.7 min 366.8 max 483.6 port_register_off 49.9 at rl_length_q[8]$_DFFE_PP_/CLK
    figures views_typical corner typical wns 390.7 tns 0.0 hold 7.0
    figures views_fast corner fast wns 501.9 tns 0.0 hold -12.3

Without the port driver the FF hold of the x data input paths reads 5 ps worse than in
sign-off.

Not done or not checked
-----------------------

No repair ran on the routed parasitics, so the slew misses and the FF hold paths stand
(signoff/pending). The sign-off record (``--record``) was not written. The engine has not
been rebuilt on these views, so the slice has not been seen from the top.
