033: tau and T0 of the synchronizer flop
========================================

The MTBF of the synchronizers rested on an assumed tau of 10 to 20 ps and
T0 of 100 ps, because the kit's Liberty has no metastability data. This run
measures both for ``SDFHx1_ASAP7_75t_R``, the flop of every synchronizer
stage, and recomputes the MTBF of both grades from the resolution times of
the sign-off layouts of run 031.

Method
------

``make sync-tau SYNC_REPORT_FROM="/var/cache/rel/build031/signoff-eco
/var/cache/rel/build031/grade1200/signoff-full"`` ran ``scripts/sync_tau.py``
on 4 cores. The script takes the cell from the kit's extracted RVT netlist
(32 transistors, 3.63 fF of extracted capacitance), shorts its resistors
(at most 104 ohm, so every RC is under 10 fs) and simulates it in ngspice 45
with the kit's BSIM-CMG models through OSDI. The corners are those of the
Liberty files' operating conditions, SS at 0.63 V and 100 C and TT at
0.70 V and 25 C. Scan enable and scan input are low, clock and data slews
are 30 ps (10 to 90%), QN drives 1 fF, and the simulator runs Gear
integration with a relative tolerance of 1e-8 and steps of at most 0.1 ps.

A first clock edge stores the old value and the measured edge comes at
700 ps. The offset is the time from the data's 50% point to the clock's.
The script bisects it from -40 to 100 ps down to 0.01 fs around offset_0,
the smallest offset at which QN still switches, then measures t_co (CLK to
QN at 50%) at distances of 0.1 fs to 10 ps above offset_0, six per decade.
It fits ``t_co = t0 - tau ln(offset - offset_0)`` over the distances from
1 to 30 fs and sets ``T0 = 2 exp((t0 - t_co,nom) / tau)``. That is the
width of the offset window, counting both sides of offset_0 as equal, whose
t_co exceeds the nominal one by t when it is written as ``T0 exp(-t / tau)``.
The nominal t_co has the data 200 ps ahead. Each of the four cases
(corner and data edge) took about 60 simulations of 10 s.

Two problems came up on the way. With the extracted resistors kept, a
single transient took 3 to 9 minutes and ended in "timestep too small",
so the resistors are shorted. The DC operating point of the cell fails at
TT (it fails below 75 C with either model card), so every deck ramps the
supply up from zero in 20 ps and starts without an operating point.

Clock to output near the window
-------------------------------

The boundaries (offset_0) were 26.063428 ps (SS, data rising),
7.743399 ps (SS, falling), 17.279307 ps (TT, rising) and 4.316168 ps (TT,
falling). Points marked with an asterisk are fitted.

=============  ============  ============  ============  ============
distance, fs   SS rise, ps   SS fall, ps   TT rise, ps   TT fall, ps
=============  ============  ============  ============  ============
0.1            303.3         317.9         182.3         182.7
0.32           289.5         269.6         168.4         167.2
1 *            261.8         244.8         155.3         150.9
2.15 *         246.2         228.3         145.3         140.6
4.64 *         229.0         212.2         135.5         130.7
10 *           212.8         196.6         125.3         121.1
21.5 *         196.6         181.3         115.6         112.0
100            164.8         152.3         96.4          94.7
1,000          121.6         115.7         72.9          73.7
10,000         95.7          93.1          60.6          61.9
nominal        89.4          86.7          59.5          59.6
=============  ============  ============  ============  ============

Below 1 fs the points scatter by a few picoseconds (at SS, rising, 0.15 fs
gave 310.6 ps against 303.3 ps at 0.1 fs), which is the simulator's noise,
so the fit starts at 1 fs. Earlier trial runs at a tolerance of 1e-6 and
0.5 ps steps scattered by 3 ps up to 10 fs, and one at 1e-7 did not switch
0.01 fs above its own boundary.

Fit
---

==========  ========  =======  ========  ===================  ======
case        tau, ps   T0, ps   R2        worst residual, ps   points
==========  ========  =======  ========  ===================  ======
SS, rise    21.21     6.75     0.99975   0.78                 9
SS, fall    20.62     4.14     0.99975   0.69                 9
TT, rise    12.93     3.28     0.99996   0.14                 9
TT, fall    12.68     2.60     0.99960   0.40                 9
==========  ========  =======  ========  ===================  ======

The rising data edge is the worse one at both corners. The slope still
grows slowly toward offset_0. The two points nearest it give 22.9 ps at SS
and 13.6 ps at TT, and a fit from 1 to 100 fs gives 21.1 and 12.8 ps. The
measured SS tau thus lies at the top of the assumed range, while T0 is
about 15 times smaller than assumed.

MTBF
----

The target then ran the synchronizer report on both sign-off layouts at
SS and TT with the measured figures of the worse edge. The resolution
times equal those of the integration notes. The whole target took
26 minutes and exited 0. From its report, in years::

    MTBF at SS in years, for T0 = 6.754 ps and the assumed tau, and the largest tau that keeps one block above 1e+09 years:
    /var/cache/rel/build031/signoff-eco:
    u_apb.u_request_sync      1125.1     66.67       704.2   1.7e1          13.8
    u_core_reset              1125.1     35.16       622.4   6.6e-1         12.3
    block                                                    6.4e-1         12.3
    /var/cache/rel/build031/grade1200/signoff-full:
    u_apb.u_request_sync      1200.0     66.67       652.8   1.4e0          12.8
    u_core_reset              1200.0     37.50       611.3   3.5e-1         12.1
    block                                                    2.8e-1         12.1

=======  ====================  ======================  ======================
corner   tau, T0               1.125 GHz (run 031)     1.2 GHz (run 031)
=======  ====================  ======================  ======================
SS       21.2 ps, 6.75 ps      0.64 years              0.28 years
TT       12.9 ps, 3.28 ps      1.2e11 years            9.7e9 years
=======  ====================  ======================  ======================

Neither grade reaches 1e9 years at SS, and the ``rst_n`` synchronizer
sets the figure in both. The limit is a tau of 12.3 ps (1.125 GHz) or
12.1 ps (1.2 GHz), against 21.2 ps measured. At TT both grades pass. The
RTL is unchanged. A third flop in the request and ``rst_n`` synchronizers,
which adds one ``clk`` period to t_r, would give about 1e18 years
(1.125 GHz) and 3e16 years (1.2 GHz) at SS by the same formula.

Release 2.1
-----------

Release 2.1 has three flops on the request and ``rst_n`` synchronizers
(run 036). ``scripts/sync_resolution.py`` now takes the names of the
three-flop synchronizers, times the path from ``stage2`` to
``gen_third.stage3`` of each as it times the first, and uses
t_r = t_r1 + t_r2 in the MTBF. It exits 1 when a named synchronizer has no
third flop fed by its second stage, or when an unnamed one has one.
``make lp-sync-report`` ran it on release 2.1's sign-off layout
(``build/grade1200lp/signoff-full``, sign-off PASS) with the tau and T0 of
the rising edge above, one corner at a time, in 9.6 minutes::

    u_apb.u_request_sync              u_apb.request                  clk    833.3   96.0             22.9   34.4   -0.2   27.0         652.9   685.6
    u_apb.u_request_sync, third flop  u_apb.u_request_sync.stage2    clk    833.3   95.1             22.4   34.3   -0.3   27.0         654.1   686.8
    u_core_reset                      rst_n                          clk    833.3   102.7            21.4   24.5   -0.1   27.0         657.5   690.5
    u_core_reset, third flop          u_core_reset.stage2            clk    833.3   65.5             79.2   33.0   -7.4   27.0         621.1   658.8
    ...
    u_apb.u_request_sync      1200.0     66.67       1307.0  3.4e13         25.5
    u_core_reset              1200.0     37.50       1278.6  1.6e13         25.3
    block                                                    1.1e13         25.0

=====================  ==============  ==============  ==============  ==============
MTBF, years            2.0, SS         2.1, SS         2.0, TT         2.1, TT
=====================  ==============  ==============  ==============  ==============
request synchronizer   1.4             3.4e13          7.0e10          4.2e34
``rst_n``              0.35            1.6e13          1.1e10          1.3e34
synchronizer
block                  0.28            1.1e13          9.7e9           1.0e34
tau limit at SS        12.1 ps         25.0 ps
=====================  ==============  ==============  ==============  ==============

The ``pclk`` synchronizers keep two flops and more than 4.6 ns of t_r.
The third flop adds 654 and 621 ps at SS, not the whole 833.3 ps period
that the estimate above assumed, because the second path pays its own
clock to output, setup, uncertainty and derates. Release 2.1 therefore
reaches 1.1e13 years rather than 3e16, still four decades above the
target. The two-point fit (tau = 22.9 ps, T0 = 3.7 ps) would give
2.2e11 years.

The changed script gave the same report as before, line for line, on the
sign-off layouts of releases 1.1 and 2.0 of run 031 at SS and TT, so
their figures above stand. Run on the two-flop trial layout of release 2.1
with both synchronizers named, ``make lp-sync-report`` stopped with::

    sync_resolution: build/grade1200lp/signoff-trial SS: u_apb.u_request_sync has no third flop u_apb.u_request_sync.gen_third.stage3 fed by u_apb.u_request_sync.stage2$_SDFF_PP0_
    sync_resolution: build/grade1200lp/signoff-trial SS: u_core_reset has no third flop u_core_reset.gen_third.stage3 fed by u_core_reset.stage2$_DFF_P_
    make: *** [grade1200lp/lp.mk:165: lp-sync-report] Error 1

The script alone, on the three-flop layout with only ``u_core_reset``
named, exited 1 with::

    sync_resolution: build/grade1200lp/signoff-full SS: u_apb.u_request_sync has a third flop, u_apb.u_request_sync.gen_third.stage3$_SDFF_PP0_, but is not named as three-flop

Release 2.1 was not timed at FF. The sum t_r1 + t_r2 is the usual
approximation and was not checked at transistor level, and that an
unsettled ``stage2`` at the assertion of the core reset does no harm rests
on the reset's length alone.

Checks on bad inputs
--------------------

The script exits 1 with a message on a cell that the netlist does not
contain (``--cell SDFHx9_ASAP7_75t_R``: "no subcircuit SDFHx9_ASAP7_75t_R
in .../asap7sc7p5t_28_R.sp"), on a missing netlist or model folder, and on
an offset range that never goes metastable (``--window 60 100``, where QN
switches at both ends: "the offsets 60.0 to 100.0 ps do not bracket the
metastable point", after three simulations). A model file without the
PMOS cards made the simulator stop on its first deck, and the script
exited 1 with "the simulation failed or did not converge". In the first full run every TT deck
ended in "timestep too small" at the operating point, before the supply
ramp was added. That run was stopped by hand, so its own exit was not seen.
A second run stopped with too few points in the fit range (5 of 8) when it
sampled two points a decade. The check on a fit of poor quality (R2 under
0.999 or a residual over 1 ps) was seen to fail only in a trial run, whose
1e-6 tolerance gave R2 = 0.980.

Not checked
-----------

- The window is taken as symmetric about offset_0. Only the switching side
  was measured.
- tau is taken from 1 to 30 fs above offset_0, where t_co is 170 to 110 ps
  above nominal at SS. The t_r of the synchronizers is about 600 ps, far
  deeper, and the local slope there is likely somewhat larger than the
  fitted one (22.9 ps over the first two points).
- The shorted resistors and the 1 fF load, 30 ps slews and an ideal supply
  were not varied. The FF corner and the cell's LVT and SLVT versions were
  not simulated, and the kit's models carry no mismatch or noise.
