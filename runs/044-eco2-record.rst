044: release 1.2 signed off, figures recorded
=============================================

``signoff run signoff/wrp_eco2.toml --record`` ran in the working build on
the layout of run 043, then a plain run on the same layout. The record run
signed off the ECO in 31 minutes and wrote the ``wrp_eco2`` rows of
``runs/signoff.csv``::

    PASS  crossings    6 of 6 items passed
    PASS  equiv        6 of 6 items passed
    PASS  frozen       16 of 16 items passed
    PASS  slack        36 of 36 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  rtl          7 of 7 items passed, 1868 s
    SIGNOFF PASS wrp_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``equiv`` proves the layout's netlist equal to the patched RTL's synthesis
with the spare flops matched to ``gen_third.stage3`` by their logic, and
``crossings`` finds the ``pclk`` side's new source ``spare_area17_flop_0``
feeding its synchronizer directly. Against release 1.1 (runs 022 and 023)
only what the change and the patched RTL touch moved:

=========================  ==============  ==============
figure                     1.1 (run 023)   1.2 (run 044)
=========================  ==============  ==============
window, cycles             23,405          23,463
synthesized cells          66,841          69,661
cells of the layout        79,748          79,748
wire, um                   649,747         649,849
vias                       863,833         863,874
wire on M4 / M5, um        146,126 /       146,171 /
                           104,211         104,254
wire on M6 / M7, um        88,611 /        88,611 /
                           49,232          49,232
power, mW (workload)       70.9            70.9
IR drop                    2.22%           2.22%
setup / hold WNS           +18.8 / +9.4    +18.8 / +9.4
mutants, all / control     28 / 18         28 / 17
=========================  ==============  ==============

The window is 58 cycles longer. The only change in function is the
synchronizers' latency, which moves the bench's APB accesses and the frame
start against its memory model, and we did not trace the 58 cycles
further. The synthesized cell count is that of the patched RTL, which only the
equivalence check reads. The control draw of the mutant check moved with
the RTL, and its survivors are listed in ``runs/mutants.rst``.

The worst slack of every mode and corner is release 1.1's. On the paths
that the change touches, from ``make eco2-endpoints`` on the two sign-offs'
own layouts and parasitics (func mode, the worst over each instance's
paths):

======  ============================  ================  ================
corner  from                          1.1 setup / hold  1.2 setup / hold
======  ============================  ================  ================
SS      request stage 2               +184.3 / +68.9    +686.3 / +82.7
SS      ``rst_n`` stage 2             +193.0 / +77.5    +124.2 / +28.1
SS      ``spare_regs_flop_0``         +749.9 / +55.5    +163.5 / +86.7
SS      ``spare_area17_flop_0``       +749.3 / +55.7    +76.9 / +83.8
FF      request stage 2               +538.4 / +25.0    +779.2 / +30.9
FF      ``rst_n`` stage 2             +490.4 / +48.4    +453.9 / +11.7
FF      ``spare_regs_flop_0``         +808.9 / +18.3    +529.0 / +33.3
FF      ``spare_area17_flop_0``       +808.8 / +18.5    +442.7 / +31.9
======  ============================  ================  ================

The reset's paths now pass the spare NOR2 and inverter ahead of the root,
which costs them 69 ps at SS, and the third flop starts the tightest of
them (+76.9 ps into the reset tree). The request's core logic moved from
stage 2 to the third flop with 21 ps less, since the spare flop drives
them over a longer wire. Hold at FF from the reset's stage 2 fell to
+11.7 ps, at the moved scan input ``u_coord.pixel[25]/SI``, which stage 2
now drives directly (0.9 ps of wire, against six cells of the reset tree
before). The third flop's ``D`` through the spare inverter follows with
+17.1 ps. Shift mode keeps over 9.1 ns of setup.

The own checks on the ECO's layout passed: scan shift through the nine
chains (order, length and polarity as in 1.1), the four-state reset check
on the patched RTL, SLVT share 8.8%, and skew, insertion delay and
clock-pin slew (clk skew 79.9 ps at SS, insertion 316.8 ps, slew 46.8 ps).
The abstract came out equal to release 1.1's, byte for byte, and passed the
drop-in check against it. The GDS view, written with the fixed date, has
SHA-256 ``2cf6dd8c...``, now in ``eco2/wrp.gds.sha256``.

Resolution time and MTBF at SS, with run 033's tau and T0
(``make eco2-sync-report``):

========================  =========  =========  =========  ==============
synchronizer              t_r1, ps   t_r2, ps   t_r, ps    MTBF, years
========================  =========  =========  =========  ==============
``u_apb.u_request_sync``  704.2      686.3      1390.5     1.9e15
``u_core_reset``          622.4      721.5      1343.8     3.9e14
block                                                      3.3e14
========================  =========  =========  =========  ==============

Release 1.1 on the same script gives 0.64 years. Asked for three flops on
1.1's layout the script fails and names both synchronizers
(``make eco2-sync-fails``). The first stages' loads are 1.1's; each far
scan load costs 5.8 to 10.7 ps of t_r on the ``clk`` and ``pclk`` sides,
and 80.8 ps for the core reset state's first stage on ``pclk``
(``u_apb.apb_prdata[25]/SI``, 7 fF of wire), which has 4.7 ns to spare
(``make eco2-first-stage-loads``).

The plain run on the same layout compared the figures with the record and
passed, in 33 minutes::

    SIGNOFF PASS wrp_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
