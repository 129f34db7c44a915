029 and 030: release 2.0 signed off, recorded and then plainly
==============================================================

Run 029 is the layout of run 028 with both scan fixes, from synthesis to
GDS in under three minutes on 8 threads. ``signoff run
signoff/wrp_1200.toml --record`` passed every check and wrote the grade's
rows of ``runs/signoff.csv`` in 15 minutes. Run 030 was ``make
signoff-grade GRADE_SIGNOFF_ARGS=`` on the same working tree: the sign-off
without extra flags, which compared the record, and every own check of the
grade, in 19 minutes::

    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  slack        36 of 36 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS wrp_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Own checks in run 030::

    PASS utilization: 55.04% of the L core (47350 um2), target 54.0 +- 1.5
    PASS pins: 317 signal pins, 0 off their side []
    [INFO FLW-0802] Skew, insertion delay and clock-pin slew are within their limits.
    SCAN PASS: 9 chains
    SLVT share 10.3%, limit 28.0%
    DROPIN PASS wrp 257.04 x 257.04 um: outline, 319 pins (2 supply), their order and the M9 grid as in build/handoff/wrp.lef

The reset check passed on the grade's RTL, the hand-off views were built
and passed ``check-handoff``, and each hand-off and drop-in check failed
on its bad inputs.

Layout plan
-----------

The grade keeps release 1.1's floorplan, which the drop-in needs for the
pins and the grid and which the baseline (run 024) did not fault: no
failing path touched a port, an SRAM pin, ``advance`` or a clock gate's
enable.

- Threshold voltage. Synthesis maps to RVT, LVT and SLVT at SS with RVT
  first, so flops and clock buffers stay RVT, and the flow's repair swaps
  flavours by slack. The final netlist holds 10.3% SLVT cells (release
  1.1: 8.8%) against the 28% bar.
- Placement by data flow. The SRAM banks of each layer stay in their leg
  (inset upper left, periphery lower right) and the vertex SRAM in the
  lower-left quadrant, with the coordinate generator between them, so the
  footprint reads run from the banks to their filters and on to the
  compositor at the inner corner. Placement is timing-driven without
  fences.
- Clock tree. The project's own step, as in release 1.0: the SRAM clock
  pins on the register tree and the wire estimate at M5's resistance. No
  useful skew is applied. Setup was met without it, and skew at the flops
  would cost hold at FF, where 8.0 ps is left.
- Hold buffers. The chains are ordered along the tree, so scan paths need
  few buffers. ``make grade-hold-report`` counts 3,624 hold buffers:
  351 in front of scan inputs, 2,450 in front of SRAM inputs, whose 50 ps
  of hold the macros ask for at every corner, and 823 on function paths
  (release 1.0: 4,184, of which 928, 2,437 and 819).

Since the whole flow takes under three minutes, each trial ran to GDS, and
the decisions were read from the tree step's repair, the sign-off's timing
and the own checks. Global routing ended with one track of overflow on M6
at (221.2, 5.7) um, near the AXI pins on the bottom edge, where release
1.0 ended with none. Detailed routing closed it, and the sign-off's routing
and DRC checks passed. The router's report holds the 68 end-of-line and
short markers at the 34 pixel pins on the notch's edges, which release 1.0
has too (see run 009).

Figures
-------

==============================  =====================  =====================
figure                          release 1.1 (run 023)  release 2.0 (run 030)
==============================  =====================  =====================
period                          888.8 ps               833.3 ps
setup, SS / TT / FF             +18.8 / +245.1 /       +24.5 / +182.9 /
                                +288.4 ps              +228.4 ps
hold, SS / TT / FF              +28.6 / +14.7 /        +25.6 / +12.2 /
                                +9.4 ps                +8.0 ps
shift mode setup, SS            +6,679 ps              +6,637 ps
cells, synthesis                66,841                 67,446
cells, final netlist            79,748                 80,495
placed, L core                  54.72%                 55.04%
SLVT share                      8.8%                   10.3%
hold buffers                    4,184                  3,624
spare cells                     825 (12 used)          825
wire                            649,747 um             619,428 um
power, workload at TT           70.9 mW                73.7 mW
static IR drop                  2.22%                  2.35%
clock skew, insertion, SS       79.9, 316.8 ps         79.0, 334.1 ps
clock-pin slew, SS              46.8 ps                43.9 ps
window, 16,384 pixels           23,405 cycles          23,433 cycles
lines, branches covered         99.9%, 99.5%           99.9%, 99.5%
mutants, all / control          28 / 18                27 / 17
==============================  =====================  =====================

The grade's window is 28 cycles longer because the bench's APB clock
keeps 5 ns while the core clock is faster. Release 1.1's RTL at 833.3 ps
also takes 23,433 cycles, so the change is the bench's clock ratio and not
the RTL. At 1.2 GHz that is 0.699 pixels a cycle and 839 Mpixel/s (release
1.1: 788 Mpixel/s).

Power rose by 2.8 mW (4%) at 6.7% more clock frequency. The SRAMs'
share, an estimate from their typical view and stated power, went from
54.5 to 56.3 mW, and the cells' from 16.4 to 17.4 mW.

``make path-report`` on run 030's sign-off agreed with its worst slack to
1 ps in every mode and corner. ``doc/images/routed_1200.png`` shows the
routed grade (``make grade-picture-routed``).

The mutant check's survivors are six: four in the tile fetch's tag array,
the periphery bank enable and the mesh blender's stage-3 operation load.
Release 1.1's check saw two of them caught at the top, inset slot 35's
sequence bit by ``random1`` and the stage-3 load by ``reference80``, which
catch no mutant in the grade's check. Unit runs catch every one but the
bank enable, which is equivalent in function mode (``runs/mutants.rst``).
