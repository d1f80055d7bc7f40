# Polmont-SPMV

Polmont-SPMV is an FP32 sparse matrix-vector multiply engine (y = A x) for ASAP7 at
850 MHz. The engine top level, `spmv_engine`, holds four placements of one hardened slice,
`spmv_slice`. Each slice has four lanes, and each lane reads its own copy of a 2,048-column
tile of x from two 256x128 SRAMs. The top distributes the nonzero, row-length and x
streams (AXI4-Stream), collects y in eight 256x32 SRAMs and holds the APB registers. Four
rows take turns on one FP32 accumulator in each slice, after the row interleaving of Dickov
et al., "Row-interleaved streaming data flow implementation of Sparse Matrix Vector
Multiplication in FPGA", section 3.2.

![Placed engine: west column, four slices, north band](runs/spmv_engine_placed.png)

## Status

The design is **not signed off**. The RTL is frozen at commit 95d7e81 and passes its
testbench at full throughput, and both levels are placed at 850 MHz. Neither level is
routed yet, so no GDS, hand-off view or complete sign-off run exists. Every open item stands
in signoff/pending with its figure and cause.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, workload run | at least 15.8 nonzeros a cycle | 15.987 | bench, `build/signoff/lead_bench2`, RTL 95d7e81 |
| Throughput, rows of four nonzeros | 16 | 16.000 | same |
| Bench runs on the RTL | all pass | 11 of 11 | same |
| Line and branch coverage | at least 90% each | 99.3%, 98.4% | `build/signoff/lead_coverage`, RTL 95d7e81 |
| Mutants caught, all modules | at least 85% | engine 76.7% (23 of 30), slice 83.3% (25 of 30): open | `ci_engine_function` at e732ce9, `spmv_slice_full` at d1d7d86 |
| Control outputs after reset, four-state run | none unknown | none unknown in 424 checks | `make check-four-state`, 95d7e81 |
| Slice placed timing at SS, ideal clock | WNS at least -59 ps | +130.1 ps | runs/spmv_slice_placement_1.rst |
| Engine placed timing at SS, ideal clock | WNS at least -59 ps | -34.2 ps (slice abstract from its placement); -148.5 ps with the abstract of the slice's tree: open | runs/spmv_engine_placement_2.rst |
| Setup and hold, both modes, SS and FF, routed | met | not routed; after the engine's tree func setup -799.5 ps, hold -405.5 ps: open | runs/spmv_engine_route_1.rst |
| Slice global route | no overflow | 1,418 at the RAM pin channels: open | runs/spmv_slice_route_1.rst |
| SLVT share | at most 32% of cells | slice 25.5% after its tree; engine with slices 28.3% placed | runs/spmv_slice_route_1.rst, `make check-slvt` |
| Flops behind a clock gate | at least 92% | slice 99.7%, whole engine 99.4% | `make check-clock-gating` on the placed databases |
| SRAM enables in idle cycles | none | none in 4,137 idle cycles, every x bank enable from a nonzero or a write | `make check-ram-enables` |
| Utilization | slice 54%, engine 52% | slice 52.1%, engine 48.7% (placed) | `make check-utilization` |
| Idle power / full load | at most 15% | not measured: no final netlist | |
| 40% duty power / full load | at most 55% | not measured: no final netlist | |
| Static IR drop at 1.25 x full load | 3% (0.6% slice, 1.8% top) | not measured: no routed grid | |
| Slice cells (first synthesis) | about 26,000 | 52,783 | runs/runs.csv |
| Top cells (first synthesis) | about 14,000 | 14,063 | runs/runs.csv |

The slice has twice the specification's estimated cells, so the engine comes to about
225,000 cells against about 118,000. `LANES` stays 4, because three lanes can reach only
12 nonzeros a cycle against the goal of 15.8. The main open items are these:

- The slice's RAM pin channels (6 to 8 um in the plan) have fewer vertical tracks at their
  mouths than the nets that leave them. Fencing each pair's read selection into its channel
  cut global-route overflow from 13,836 to 1,418. A 14 um channel gave 1,349. The channel
  width or the read-select structure has to change before the slice can route.
- The engine-level clock gate sits at the clock root and takes its enable in the same cycle
  from registers about 1.1 ns later on the tree and from the inbound pins, which misses
  setup by 800 ps. This needs a design change.
- Hold repair at the engine overfills the north band.

## Using the repository

The test command, which CI runs, is

    make check

It runs the reference model's tests, the four-state reset run, `signoff` on both levels
for the lock, the design description and the testbench (with mutants on the engine), the
slice flow through placement with the floorplan and scan check and the placement gate, and
sign-off's early run on each level. From a clean clone at commit e58555a it passed in
27 minutes on this machine, against an aim of 20.

| Command | What it does |
|---|---|
| `make cases` | regenerates tests/cases from the reference model |
| `make slice-place`, `make engine-place` | runs one level's flow through detailed placement |
| `make slice-cts`, `make engine-cts` | clock tree of one level |
| `make own-checks` | the project's own checks on the newest databases |
| `make signoff` | every level to GDS, then `signoff` on both levels and the own checks |
| `make views` | hand-off views: the slice's LEF, Liberty, netlist and SPEF, and the engine's GDS |
| `make check-place-bad`, `make own-checks-bad`, `make slice-check-bad`, `make check-four-state-bad` | show each own check failing on its bad input |

The project needs these installed tools: `signoff` (the sign-off command, configured in
signoff/), OpenROAD and OpenROAD-flow-scripts (in `$FLOW_HOME`) with the ASAP7 platform,
Yosys with read_slang, OpenSTA, Verilator 5, Icarus Verilog, KLayout and Python 3 with
NumPy. Only `SIGNOFF PASS` from `signoff` counts as signed off. `make signoff` and
`make views` do not get through yet, because the slice does not route (see Status).

## Where things are

| Folder | Contents |
|---|---|
| doc/ | specification, interface, integration notes, design review |
| rtl/ | SystemVerilog of both levels, one module a file |
| sim/ | the project's own models of the two SRAM macros, used by every simulation |
| model/ | bit-exact Python reference model and stream writer |
| tb/, tests/ | engine testbench, generated test cases, unit and own-check benches |
| constraints/ | SDC of each level by mode |
| flow/ | ORFS settings and the project's stages after synthesis |
| scripts/ | the project's own checks |
| signoff/, designs/ | sign-off configurations, locked limits, open items |
| runs/ | table and records of the runs, layout pictures |
