009: first routed layout and the whole sign-off
================================================

Run 008 went on through global routing (with repair), detailed routing,
filler cells, the final report and the GDS merge, with ``make finish``, and
the result was signed off once with ``make signoff``. The global route
ended with one M6 edge over by a track, on the bottom edge below the
periphery banks, and detailed routing closed with no violation. Antenna
repair had nothing to do, since the kit has no antenna rules. The fakeram
cells are empty in the merged GDS (``GDS_ALLOW_EMPTY``).

The sign-off ended ``SIGNOFF FAIL`` after 15 min 9 s, with 17 checks passed,
mutants open (on the pending list) and these failed:

===============================  ==============================================
check                            finding
===============================  ==============================================
rtl, structure, crossings,       no result: the netlist written from the
equiv, power, ir, gatesim        layout has a cell and a net of the same name
                                 (``scan_en_tree_0_0``), which the readers of
                                 the sign-off refuse
parasitics                       997 of 91,462 nets without parasitics at
                                 every corner, all of the ``scan_en`` tree,
                                 from the same clash
routing                          12 spacing markers on M4, M5 and M6, all
                                 within a spacing of the notch's lower edge
                                 (y 128.5 um, x 129.7 to 140.2 um)
sdc                              the scan ports have no port entry in the
                                 limits (as in run 001), and no entry names
                                 the drivers of clk, pclk and the resets
record                           no row for wrp in ``runs/signoff.csv``
===============================  ==============================================

Timing passed at every corner in both modes::

    setup_slack_func_SS_ns 0.018058    hold_slack_func_FF_ns 0.00856
    setup_slack_func_TT_ns 0.244984    hold_slack_func_TT_ns 0.015481
    setup_slack_func_FF_ns 0.293663    hold_slack_func_SS_ns 0.026564
    hold_slack_shift_FF_ns 0.00856     clock_skew_ns 0.025785
    clock_slew_ps 31.448               port_skew_ns 0.011244

So did clocks, electrical, placement, grid, macros, drc (no marker outside
the 13 rules that stock blocks break), lvs, constrained and exceptions.

The routing markers come from the notch. The flow keeps its routing
obstructions 0.1 um inside the notch, so the pixel pins on its edges keep
their spacing (run 001), and the router may run wires along the edge. The
final DEF carries no obstructions, and the sign-off's reader covers the
notch again from its edge, against which those wires are too close.

Fix
---

Cells and nets created by our scripts now take distinct names
(``scan_en_buffer_*`` and ``scan_en_tree_*``, ``sram_clock_buffer_*`` and
``sram_clock_*``). The same run showed the ``scan_en`` tree with leaf nets of
46 loads, since setup repair behind the tree had taken out its buffers (run
007). The tree is now kept out of repair. Run 010 is the same flow with both
changes. The notch markers need a floorplan decision and are left open.

================================  ===========  ===========
figure                            009          010
================================  ===========  ===========
cell and net of one name          1,092        0
widest ``scan_en`` net            46 loads     22 loads
setup WNS at SS, global route     +12.3 ps     +15.3 ps
hold at global route (10 ps)      +10.0 ps     +10.0 ps
hold buffers, tree and route      13,346       13,361
overflowing edges, global route   1            2
router violations                 0            0
cells and taps                    15,388 um2   15,395 um2
================================  ===========  ===========

Not checked
-----------

Power and IR drop did not run here. The flow's own drop analysis read
0.20 V on VDD and 0.25 V on VSS, with its own activity and feed points. The
sign-off's figure came with run 011: 6.9% on VDD, against 3%.
