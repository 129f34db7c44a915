001: first placement of the synthesized netlist
===============================================

We took the synthesized netlist (67,912 cells, 22,112 registers, 23,510 um2
with the nine SRAMs) through the floorplan, scan insertion and global and
detailed placement, with ``make ci-flow place place-report check-floorplan
picture`` on 4 threads. The run fixed the outline, found two spacing faults
of the floorplan, and gave the first view of timing and congestion on the L.

Outline
-------

The scan flops and the flow's first sizing take the standard cells from
11,572 to 13,426 um2. With 11,938 um2 of macros and the taps at 0.4% of the
core, 54% asks for a core side of 252.64 um. We rounded it to 252.72 um, the
nearest multiple of 2.16 um, so the die is 257.04 um square and the notch
128.52 um square. The L-shaped core has 47,350 um2. The legs are 124 um wide
(upper left) and 128 um (bottom right), which leaves 17 and 22 um beside the
four banks and their two 20 um channels.

=========================================  ==============  ======================================
item                                       target          measured
=========================================  ==============  ======================================
utilization, netlist with scan and taps    54%             54.0%
utilization after detailed placement       54 +- 1.5%      55.0%
chains on clk                              8, balanced     8 of 2,753 or 2,754
chains on pclk                             1               1 of 87
scan_en tree                               every SE        22,632 loads, 1,092 buffers, 3 levels
SLVT share of cells                        at most 28%     11.0%
setup at SS, placement parasitics          0 ps            -42.3 ps, TNS -797 ps
hold at FF, before the clock tree          repaired later  -6.2 ps, 59 endpoints
=========================================  ==============  ======================================

Placement adds about 500 um2 of buffers (timing, the scan_en tree and the
ports), which is why the placed figure sits a point above the floorplan's.
The floorplan check passes every item::

    PASS utilization: 55.03% of the L core (47350 um2), target 54.0 +- 1.5
    PASS notch: 0 objects placed in the notch []
    PASS chains: 9 chains of [2753, 2753, 2753, 2753, 2753, 2753, 2753, 2754, 87] flops on ...

Spacing faults of the first floorplan
-------------------------------------

The router's checker, run on the placed design before any signal wire,
found two faults of our own making. The banks of a layer stood back to back
0.02 um apart, so the M4 supply pins of one, which end 0.048 um inside its
edge, came 0.068 um from its neighbour's M4 obstruction, where the kit asks
for 0.072 um. And the pixel pins on the notch's edges touched the routing
obstructions that cover the notch. The backs now stand two sites (0.108 um)
apart, and the obstructions stop 0.1 um inside the notch, whose edge still
keeps wires out.

================================  =====================  =========
markers                           backs 0.02 um apart,   after
                                  obstructions to edge
================================  =====================  =========
M4 spacing, bank to bank          878                    0
pixel pins to notch obstruction   68                     0
setup WNS at SS                   -80.5 ps               -42.3 ps
================================  =====================  =========

The macros moved by a tenth of a micron, yet the worst slack changed by
38 ps: timing-driven global placement scatters that much from one start to
the next, so the figures below are one draw, not a floor.

Timing
------

With ideal clocks and placement parasitics, 99 endpoints miss setup at SS,
before any timing repair. All are logic within their unit or next to it:

=====================  =========  ==========  ===============================================
unit                   endpoints  worst (ps)  path
=====================  =========  ==========  ===============================================
``u_periph_filter``    32         -42         vertical pass and rounding
``u_inset_filter``     20         -31         vertical pass and rounding
``u_coord``            12         -30         interpolation adders
``u_inset_fetch``      4          -25         tile offset from the pitch register
``u_falloff``          22         -17         pixel position to the lower table weight
``u_mesh``             6          -18         blend product
``u_composite``        2          -2          blend sum
``u_periph_fetch``     1          -1          slot in-use bits to the free-slot pick
=====================  =========  ==========  ===============================================

In the first draw the worst path (-80.5 ps) ran from
``u_inset_fetch.beat_index``, just below the inset banks, to ``axi_rready``
between the two fill engines, 150 um along five nets of 8 to 16 fF, some
still driven by x1 inverters. In this draw it has 161 ps to spare. It is the
one path of the block that crosses the L within a cycle; if repair after
the clock tree cannot hold it, the beat-ready term needs a register on the
way. Hold misses at FF on 59 endpoints before the clock tree, all at the
vertex SRAM's inputs (worst -6.2 ps), which is what the room for hold
buffers beside the SRAMs is for.

Congestion
----------

A trial global route, which is not saved, ends with 16 overflowing edges,
in one spot at the lower mouth of the inset's second channel (x 76 um,
y 165 um), where the inset filter fills the rows to about 60%. Over the
whole die the route takes 17% of the resources. The channels keep their
20 um for now. The first routed run will tell whether that mouth needs more,
for which both legs have room.

Run time
--------

From the netlist, ``make ci-flow`` took 30 s through global placement and the
landing checks, 13 to 17 s of it in global placement, and ``make place`` 9 s more
for detailed placement. The report with the trial route took 6 s, and the
early sign-off run on the DEF of the first draw 2 min 9 s.

Not checked
-----------

Routing, IR drop and power were not run. The early sign-off run passed
taps, constraints and exceptions, and failed the SDC check on the scan
ports, whose function-mode delays and driver have no port entry in the
limits. That is a matter for the constraints, not the layout.
