# Polmont-SPMV

Polmont-SPMV is an FP32 sparse matrix-vector multiply engine (y = A x) for ASAP7 at
850 MHz. The engine top level, `spmv_engine`, holds four placements of one hardened slice,
`spmv_slice`. Each slice has four lanes, and each lane reads its own copy of a 2,048-column
tile of x from two 256x128 SRAMs. The top distributes the nonzero, row-length and x
streams (AXI4-Stream), collects y in eight 256x32 SRAMs and holds the APB registers. Four
rows take turns on one FP32 accumulator in each slice, after the row interleaving of Dickov
et al., "Row-interleaved streaming data flow implementation of Sparse Matrix Vector
Multiplication in FPGA", section 3.2.

![Placed slice](runs/spmv_slice_placed.png)

The design is **not signed off**. The table gives each target of the specification
against the figure measured so far, with the run that measured it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, workload run | at least 15.8 nonzeros a cycle | 15.987 | bench, `build/signoff/lead_bench2`, commit 95d7e81 |
| Throughput, rows of four nonzeros | 16 | 16.000 | same |
| Bench runs on the RTL | all pass | 11 of 11 | same |
| Four-state run, control outputs after reset | no X | 424 checks, none X | `make check-four-state`, commit 95d7e81 |
| Mutants caught, all modules | at least 85% | 67% (20 of 30) | `build/signoff/lead_mutants`, commit bf5e3b0 |
| Slice placed timing at SS (func, ideal clock) | WNS at least -59 ps | +130.1 ps | `make slice-timing`, runs/spmv_slice_placement_1.rst |
| Slice cells (first synthesis) | about 26,000 | 52,716 | runs/runs.csv |
| Top cells (first synthesis) | about 14,000 | 14,063 | runs/runs.csv |
| Setup and hold, both modes, SS and FF | met | not yet measured after routing | |
| SLVT share | at most 32% of cells | 30.7% (slice, placed) | runs/spmv_slice_placement_1.rst |
| Clock-gated flops | at least 92% | not yet measured | |
| Idle power / full load | at most 15% | not yet measured | |
| 40% duty power / full load | at most 55% | not yet measured | |
| Static IR drop at 1.25 x full load | 3% (0.6% slice, 1.8% top) | not yet measured | |

## Using the repository

The test command, which CI runs, is

    make check

It runs the reference model's tests, `signoff` on both levels for the lock, the design
description and the testbench (with mutants on the engine), the slice flow through
placement with the floorplan and scan check and the placement gate, and sign-off's early
run on each level.

| Command | What it does |
|---|---|
| `make cases` | regenerates tests/cases from the reference model |
| `make slice-place`, `make engine-place` | runs one level's flow through detailed placement |
| `make signoff` | builds every level from a clean checkout to GDS, then runs `signoff` and the project's own checks |
| `make views` | builds the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) |

The project needs these installed tools: `signoff` (the sign-off command, configured in
signoff/), OpenROAD and OpenROAD-flow-scripts (in `$FLOW_HOME`) with the ASAP7 platform,
Yosys with read_slang, OpenSTA, Verilator 5, Icarus Verilog, KLayout and Python 3 with
NumPy. Only `SIGNOFF PASS` from `signoff` counts as signed off.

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
