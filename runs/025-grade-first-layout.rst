025: the grade's first layout, with pins of its own
===================================================

The first layout of the grade ran release 1.0's flow unchanged on the
grade's netlist (``grade1200/rtl.patch`` with the filters' weights from
flops) and constraints, from synthesis to GDS in two minutes on 8 threads.
Synthesis gave 68,792 cells, and its estimate met 833 ps with no room to
spare. The tree step's repair ended at +15.3 ps of setup and +10.0 ps of
hold, and the sign-off's timing check alone (``signoff run --only slack``)
passed at every corner::

    PASS  slack        36 of 36 items passed, 172 s

========  ==========  =========
corner    setup (ps)  hold (ps)
========  ==========  =========
SS        +21.5       +28.6
TT        +194.1      +14.3
FF        +238.7      +9.0
========  ==========  =========

The layout was still not a drop-in for release 1.1. The flow's pin
placement works from where placement put the cells, and 277 of the 319
pins landed elsewhere than in 1.1's DEF (``apb_paddr[0]``, for example, at
y = 2.32 um instead of 126.06 um). Only the pixel pins, which the floorplan
script places itself, were where they had been.

The grade's flow (``grade1200/flow.patch``) now sources the pin placement
that release 1.0's flow wrote (``3_2_place_iop.tcl``), which release 1.1
kept, as ``FOOTPRINT_TCL``. The flow then leaves out its own pin
placement, and every pin of run 026 matches 1.1's DEF in place, layer and
size.
