Engine synthesis and first placement
====================================

This run took the engine RTL through synthesis with the slice as a black box and
through the floorplan, pin, tap, grid, scan and global placement stages of
``flow/spmv_engine``. The slice was represented by a stand-in abstract (174.096 x
158.004 um, pins on the north edge on M5, M5 straps as power pins, every port
registered with 150 ps setup and 250 ps clock to output). Every figure that
rests on it is an estimate, and the slice's own abstract replaces it.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - Figure
     - First synthesis
     - Synthesis placed here
   * - Top cells (slices and y RAMs excluded)
     - 14,063
     - 13,758
   * - Flops
     - 4,044
     - 4,043
   * - Clock gates
     - 108
     - 108
   * - Cell area (um2)
     -
     - 2,021.6

The four flops without a scan twin are the two stages of each reset
synchronizer (``DFFASRHQNx1``). They stay out of the chains, and ``test_mode``
bypasses them.

Floorplan
---------

The core was sized from 52% utilization of the top's cells (with 20% growth),
four slices at 54% of their core and eight y RAMs, 64,652 um2 in all. The width
needed by that area (762 um at the core height) is less than the slice row, so
the row sets the strip.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 768.528 x 165.240 um (4.65 to 1)
   * - Core
     - 766.368 x 163.080 um
   * - West column
     - 53.568 um
   * - Channels between slices
     - 4.0 um
   * - Utilization (specification's count)
     - 51.7%
   * - Bumps
     - 45 VDD, 48 VSS on M9

Placement
---------

Global placement at a target density of 0.60 diverged (``GPL-0999 Revert to
iter: 325 overflow: 0.241``), since the free rows are split into the north band,
the channels and the west column. At 0.75 it converged at an overflow of 0.0996.

The first repaired placement missed by 858 ps on ``scan_in[31]`` to
``u_slice_3/scan_in[7]`` and by 295 ps on the slices' ``scan_out`` ports: the
scan ports have half a period outside in the functional mode and sit on the west
edge, up to 700 um from slice 3. The stitching stage now passes each slice chain
through one top flop next to each of its two ports, which gives the long wire a
whole cycle. With that, the functional mode was met before legalization:

.. code-block:: text

   timing: func setup 2.9 ps, TNS 0.0 ps, hold 18.1 ps
   timing: shift setup -962.4 ps, TNS -4679.9 ps, hold 40.5 ps

The shift misses are combinational paths from a reset pin to an output while
``test_mode`` bypasses the synchronizers (``rst_n`` to ``nz_tready``,
``x_tready``, ``rl_tready`` and ``y_tvalid``, ``presetn`` to ``pready`` and
``irq``). Half a period outside at each end leaves them no time, so the RTL must
take these outputs from registers.

Open
----

Repair and global placement left 3,339 cells over the macros. The detailed
placement stage lifts them to the nearest edge with rows before legalizing, and
that legalization had not finished within this run, so there is no legal
placement and no placed timing from the committed stage yet. Timing above is
read on the repaired global placement at SS with placement parasitics.
