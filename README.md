# Polmont-SPMV

Polmont-SPMV is an FP32 sparse matrix-vector multiply engine (y = A x) for ASAP7 at
850 MHz. The engine top level, `spmv_engine`, holds four placements of one hardened slice,
`spmv_slice`. Each slice has four lanes, and each lane reads its own copy of a 2,048-column
tile of x from two 256x128 SRAMs. The top distributes the nonzero, row-length and x streams
(AXI4-Stream), collects y in eight 256x32 SRAMs and holds the APB registers. Four rows take
turns on one FP32 accumulator in each slice, after the row interleaving of Dickov et al.,
"Row-interleaved streaming data flow implementation of Sparse Matrix Vector Multiplication
in FPGA", section 3.2.

![Engine placed with its clock trunk (red) and taps (teal) along the north band](runs/spmv_engine_clock_tree.png)

## Status

Closed: the RTL of both levels (frozen: engine at commit cefce26, slice at commit 95d7e81),
both testbenches at full throughput, and the slice, which is signed off (`SIGNOFF PASS` in
run `spmv_slice_s17`). Open: the engine, whose flow on its designed clock network has not
passed sign-off: it is routed on the final slice's views with its ECO, and a partial
sign-off run (`spmv_engine_eco1`) leaves the misses below; and the hand-off items that wait
for it (engine views and power, a one-go `make signoff`, release
1.0). Each open item stands in signoff/pending with its figure and cause; the run records in
runs/ give the history, and runs/status_history.rst the earlier status notes.

| Target | Limit | Measured | Run and commit |
|---|---|---|---|
| Throughput, workload run and rows of four | at least 15.8 nonzeros a cycle | 15.987 and 16.000 | bench of `engine_function4`, commit ccb8da1 |
| Engine bench, line and branch coverage, mutants | all pass; 90% each; 85% | 15 of 15; 99.84%, 99.83%; 93.3% | `engine_function4`, commit ccb8da1 |
| Slice bench, coverage, mutants | all pass; 90% each; 85% | 14 of 14, 22 of 22 gate-level runs; 99.72%, 99.71%; 93.3% | `spmv_slice_full4`, commit 9e08319 |
| Control outputs after reset, four-state run | none unknown | none in 424 checks | `make check-four-state`, CI |
| Slice sign-off (timing at SS, TT and FF in both modes, electrical, port skew, DRC, LVS, grid, IR, power) | SIGNOFF PASS | **SIGNOFF PASS**, 28 items: setup +2.1 ps, hold +7.8 ps at FF, port registers within 32.2 ps of their mean, IR 0.36%, 73.13 mW | `spmv_slice_s17`, flow of commit 86e8b55 (runs/spmv_slice_route_6.rst) |
| Slice utilization, SLVT share, clock gating, scan shift | 54% within 4 points; at most 32%; at least 92%; every chain | 57.1%; 22.3%; 7,066 of 7,085 flops behind 134 gates (99.7%); 8 chains shift with their traced lengths: pass | `make check-scan-slice check-utilization check-clock-gating check-slvt` on the slice of `spmv_slice_s17` (runs/spmv_slice_route_6.rst) |
| Slice power at idle, 40% duty and full load | reported; RAM figures estimated | 25.35, 57.22 and 73.13 mW (standard cells 0.32, 13.77 and 29.62 mW: 1.1% and 46.5% of full load) | `spmv_slice_power_idle`, `spmv_slice_power_duty40`, `spmv_slice_s17`, commit 86e8b55 |
| Engine clock at global route: port registers off the mean; slices' clock pins; clock-pin slew | 59 ps at SS and FF; 60 ps at TT | 37.1 ps and 22.8 ps; within 0.6 ps; 47.1 ps at SS | runs/spmv_engine_route_7.rst, flow of commit 582cd50 |
| Engine global route | no overflow, setup within 30 ps | no overflow in 14 rounds; setup -28.4 ps, hold +5.0 ps | same |
| Engine detailed route | no violation | 3 after fifteen rounds, 1 after the ECO's route (an M2 short in the band above slice 1): open | same; `spmv_engine_eco1` |
| Engine sign-off (partial: no DRC, no function checks) | SIGNOFF PASS | open: setup -74.2 ps, output setup -80.2 ps (`y_tvalid`), hold -15.2 ps at FF, port registers 75.1 ps at SS, slew on 8 pins of the `pclk` input net, 1 short, IR 4.02% (VDD) and 2.66% (VSS) against 1.8%, 1,560 wells judged without the slices' taps ('tool:'); clock-pin slew 46.1 ps and parasitics pass | `spmv_engine_eco1`, flow of commit 582cd50 (runs/spmv_engine_route_7.rst) |
| Engine power at idle, 40% duty and full load | standard cells at most 15% and 55% of full load | 302.75, 328.77 and 332.50 mW (estimates); standard cells 2.23, 28.25 and 31.98 mW: 7.0% met, 88.3% missed | `spmv_engine_power_idle`, `spmv_engine_power_duty40`, `spmv_engine_eco1` |
| Engine utilization, SLVT share, clock gating, scan shift, RAM enables in idle cycles | 52% within 4 points; at most 32%; at least 92%; every chain; none | 52.8%; 21.0% with the slices; 99.4%; 40 chains shift: pass; none: pass | own checks on the ECO result (runs/spmv_engine_route_7.rst) |
| Flat timing across the hierarchy | setup and hold met at SS and FF | FAIL: setup -157.8 ps flat at SS (across a slice's edge -35.6 ps), hold -15.2 ps at FF (across an edge -2.1 ps) | `make check-flat-timing` on the ECO result (runs/spmv_engine_route_7.rst) |

Open items, each with its figure and cause in signoff/pending:

- Engine: setup on the inbound `nz_tvalid` handshake and the `y_tvalid` output from the core
  reset synchronizer, two scan-input hold misses at FF, port-register skew at SS and TT, the
  `pclk` input net's slew, one short in the band above slice 1, IR drop (VDD at the west
  column's corner; VSS at the slices' single feed terminals), standard-cell power at 40%
  duty, flat timing across the slices' edges, the LVS wells row ('tool:'), DRC and the
  function checks on the routed engine (not run), and a whole run with `--record`.
- Slice: hold at FF met by 7.8 ps in the signed-off run, 0.16 ps under the 8 ps asked for,
  at an x RAM's write data input.
- Hand-off: the engine's views (`make engine-views`, not run on this result), `make signoff`
  in one go (the slice takes about four hours and the engine about three, more than one
  working session), and release 1.0.

## Building and testing

The test command, which CI runs, is

    make check

It runs the reference model's tests, the four-state reset run, `signoff` on both levels for
the lock, the design description and the testbench (with coverage and mutants on the
engine), the slice flow through placement with the floorplan, scan and placement checks,
and sign-off's early run on each level. From a clean clone with an empty HOME it passed at commit 8849dea in 25.5 minutes, beside the engine's global route on four threads.

| Command | What it does |
|---|---|
| `make cases` | regenerates tests/cases from the reference model |
| `make slice-final-result slice-views` | the slice to its final result (the ECO) and its hand-off views (about 3 hours 45 minutes on eight threads on the last machine) |
| `make engine-place`, `make engine-cts`, `make engine-grt` | the engine through placement (with its clock trunk), tree and global route |
| `make engine-route`, `make engine-finish` | detailed route (refused unless global route meets the clock and setup targets), final database |
| `make engine-eco`, `make engine-final` | the ECO on the routed engine (repair on extracted parasitics, route of the changed nets) and the final GDS |
| `make views` | hand-off views of both levels: GDS, LEF, Liberty a corner a session, netlist, SPEF and SDC |
| `make own-checks` | the project's own checks on the newest databases |
| `make signoff` | every level to GDS, `signoff` on both levels and the own checks |
| `make engine-ir-estimate` | PDNSim's static drop on the engine's grid, for judging a grid before routing |
| `make check-place-bad`, `make own-checks-bad`, `make slice-check-bad`, `make check-four-state-bad`, `make engine-route-gate-bad` | each own check failing on its bad input |

The project needs these installed tools: `signoff` (the sign-off command, configured in
signoff/), OpenROAD and OpenROAD-flow-scripts (in `$FLOW_HOME`) with the ASAP7 platform,
Yosys with read_slang, OpenSTA, Verilator 5, Icarus Verilog, KLayout and Python 3. Only
`SIGNOFF PASS` from `signoff` counts as signed off. `make signoff` has not yet been run
through in one go: the slice takes about four hours, the engine about three and a half and
the two sign-off runs about three.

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
| runs/ | table and records of the runs, layout pictures, and the earlier status (runs/status_history.rst) |
