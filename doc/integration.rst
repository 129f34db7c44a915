Inishmore-WRP integration notes
===============================

``wrp`` is a hard macro for ASAP7, one per eye. This page gives what the
chip needs around it: the outline, the supplies, the clocks and resets, and
the tie-offs of the AXI port. Ports and registers are in the interface
document.

Speed grades
------------

The block comes in two grades with the same function, registers, ports
and test modes. The 1.2 GHz grade has three releases: 2.1 on the outline
of releases 1.0 to 2.1, and 3.0 on the compact outline of the next chip
(Compact outline, below):

===========  =================  ==========  =======  ===================  ==========================
grade        level              ``clk``     release  sustained rate       power, one copy (two)
===========  =================  ==========  =======  ===================  ==========================
1.125 GHz    ``wrp``            888.8 ps    1.1      788 Mpixel/s         70.9 mW (141.8 mW)
1.125 GHz    ``wrp_eco2``       888.8 ps    1.2      786 Mpixel/s         70.9 mW (141.8 mW)
1.2 GHz      ``wrp_1200``       833.3 ps    2.0      839 Mpixel/s         73.7 mW (147.4 mW)
1.2 GHz      ``wrp_1200_lp``    833.3 ps    2.1      856 Mpixel/s         47.7 mW (95.5 mW)
1.2 GHz      ``wrp_1200_        833.3 ps    3.0      856 Mpixel/s         48.0 mW (95.9 mW)
             compact``
===========  =================  ==========  =======  ===================  ==========================

The sustained rate is that of the reference frame's 16,384-pixel window
(23,405, 23,463, 23,433, 22,957 and 22,957 cycles). Power is the sign-off's
estimate on the reference workload at TT (runs 023, 044, 031, 037 and 041),
with the SRAMs'
stated power included; the two instances, one per eye, run the same
workload, so two copies draw twice that. Release 2.1 gates each SRAM's
clock by its accesses and skips redundant bank reads, and its
synchronizers on ``clk`` have three flops, so an APB access takes one
``clk`` cycle longer and the core reset ends one cycle later (Clock-domain
crossings). Release 2.0 stays signed off, but its two-flop synchronizers
miss the MTBF target at SS, as release 1.1's do.

Both are signed off at SS, 0.63 V, 100 C, with the same port budgets, the
same ``pclk`` and shift clocks, and the same IR drop bar. Release 1.2 is
release 1.1 with a third flop on its two synchronizers into ``clk``, made
as a metal-only change, so that it meets 1e9 years at SS as release 2.1
does. Choose a release as follows:

- A chip already built on release 1.0's or 1.1's base layers takes
  release 1.2 at a metal respin. Its cells, places, pins, outline, clock
  tree and wiring above M5 are 1.1's, and its abstract is 1.1's file.
- A new chip on the 257.04 um box takes release 2.1, which runs at 1.2 GHz
  and draws a third less than releases 1.1 and 1.2, unless its pixel clock
  and power budget are content with 1.2.
- A chip whose floorplan gives the block the compact box takes release 3.0
  (Compact outline, below).

Release 2.1 keeps 9.5 ps of hold at FF (releases 1.1 and 1.2: 9.4 ps).
Scan patterns, like every view, belong to one release.

Each release drops into the others' place. Their abstracts have the same
outline, OVERLAP rectangles, pin names, layers, positions and order, and
the same M9 supply straps (pitch 21.6 um, VDD at 18.36 um and VSS at
7.56 um from the left edge), which ``make check-dropin`` holds release
2.0's abstract to, against release 1.1's, and release 2.1's against
release 2.0's. The floorplan, instance orientations (R0 and MY) and the
chip's grid below are therefore the same for both. What differs is inside
the abstract's obstructions and in the views: the Liberty models, netlists,
SPEF and GDS of each grade go together, and the function-mode SDC of the
1.2 GHz grade carries its own period. A chip that changes grade takes the
whole set of views of the new release and times the block again.

Compact outline
~~~~~~~~~~~~~~~

Release 3.0 (level ``wrp_1200_compact``) is release 2.1's function,
clocks, modes, port budgets and timing on the outline that the next chip
gives each instance. It does not drop into 2.1's place: the outline and the
pin positions change, and it has views of its own. Choose 3.0 on a chip
whose floorplan gives the block the compact box, and 2.1 (or 1.1) on a chip
built around the 257.04 um box. On any chip with the compact box, 3.0 is the
only release that fits.

==========================  ==========================  ==========================
figure                      releases 1.0 to 2.1         release 3.0
==========================  ==========================  ==========================
bounding box                257.04 um, 66,069.6 um2     235.44 um, 55,432.0 um2
notch (upper right)         from (128.52, 128.52) um    from (117.72, 117.72) um
L core utilization          55.2% (2.1)                 66.1%
bottom edge, ``axi_*``      179 pins on M5, x = 2.22    179 pins on M5, x = 2.22
                            to 126.35 um                to 115.55 um
left edge, APB, clocks,     104 pins on M4, y = 2.22    104 pins on M4, y = 2.22
resets, scan                to 126.35 um                to 115.55 um
notch lower edge            17 pins on M5, x = 130.51   17 pins on M5, x = 119.72
                            to 133.58 um                to 122.80 um
notch inner side            17 pins on M4, y = 130.51   17 pins on M4, y = 119.72
                            to 133.58 um                to 122.80 um
M9 straps                   pitch 21.6 um, VSS at       the same
                            7.56 um, VDD at 18.36 um
==========================  ==========================  ==========================

The pins keep their names, layers, sides and order on each edge. On the
bottom and left edges each pin keeps its place along the edge scaled from
124.2 um to 113.4 um, and the pixel pins keep their distance from the
inner corner. ``make check-abstract`` holds 3.0's abstract to 2.1's in
these terms, edge by edge. The chip's grid meets the same M9 straps, since
the core side shrank by exactly one strap pitch.

Two instances of 3.0, one per eye and one mirrored (MY), draw 95.9 mW on
the sign-off workload at TT, against 95.5 mW for two of 2.1. Each meets
the IR drop bar (1.71% of 3%). The synchronizers' MTBF per block at SS is
3.4e12 years, so two instances give 1.7e12 years. The timing at the
interfaces is 2.1's: the same port budgets are met, and the clock's
insertion delay at SS is 317.8 ps at the latest (2.1: 332.2 ps), so the
chip balances its tree to the new Liberty models, not to 2.1's.

Outline
-------

The macro is an L. Its bounding box is a square of 257.04 um, and the upper
right quarter, a square of 128.52 um, belongs to the display post-processor.
No cell, pin, wire or power strap of ``wrp`` lies in that notch, and the
neighbour may use every layer there. The core is 2.16 um inside the die on
every edge of the L.

==============================  =====================================================
edge                            pins
==============================  =====================================================
bottom                          ``axi_*`` (AXI4 read port, toward the fabric)
notch, inner edges              ``pix_*`` (pixel stream and credit return), near the
                                inner corner
left                            ``apb_*``, ``clk``, ``rst_n``, ``pclk``, ``presetn``,
                                ``scan_*``
==============================  =====================================================

Pins are on M4 (vertical edges) and M5 (horizontal edges). Signal routing
inside the macro uses M2 to M7 (M1 only inside the cells). M8 and M9 carry the power mesh, which the
chip's grid joins from above.

The outline was sized from the synthesized netlist for a utilization of 54%
and is fixed since RTL freeze (see the specification, RTL freeze and
outline). The L covers 49,552.2 um2 of its 66,069.6 um2 bounding box.

Supplies
--------

One supply, ``VDD`` at 0.7 V nominal (0.63 V at the SS corner), and
``VSS``. Both are fed from the chip's grid where it meets the macro's M9
straps. The design's own static drop budget is 3% of the supply on each
rail, counted with 3 mW for each of the eight 256x128 SRAMs and 2 mW for
the 256x64.

Clocks and resets
-----------------

============  ========================  =====================================================
port          function mode             notes
============  ========================  =====================================================
``clk``       888.8 ps (1.125 GHz)      core; every port but APB and scan is timed on it
``pclk``      5 ns, asynchronous        APB only
``rst_n``     asynchronous, active low  at least 64 ``clk`` cycles with both clocks running;
                                        also the reset of the AXI port and the pixel link
``presetn``   asynchronous, active low  at least 8 ``pclk`` cycles
============  ========================  =====================================================

``rst_n`` resets the AXI port and the pixel link together with the core, as
ARESETn does for an AXI interface. The fabric must drop every burst in
flight while it is low, and the consumer must clear its credit state, since
the block's credit counter restarts at 16. Before a planned reset, software
clears ``CTRL.RUN`` and waits for ``STATUS.IDLE``.

Clock tree
----------

Each clock has its own tree inside the macro, from its pin on the left
edge. The chip sees the insertion delay below as the latency from the pin
to the registers, and balances its own tree against it. ``make
clock-report`` measures the trees on the final layout at every corner, and
fails when a figure exceeds its budget.

==========================  ========  ====================================================
figure                      budget    reason
==========================  ========  ====================================================
insertion delay, latest     400 ps    under half a ``clk`` period, so that the chip can
                                      balance the macro against its neighbours
skew, latest less earliest  100 ps    about 11% of the ``clk`` period, which bounds what
                                      timing repair after the tree has to absorb
clock-pin slew              60 ps     the ASAP7 cells' limit
==========================  ========  ====================================================

=====  =======  ============  ==========  =========
clock  corner   earliest, ps  latest, ps  skew, ps
=====  =======  ============  ==========  =========
clk    SS       236.9         316.8       79.9
clk    TT       174.1         232.1       58.0
clk    FF       138.4         185.9       47.5
pclk   SS        99.6         124.9       25.3
pclk   TT        71.0          90.8       19.8
pclk   FF        55.2          71.7       16.4
=====  =======  ============  ==========  =========

The figures come from the layout of run 019, the release run. The SRAMs hang on the register tree, so their clock pins count in
the same spread. The 1.2 GHz grade's tree, from its layout of run 030, is
built the same way, and keeps the budgets, whose skew is 12% of its
shorter period:

=====  =======  ============  ==========  =========
clock  corner   earliest, ps  latest, ps  skew, ps
=====  =======  ============  ==========  =========
clk    SS       255.0         334.1       79.0
clk    TT       187.4         244.7       57.3
clk    FF       149.4         194.6       45.2
pclk   SS       102.6         130.5       27.9
pclk   TT        73.6          93.3       19.7
pclk   FF        57.5          73.5       16.0
=====  =======  ============  ==========  =========

Clock-domain crossings
----------------------

``clk`` and ``pclk`` are asynchronous, and so are ``rst_n`` and ``presetn``
to both. Five signals enter a clock domain through a synchronizer. The
other signals that cross, the address, write data and answer held by the
APB bridge, stay stable while the synchronized request or acknowledge
that qualifies them is up, so they need none.

============================  ===================================  ========  ===========  ===========
synchronizer                  signal                               clock     flops, 1.1   flops, 1.2,
                                                                             and 2.0      2.1 and 3.0
============================  ===================================  ========  ===========  ===========
``u_apb.u_request_sync``      APB request (``u_apb.request``)      ``clk``   2            3
``u_core_reset``              ``rst_n``                            ``clk``   2            3
``u_apb.u_acknowledge_sync``  acknowledge (``u_apb.acknowledge``)  ``pclk``  2            2
``u_apb.u_core_reset_sync``   core reset state                     ``pclk``  2            2
``u_apb_reset``               ``presetn``                          ``pclk``  2            2
============================  ===================================  ========  ===========  ===========

The kit has no synchronizer cell, so every stage is the ordinary scan flop
``SDFHx1_ASAP7_75t_R`` (the flow made ``u_core_reset.stage2`` an
``SDFHx3`` in releases 1.0 to 1.2). The core reset state is ``u_core_reset.stage2`` in
releases 1.1 and 2.0 and ``u_core_reset.gen_third.stage3`` in releases 2.1
and 3.0. In release 1.2 the third stages are spare flops, which keep their
names: ``spare_regs_flop_0`` for the request and ``spare_area17_flop_0``
for ``rst_n``, which is also the core reset state for ``pclk``.

Release 2.1 gives the two synchronizers on ``clk`` a third flop
(``gen_third.stage3``), because two flops leave the 1.2 GHz block far
under 1e9 years at SS (see MTBF below). The request then reaches the core
one ``clk`` cycle later, so every APB access takes one ``clk`` cycle
longer. The core reset still asserts two ``clk`` cycles after ``rst_n``
falls, but it ends three cycles after ``rst_n`` rises, one cycle later
than before. It is formed as ``~stage2 | ~stage3``, so a late ``stage2``
cannot end the reset early in part of the domain. The ``pclk`` side takes
the core reset state from ``stage3`` alone and sees both of its edges one
``clk`` cycle later. The ``pclk`` synchronizers keep two flops.

Release 1.2 makes the same change on release 1.1's layout with spare
cells. Its third flops are the free spare flops that gave the most setup
slack from stage 2 at SS, clock arrival included. The request's takes its
``D`` from a spare NOR2 of stage 2's ``QN`` and the core reset. The
reset's takes its ``D`` through a spare inverter, and a spare NOR2 of both
stages' ``QN`` and a spare inverter drive the reset tree's root inverter,
which keeps its size. The behaviour is release 2.1's.

Resolution time
~~~~~~~~~~~~~~~

The resolution time is what the first stage has left to settle before the
second stage samples it::

    t_r = T - (t_cq + t_path + t_setup) + t_skew

Here T is the period of the capturing clock, t_cq the first stage's clock
to output, t_path the wire and logic to the second stage, t_setup the
second stage's setup time, and t_skew the clock latency at the second
stage less that at the first. We take t_r as the setup slack of the path
from the first stage to the second in the sign-off's own timing session of
each corner, with propagated clocks and the extracted parasitics. It
therefore also gives up the 27 ps setup uncertainty and the 5% derates
(with their reconvergence credit), which together cost 30 to 56 ps.
``make sync-report`` (``scripts/sync_resolution.py``) finds the
synchronizers on a layout, reports each of these paths and prints the
parts of t_r. The figures below come from the sign-off layouts of
release 1.1 (run 022, the same layout as run 023) and release 2.0
(run 030).

============================  ========  =======  =======  =======  =======  =======  =======
\                                       release 1.1, 1.125 GHz     release 2.0, 1.2 GHz
--------------------------------------  -------------------------  -------------------------
synchronizer                  clock     SS, ps   TT, ps   FF, ps   SS, ps   TT, ps   FF, ps
============================  ========  =======  =======  =======  =======  =======  =======
``u_apb.u_request_sync``      ``clk``     704.2    759.4    787.3    652.8    707.2    734.4
``u_core_reset``              ``clk``     622.4    705.3    749.2    611.3    676.2    714.5
``u_apb.u_acknowledge_sync``  ``pclk``   4823.9   4875.4   4903.5   4762.9   4838.2   4877.0
``u_apb.u_core_reset_sync``   ``pclk``   4688.8   4789.5   4844.1   4732.1   4816.5   4861.3
``u_apb_reset``               ``pclk``   4824.8   4876.4   4904.5   4809.7   4867.0   4897.9
============================  ========  =======  =======  =======  =======  =======  =======

At 1.2 GHz the request synchronizer loses 51 ps at SS, most of it the
55.5 ps shorter period. The ``rst_n`` synchronizer loses only 11 ps,
because its two flops now sit on clock leaves 15 ps apart instead of
39 ps. It stays the shortest of the five. Its first stage also drives the
scan input of a flop in ``u_inset_fetch`` over a long wire (4.6 fF, which
gives 115 ps of clock to output at SS), and reaches the second stage
through a small inverter (41 ps).

In a three-flop synchronizer, a first stage that has not settled when the
second samples it can leave the second stage unsettled too, and that one
has another period to settle before the third samples it. We add both
resolution times, which is the usual approximation::

    t_r = t_r1 + t_r2

Here t_r1 is the resolution time of the path from ``stage1`` to
``stage2`` and t_r2 that of the path from ``stage2`` to
``gen_third.stage3``, each taken as the setup slack as above. For release
2.1, ``make lp-sync-report`` runs the same report on the sign-off layout
with the two three-flop synchronizers named. It fails if a named
synchronizer has no third flop fed by its second stage, or if another one
has a third flop. Release 2.1 gives these resolution times:

============================  ========  =======  =======  =======  =======  =======  =======
\                                       SS                         TT
--------------------------------------  -------------------------  -------------------------
synchronizer                  clock     t_r1     t_r2     t_r      t_r1     t_r2     t_r
============================  ========  =======  =======  =======  =======  =======  =======
``u_apb.u_request_sync``      ``clk``     652.9    654.1   1307.0    707.0    707.8   1414.8
``u_core_reset``              ``clk``     657.5    621.1   1278.6    709.2    683.6   1392.8
``u_apb.u_acknowledge_sync``  ``pclk``   4816.4            4816.4   4871.4            4871.4
``u_apb.u_core_reset_sync``   ``pclk``   4657.1            4657.1   4767.8            4767.8
``u_apb_reset``               ``pclk``   4829.3            4829.3   4879.4            4879.4
============================  ========  =======  =======  =======  =======  =======  =======

Release 1.2 (``make eco2-sync-report``, on the record run 044's layout)
keeps release 1.1's first stages and t_r1, and adds:

============================  ========  =======  =======  =======  =======  =======  =======
\                                       SS                         TT
--------------------------------------  -------------------------  -------------------------
synchronizer                  clock     t_r1     t_r2     t_r      t_r1     t_r2     t_r
============================  ========  =======  =======  =======  =======  =======  =======
``u_apb.u_request_sync``      ``clk``     704.2    686.3   1390.5    759.4    747.2   1506.6
``u_core_reset``              ``clk``     622.4    721.5   1343.8    705.3    765.5   1470.8
============================  ========  =======  =======  =======  =======  =======  =======

The spare flops stand 15.7 and 20.0 um from their stage 2, and each t_r2
lies well above the 450 ps that 1e9 years needs at SS with 1.1's t_r1.
The reset's t_r2 gives up 13.8 ps of skew at SS (capture latency less
launch latency, with the derates), but its stage 2 is the faster
``SDFHx3``. The ``pclk`` side's t_r is release 1.1's.

The third flop adds about 620 to 650 ps at SS rather than a whole period,
because the second path pays its own clock to output, setup, uncertainty
and derates. The second stage of ``u_core_reset`` also drives the core
reset, so its path to the third flop is the longer one (79 ps at SS).

MTBF
~~~~

The MTBF of one synchronizer is::

    MTBF = exp(t_r / tau) / (T0 * f_clk * f_data)

f_clk is the frequency of the capturing clock and f_data the rate of edges
of the synchronized signal, which the design bounds as follows.

==========================  ===========================================  ===================
signal                      bound                                        f_data at 1.2 GHz
==========================  ===========================================  ===================
request, acknowledge        one edge every 3 ``pclk`` cycles             66.7 MHz
``rst_n``, core reset       two edges every 64 ``clk`` cycles            37.5 MHz
state
``presetn``                 two edges every 8 ``pclk`` cycles            50 MHz
==========================  ===========================================  ===================

A request edge waits for the opposite acknowledge edge to pass its
synchronizer, and an acknowledge edge follows a request edge, so two edges
of either are at least three ``pclk`` cycles apart. A request withdrawn by
a core reset adds one edge per reset. The reset bounds follow from the
minimum reset lengths. All of these lie far above real use, where the
frame parameters are written a few times a frame and resets are rare.

In release 2.1 the sum t_r1 + t_r2 of ``u_core_reset`` holds for the end
of the reset, which waits for ``stage3``. At the assertion ``stage2``
drives the reset directly, but an unsettled ``stage2`` there can only start
the reset a cycle early or late in part of the domain, which the reset's
length covers. We still count both edges of ``rst_n`` in f_data.

The kit's Liberty files carry no metastability data, so we measured tau
and T0 of ``SDFHx1_ASAP7_75t_R`` ourselves with ``make sync-tau``
(``scripts/sync_tau.py``). It simulates the kit's extracted netlist of the
cell in ngspice with the kit's BSIM-CMG models, at the process, supply and
temperature of the Liberty corners. Scan enable is held low, clock and
data have 30 ps slews and QN drives 1 fF. The extracted resistors (at most
104 ohm) are shorted and every extracted capacitance is kept. For each
data edge the data-to-clock offset is bisected to 0.01 fs around the point
where QN stops switching, and the clock to output is then measured at
distances of 0.1 fs to 10 ps above that point. We fit::

    t_co = t0 - tau * ln(offset - offset_0)

over the distances from 1 to 30 fs, which lie deep in the exponential
regime and ten times above the simulator's noise (about 0.1 fs). T0 is
taken as the width of the window of offsets whose clock to output exceeds
the nominal one by t, written T0 * exp(-t / tau), counting both sides of
offset_0 as equal. The nominal clock to output has the data 200 ps ahead
of the clock. With this definition, t_r is the time beyond the nominal
clock to output, which is what the timing report gives.

======  ===============  ====  ===================  ========  =======  ========
corner  supply, temp.    data  nominal t_co, ps     tau, ps   T0, ps   R2
======  ===============  ====  ===================  ========  =======  ========
SS      0.63 V, 100 C    rise  89.4                 21.2      6.75     0.99975
SS      0.63 V, 100 C    fall  86.7                 20.6      4.14     0.99975
TT      0.70 V, 25 C     rise  59.5                 12.9      3.28     0.99996
TT      0.70 V, 25 C     fall  59.6                 12.7      2.60     0.99960
======  ===============  ====  ===================  ========  =======  ========

The rising data edge is the worse one at both corners, and its figures are
used below. The block's MTBF adds the failure rates of all five
synchronizers. The ``pclk`` synchronizers have more than 4.6 ns to resolve
and count for nothing, so the two on ``clk`` set the figure, the ``rst_n``
one first.

=====================================  ============  ============  ============  ============
MTBF of one block, years               release 1.1,  release 1.2,  release 2.0,  release 2.1,
                                       1.125 GHz     1.125 GHz     1.2 GHz       1.2 GHz
=====================================  ============  ============  ============  ============
SS, tau = 21.2 ps, T0 = 6.75 ps        0.64          3.2e14        0.28          1.1e13
TT, tau = 12.9 ps, T0 = 3.28 ps        1.2e11        5.6e36        9.7e9         1.0e34
SS, tau for 1e9 years at T0 = 6.75 ps  12.3 ps       26.5 ps       12.1 ps       25.0 ps
=====================================  ============  ============  ============  ============

Releases 1.1 and 2.0 stay under 1e9 years at SS, which is an open point of
both, and the reason for release 1.2. At 1.125 GHz the block fails about every eight months, at 1.2 GHz
about every three, in both cases mostly through the ``rst_n``
synchronizer (0.66 and 0.35 years alone). At TT both keep more than 1e9
years. Release 2.1 reaches 1.1e13 years at SS and keeps 1e9 years up to
a tau of 25.0 ps, against 21.2 ps measured. Its two ``clk`` synchronizers set the
figure together:

============================  =========  ===========  ===========  ===========
synchronizer                  f_data,    MTBF at SS,  MTBF at TT,  tau limit
                              MHz        years        years        at SS, ps
============================  =========  ===========  ===========  ===========
``u_apb.u_request_sync``      66.67      3.4e13       4.2e34       25.5
``u_core_reset``              37.50      1.6e13       1.3e34       25.3
``u_apb.u_acknowledge_sync``  66.67      1.5e86       3.4e151      97.5
``u_apb.u_core_reset_sync``   37.50      1.5e83       2.0e148      95.4
``u_apb_reset``               50.00      3.8e86       8.5e151      98.3
block                                    1.1e13       1.0e34       25.0
============================  =========  ===========  ===========  ===========

Release 1.2 reaches 3.2e14 years at SS on the layout of its second issue
(run 051, ``make eco2-sync-report``), with the same f_data bounds at
1.125 GHz:

============================  =========  ===========  ===========  ===========
synchronizer                  f_data,    MTBF at SS,  MTBF at TT,  tau limit
                              MHz        years        years        at SS, ps
============================  =========  ===========  ===========  ===========
``u_apb.u_request_sync``      66.67      1.9e15       5.4e37       27.2
``u_core_reset``              35.16      3.9e14       6.3e36       26.6
``u_apb.u_acknowledge_sync``  66.67      2.2e86       4.6e151      97.7
``u_apb.u_core_reset_sync``   35.16      7.1e83       1.1e149      96.2
``u_apb_reset``               50.00      3.1e86       6.7e151      98.2
block                                    3.2e14       5.6e36       26.5
============================  =========  ===========  ===========  ===========

Note the sensitivity at SS. For releases 1.1 and 2.0 one picosecond more
tau lowers the MTBF about fourfold, and T0 acts in proportion. A fit
through the two points nearest offset_0 alone (tau = 22.9 ps, T0 = 3.7 ps)
gives an MTBF about five times lower. Release 2.1 has twice the t_r, so
one picosecond of tau costs it about a factor of 17, and the two-point fit
gives 2.2e11 years, still above the target.

Port timing
-----------

================  ======================  ==========================
ports             budget outside          reference
================  ======================  ==========================
``axi_*``         440 ps in and out       mean arrival of ``clk``
``pix_*``         310 ps in and out       mean arrival of ``clk``
``apb_*``         2.0 ns in and out       ``pclk``
every port        3.0 ns in shift mode    10 ns clocks
================  ======================  ==========================

Every port is registered inside the macro, on inputs and outputs, except
that ``rst_n`` clears ``axi_arvalid``, ``pix_valid``, ``pix_sof`` and
``pix_eol`` through one gate each (interface document, Ports). The timing
views carry those arcs from ``rst_n``, with a bound of one ``clk`` period
less the port's budget, so the chip's reset source must drop ``rst_n`` from
a register on ``clk`` or allow for that delay.

AXI4 tie-offs
-------------

The port drives only ``ARID``, ``ARADDR`` and ``ARLEN`` on AR. The chip
ties the rest: ``ARSIZE`` = 3'b100 (16 bytes), ``ARBURST`` = 2'b01 (INCR),
``ARLOCK`` = 0, ``ARCACHE`` = 4'b0000, ``ARPROT`` = 3'b000, ``ARQOS`` = 0.
No burst crosses a 4 KB boundary. The block accepts beats of different IDs
interleaved, and does not use ``RLAST``.

Scan
----

Nine chains: ``scan_in[7:0]`` to ``scan_out[7:0]`` on ``clk`` and
``scan_in[8]`` to ``scan_out[8]`` on ``pclk``, shifted with ``scan_en``
high at 100 MHz. The scan flops of ASAP7 have only an inverted output, so
the chains invert along their length. ``scan_en`` is held low in function
mode; the SRAMs are neither read nor written while it is high.

The chains also carry the 93 spare flops (see Spare cells). They are
stitched with the other ``clk`` flops, by location, so the eight ``clk``
chains hold 2,727 or 2,728 flops each and stay balanced to one flop. The
``pclk`` chain keeps its 87. After the clock tree is built,
``flow/scripts/scan_order.tcl`` stitches every chain again with the same
flops and ports, so that it runs through the flops of one leaf of the tree
after another. The next leaf is picked by distance and by the hold that a
shift into it would need, because a neighbour on a leaf that parts from
the current one high in the tree misses hold at FF and draws hold buffers.
In run 019 this put 19,426 neighbours on a shared leaf, against 6,185 in
the order by location. A change that puts a spare flop to use
connects its ``D`` and adds loads to its ``QN``, and leaves ``SI``, ``SE``
and the link from ``QN`` to the next flop as they are, so the chain stays
whole.

The 1.2 GHz grade has the same nine chains and ports, ordered the same
way, with 2,741 or 2,742 flops on each ``clk`` chain and 87 on ``pclk``
(run 031). Scan patterns must therefore come from each grade's own netlist.
Release 3.0 keeps each synchronizer's stages next to one another on their
chain (stage1, stage2 and the third flop), so that a first stage drives
its own second stage only, and its ``clk`` chains hold 2,750 or 2,751
flops (run 041). Its patterns, too, come from its own netlist.

Spare cells
-----------

The macro carries 825 spare cells for metal-only changes, about 1% of the
79,748 cells of the placed design (80,495 in the 1.2 GHz grade). They stand in 24 groups and are found by
name: every spare is an instance ``spare_<group>_<kind>_<n>``, for example
``spare_regs_nand2_3``, and its tie nets are ``spare_<group>_low_<n>``.
``flow/scripts/spare_cells.tcl`` places them right after the first global
placement, fixed, so that global placement and legalization work around
them, and the scan stitching that follows takes their flops onto the
chains.

Each group has a fixed mix. The library has no 2:1 multiplexer, so a mux
is built from an AO22 and one of the group's inverters on the select. The
flops are the scan flop that most of the design's flops use.

=========  ========================  ===============  ==========
kind       cell                      data-flow group  area group
=========  ========================  ===============  ==========
``inv``    ``INVx2_ASAP7_75t_R``     8                6
``buf``    ``BUFx2_ASAP7_75t_R``     4                3
``nand2``  ``NAND2x1_ASAP7_75t_R``   6                4
``nor2``   ``NOR2x1_ASAP7_75t_R``    6                4
``ao21``   ``AO21x1_ASAP7_75t_R``    4                2
``ao22``   ``AO22x1_ASAP7_75t_R``    4                3
``flop``   ``SDFHx1_ASAP7_75t_R``    6                3
``tielo``  ``TIELOx1_ASAP7_75t_R``   6                4
``tiehi``  ``TIEHIx1_ASAP7_75t_R``   1                1
total                                45               30
=========  ========================  ===============  ==========

Every input of a spare gate and the ``D`` of every spare flop is tied to a
tie-low cell of its own group, at most 12 pins to one, so every spare
output sits at a constant and nothing toggles. Gate outputs are left open.
The tie-high cell has no load and is there for a change that needs a
constant one. The gates, the tie cells and the tie nets are dont_touch, so
that no repair step resizes or removes them, and a change must clear that
on whatever it reconnects. The flops are not dont_touch, because the clock
tree builder has to reconnect their clock pins. A spare flop is clocked
from the net of the ``clk`` port itself, ahead of every clock gate, and
shifts on ``scan_en``. In function mode it holds 0 from the first clock
edge on.

Seven data-flow groups stand where a functional change is most likely: at
the centroid of the cells of the two fetch units, the two filters, the
compositor and the register file in the first global placement, and at
the inner corner of the L, beside the pixel output, the credit counter and
the ``advance`` source. A group that cannot stand at its point goes to the
nearest free sites. The other 17 groups spread the spares evenly. Each is
put at the free point that lies farthest from every group before it, so
that no point on a row clear of the pin edges is more than 32.1 um from a
group. No group stands within 10 um of a macro's pin edge. The rows in
front of the SRAM pins hold the capture flops and about five hold buffers
on every input, and 10 um is half the channel between two facing banks,
so no spare enters a channel either. A change inside a channel draws on
the groups beyond the banks, and the far end of a channel lies up to 92 um
from the nearest group.

Release 1.1 puts 12 spares of the ``regs`` group to use for the falloff
range check (``flow/scripts/eco_falloff.tcl``). They lost dont_touch and
drive nets named ``eco_falloff_*``. The other 813 spares, all spare flops
included, are as in release 1.0.

================================  ==================================  ====================================
spare                             net driven                          function
================================  ==================================  ====================================
``spare_regs_nand2_0`` to ``_3``  ``eco_falloff_any01`` to ``any67``  OR of write data bit pairs 7:0
``spare_regs_nor2_0``, ``_1``     ``eco_falloff_none03``, ``none47``  write data bits 3:0 and 7:4 all zero
``spare_regs_ao21_0``             ``eco_falloff_in_range``            write data 8:0 at most 256
``spare_regs_nand2_4``            ``eco_falloff_write_held``          shadow write and in range, inverted
``spare_regs_inv_0``              ``eco_falloff_table_write``         table write, to both decode halves
``spare_regs_nand2_5``            ``eco_falloff_table_miss``          table hit and shadow write, inverted
``spare_regs_nor2_2``             ``eco_falloff_over_write``          table write above 256
``spare_regs_ao21_1``             ``eco_falloff_error_next``          next state of the error register
================================  ==================================  ====================================

Release 1.2 puts six more to use for the third synchronizer stages
(``flow/scripts/eco_sync.tcl``): a flop and a NOR2 from the ``regs`` group,
and a flop, two inverters and a NOR2 from ``area17``, which stands
about 20 um from the reset's stage 2 and its root inverter. The two flops
keep their places on their scan chains. That leaves 807 spares, 91 of them
flops.

================================  ==================================  ====================================
spare                             net driven                          function
================================  ==================================  ====================================
``spare_regs_flop_0``             ``spare_regs_flop_0_so``            third stage of the request
``spare_regs_nor2_4``             ``eco_sync_request_next``           request stage 2, cleared by reset
``spare_area17_flop_0``           ``spare_area17_flop_0_so``          third stage of ``rst_n``, and the
                                                                      core reset state for ``pclk``
``spare_area17_inv_0``            ``eco_sync_reset_next``             ``rst_n`` stage 2 into stage 3
``spare_area17_nor2_0``           ``eco_sync_reset_done``             both stages out of reset
``spare_area17_inv_3``            ``eco_sync_reset``                  the core reset, into the root
                                                                      inverter ``rebuffer4466``
================================  ==================================  ====================================

Releases 1.2, 2.1 and 3.0 each put eight spares to use so that ``rst_n``
clears the link valids (``flow/scripts/eco_link_reset.tcl``). An AO21 stands
in front of each of the four port buffers with its ``B`` input left on its
tie-low net, so that it is an AND of the register's net and ``rst_n``. Four
buffers carry ``rst_n`` from its input buffer in two branches, one to the
AXI port and one to the pixel stream, with a second buffer of each branch
about halfway. Each is the free spare nearest its point. The new nets are
named ``eco_link_*``. That leaves 799 spares in release 1.2, 91 of them
flops, and 817 in releases 2.1 and 3.0.

===================  ============================  =======================  =======================
function             release 1.2                   release 2.1              release 3.0
===================  ============================  =======================  =======================
``axi_arvalid`` AND  ``spare_area16_ao21_0``       ``spare_regs_ao21_3``    ``spare_regs_ao21_2``
``pix_valid`` AND    ``spare_corner_ao21_3``       ``spare_corner_ao21_3``  ``spare_corner_ao21_3``
``pix_sof`` AND      ``spare_corner_ao21_1``       ``spare_corner_ao21_2``  ``spare_corner_ao21_0``
``pix_eol`` AND      ``spare_corner_ao21_2``       ``spare_corner_ao21_0``  ``spare_area05_ao21_1``
``rst_n`` to AXI     ``spare_regs_buf_3``,         ``spare_area11_buf_0``,  ``spare_area10_buf_2``,
                     ``spare_area09_buf_1``        ``spare_area12_buf_2``   ``spare_area11_buf_2``
``rst_n`` to pixels  ``spare_regs_buf_2``,         ``spare_area11_buf_2``,  ``spare_area10_buf_0``,
                     ``spare_periph_fetch_buf_0``  ``spare_area13_buf_1``   ``spare_area09_buf_1``
===================  ============================  =======================  =======================

A data-flow group spans six rows and an area group four, each about 3 um
wide. The groups stand at these points after placement (the lower left
corner of the die is the origin):

=================  ================  =============================================
group              centre, um        placed by
=================  ================  =============================================
``inset_fetch``    (69.2, 25.9)      centroid of ``u_inset_fetch``
``periph_fetch``   (53.2, 125.3)     centroid of ``u_periph_fetch``
``inset_filter``   (99.2, 157.7)     centroid of ``u_inset_filter``
``periph_filter``  (143.8, 51.8)     centroid of ``u_periph_filter``, which lies in
                                     the channel between periphery banks 0 and 1,
                                     so 31 um to the left, beside bank 0
``composite``      (173.2, 116.6)    centroid of ``u_composite``
``regs``           (15.2, 88.6)      centroid of ``u_regs``
``corner``         (127.2, 125.3)    inner corner of the L
``area01``         (124.3, 252.7)    spread
``area02``         (253.2, 90.7)     spread
``area03``         (5.2, 4.3)        spread
``area04``         (5.2, 166.3)      spread
``area05``         (89.8, 79.9)      spread
``area06``         (119.2, 4.3)      spread
``area07``         (124.3, 200.9)    spread
``area08``         (221.2, 125.3)    spread
``area09``         (27.2, 45.4)      spread
``area10``         (57.2, 166.3)     spread
``area11``         (9.2, 127.4)      spread
``area12``         (105.8, 41.0)     spread
``area13``         (203.2, 90.7)     spread
``area14``         (145.2, 90.7)     spread
``area15``         (91.2, 116.6)     spread
``area16``         (41.2, 4.3)       spread
``area17``         (47.2, 92.9)      spread
=================  ================  =============================================

The points follow the placement, so a new netlist moves them. The log of
the first global placement lists each group with its cells and point.

Hand-off views
--------------

``make handoff`` writes the views of the routed block into
``build/handoff/``. It takes the flow's final database as it stands and
never runs a layout stage, so the views always match the last routed
layout. The whole set takes under a minute.

=======================  =================================  ================================================
view                     file                               how it is built
=======================  =================================  ================================================
layout                   ``wrp.gds``                        copy of the flow's final GDS
abstract                 ``wrp.lef``                        the place-and-route tool's abstract with every
                                                            layer blocked, cut to the L and opened on Pad
                                                            by ``scripts/handoff_lef.py``
timing, function mode    ``wrp_func_ss.lib``,               ``write_timing_model``, one session for each
                         ``wrp_func_tt.lib``,               mode and corner
                         ``wrp_func_ff.lib``                (``flow/scripts/handoff_timing.tcl``)
timing, shift mode       ``wrp_shift_ss.lib``,              the same, from the shift mode
                         ``wrp_shift_tt.lib``,
                         ``wrp_shift_ff.lib``
netlist                  ``wrp.v``                          the flow's final netlist under a line that
                                                            names the spare cells
netlist with supplies    ``wrp_pg.v``                       the same cells with ``VDD`` and ``VSS``
                                                            connected (``write_verilog -include_pwr_gnd``),
                                                            under the same line
parasitics               ``wrp.spef``                       copy of the flow's final SPEF
constraints              ``wrp_func.sdc``,                  copies of the function and shift modes
                         ``wrp_shift.sdc``
manifest                 ``MANIFEST``                       size in bytes and SHA-256 of each file above
                                                            (``scripts/handoff_manifest.py``)
=======================  =================================  ================================================

The views are build products and are never committed. A release quotes
their ``MANIFEST`` in its run record, so that a copy handed to the chip can
be traced to the layout it came from. Only the files of the ``MANIFEST``
are handed over. ``build/handoff/work/`` holds the checks' own files,
among them a copy of the kit's technology LEF made at run time, and no
file of the kit is a view.

The abstract covers the whole L. Every layer from the implants to M9 is
blocked over it, and the pins stay where the layout put them, on the edges
listed under Outline. Pad is left open, because the chip's grid crosses the
block on Pad and lands on the M9 supply pins through V9. With Pad blocked,
the chip's power grid generator refuses to connect them (see Two
instances). The tool writes the bounding square, so the notch is cut out of
each obstruction afterwards, and the two rectangles of the L are added on
the OVERLAP layer to tell the chip's placer that the notch is free. The
abstract declares ``SYMMETRY X Y``, so the chip may place it mirrored.

The chip's technology LEF must define the layer of those rectangles, by
its name and type, among its other layers::

    LAYER OVERLAP
      TYPE OVERLAP ;
    END OVERLAP

A reader that lacks the layer drops the rectangles with only a warning, and
then takes the block for the whole square. The name must be ``OVERLAP``,
because the abstract refers to the layer by name, and the type must be
``OVERLAP``, or the rectangles are read as obstructions of an ordinary
layer. The kit's technology LEF (``asap7_tech_1x_201209.lef``) has these
three lines commented out, so a chip that reads the plain kit file loses
the outline. The layer must also be read as part of the technology. The
place-and-route tool of this flow ignores it in a LEF read after the
technology as a cell library, and takes it from a second LEF read as
technology (``read_lef -tech``).

The hand-off carries no technology LEF. The project's own definition is
``flow/scripts/handoff_overlap.lef``, and ``make check-handoff`` puts it
into a copy of the kit's technology LEF ahead of the first layer, at run
time in ``build/handoff/work/tech_overlap.lef``, and reads that copy.

The timing models describe both modes at the three library sets of the
platform: SS (0.63 V, 100 C), TT (0.7 V, 25 C) and FF (0.77 V, 0 C). Each
is written in a session that loads only its own corner, so that no figure
of a slower corner can enter a faster model. With the SS and FF libraries
loaded together, the FF model took the SS minimum period (861 ps for
512 ps). The final SPEF is read for each. The constraints are the mode's
SDC less its ``set_driving_cell`` line, which ``scripts/handoff_sdc.py``
takes out, so that no driver of the clock port is counted into the arcs.
The chip gives the real drive. Note that the models keep the mode's
derates, so the chip should not derate the macro's arcs again. Those are
5% on cells and wires, and 10% on the SRAMs, whose typical-only view the
models use at every corner. In releases 1.2, 2.1 and 3.0 the 10% covers
the SRAMs' delay arcs and their setup and hold times alike. In releases
1.0, 1.1 and 2.0 it covers the delay arcs only, so every SRAM input (address,
write data, write enable and chip enable) is timed against the typical
setup and hold times with no margin, and the SRAM input hold is that
block's tightest hold population.

The shift models differ from the function models by the arcs of
``scan_en``. The chip times ``scan_en`` in shift, where it switches between
shift and capture at the shift clock, so the shift models are also built
without its case analysis (``--free-port scan_en``), while the function
models keep it at 0. ``scan_en`` drives the scan enable of the 21,907 scan
flops and the 479 clock gates and the chip enables of the nine SRAMs, so
the shift models have setup and hold arcs at ``scan_en`` against ``clk``
and, through the ninth chain and the two gates on ``pclk``, against
``pclk``. Against ``clk`` the latest path ends at a clock gate, behind six
levels of the ``scan_en`` buffer tree, and the earliest at a scan flop.
All other arcs equal those of the function models to 0.01 ps. A model's
arcs do not depend on the clock period, and the kit's scan flops keep their
setup and hold arcs on ``D`` whatever ``SE`` is. The chip loads the shift
models in its shift scenario, so that each mode reads its own constraints
and model. The port figures of both are under Two instances.

One SPEF serves every corner because the kit has a single set of
extraction rules. The platform's ``rcx_patterns.rules`` holds one
extraction model (``DensityModel 0``, one process corner) for its ten
layers, and ``setRC.tcl`` one resistance and capacitance for each layer,
which serve only the estimates before routing. The platform and the ASAP7
kit have no minimum or maximum rule set, so the flow extracts once and the
corners differ in their libraries only. The chip reads ``wrp.spef`` at
every corner.

Both SDC files source the sign-off helper (``/opt/signoff/sdc.tcl``) for
the port budgets at the mean clock arrival. The netlists leave out fill,
tap and decap cells. The SRAMs of the platform have no layout, so their
cells are empty in the GDS.

The layout carries 825 spare cells, 93 of them flops, as instances named
``spare_*`` spread over the L (see Spare cells). Spare flops sit on the
scan chains. The first line of ``wrp.v`` and ``wrp_pg.v`` is a comment
that says so, and the rest is the netlist writer's output unchanged.

``make check-handoff`` holds the views to the layout. The LEF's size must
equal the die of the final DEF. No pin, obstruction or OVERLAP rectangle
may enter the notch, and the OVERLAP rectangles and each blocked layer must
cover exactly the L. Pad must carry no obstruction, ``VDD`` and ``VSS``
must have pins, and the abstract must declare ``SYMMETRY X Y``. Every port
of both netlists must have a LEF pin and a pin of each timing model. Both
netlists must carry the spare cell line and the same ``spare_*`` instances
as the final DEF. The check prints their number and how many are flops,
and a layout without spare cells passes. Each model must carry the conditions of the platform's library
for its corner, and in each mode the clock-to-output of every output and
the minimum period of each clock must fall from SS to TT to FF. Every
shift model must have setup and hold arcs at ``scan_en`` against
``clk``, and no function model any arc at it. The check also reads the
abstract into the place-and-route tool with the technology LEF above and
fails if the OVERLAP rectangles are lost, and places four copies, one in
each orientation, in a trial top (see Two instances). ``make
check-handoff-fails`` runs the check on five bad inputs and expects each
to fail with its own message: an abstract with one M4 obstruction moved
into the notch, an abstract with Pad blocked again, a netlist with one
cell renamed to a spare, an SS shift model with the arcs of ``scan_en``
taken out, and the run-time technology LEF without the OVERLAP layer.

Two instances
-------------

The chip has one ``wrp`` for each eye. Both are the same layout and the
same views. The second may be a mirrored copy, for example so that both
notches, and the post-processors in them, face the middle of the chip. The figures
below come from the layout of run 019, the release run.

Orientation
~~~~~~~~~~~

The block may be placed in any orientation that keeps its edges upright:
R0, MY, MX and R180. A rotation by 90 degrees is not supported, because the
M4 and M5 pins would then lie across their layers' direction and the M9
straps along Pad.

=============  ============  ===========  =====================  ======================
orientation    notch         ``axi_*``    ``apb_*``, clocks,     ``pix_*``
                                          resets, ``scan_*``
=============  ============  ===========  =====================  ======================
R0             upper right   bottom       left                   notch's lower and left
                                                                 edges
MY             upper left    bottom       right                  notch's lower and
                                                                 right edges
MX             lower right   top          left                   notch's upper and left
                                                                 edges
R180           lower left    top          right                  notch's upper and
                                                                 right edges
=============  ============  ===========  =====================  ======================

A mirrored copy is the same layout, so its wires, parasitics and timing
equal the first copy's, and both use the same netlists, SPEF and timing
models. Only the supply straps and the placement grid need care.

The outline is a whole number of the kit's steps on both axes: 257.04 um is
4,760 sites of 0.054 um, 952 rows of 0.27 um and 5,355 tracks of 0.048 um
on M4 and M5. The pins sit on tracks at 0.012 um plus a multiple of
0.048 um from the lower left corner, as the platform's tracks do from the
die origin. Mirroring about the vertical axis (MY) moves the M5 pins of the
horizontal edges to 0.036 um plus a multiple of 0.048 um in x, and
mirroring about the horizontal axis (MX) does the same to the M4 pins of
the vertical edges in y. R180 does both. A mirrored copy must
therefore sit 0.024 um (or 0.072, 0.12 and so on) off the grid of the first
one along each mirrored axis. Its cells must also stay on the chip's sites
and rows. Both hold where the lower left corner of the placed copy is at:

=============  ==============================  ==============================
orientation    x from the die origin, um       y from the die origin, um
=============  ==============================  ==============================
R0             a multiple of 0.432             a multiple of 2.16
MY             0.216 plus a multiple of 0.432  a multiple of 2.16
MX             a multiple of 0.432             1.08 plus a multiple of 2.16
R180           0.216 plus a multiple of 0.432  1.08 plus a multiple of 2.16
=============  ==============================  ==============================

Here 0.432 um is the common step of the sites and the M5 tracks, and
2.16 um that of the rows and the M4 tracks. ``place_macro`` moves a
mirrored copy onto the tracks by itself, but by 0.024 um, which leaves its
cells off the sites (MY) or the rows (MX). Give it a location from the
table instead.

``make check-handoff`` places four copies side by side in a trial top
(``flow/scripts/handoff_pair.tcl``), under a chip grid on Pad (straps 2 um
wide at a pitch of 21.6 um) that runs across all of them:

=============  ======================  ==============================
orientation    lower left corner, um   vias from the grid, VDD / VSS
=============  ======================  ==============================
R0             (8.64, 8.64)            102 / 96
MY             (274.536, 8.64)         102 / 96
MX             (540.0, 9.72)           102 / 96
R180           (805.896, 9.72)         102 / 96
=============  ======================  ==============================

It fails unless, for every copy, each signal pin lies on a track of its
layer, the copy stands on the sites and rows, its OVERLAP rectangles leave
the notch free in the corner given in the orientation table, no pin or
obstruction enters that notch, the ``axi_*``, ``pix_*`` and other pins lie
on the edges given there, and the grid lands on ``VDD`` and ``VSS`` with
no via in the notch. The check reads the placed shapes through the tool's
own transform of each orientation. With ``place_macro`` left to choose,
an MY copy failed on the sites and an MX copy on the rows.

Supply pins and keep-out
~~~~~~~~~~~~~~~~~~~~~~~~

The supply pins are the block's M9 straps, which run upright over the whole
height of each leg (``flow/scripts/pdn.tcl``). The chip's grid lands on
them from Pad, which crosses them, so any Pad pitch serves, in every
orientation. A chip grid on M9 alone cannot reach them, since the abstract
blocks M9 between the pins and the outline.

====================  ==================================================
figure                value
====================  ==================================================
layer, width          M9, 1.6 um
pitch                 21.6 um for each net; ``VSS`` and ``VDD`` alternate
                      every 10.8 um
``VSS``, R0 and MX    7.56 um plus a multiple of 21.6 um from the left
                      edge, 12 straps (the first is 5.4 um from the core
                      edge)
``VDD``, R0 and MX    18.36 um plus a multiple of 21.6 um, 11 straps
length                y = 2.151 to 254.889 um left of the notch (6 of each
                      net), y = 2.151 to 127.52 um under it (6 ``VSS``,
                      5 ``VDD``)
centres, MY and R180  257.04 um less the R0 figure: ``VSS`` at 11.88 um
                      and ``VDD`` at 22.68 um plus multiples of 21.6 um
length, MX and R180   257.04 um less the R0 figure: y = 2.151 to
                      254.889 um beside the notch, y = 129.52 to
                      254.889 um over it
====================  ==================================================

Measured from its own lower left corner, a mirrored copy's straps thus lie
4.32 um further along the 21.6 um pitch than an R0 copy's. This matters
only to a chip that lines its own straps up with them.

The block needs no halo for its own sake. Its cells stand 2.16 um inside
the outline and its supply straps at least 2.137 um, but signal wires come
within 0.025 um of it and the pins end on it. The abstract blocks every
layer up to M9 to the outline, so the chip's router keeps each layer's
minimum spacing from it. A halo along the pin edges is the chip's own
choice, for access to the pins.

The notch
~~~~~~~~~

The post-processor may use every layer in the notch, up to its edges. The
block's shapes nearest to the notch's two edges are:

=================  =============================================
shapes of wrp      distance from the notch edges, um
=================  =============================================
pins (M4, M5)      0, they end on the edges
signal wires       0.031 (via), 0.036 (M2, M3), 0.096 (M4, M5),
                   0.104 (M6, M7)
supply straps      1.0 (M9), 1.02 (M5, M6), 1.36 (M7, M8), 2.14
                   (rails on M1 to M3)
cells              2.16
=================  =============================================

So the post-processor keeps each layer's minimum spacing from the notch
edges: 0.018 um on M1 to M3, 0.024 um on M4 and M5, 0.032 um on M6 and M7
and 0.04 um on M8 and M9. A router that reads the abstract does this by
itself. Its wires meet the pixel pins on the edges, on the pins' own layer:

=====================  =====  =====================================================
edge, in R0            layer  ports, from the inner corner outward
=====================  =====  =====================================================
lower, y = 128.52 um   M5     ``pix_credit``, ``pix_data[0]`` to ``pix_data[15]``
left, x = 128.52 um    M4     ``pix_data[16]`` to ``pix_data[29]``, ``pix_eol``,
                              ``pix_sof``, ``pix_valid``
=====================  =====  =====================================================

Each pin is 0.024 um wide and reaches 0.2 um into the L from the edge. The
pins stand on every fourth track (0.192 um apart), so three tracks between
two pins are free for the post-processor's wires. On each edge the first
pin's centre is 2.004 um from the inner corner and the last one's
5.076 um.

Port timing of the models
~~~~~~~~~~~~~~~~~~~~~~~~~

The table gives the worst figure over each interface's ports, read from
the timing models at a 0 ps slew on the clock and data pins and a load of
4 fF. Setup and hold are at the pins, against the clock at ``clk`` or
``pclk``, so they contain the block's clock insertion delay. A negative
setup means that the data may arrive after the clock edge at the pin.
Clock to output is given as the latest and the earliest arrival. The
figures are renewed with the release layout by::

    make handoff-ports

which prints the table and writes it to
``build/handoff/work/port_timing.rst`` (``scripts/handoff_port_table.py``).

===========  =====  =========================  =======  =======  ========  ========
ports        clock  figure, ps                 func SS  func FF  shift SS  shift FF
===========  =====  =========================  =======  =======  ========  ========
``axi_*``    clk    setup                        -44.7    -47.7     -44.7     -47.7
``axi_*``    clk    hold                         199.7    127.6     199.7     127.6
``axi_*``    clk    clock to output, latest      506.6    268.7     506.6     268.7
``axi_*``    clk    clock to output, earliest    386.6    214.8     386.6     214.8
``pix_*``    clk    setup                        -51.6    -54.9     -51.6     -54.9
``pix_*``    clk    hold                         144.7    104.7     144.7     104.7
``pix_*``    clk    clock to output, latest      555.0    288.7     555.0     288.7
``pix_*``    clk    clock to output, earliest    392.7    216.5     392.7     216.5
``apb_*``    pclk   setup                         19.7      3.4      19.7       3.4
``apb_*``    pclk   hold                          51.5     34.2      51.5      34.2
``apb_*``    pclk   clock to output, latest      269.6    134.7     269.6     134.7
``apb_*``    pclk   clock to output, earliest    225.5    117.6     225.5     117.6
``scan_*``   clk    setup                        -33.4    -49.3     -33.4     -49.3
``scan_*``   clk    hold                         179.5    119.2     179.5     119.2
``scan_*``   clk    clock to output, latest      475.2    273.0     475.2     273.0
``scan_*``   clk    clock to output, earliest    394.8    217.4     394.8     217.4
``scan_*``   pclk   setup                         10.2     -2.0      10.2      -2.0
``scan_*``   pclk   hold                          45.0     34.3      45.0      34.3
``scan_*``   pclk   clock to output, latest      237.8    122.3     237.8     122.3
``scan_*``   pclk   clock to output, earliest    220.3    115.9     220.3     115.9
``scan_en``  clk    setup                         none     none     485.0     251.2
``scan_en``  clk    hold                          none     none     -91.4     -15.2
``scan_en``  pclk   setup                         none     none     517.8     259.2
``scan_en``  pclk   hold                          none     none    -292.5    -142.8
``presetn``  pclk   setup                        -34.3    -25.8     -34.3     -25.8
``rst_n``    clk    setup                       -183.2   -114.9    -183.2    -114.9
===========  =====  =========================  =======  =======  ========  ========

No arc in any model: ``apb_paddr[0]``, ``apb_paddr[1]``, ``axi_rlast``.

The block does not read ``apb_paddr[1:0]`` (registers are words) or
``axi_rlast``. The ``scan_*`` rows are those of the chains, and
``scan_en`` has rows of its own. It is held at 0 in the function model, so
the chip times it as a static signal there, and it is timed against both
clocks in the shift model. The two resets have a setup arc only, to the
first stage of their reset synchronizers.

Power
~~~~~

Release 1.0's figures follow; those of the later releases are under Speed
grades and in the release notes. One copy draws 71.2 mW on the sustained
workload, the reference frame of
the testbench (50.9 us, with ``clk`` at 888 ps and ``pclk`` at 5 ns), in
function mode at TT, the sign-off corner for power. The figure comes
from the sign-off power run on the layout of run 019, with the final
parasitics and the workload's switching activity. Two copies draw twice
that.

=======================  ========
part                     mW
=======================  ========
SRAMs (nine)             54.5
registers                6.6
logic                    5.0
clock tree               5.1
total                    71.2
of it, leakage           1.3
=======================  ========

The total contains the internal, switching and leakage power of every cell
and SRAM, and the specification's stated power of each SRAM. It contains no
glitch power, since the activity comes from a simulation without cell
delays. It is an estimate, because the SRAMs have a typical
view only and their share rests on that view and on the stated power
(3 mW for each 256x128, 2 mW for the 256x64).
