026: release 1.1's pins, the first whole sign-off of the grade
==============================================================

With release 1.1's pins (run 025), the whole sign-off of ``wrp_1200`` ran
in 17 minutes and passed every check but the figures record, which had no
row for the new level yet::

    PASS  equiv        6 of 6 items passed, 146 s
    PASS  slack        36 of 36 items passed, 216 s
    PASS  rtl          7 of 7 items passed, 637 s
    PASS  gatesim      24 of 24 items passed, 725 s
    PASS  drc          3 of 3 items passed, 919 s
    PASS  mutants      2 of 2 items passed, 998 s
    figures: bench_window_cycles=23433 synth_cells=68783 cell_area_um2=14905 power_mw=74.312 setup_slack_ns=0.014394 hold_slack_ns=0.009622
    SIGNOFF FAIL wrp_1200 (not signed off): 28 passed; failed: record

The floorplan check failed on utilization::

    FAIL utilization: 55.68% of the L core (47350 um2), target 54.0 +- 1.5

Release 1.0 placed 54.72%. Synthesis at 833 ps had grown each bilinear
filter from 284 to 433 um2 (3,204 cells for 2,098), since the filter's
first stage was its latest path. The filter formed each blend as
``a * (64 - f) + b * f`` with two multipliers. We rewrote it as
``a * 64 + (b - a) * f``, which is equal for every input and needs one
multiplier and a subtraction, and took out the weight register that the
read stage had formed for it, so the footprint record is release 1.1's
again. Synthesis then gave 67,455 cells and 23,394 um2 (release 1.1:
66,850 and 23,346), and the filters 311 um2 each.

The mutant check left six survivors, all in logic that the grade did not
change (the tag array, the mesh blender's stage 3 and an SRAM bank's chip
enable). The signoff run read the grade's RTL copy while it was being
written again for the filter change, so its mutant figures were not kept.
