040: release 3.0, SRAM hold buffers, synchronizer loads and the clock tree
==========================================================================

The layout of run 039 met every figure, but carried over the three
findings of release 2.1's reading that touch the layout: 2,452 hold
buffers at SRAM inputs, a synchronizer first stage with a far load, and a
clock tree that grew without a traced cause. Each was judged on trial
layouts in folders of their own (``make compact-finish
COMPACT_DIR=build/compact-xN`` with the trial's patch added), with the
sign-off's slack and electrical checks, the project's hold and clock
reports and ``make sram-hold``.

SRAM hold buffers
-----------------

``make sram-hold`` times each SRAM input's worst hold path in the
sign-off's own sessions. On release 2.1 (run 037) the SRAM clock arrives
within -2 to +9 ps of its launching flops at FF, so the gate adds no
stage: the tree builder puts a ``BUFx16f`` behind each SRAM's gate and
balances the SRAM pin itself with the flops. The hold need comes from the
SRAM's 50 ps hold and the 8 ps uncertainty against a clock to output of
39 ps, and from the derates on the part of the SRAM's clock path that it
does not share with its flops (9 to 19 ps after CRPR). Most input paths are
a short wire. Without their buffers, half of 2.1's inputs would still meet
hold at sign-off, but the flow repairs to a 10 ps margin on its own
estimates, which read the SRAM clock some 10 ps later than the sign-off
does, so it buffered 1,098 of the 1,178 inputs.

The input paths have about 100 ps of setup to spare at SS, so the SRAM
clock was moved earlier rather than the margin changed
(``compact/cts.patch``). Trials, with the hold buffers by kind of path
(``make compact-hold-report``) and the tree's skew at SS (``make
compact-clock-report``):

===============================================  ============  ===========  ========  ===============
trial                                            hold buffers  at SRAM      skew, SS  clock-pin slew
                                                 (all)         inputs       (100 ps)  SS (60 ps)
===============================================  ============  ===========  ========  ===============
release 2.1's tree on the compact outline        3,702         2,789        about 76  under 60
builder's buffer removed, vertex gate one level  3,271         2,378
up
same, every gate one level up                    2,561         1,656
same, every gate two levels up                   1,723         806          104.9     62.9 (fail)
buffer removed, ``ICGx5``, no SRAM before the    2,713         1,785        76.2      52.6
earliest flop
same, up to 10 ps before the earliest flop       2,064         1,012        86.8      52.7
(kept)
===============================================  ============  ===========  ========  ===============

Two levels up met the aim but broke the project's skew and clock-pin slew
limits: the SRAMs then led the earliest flop by about 28 ps at SS, and an
``ICGx4`` alone gave the SRAM clock pin 63 ps of slew. The kept script
sizes each SRAM gate to ``ICGx5``, removes the builder's buffer behind it,
and walks the gate's clock pin up the tree as long as the SRAM stays at
most 10 ps (fast corner) ahead of the earliest flop on ``clk``::

    [INFO FLW-0705] 9 buffers behind the SRAM clock gates removed; the gates moved up 2, 2, 2, 2, 1, 1, 2, 2, 0 levels, the earliest flop at 152.4 ps, the SRAMs from 143.1 ps.

SRAM clock arrival over the nine pins, earliest early to latest late, from
the sign-off's own sessions (``scripts/sram_clock_arrival.py``):

======  ==================  ==================
corner  2.1 (run 037), ps   3.0 (run 041), ps
======  ==================  ==================
SS      263.4 .. 327.3      231.9 .. 293.9
TT      198.1 .. 241.7      172.7 .. 214.6
FF      160.1 .. 193.1      139.0 .. 170.5
======  ==================  ==================

On the record layout (run 041), ``make sram-hold`` gives 1,054 hold buffers
in the SRAM input cones against 2,467 for 2.1 by the same count, and 743
buffered inputs against 1,098. The SRAM input setup at SS is now 126 to
146 ps on the banks and 113 ps on the vertex SRAM, since the paths lost
their buffers, and the read setup 134 to 246 ps. The vertex SRAM stays
where the builder put it, since its clock may move no earlier, and keeps
241 of the buffers: its address flops in ``u_raster`` drive its pins
directly.

Synchronizer first stages
-------------------------

``scripts/sync_resolution.py --first-stage-loads`` lists every load of each
first stage and fails unless it is the second stage's D or, as the scan
path, its SI. Releases 2.0 and 2.1 both fail it. 2.1's layout has the same
fault as 2.0's, with about half the load: the ``rst_n`` first stage drives
``u_inset_fetch.gen_fill[2].entry_y[1]/SI`` over 2.35 fF with 102.7 ps of
clock to output at SS (2.0: ``u_inset_fetch.fill_pending/SI``, 4.60 fF,
114.8 ps), and the APB request and acknowledge first stages drive the SI of
``u_apb.pending`` and ``u_apb.hold_write``. The scan order script now keeps
each synchronizer's stages together on their chain, stage1, stage2 and
then the third flop (``compact/scan.patch``). On 3.0 every first stage
passes (``make compact-sync-report``, run 041):

==============================  ===========  ==========  ==========
synchronizer                    net, fF      clock to    t_r, SS
                                (wire)       output, SS  (ps)
==============================  ===========  ==========  ==========
``u_core_reset``                1.44 (0.29)  90.5 ps     1,247.7
``u_apb.u_request_sync``        1.54 (0.06)  92.0 ps     1,310.2
``u_apb.u_acknowledge_sync``    1.20 (0.08)  83.0 ps     4,825.0
``u_apb_reset``                 1.21 (0.09)  83.4 ps     4,831.6
``u_apb.u_core_reset_sync``     7.13 (6.01)  128.0 ps    4,769.4
==============================  ===========  ==========  ==========

The APB side's core-reset synchronizer keeps a 6 fF wire to its own second
stage, which placement put 60 um away beside its source. It is a ``pclk``
synchronizer with 4.8 ns of resolution time, so it costs nothing
measurable. With the tau and T0 of run 033, the block's MTBF at SS is
3.4e12 years (2.1: 1.1e13 years).

Clock tree
----------

``scripts/clock_tree_count.py`` counts the ``clk`` tree's cells from each
final netlist:

=============================  ========  ========  ========
figure                         2.0       2.1       3.0
=============================  ========  ========  ========
cells above the gates          302       464       511
depth above the gates          10        11        12
cells below the gates          1,885     1,717     1,199
cells behind the SRAM clocks   9         9         0
flops on the root tree         1,220     1,294     1,294
clock gates on the root tree   479       479       479
sink pins, TT                  1,640 fF  1,688 fF  1,688 fF
=============================  ========  ========  ========

The load on the root tree hardly changed from 2.0 to 2.1: 74 more flops
(72 capture registers of the bank readers and the two third stages) and
48 fF. Rebuilding only the tree on copies of the placed databases showed
the cause of the difference (scratch runs of the tree step, one build
each): taking two random flops of 22,016 off the clock moved the count
between 282 and 456 on 2.0's placement and between 261 and 484 on 2.1's,
and 2.1's own changes (2.0's SRAM buffer in place of the gates, the new
flops taken off, the gate upsizing held off, or the builder told not to
look at timing) each gave a count inside that spread. The 162 extra cells
of 2.1 (0.55 mW by the sign-off's power of the cells above the gates) are
therefore the builder's spread, chiefly in how it groups the clock gates
under small buffers (163 buffers that drive only gates, against 51 in
2.0), and not an effect of the SRAM gates. 3.0's tree has 511 cells above
the gates but 480 fewer in all than 2.1's (1,710 against 2,190), since the
builder drives the gated branches with fewer, larger buffers. Run 035's
390 extra hold buffers at SRAM inputs were not traced; the SRAM clock
change above replaces that question for 3.0.
