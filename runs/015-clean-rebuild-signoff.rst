015: make signoff from a clean checkout at RTL freeze
=====================================================

A fresh clone of commit ``d0cb398`` (RTL freeze, fixed outline), with an
empty build folder, ran ``make signoff``. It synthesized, placed, built the
clock trees, routed and wrote the GDS in about 5 minutes on 8 threads, then
ran the whole sign-off (about 14 minutes), the project's own checks, each
own check on a bad input, and the hand-off views. The whole target took
19.5 minutes.

The sign-off ended ``SIGNOFF FAIL`` with 27 checks passed, mutants open on
the pending list, and one failure::

    FAIL  record   15 of 16 items passed
          wire_length_um 6.1963e+05, recorded as 6.3778e+05 (within 1.28e+04)

``runs/signoff.csv`` still held the figures of run 014, whose layout came
from the RTL before the two rounding registers were renumbered. The rebuilt
layout has 2.8% less wire. Every other figure stayed within 2%. The record
is renewed with ``make signoff SIGNOFF_ARGS=--record`` on the final bench,
in the next run. Every own check passed, and each failed on its bad input.

=========================  ====================  ====================
figure                     run 014               run 015
=========================  ====================  ====================
setup WNS, SS / TT / FF    +25.5 / +244.5 /      +31.4 / +252.4 /
                           +292.6 ps             +301.1 ps
hold WNS, SS / TT / FF     +28.2 / +16.0 /       +23.4 / +15.9 /
                           +8.4 ps               +8.1 ps
shift mode, setup (SS)     +6,706 ps             +6,718 ps
clock skew, latency (SS)   32.9 ps, 285 ps       30.7 ps, 280 ps
clock-pin slew             26.6 ps               28.1 ps
IR drop                    2.22%                 2.18%
power                      71.2 mW               70.9 mW
router violations, DRC     0, 0                  0, 0
placed cells, area         87,120, 15,096 um2    86,488, 15,128 um2
wire length                637,779 um            619,627 um
window on the final        23,416 cycles         23,416 cycles from all
netlist                                          four starts
=========================  ====================  ====================

The project's own checks on the same layout (``make clock-report`` and the
rest, from the same target):

==================  =======================================================
check               result
==================  =======================================================
floorplan           54.52% of the L core, no object in the notch, 9 chains
clock tree          ``clk`` at SS: 241.6 to 322.4 ps, skew 80.8 ps; slew at
                    most 44.2 ps; ``pclk`` skew 26.2 ps
scan shift          9 chains shift 256 bits on the final netlist
reset               controls known from ``clk`` cycle 3 of the reset
SLVT share          7.5% of the final netlist's cells
bad inputs          7 of 7 checks fail as they should
hand-off views      15 checks pass; the notch check fails on a bad LEF
==================  =======================================================

The two skew figures differ in definition. The clock report takes the
latest less the earliest arrival over every clock pin (80.8 ps), and the
sign-off gives its own figure (30.7 ps). Power and IR drop rest on the SRAMs'
typical-only views and the stated macro power, and are estimates.
