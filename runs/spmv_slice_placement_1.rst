Slice synthesis and first placement
===================================

This run took ``spmv_slice`` (RTL at commit 82eaae8, four lanes, eight scan
chains) through ORFS synthesis at the SS corner and the project's floorplan,
scan and placement stages, with ``make slice-place`` and ``make slice-timing``
in ``build/spmv_slice``. Timing is at SS with placement parasitics and an ideal
clock, and the x RAMs have a typical view only, so every timing figure is an
estimate.

.. image:: spmv_slice_placed.png
   :width: 400

Synthesis
---------

The slice is twice the plan's estimate of 26,000 cells. The flops alone are
7,057, and the two queues built of flops take a quarter of the cell area
(``slice_queue`` of the ingress 725 um2, ``slice_result_queue`` 884 um2 in the
first synthesis). The SLVT share after synthesis is over the specification's
32%, and placement brought it under.

.. list-table::
   :header-rows: 1

   * - Figure
     - Synthesis
     - Detailed placement
   * - Cells (taps excluded)
     - 52,783
     - 52,935
   * - Flops
     - 7,057
     - 7,053 (all SDFH)
   * - Clock gates (ICGx1)
     - 133
     - 133
   * - Cell area (um2)
     - 6,888.4
     - 7,364.1
   * - SLVT share
     - 36.3%
     - 30.2%

Floorplan
---------

``core_size.tcl`` takes the width from the RAM row: four pairs of 2 x 16.72 um
with a 7.56 um pin channel, three gaps of 3.24 um and edges of 0.54 um give
174.85 um. The height follows from 54% utilization of the cells with 20%
growth and the eight RAMs (11,235.8 um2), so the core is 174.85 x 206.55 um
instead of the planned 174 x 158 um. The engine's strip grows by the same
48.5 um in height.

Placement
---------

The placed design holds 51.5% utilization, eight chains of 881 or 882 flops on
``clk``, and every ICG's SE on ``scan_en``. ``make slice-check`` passes.

::

    corner WC wns 86.3 ps tns 0.0 ps hold 11.3 ps
    [INFO GPL-0042] Number of overflowed tiles: 14824 (13.07%)
    [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.

The worst setup path runs from a row-length unit register through 22 cells to
the result queue's ``room`` count (1,032 ps of 1,141 ps). The routability
estimate of global placement leaves 13% of its tiles over capacity with routing
limited to M5, which global routing has yet to confirm.

Faults met on the way
---------------------

- The first scan replacement copied only SIGNAL pins, so every scan flop lost
  its CLK and stitching stopped with ``FLW-0921 1741 scan flops have no clock
  port``. It now copies every pin but the supplies.
- ORFS's IO placement step ran ``place_pins`` after the floorplan, since
  ``FOOTPRINT_TCL`` is cleared outside its stage. It found no pin unplaced
  (``PPL-0002 Number of I/O 0``), so the north pin order stood.
- The first grid gave each RAM M5 straps of its own, which joined nothing:
  ``check_power_grid`` reported ``PSM-0039 Unconnected instance
  .../u_ram/VDD`` for all eight. The RAM grid now only connects M4 to the
  slice's straps, which run across the RAMs, and the floorplan check misses a
  RAM whose supply vias sit on no strap of the slice grid.
- OpenROAD's ``save_image`` fails here (``GUI-0078 Failed to write image``),
  so the picture is drawn from the database by ``flow/common/layout_image.py``.

Second run
----------

A second run from scratch took the RTL of commit 7027590 (with the working
tree's row-length unit) through the same stages with the corrected grid below.
A following ``make slice-place`` found every stamp unchanged and reran nothing.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run
   * - Cells after synthesis
     - 52,783
     - 52,716
   * - Cells placed
     - 52,935
     - 53,064
   * - SLVT share, synthesis and placed
     - 36.3%, 30.2%
     - 36.9%, 30.7%
   * - Core (um)
     - 174.85 x 206.55
     - 174.85 x 206.82
   * - WNS, TNS, hold at SS (ps)
     - +86.3, 0, +11.3
     - +130.1, 0, +11.3

The worst path is still the row-length unit to the result queue's ``room``
count. The picture above is of the second run.

Not checked
-----------

Shift mode, the clock tree, hold at FF, global routing and sign-off's early run
were not run on this placement.
