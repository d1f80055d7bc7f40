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

Closed: the RTL of both levels (slice frozen at commit 95d7e81; the engine's four-lane
netlist is unchanged since commit cefce26, runs/function_3.rst), both testbenches at full
throughput and the engine's at three lanes, and the slice, which is signed off (`SIGNOFF PASS` in
run `spmv_slice_s17`). Open: the engine. It is routed on its designed clock network and the
final slice's views, with three ECO rounds on the routed database. The whole sign-off run
with `--record` on the second round (`spmv_engine_full3`) passed 21 groups, DRC, the
function checks and hold among them. The partial run on the third round (`spmv_engine_eco3`)
meets setup, hold and port skew at every corner and leaves an output miss of 1.3 ps, slew on
one enable net, IR drop, the LVS wells row ('tool:') and the slice LEF's M5 blockage row.
Each open item stands in signoff/pending with its figure and cause; the run records in runs/
give the history, and runs/status_history.rst the earlier status notes. All figures below
come from runs made at commit b3b6081's flow (runs/spmv_engine_route_8.rst) unless a row says
otherwise.

| Target | Limit | Measured | Run and commit |
|---|---|---|---|
| Throughput, workload run and rows of four | at least 15.8 nonzeros a cycle | 15.987 and 16.000 | bench of `spmv_engine_full3` |
| Engine bench, line and branch coverage, mutants | all pass; 90% each; 85% | 15 of 15; 99.84%, 99.83%; 93.3% | `spmv_engine_function5` (runs/function_4.rst) |
| Engine gate-level runs | all pass | 22 of 22, on the bench before the cases of runs/function_3.rst and the reset phase of runs/function_4.rst | `spmv_engine_full3` |
| Engine bench at three lanes a slice | all pass | 4 of 4 runs, 11.992 nonzeros a cycle | `make check-lanes3`, CI |
| Slice bench, coverage, mutants | all pass; 90% each; 85% | 14 of 14; 99.72%, 99.71%; 90.0% | `spmv_slice_function5` (runs/function_4.rst) |
| Slice gate-level runs | all pass | 22 of 22, on the bench before the cases of runs/function_3.rst and the reset phase of runs/function_4.rst | `spmv_slice_full4`, commit 9e08319 |
| Control outputs after reset, four-state run | none unknown | none in 424 checks | `make check-four-state`, CI |
| Slice sign-off (timing at SS, TT and FF in both modes, electrical, port skew, DRC, LVS, grid, IR, power) | SIGNOFF PASS | **SIGNOFF PASS**, 28 items: setup +2.1 ps, hold +7.8 ps at FF (estimates), port registers within 32.2 ps of their mean, IR 0.36%, 73.13 mW (estimate) | `spmv_slice_s17`, flow of commit 86e8b55 (runs/spmv_slice_route_6.rst) |
| Slice utilization, SLVT share, clock gating, scan shift | 54% within 4 points; at most 32%; at least 92%; every chain | 57.1%; 22.3%; 99.7%; 8 chains shift: pass | own checks on the slice of `spmv_slice_s17` |
| Engine setup and hold at SS, TT and FF, both modes | met | setup +4.3 ps at SS (outputs -1.3 ps on `y_tvalid`: open); hold +19.6, +14.3 and +9.7 ps, all estimates | `spmv_engine_eco3` |
| Engine port registers off their mean; clock-pin slew | 58.8 ps at SS, TT and FF; 60 ps at TT | 47.8, 38.7 and 33.2 ps (estimates); 44.1 ps | `spmv_engine_eco3` |
| Engine slew and capacitance | 320 ps; Liberty's | 4 pins over at SS (the enable net of one clock gate, 341 ps): open; capacitance met | `spmv_engine_eco3` |
| Engine routing, DRC, LVS | no violation | routing and shorts clean; DRC pass; 1,560 wells judged without the slices' taps ('tool:') | `spmv_engine_eco3`; DRC in `spmv_engine_full3` |
| Engine static IR drop at full load | 1.8% a rail | VDD 3.17%, VSS 2.67% (slices fed at one terminal; y RAMs at 3.43 mW): open; stand-in with spread slice loads and 1 mW RAMs: VDD 2.64%, VSS 1.57% | `spmv_engine_eco3`; `make engine-ir-spread` (runs/spmv_engine_ir_3.rst) |
| Engine power at idle, 40% duty and full load | standard cells at most 15% and 55% of full load | 302.73, 328.78 and 332.54 mW (estimates); standard cells of the engine with its slices 1.9% and 48.8%: pass | `spmv_engine_power_idle`, `_duty40`, `_workload`; `make check-power-ratio` |
| Engine utilization, SLVT share, clock gating, scan shift, RAM enables in idle cycles | 52% within 4 points; at most 32%; at least 92%; every chain; none | 52.8%; 20.9% with the slices; pass; 40 chains shift; none | `make own-checks` on the third round |
| Flat timing across the hierarchy | setup and hold met at SS and FF | FAIL on the third round: setup -78.9 ps flat at SS (across a slice's edge -35.7 ps), hold -2.0 ps at FF (across an edge +3.2 ps), all estimates | `make check-flat-timing` (second round: -166.8 ps and -2.0 ps) |

Figures marked as estimates rest on the RAMs' Liberty views, which the kit gives at the
typical corner only and which timing reads at SS and FF as well.

Open items, each with its figure and cause in signoff/pending:

- Engine: `y_tvalid` output setup (1.3 ps), slew on the enable net of the clock gate
  `_21449_`, IR drop (VDD at the west column, whose nearest VDD bump column is 44 um in; VSS
  at the slices' single feed terminals), the LVS wells row ('tool:'), the slice LEF's M5
  blockage row, flat timing (setup -78.9 ps flat at SS, hold -2.0 ps at FF), and DRC and the
  function checks on the third round's result (run on the second round only).
- Slice: hold at FF met by 7.8 ps in the signed-off run, 0.16 ps under the 8 ps asked for,
  at an x RAM's write data input.
- Hand-off: `make signoff` in one go (the slice takes about four hours and the engine about
  four, more than one working session), and release 1.0, which waits for an engine with
  nothing pending.

## Building and testing

The test command, which CI runs, is

    make check

It runs the reference model's tests, the four-state reset run, `signoff` on both levels for
the lock, the design description and the testbench (with coverage and mutants on the
engine), the engine's testbench at three lanes a slice, the slice flow through placement with the floorplan, scan and placement checks,
and sign-off's early run on each level. From a clean clone with an empty HOME it passed at commit 1c18854 in 29 minutes.

| Command | What it does |
|---|---|
| `make cases` | regenerates tests/cases from the reference model |
| `make slice-final-result slice-views` | the slice to its final result (the ECO) and its hand-off views (about 3 hours 45 minutes on eight threads on the last machine) |
| `make engine-place`, `make engine-cts`, `make engine-grt` | the engine through placement (with its clock trunk), tree and global route |
| `make engine-route`, `make engine-finish` | detailed route (refused unless global route meets the clock and setup targets), final database |
| `make engine-eco`, `make engine-eco2`, `make engine-eco3`, `make engine-final` | the three ECO rounds on the routed engine (repair on each round's extracted parasitics, clock group balancing, grid mesh, route of the changed nets) and the final GDS |
| `make views` | hand-off views of both levels: GDS, LEF, Liberty a corner a session, netlist, SPEF and SDC |
| `make own-checks` | the project's own checks on the newest databases |
| `make signoff` | every level to GDS, `signoff` on both levels and the own checks |
| `make engine-ir-estimate`, `make engine-ir-spread` | PDNSim's static drop on the engine's grid before routing, and on the final result with each slice's current spread along its pins |
| `make check-place-bad`, `make own-checks-bad`, `make slice-check-bad`, `make check-four-state-bad`, `make engine-route-gate-bad` | each own check failing on its bad input |

The project needs these installed tools: `signoff` (the sign-off command, configured in
signoff/), OpenROAD and OpenROAD-flow-scripts (in `$FLOW_HOME`) with the ASAP7 platform,
Yosys with read_slang, OpenSTA, Verilator 5, Icarus Verilog, KLayout and Python 3. Only
`SIGNOFF PASS` from `signoff` counts as signed off. `make signoff` has not yet been run
through in one go: the slice takes about four hours, the engine about four and the two
sign-off runs about two.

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
