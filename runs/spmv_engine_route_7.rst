Engine with the trunk drawn on M6 and M7: route, ECO and partial sign-off
=========================================================================

Flow of commit 582cd50 (trunk's detailed route without the double-width rule, fifteen
detailed-route rounds), on the signed-off slice's views, in build/spmv_engine:
``make engine-grt`` then ``make engine-eco`` (four threads, twelve for detailed routing),
2026-12-23 09:21 to 11:29. Sign-off runs, each partial: ``signoff run
signoff/spmv_engine.toml --only parasitics,slack,clocks,electrical,power,ir,lvs,routing -j 6
--out build/signoff/spmv_engine_eco1`` on the ECO result, and ``--only power`` with
``-D workload=idle`` and ``duty40`` (spmv_engine_power_idle, spmv_engine_power_duty40).
drc, the function checks and a whole run with ``--record`` were not run.

Stages
------

* Tree: setup +14.6 ps, hold +5.0 ps (2,267 hold cells), port registers 35/21 ps; the trunk
  check passed: every trunk net on M6 and M7 with stubs of at most 1.8 um.
* Global route: 14 rounds, no overflow; after repair setup -28.4 ps, hold +5.0 ps, port
  registers 37.1/22.8 ps, slices' pins within 0.6 ps, clock arrivals +0.9% on the estimate;
  the gate passed.
* Detailed route, fifteen rounds: 3 violations left, in the band at x = 315 to 337 um above
  slice 1 (224 after seven rounds on the previous build); after it the trunk report read
  every trunk net on M6 and M7 with stubs of at most 9.7 um.
* ECO, on the base route's extracted parasitics: before setup -149.3 ps, hold -53.3 ps, 52
  slew misses; after repair setup -70.0 ps (``y_tvalid``, rebuffering failed, RSZ-0075), hold
  +4.8 ps, 17 slew misses, 580 cells; its route (attempt 1) left 1 violation after fifteen
  rounds, no antenna violation.

Sign-off on the ECO result (spmv_engine_eco1)
---------------------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - parasitics, power
     - pass; 332.5 mW at full load (standard cells 32.0 mW, clock network 6.7 mW, slices and
       RAMs 319.9 mW)
   * - slack
     - setup -74.2 ps at SS (``nz_tvalid`` to ``u_row_length.tready_q``, 5 endpoints),
       output setup -80.2 ps (``y_tvalid``), TT +66.6 ps, FF +146.1 ps; hold +17.1 ps SS,
       +6.0 ps TT, -15.2 ps FF (2 scan inputs)
   * - clocks
     - port registers 75.1 ps (SS), 63.1 ps (TT) off their mean, FF passes; clock-pin slew
       46.1 ps (limit 60 ps)
   * - electrical
     - slew on 8 pins at SS on the ``pclk`` input's net (523 ps); no capacitance miss
   * - routing, lvs
     - 1 M2 short (_04043_ to net5197, 318.39, 189.77 um); no open; wells: 1,560 (the
       'tool:' row)
   * - ir
     - VDD 4.02% (y RAM in the west column's corner), VSS 2.66% (slices' single terminals)

Against the base route of runs/spmv_engine_route_6.rst, with the trunk on its own layers,
hold at FF went from -97.5 to -15.2 ps and port skew at SS from 106 to 75 ps.

Power at three loads (TT, sign-off's power check)
-------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Load
     - Total (estimate)
     - Standard cells
     - Clock network
     - Leakage
     - Run
   * - idle
     - 302.75 mW
     - 2.23 mW (7.0% of full load)
     - 0.98 mW
     - 1.09 mW
     - spmv_engine_power_idle
   * - 40% duty
     - 328.77 mW
     - 28.25 mW (88.3% of full load, over the 55% target)
     - 5.79 mW
     - 1.08 mW
     - spmv_engine_power_duty40
   * - full load
     - 332.50 mW
     - 31.98 mW
     - 6.72 mW
     - 1.08 mW
     - spmv_engine_eco1

The totals are estimates: sign-off counts each slice at its own run's power whatever the
load, and the RAMs at their estimated figures. ``make check-power-ratio`` was not run to an
end: it stops on the slice's missing full-load run folder (its figure is in run
``spmv_slice_s17``), so the ratios above are computed by hand from the runs' figures. The
standard cells at 40% duty draw almost what they draw at full load; why was not examined.

Flat timing
-----------

``make check-flat-timing`` on the ECO result: FAIL, 3 misses. Setup at SS -157.8 ps flat
(top's own paths, as above, read worse flat), across a slice's edge -35.6 ps
(``u_x_loader.stage_addr_q[3][3]`` to ``u_slice_3/x_addr_q[3]``); hold at FF -15.2 ps, across
a slice's edge -2.1 ps (``u_nonzero.data_q[3][97]`` to ``u_slice_3/nz_data_q[97]``). Inside
the slices no endpoint reads 10 ps or more worse flat than alone.

LVS wells, another GDS
----------------------

``flow/spmv_engine/gds_flatten_slices.py`` wrote the ECO GDS with the four slice cells opened
by one level (20,940 tap cells then directly in the top cell; 4,468 in each slice cell
before). ``signoff run ... -D engine_result=flat --only lvs --out
build/signoff/spmv_engine_flatlvs`` stopped at gds/cells ("608504 cells differ between the
GDS and the database") and did not trace connections, so the wells item was not judged on it.

Own checks on the ECO result
----------------------------

``make check-scan-engine check-utilization check-clock-gating check-slvt check-ram-enables``:
all pass. 40 chains shift with their traced lengths; engine core utilization 52.8% (target
52% within 4 points); 32,306 of 32,515 flops behind a clock gate (99.4%, limit 92%); SLVT
21.0% of the cells with the four slices (5.9% in the top alone; limit 32%); no RAM enabled in
an idle cycle. ``check-flat-timing`` fails (above) and ``check-power-ratio`` stops on the
slice's missing full-load run folder.
