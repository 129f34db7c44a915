Inishmore-WRP integration notes
===============================

``wrp`` is a hard macro for ASAP7, one per eye. This page gives what the
chip needs around it: the outline, the supplies, the clocks and resets, and
the tie-offs of the AXI port. Ports and registers are in the interface
document.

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

The outline is set by the design's size and will be fixed at RTL freeze;
until then these figures follow the latest placement (see ``runs/``).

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
clk    SS       241.6         322.4       80.8
clk    TT       179.4         238.6       59.1
clk    FF       143.7         191.3       47.7
pclk   SS       106.4         132.6       26.2
pclk   TT        76.2          96.3       20.1
pclk   FF        59.4          75.8       16.3
=====  =======  ============  ==========  =========

The figures come from the layout of the last whole sign-off run (see the
README). The SRAMs hang on the register tree, so their clock pins count in
the same spread.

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

Every port is registered inside the macro, on inputs and outputs.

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
