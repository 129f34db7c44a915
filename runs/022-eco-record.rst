022: release 1.1 signed off, figures recorded
=============================================

``make signoff-eco ECO_SIGNOFF_ARGS=--record`` ran in the working build on
the layout of run 021, with the bench, model and unit-bench patches now in
``eco/``. A first try with ``--release --record`` stopped at once, since the
release bars compare the figures with the record and refuse to write it::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The plain run with ``--record`` signed off the ECO in 16 minutes and wrote
the ``wrp_eco`` rows of ``runs/signoff.csv``::

    PASS  bench        16 of 16 items passed, 111 s
    PASS  equiv        6 of 6 items passed, 186 s
    PASS  frozen       16 of 16 items passed, 214 s
    PASS  gatesim      24 of 24 items passed, 692 s
    PASS  rtl          7 of 7 items passed, 794 s
    PASS  mutants      2 of 2 items passed, 909 s
    PASS  ir           2 of 2 items passed, 947 s
    SIGNOFF PASS wrp_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Against release 1.0 (run 019) only what the change and the 1.1 bench touch
moved:

=========================  ==============  ==============
figure                     run 019 (1.0)   run 022 (1.1)
=========================  ==============  ==============
window, cycles             23,416          23,405
synthesized cells          66,655          66,841
wire, um                   649,613         649,747
vias                       863,756         863,833
wire on M2 / M3 / M4, um   92,133 /        92,140 /
                           169,399 /       169,425 /
                           146,026         146,126
wire on M5 / M6 / M7, um   104,211.3 /     104,211.4 /
                           88,612 /        88,612 /
                           49,232          49,232
power, mW (workload)       71.2            70.9
IR drop                    2.24%           2.22%
setup / hold WNS           +18.8 / +9.4    +18.8 / +9.4
mutants, all / control     28 / 18         28 / 18
=========================  ==============  ==============

The 1.1 bench writes 32 refused table entries before frame 0's commit.
That moves the frame's start against the bench's memory, which made the
window 11 cycles shorter, and makes the workload 2.6 us longer with the
block idle, which lowers its average power. The synthesized cell
count is that of the patched RTL, which only the equivalence check reads.

The own checks on the ECO's layout passed (scan shift through 9 chains,
reset check on the patched RTL, SLVT share 8.8%, skew, insertion delay and
clock-pin slew), and release 1.0's bench failed on the ECO's final netlist,
first on a falloff case, as it must::

    ERROR 2611.377 ns: APB falloff limit: write 200 gave SLVERR, expected OKAY
    ERROR 2646.377 ns: APB falloff limit: read 200 gave 00000000, expected 00000100 under mask ffffffff
    BENCH FAIL
    eco-old-bench: PASS, the release 1.0 bench fails on build/signoff-eco/layout/final.v at its falloff cases, as it must

The target then failed at its last step. The hand-off of 1.1 was called
with ``STAGES`` set to the ECO's results, and that variable also named the
ECO's start, so make took the ECO's own database for release 1.0's, cleared
the ECO's results and ran the ECO again on a database whose spares were
already used::

    make[1]: *** [eco/eco.mk:50: .../results/asap7/wrp/eco/6_1_fill.odb] Error 1
    make: *** [eco/eco.mk:82: signoff-eco] Error 1

The hand-off now reads its own ``HANDOFF_STAGES``, and the ECO always
starts from the base flow's ``6_final.odb``. Run 023 has the views.
