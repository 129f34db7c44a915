002: placement of the current RTL
=================================

The RTL changed after run 001 (a falloff table of 32 entries, a registered
footprint at bank read), so we synthesized it again into a netlist of our
own for the layout (66,722 cells, 21,814 registers, 23,329 um2 with the
SRAMs) and placed it with the settings of run 001. Runs 004 to 009 start
from this netlist.

The smaller netlist asked for a core side of 251.64 um, which the
floorplan rounded to the nearest multiple of 2.16 um, 250.56 um. Placement
then added its usual point and a half, and the floorplan check failed::

    FAIL utilization: 55.59% of the L core (46539 um2), target 54.0 +- 1.5

The trial global route overflowed on six M1 edges and nowhere else. M1 has
few tracks on this kit and the platform leaves it to the cells' pins.

Fix
---

The floorplan now rounds the side up, never down, so utilization stays at
or below the target at the floorplan (252.72 um here, the side of run 001).
Signal routing starts on M2. Run 004 is the same netlist with both changes.

=====================================  ===========  ===========
figure                                 002          004
=====================================  ===========  ===========
core side                              250.56 um    252.72 um
utilization after detailed placement   55.59%       54.65%
setup WNS at SS, placement wires       -57.4 ps     -21.8 ps
setup TNS at SS                        -245.8 ps    -76.4 ps
hold at FF, before the tree            -5.9 ps      -7.1 ps
cells and taps                         13,934 um2   13,939 um2
overflowing edges, trial route         6 (M1)       2 (M6)
=====================================  ===========  ===========

The two edges left in run 004 lie on M6 at the bottom edge of the die below
the periphery banks (x 216 um, y 1 um). The mouth of the inset's second
channel, which overflowed in run 001, is clear in both runs.

Not checked
-----------

The floorplan check of run 004 still names M1 as the lowest signal layer
and fails its layers item until it is told about M2.
