007: clock gates sized after the tree
=====================================

Our clock report (``make clock-report``, ``scripts/clock_report.tcl``)
measures the slew at every pin of both trees at the slow, typical and fast
corners, and fails where a pin is over the limit, 60 ps here at every
corner. On run 006 it failed 28 pins at the slow corner, all inputs of the
leaf buffers behind a few clock gates of the lookahead. All 479 gates are
ICGx1, and the tree builder puts its branch behind each gate but does not
size the gate, which is barred from repair::

    FAIL slew clk slow clkbuf_leaf_3_u_lookahead__07192_/A: 70.1 ps over 60.0 ps

In run 007 each gate whose output edge was slower than 40 ps went up a size,
after the tree, until it met that or reached ICGx5 (350 steps in all). The
branches behind the gates came within the limit, but the larger gates load
the tree above them, which had been sized for ICGx1 inputs, and the upper
tree now failed, at the typical corner too::

    FAIL slew clk slow clkbuf_6_0__f_clk/A: 82.5 ps over 60.0 ps

Fix
---

Run 008 builds the trees once, sizes the gates, and builds the trees again
around the sized gates.

======================================  ========  ========  ========
figure (placement wires)                006       007       008
======================================  ========  ========  ========
worst clock-pin slew, SS                70.1 ps   82.5 ps   60.4 ps
worst clock-pin slew, TT                57.8 ps   73.0 ps   53.4 ps
pins over 60 ps, SS / TT                28 / 0    32 / 3    1 / 0
clk arrival at registers, SS            290-366   304-390   297-372
clk arrival at registers, TT            213-271   224-291   220-278
setup WNS at SS after repair            +15.6 ps  +17.9 ps  +17.4 ps
hold after repair (10 ps margin)        +10.0 ps  +9.8 ps   +10.0 ps
hold buffers                            9,563     10,784    11,105
cells and taps                          15,125    15,177    15,198 um2
======================================  ========  ========  ========

The spread of clk arrivals (75 ps at SS) is that of the whole tree, clock
gates and the SRAMs' own buffers included. The builder's own figure for the
registers alone is 18 ps. With extracted wires after routing (run 009) the
worst pin is 55.4 ps at SS and 44.6 ps at TT.

A hazard found later
--------------------

From run 007 on, setup repair after the tree also took out 1,045 to 1,251
buffers, many of them from the scan_en tree, since scan_en is false in the
flow copy of the constraints. Leaf nets of the tree then had 46 loads
against the 24 it was built with. Run 010 keeps the tree out of repair.
