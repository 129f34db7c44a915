012: denser power grid, and the notch covered from its edge
============================================================

Run 011 failed sign-off's drop check on both rails and its routing check at
the notch. This run changes the power grid and the notch obstructions and
goes through to GDS with the netlist of run 011.

Drop
----

Sign-off feeds each rail over the block's M9 straps, so the drop lies in
the grid below them. On run 011 the worst VDD point was the SRAM in the
bottom-right corner (``u_periph_read.u_bank_3``), 48.5 mV down, where the
other eight were 19 to 34 mV down. The current file of that run shows the
path. The bank's 8.8 mA entered through its 16 vias from M5 to M6, yet no
via from M6 to M7 stood over the bank: with M7 straps every 21.6 um, the
nearest VDD strap ran at x = 235.4 um, beside the bank (238.2 to 254.9 um).
The current therefore ran up to 19 um along the 0.288 um M6 straps, at
about 1.3 ohm/um. The M7 spans of 43.2 um between M8 straps, and only four
VDD straps on M5 over each bank, added to it.

We halved the pitch of every strap above M5: M6 and M7 now repeat every
10.8 um, M8 and M9 every 21.6 um, at unchanged widths and via cut pitches.
Each SRAM now has M7 straps of both nets across it (bank 3 has VDD at
x = 248.4 um). The M5 straps over the SRAMs went from 4.32 to 2.16 um, so
each bank has seven VDD straps on its M4 pins, where it had four. The SRAMs
now sit 4 to 7 mV below the supply. The worst VDD point is now a clock
buffer at the top edge of the core, 19 um above the last M8 VDD strap, and
the worst VSS point lies in the channel between periphery banks 0 and 1.

Notch edge
----------

Since run 001 the floorplan had removed the obstructions that the polygon
die puts over the notch and set its own 0.1 um inside the notch. The
router then used that strip, and sign-off, which reads the die's own
obstructions, found 15 spacing and end-of-line markers on M4 to M7 along the
edges. The floorplan now keeps the die's obstructions and only checks that
they cover the notch on every routing and cut layer. No wire comes within a
spacing of the edge, and the pixel pins still end on the edges. Note that
the router's own report marks each of the 68 pixel pins once (end of line,
zero width, where the pin meets the edge). Sign-off's check reads the same
obstructions and does not count them.

Results
-------

From ``signoff run --only power,ir,routing`` and then
``--only slack,clocks,electrical,routing,grid,power,ir,drc,lvs,placement``::

    drop/VDD  2.1576 % (at most 3), 15.1 mV at clkbuf_0_sram_clock_2 (75.33, 253.53)
    drop/VSS  1.8029 % (at most 3), 12.6 mV at clkbuf_0_u_periph_filter__0104_ (167.454, 51.3)
    routing rules  0 violations
    setup_slack_func_SS_ns 0.026104    hold_slack_func_FF_ns 0.006582
    clock_skew_ns 0.030022             port_skew_ns 0.012499

=======================================  =================  =================
figure                                   011                012
=======================================  =================  =================
VDD drop, sign-off                       48.5 mV (6.93%)    15.1 mV (2.16%)
VSS drop, sign-off                       36.6 mV (5.23%)    12.6 mV (1.80%)
VDD drop at the worst SRAM (bank 3)      48.5 mV            7.1 mV
flow's own drop analysis, SS, VDD / VSS  205 / 248 mV       116 / 156 mV
supply pins on M9, VDD / VSS             6 / 6              11 / 12
sign-off routing markers at the notch    15                 0
router's own markers                     0                  68 (pin ends)
setup WNS at SS, global route            +13.6 ps           +18.2 ps
setup WNS at SS, sign-off                +21.5 ps           +26.1 ps
hold WNS at FF, sign-off                 +7.0 ps            +6.6 ps
M6 / M7 capacity, global route           874,805 / 857,330  840,111 / 801,180
overflow after global route              0                  3 (M6, bank 1)
power                                    71.24 mW           70.93 mW
cells and taps                           15,306 um2         15,272 um2
=======================================  =================  =================

The flow's own drop figures use its own feed points and the slow corner,
and only compare runs with each other. Power and drop rest on the SRAMs'
typical-only views and on the specification's 3 mW and 2 mW for each
macro, so they are estimates.

Placement, grid, lvs, drc, power, ir, routing, slack and clocks passed. The
drc deck ran on 136 of 676 windows and found no marker outside the rules
that stock blocks break. Those rules are now 14, against 13 on run 009: one
``GATE.ACTIVE.S.4`` marker between cells at (166.06, 114.51) um. The
``V7.M8.AUX.2`` markers rose from 4,101 to 16,395 and ``V6.M7.AUX.2`` from
1,719 to 6,145, as there are four times as many crossings from M6 to M7
and from M7 to M8. A rerun of the flow with only comment changes gave
the same DEF.

Still open
----------

``electrical`` fails on the slew at five inputs of the top level of the
``scan_en`` tree (``scan_en_buffer_2_1/A`` at 378 ps, limit 320 ps, at SS in
both modes). These buffers hang directly on the port's net, which spans the
die, and the tree has been kept out of repair since run 010. The repair at
global route reported ``scan_en`` over its slew limit in run 011 too, but
runs 010 and 011 did not run this check.

``make check-floorplan`` passes on the placed design, with the routing
layers now M2 to M7. On the final DEF it fails utilization (57.5% against
54 +- 1.5%), since the tree and the hold buffers are counted there.

Equivalence, structure, crossings, antenna, the SDC checks and the
simulations were not run on this layout. The drop limits the static drop
only. Current density is not judged, and the feed points are the whole
M9 straps, as the specification sets them.
