Slice rebuilt with a hold margin of 14 ps in its ECO
====================================================

The slice was rebuilt from synthesis with ``make slice-final-result slice-views`` (base
route on eight threads, ECO with ``SLICE_ECO_THREADS`` of 8), then signed off with
``signoff run signoff/spmv_slice.toml --record -j 8`` (run ``spmv_slice_s17``). The base
route is the committed flow's of commit 22d5f99, unchanged since; the build was stopped by
hand once between its base views and its ECO and started again, so that the ECO ran with
the ECO settings and shared ECO procedures of commit 86e8b55 (hold margin 14 ps, was
10 ps). The base route's detailed route ran in this machine's second session, after the
first one's was cut off with the session.

=====================================  ==========================
Step                                   Finished (wall clock)
=====================================  ==========================
synthesis to placement                 27 minutes
clock tree                             19 minutes
global route with repair               63 minutes
detailed route (to 0 violations)       3 hours 10 minutes
fill, final report, GDS                about 15 minutes
base views                             7 minutes
ECO session                            5 minutes
ECO route (10 rounds, to 0)            2 hours 19 minutes
ECO final report, GDS, views           about 25 minutes
whole sign-off run                     26 minutes
=====================================  ==========================

The ECO session found 476 hold endpoints under its 14 ps margin at FF and inserted 517 hold
buffers (with margin 10, 582 endpoints were under 10 ps at the time of
runs/spmv_slice_eco_5.rst), and read hold +14.0 ps at FF with no slew or capacitance miss.
Its route needed ten rounds (3,647, 1,336, 1,163, 70, 36, 34, 34, 5, 5, 0 violations),
against seven with the smaller margin; the antenna check found nothing.

The run ended ``SIGNOFF PASS spmv_slice: 28 passed; not applicable: frozen, antenna,
rebuilt, levels, faults, record``.

==================================  ======================  =====================
Figure                              spmv_slice_s16          spmv_slice_s17
==================================  ======================  =====================
setup slack, worst corner           +2.0 ps (SS)            +2.1 ps (SS)
hold slack at FF                    +6.5 ps                 +7.8 ps
hold slack at SS and TT             ..                      +14.7 ps, +16.3 ps
port registers off the mean (SS)    32.2 ps                 32.2 ps
clock-pin slew (TT)                 38.9 ps                 39.1 ps
IR drop at full load, VDD / VSS     0.36%                   0.36% / 0.25%
power at full load                  73.11 mW                73.13 mW
cell area                           8,750.3 um2             8,760.8 um2
wire length                         409,684 um              410,301 um
==================================  ======================  =====================

The project's own checks on this slice (``make check-scan-slice check-utilization
check-clock-gating check-slvt``; their engine part read a trial placement and is not
reported here) passed: 8 chains shift with their traced lengths; utilization 57.1% of the
core; 7,066 of 7,085 flops behind 134 clock gates (99.7%); SLVT 22.3% of 70,775 cells.

Hold at FF is still short of the 8 ps that the engine's flat timing calls for, by 0.16 ps.
The worst path is ``x_data_q[100]`` to the x RAM's write data input
``u_datapath/g_lane[2].u_lane/g_bank[0].u_bank/u_ram/wd_in[100]``, which the ECO's own
session read above its 14 ps margin. Sign-off notes that paths touching
``fakeram_256x128`` are estimates, since the RAM's timing view is typical only; the ECO
session and sign-off differ on this RAM input by more than 6 ps, and how each one times the
RAM at FF has not been compared. The RAM input paths are the next place to look.

Power at idle on this slice (``signoff run signoff/spmv_slice.toml --only power
-D workload=idle -D power_from=idle_start_ns -D power_to=idle_end_ns``, run
``spmv_slice_power_idle``): 25.35 mW in total, of which sign-off puts 25.03 mW on the RAMs
from ``power.macro_mw`` (an estimate); the standard cells' internal and switching power read
zero, since every clock gate is closed. At 40% input duty (run ``spmv_slice_power_duty40``,
same command with ``duty40``): 57.22 mW, 43.45 mW of it on the RAMs (an estimate). The
standard cells (total less RAMs) draw 0.32 mW at idle, 13.77 mW at 40% duty and 29.62 mW at
full load, 1.1% and 46.5% of full load against the limits of 15% and 55%; the project's
ratio check (``make check-power-ratio``) reads both levels and fails while the engine has
no power run.
