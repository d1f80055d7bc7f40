Engine scan outputs with one driver each
========================================

The RTL ties the engine's 40 ``scan_out`` ports low. Synthesis writes each as a
``BUFx2`` fed from a shared tie cell, for example:

.. code-block:: text

   BUFx2_ASAP7_75t_L _20836_ (
     .A(_11161_),
     .Y(scan_out[0])
   );

The stitching stage (``flow/spmv_engine/scan_stitch.tcl``) moves each port onto
the net of its chain's last flop. It used to leave the old net, which keeps the
port's name, with its buffer still driving it, so the written netlist had two
drivers on every ``scan_out`` bit and ``make check-scan-engine`` failed.

Fix
---

``drive_port`` now removes the port's old net once the port has moved, and with
it every cell that drove only that net, back to the tie cell. The stage's tie
cleanup then finds nothing left over.

Check
-----

.. code-block:: text

   make check-scan-engine CHECK_ENGINE_DB=build/spmv_engine/trial/engine_run4_place.odb
   scan_chains: spmv_slice from build/spmv_slice/results/asap7/spmv_slice/base/3_place.odb
   check_scan: shifting 952 cycles through 40 chains
   check_scan: PASS, 40 chains of spmv_engine shift with their traced lengths

The engine database was a copy of a legal placement (``make engine-place``) of
the RTL with the registered gate enable, taken so that the clock-tree stage
running beside it could not rewrite it during the check. The run took
10 minutes. In the netlist that the check wrote, each ``scan_out`` bit has
exactly one driver, the port buffer that placement's repair added, fed by the
chain's last flop.

An earlier run of the check, on the placement of the previous RTL and with a
slice database from a placement that had not been legalized, also passed.
The check has not yet been run on a routed engine.
