039: release 3.0, floorplan trial and first layout on the compact outline
=========================================================================

Release 3.0 (level ``wrp_1200_compact``) is release 2.1's netlist on the
next chip's outline: a core side of 231.12 um, a 235.44 um die and a
55,432 um2 box (``compact/flow.patch``). The macros are placed by the same
queries as in 2.1, so the four banks of each layer and their two 20 um
channels now take 107.2 um of each 113.4 um leg. The pins keep 2.1's order
on each edge and are spread over the shorter spans by
``flow/scripts/pin_spread.tcl``::

    [INFO FLW-0611] Cells 13409.0 um2 with scan flops, macros 11938.1 um2, core side 231.12 um, die 235.44 um, L core 39558.5 um2, 64.1% without taps.
    [INFO FLW-0638] 179 pins of the BOTTOM edge on M5 from 2.220 to 115.548 um, in the order of the pin file.
    [INFO FLW-0638] 104 pins of the LEFT edge on M4 from 2.220 to 115.548 um, in the order of the pin file.

Placement and global route
--------------------------

The floorplan was judged at placement (``make compact-place-report``,
``make compact-picture``) before any routing:

==============================  =====================  =====================
figure                          2.1 (run 035)          3.0 (this run)
==============================  =====================  =====================
placed utilization of the L     55.08%                 66.09%
setup at placement, SS          -86.5 ps               -57.5 ps
hold at placement, FF           -6.4 ps                -6.3 ps
trial global route overflow     4 tracks               0 tracks
tightest gcell                  102%                   102% (76, 150 um)
==============================  =====================  =====================

The rows outside the bank channels are fuller, but the shorter legs bring
the periphery and inset readers closer to the core logic, and placement
timing is 29 ps better than 2.1's. The tightest gcell lies in the upper-left
leg beside the inset banks' channel. The floorplan check passed with the
level's own target (66.09% against 66 +- 1.5) and every pin inside its
quadrant's span.

First layout and trial sign-off
-------------------------------

``make compact-finish`` built the layout to GDS in under two minutes of
layout time. Detailed routing ended with the 68 markers that every release
has at the pixel pins against the notch edge. The sign-off's slack and
electrical checks (``--only slack,electrical``) then gave::

    FAIL  electrical   9 of 13 items passed
            fail slew/func/SS: 7 pins over; worst u_periph_read.u_bank_3._0784_/A 0.4854 ns (at most 0.32)
    PASS  slack        36 of 36 items passed
    figures: period_ns=0.8333 setup_slack_ns=0.023915 hold_slack_ns=0.008458

The seven pins are the loads of one net: synthesis shares the inverter of
``scan_en`` that blocks SRAM access in scan shift between all nine SRAM
wrappers, so one ``INVx2`` drove a 135 um net with 56 fF across the lower
half of the block. The flow never repaired it, because the function-mode
constraints hold ``scan_en`` at 0 and the flow's timer gives a constant net
no slew. ``post_cts.tcl`` reads the flow constraints, whose intent is to
leave ``scan_en`` free after the tree, but ``read_sdc`` adds to the loaded
constraints, so the case analysis stayed in every stage after the tree in
releases 1.0 to 2.1 as well. Those layouts passed only because repair had
sized the inverter up for capacitance.

Fix: ``post_cts.tcl`` lifts the case analysis on ``scan_en`` before it
reads the flow constraints. The repair after global route then made the
inverter an ``INVx5``, and the same trial gave::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    figures: period_ns=0.8333 setup_slack_ns=0.016066 hold_slack_ns=0.008337

The outline therefore closes with 2.1's flow and this one fix. Runs 040
and 041 take up the hold buffers, the synchronizer loads and the clock
tree.
