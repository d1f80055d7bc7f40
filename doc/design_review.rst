Design review
=============

The plan was reviewed before design work in reviews that had no part in it and were
given only the requirements and the plan. Each finding below comes with a failing case that
was worked through the plan's rules. A second reading of the plan added the cases R2-1 to
R2-6. DR-19, PD-1 and PD-2 come from the clock-tree and global-route runs of the engine
and the slice rather than from a reading of the plan. The specification carries every fix.
A finding is closed when the bench run or flow run in its last column exists and passes. The
bench runs are named by their ``+test`` plusarg, and their results are in the README.

.. list-table:: Serious findings
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Row lengths sent in row order, two a slice a beat, with rows r mod 4 = 0 of 64
       nonzeros and the rest of 4. Slice 0's length queue fills, the row-length stream stops,
       the other slices starve and the nonzero stream stops.
     - hang
     - Two fields a slice in each row-length beat, filled in the order of the nonzero beats in
       which the rows start, with codes for an unused field and for a block with no row for
       the slice.
     - ``backpressure`` (case ``dr1``, no permutation), ``workload``
   * - DR-2
     - Empty rows and rows closed in the tree overtake rows still in the accumulator, and a
       later block's results land on a bank address that an earlier block still holds.
     - wrong y or hang
     - Every result is delayed to one latency. At most two blocks are open, a slice spends a
       bank credit to enter a block and gets it back when the bank is drained.
     - ``review`` (case ``dr2``)
   * - DR-3
     - Blocks that pad every slot at their end lose throughput below the goal of 15.8
       nonzeros a cycle.
     - target miss
     - A slot takes the next block's first row as soon as it is free. The y collector drains
       each address as soon as its rows are written.
     - ``workload`` (figure ``nz_per_cycle``), ``review`` (case ``rows4``)
   * - DR-4
     - Unbalanced rows give two slices four times the work.
     - target miss
     - The host permutes the rows to balance the slices, and y returns in that order.
     - ``workload``
   * - DR-5
     - A core reset closes the engine-level gate before the slices' registered reset acts,
       so state survives and the next pass hangs.
     - hang
     - Every clock gate of a domain is open while its reset is asserted, and the core reset
       is stretched over every reset pipeline.
     - ``reset_core``
   * - DR-6
     - A short core reset during an APB access is not seen by the APB side, which repeats
       the access or never gets ``pready``.
     - hang or wrong
     - A reset notice that stays until acknowledged, ``pslverr`` on a pending access, and no
       new request until the request line has been seen low.
     - ``reset_core``
   * - DR-7
     - The kit's RAM models OR each write into the old word.
     - every run fails
     - Every simulation uses the project's own model of each macro.
     - ``reload`` (two tiles), ``workload`` (three blocks reuse a bank)
   * - DR-8
     - Offered a tile and nonzeros at once, the engine multiplies by the old tile.
     - wrong y
     - ``nz_tready`` is low after reset and from a pass's last beat until the next tile is
       written.
     - ``reload``
   * - DR-9
     - A block that ends inside a row-length beat leaves phantom rows.
     - wrong y or hang
     - The unused-field code.
     - ``short``
   * - DR-10
     - A block with no nonzero in the tile has no beat to end it, and an empty pass has no
       beat for ``nz_tlast``.
     - hang
     - Block ends travel in the row-length fields, and an empty pass sends one padding beat.
     - ``short`` (case ``banded``)
   * - DR-11
     - At 40% duty with spread bubbles, the unit gates never close and power is 64 to 76%
       of full load.
     - target miss
     - Every pipeline stage loads only with a valid beat, so synthesis gates each stage.
     - ``duty40`` and the power ratio script
   * - DR-12
     - The floorplan's widths do not add up.
     - redesign later
     - Sizes recomputed from the first synthesis.
     - first floorplan of each level, CI floorplan check
   * - DR-13
     - Slice 3's result and status wires run about 600 um in one cycle.
     - timing miss
     - Every slice port is registered, and every slice to west-column path has a pipeline
       register in the north band.
     - placed timing of the engine
   * - R2-1
     - A long first row forces padding in mid-pass that a slice cannot tell from a row, so
       a free slot takes a row of block 2 and the engine hangs.
     - hang
     - Padding lanes carry a marker (bit 47 of the lane) and never take a row.
     - ``backpressure`` (case ``long``)
   * - R2-2
     - The x loader trusts the slices' late ``idle`` and overwrites the tile that the last
       beat still reads.
     - wrong y
     - Each slice sends ``pass_done`` once the last beat's x reads are done, and the next
       tile starts after all four.
     - ``reload``, ``short`` (one-beat pass)
   * - R2-3
     - Slices cannot see where a pass's row lengths end, so the next pass's rows claim this
       pass's padding.
     - wrong y or hang
     - An end-of-pass entry in every slice's length queue, and the padding marker.
     - ``reload``, ``short``
   * - R2-4
     - A beat that ends block b and starts block b+2 in one slice holds itself forever.
     - hang
     - The stream writer starts block b+2 only in a later beat. A slice that waits for a
       bank its own open row holds raises ``ORDER``.
     - ``review`` (case ``dr2``)
   * - R2-5
     - With rows of four nonzeros each y RAM is written every cycle and cannot drain, so
       throughput falls to 15.5.
     - target miss
     - Even and odd rows of each slice in two RAMs, a write ahead of a drain read.
     - ``review`` (case ``rows4``, figure ``nz_per_cycle_rows4``)
   * - R2-6
     - A ``bank_free`` level cannot tell a slice which block the bank is free for.
     - hang or wrong y
     - One-cycle ``bank_free`` pulses and one credit a bank in each slice.
     - ``short``, ``backpressure``
   * - DR-19
     - After the engine's clock tree, the engine-level gate at the clock root takes its
       enable in the same cycle from registers about 1.1 ns later on the tree and from the
       inbound streams' pins, whose input delay counts from those registers. Setup at the
       enable misses by 799.5 ps at SS and 234.7 ps at FF.
     - timing miss
     - The enable is the OR of two registers on the free clock, ``wake_q`` and ``open_q``.
       A beat waiting at a pin sets ``wake_q``, and every inbound ready is registered from
       the enable's next value, so a port takes a beat only in a cycle whose edge the gate
       passes.
     - all eleven bench runs, ``workload`` (figure ``nz_per_cycle``) and ``idle`` (wake
       from idle) among them; timing in the engine's next clock-tree run
   * - PD-1
     - A RAM pair puts 534 signal pins into a pin channel of 7.56 um. The RAMs block M1 to
       M4, so every net that leaves the channel needs an M3 or M5 track of its mouth: about
       310 nets with the read selection inside the channel, against about 320 tracks. Global
       routing of the slice overflowed by 1,418 at those mouths.
     - no route
     - Pin channels of 12 um, within the slice's planned width of 196 um, with the read
       selection fenced into each channel.
     - the slice's global and detailed route
   * - PD-2
     - Over the slices, M6 is the top's only horizontal layer, and about 1,100 nets crossed
       the strip's middle: the x broadcast ran from its pins 250 um west to its registers and
       back, and all 256 x pins stood within 60 um of the centre. The global router also
       halves M6's capacity above a macro's M5 blockage. Global routing after the tree
       overflowed by 497,234, 292,542 of it on M6.
     - no route
     - Each x pin above the same bit of slice 1's or slice 2's ``x_data``, its inbound and
       stage registers fixed below it during global placement, M5 blocked over the slices by
       the engine's own routing blockages instead of the slice's LEF, a north band of
       10.8 um, and the slices on a clock branch of their own.
     - the engine's global and detailed route

.. list-table:: Lesser findings
   :header-rows: 1
   :widths: 6 40 34 20

   * - #
     - Case
     - Fix
     - Covered by
   * - DR-14
     - Clearing the enable mid-pass freezes ``y_tvalid`` and ``nz_tready`` high.
     - Readies fall at a beat boundary, work drains, then the gate closes.
     - ``disable``
   * - DR-15
     - Back-pressure on the stage that captures RAM read data loses the data.
     - The capture register never stalls, and the result queue stops the ingress early.
     - ``backpressure``
   * - DR-16
     - The accumulator loop cannot stop, so a result queue that stalls only when full
       overflows.
     - The row-length unit presents a beat only when the result queue has room for every
       row end in flight.
     - ``backpressure``
   * - DR-17
     - With three lanes, the lane-to-slice rule has no meaning.
     - Lanes ``LANES``s to ``LANES``s + ``LANES`` - 1 go to slice s.
     - ``make check-lanes3``
   * - DR-18
     - The paper pads each row to whole beats, while the plan packs several rows into one.
     - The paper is cited for the interleaving only, and the packing is defined in the
       specification.
     - none needed

Engine clock network
--------------------

The plan of the specification's *Engine clock network* was read, with the requirements and
the rest of the plan, by a review that had no part in it, before the network was built. It
also read the flow scripts and a placement of the first trunk. Its findings and what the plan
now does about each follow. The tree and global-route runs that judge them are recorded in
``runs/spmv_engine_clock_2.rst``.

.. list-table:: Clock network findings
   :header-rows: 1
   :widths: 6 40 10 30

   * - #
     - Case
     - Severity
     - Fix
   * - CK-1
     - Synthesis gives one clock gate to each enable, so a gate drives registers far apart.
       One gate drove all 768 ``nz_tdata`` port registers from x = 58 to 840 um, and every
       gate lay west of x = 486 um, so the tree behind it would run the length of the strip.
     - must fix
     - Each gate is copied once for each tap under which its registers lie, and each copy
       is placed among its registers and hung on that tap.
   * - CK-2
     - Nothing balanced the tree below the taps. A register behind a gate waits for the gate,
       about 60 to 80 ps after a register hung straight on the same tap. The free root and
       the engine gate differ by about 20 ps at SS, and pruning the free trunk made its
       one-legged nodes faster than their gated twins.
     - must fix
     - Every register is one cell below its tap: a gate copy, or one buffer for the tap's
       registers behind no gate. The free trunk keeps every branch. After the tree, early
       groups get BUFx12 stages until they are within 12 ps of the latest group at SS. The
       free root stays a buffer (a gate whose enable is tied high passes no edge in
       OpenSTA).
   * - CK-3
     - ``pclk`` got no tree: its 52 registers would hang on the pin's net, with about 250 ps
       of slew at TT.
     - must fix
     - The tree builder also gets ``pclk``'s pin net, and the tree stage fails if any
       register hangs on a net that the builder is not given.
   * - CK-4
     - The delay section's count left out the gate level, aimed the slices' and top's means
       at each other at SS only, where the slices' outputs need the top to lead at FF, and
       could be changed only by placing the engine again. A view with an ideal clock gave a
       section of no stages.
     - must fix
     - The count includes the gate level. The section has six spare stages, and after the
       tree the roots move to the stage that makes the top lead the slices by 20 ps at FF.
       A view with an ideal clock stops the trunk stage.
   * - CK-5
     - The slices' branch is balanced only on paper. Global routing detoured the earlier
       branch's legs, and slices 0 and 1 were clocked about 150 ps after 2 and 3.
     - should fix
     - A target of 15 ps for the four slice pins' spread, checked at global route before
       detailed routing. The legs are not drawn as fixed wires.
   * - CK-6
     - The west column's taps hang below one trunk node with a spine of about 150 um and
       run 15 to 30 ps late, and the 128 ``y_tdata`` port registers are there.
     - should fix
     - Their groups are balanced after the tree like every other group.
   * - CK-7
     - The y RAMs clocked with their registers need about 40 to 60 ps of hold buffering at
       FF on 336 input pins.
     - should fix
     - The y RAMs hang on the net that feeds the west taps, about three stages ahead of
       their registers.
   * - CK-8
     - The free and gated trunks parted at the pin, and the top and the slices at the
       gate, so the 5% derates act on about 550 ps of unshared path on each side.
     - should fix
     - Both trunks share the delay section behind a copy of the engine gate, so the free
       and gated registers part below it. The top and the slices still part at the gate,
       which the aim of 20 ps at FF takes into account.
   * - CK-9
     - Chains stitched by placement cross trunks and gate levels, and 32 slice chains pass
       through top registers.
     - should fix
     - Not taken. The hold repair gets an allowance of 30% of the cells for these links.
   * - CK-10
     - The flow's reports compared the port registers with their own mean, read the slow
       corner only and failed on nothing.
     - should fix
     - The reports use the mean of the top's registers that the constraints use, at each
       corner, and detailed routing starts only when the targets hold at global route.
   * - CK-11
     - Every clock net on M6 and M7 would take about 4,300 via stacks through the band's
       lower layers.
     - should fix
     - Clock nets route on M4 to M7, and the trunk's rule holds on M6 and M7.
   * - CK-12
     - The free trunk runs while the engine is idle, about 0.3 mW by estimate.
     - note
     - Within the idle power target; stated in the plan.
   * - CK-13
     - The text called ICGx5 the strongest of its family and placed the engine gate in
       two different rows.
     - note
     - Corrected.
