Engine placement with the slice's own abstract
==============================================

This run placed ``spmv_engine`` around the abstract of the slice's placed
database (``make engine-slice-abstract`` on ``build/spmv_slice``, 3_place.odb of
the 198.18 x 186.57 um slice), with ``make engine-place`` in
``build/spmv_engine``. The abstract was written at SS, TT and FF with an ideal
clock inside the slice, so every timing figure is an estimate until the routed
slice's views replace it. Timing is at SS with placement parasitics and ideal
clocks.

.. image:: spmv_engine_placed.png
   :width: 600

Why the first placement could not be legalized
----------------------------------------------

The first try with this abstract kept the 5 um north band of the first run.

.. code-block:: text

   [WARNING GPL-0998] Divergence detected, reverting to snapshot with min hpwl.
   [WARNING GPL-0999] Revert to iter:  292 overflow: 0.238 HPWL: 359510108
   resize: worst setup slack -147.8 ps
   [INFO DPL-0005] Max displacement: +/- 1851 sites horizontally, +/- 111 rows vertically.

No row lies over a macro, and the abstract's obstructions play no part in
placement, so neither was the cause. Global placement diverged at an overflow
of 0.24 in every setting tried (timing-driven or not, with or without the cells
first moved off the macros), and left about 1,000 cells in the top 10 um of the
slices. Repair then buffered the long nets along their routes, which run at the
height of the slice pins just inside the slices' north edges. After repair,
4,240 cells (1,051 um2) stood on the macros and 1,137 um2 in the band. Moved
off the macros, they filled the band's rows above slices 0 and 1 to twice their
free area (27.6 um2 of cells in a 5 x 5 um bin with 13.1 um2 of rows). The
band was too small for the registers and repeaters that run along the strip.
The old stage then stacked every lifted cell in the first row past the macro's
edge and let the legalizer search up to 1,000 um for each, which did not end.
With the same bounded legalizer and no lift, it ran for six minutes without
finishing and was stopped.

Fix
---

- The north band is 30 rows (8.1 um). Global placement then converged at an
  overflow of 0.098 with no divergence.
- The detailed placement stage moves each cell that is left on a macro out by
  the shortest way, over the free rows past the edge in turn, and legalizes
  with a search of at most 100 x 20 um. It then repairs the wires that
  legalization stretched and legalizes the new buffers. 3,404 cells were moved,
  the largest displacement was 98 um and the mean 1 um.
- The engine-level gate is placed in the top row under the ``clk`` pin before
  global placement, and the 20 cells of its enable logic and the ``u_clock``
  flops beside it. Left to the placer, that logic went to the west column and
  the enable, which carries the inbound handshakes from the pins, missed by
  148 ps.
- Each top scan chain starts and ends at a flop next to its west-edge ports,
  so that the wire along the strip runs between two flops. ``scan_out[38]``,
  whose last flop sat at the east end, missed by 113 ps.
- Each constant load gets its own tie cell, and ``test_mode`` is buffered with
  its case analysis lifted for that step only. Before, one TIELO cell drove 53
  loads and ``test_mode`` reached its loads with a 1.76 ns slew.
- In the shift mode ``rst_n`` and ``presetn`` are held released by case
  analysis. With ``test_mode`` bypassing the synchronizers they reached the
  ready, valid, ``pready`` and ``irq`` outputs combinationally and missed by
  962 ps in the first run.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - First run (stand-in abstract)
     - This run
   * - Die (um)
     - 768.5 x 165.2
     - 864.9 x 196.8 (4.39 to 1)
   * - Core (um)
     - 766.4 x 163.1
     - 862.7 x 194.7
   * - North band
     - 5 um
     - 8.1 um
   * - Utilization, specification's count
     - 51.7% (estimate)
     - 48.3%
   * - Top cell area (um2)
     - 2,021.6 (synthesis)
     - 3,809.5
   * - Global placement overflow
     - 0.0996
     - 0.0983
   * - Legal placement
     - no
     - yes, ``check_placement`` clean
   * - Setup, func SS (WNS / TNS, ps)
     - +2.9 / 0 (before legalization)
     - -34.2 / -129.8
   * - Hold, func SS (ps)
     - 18.1
     - 20.0
   * - Setup, shift SS (WNS / TNS, ps)
     - -962.4 / -4,679.9
     - +331.7 / 0
   * - Hold, shift SS (ps)
     - 40.5
     - 22.2
   * - Slew, capacitance and fanout violations
     -
     - 0 in both modes

The utilization counts the top's cells (taps included), the four slices'
cells and RAMs (18,621 um2 each) and the eight y RAMs over the core. It stays
under the specification's 52% because the slice row, not the area, sets the
strip's width. The strip is 4.39 to 1 against the specification's 4.5, since
the band is 3.1 um taller than planned.

The worst functional paths are inside the row-length distributor
(``u_row_length.g_slice[3].u_queue.u_queue.count[2]``, -34.2 ps) and the
``y_tvalid`` output (-17.0 ps). They are left to the repair after the clock tree.

Not checked here: the clock tree, routing, the fast corner and the slice's
clock latency, which the abstract of an untreed slice does not carry.
