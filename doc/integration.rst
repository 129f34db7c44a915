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

Hand-off views
--------------

``make handoff`` writes the views of the routed block into
``build/handoff/``. It takes the flow's final database as it stands and
never runs a layout stage, so the views always match the last routed
layout. The whole set takes about 20 seconds.

======================  ================================  ================================================
view                    file                              how it is built
======================  ================================  ================================================
layout                  ``wrp.gds``                       copy of the flow's final GDS
abstract                ``wrp.lef``                       the place-and-route tool's abstract with every
                                                          layer blocked, cut to the L by
                                                          ``scripts/handoff_lef.py``
technology LEF          ``asap7_tech_overlap.lef``        the platform's technology LEF with its OVERLAP
                                                          layer enabled
timing, SS, TT and FF   ``wrp_ss.lib``, ``wrp_tt.lib``,   ``write_timing_model``, one session for each
                        ``wrp_ff.lib``                    corner (``flow/scripts/handoff_timing.tcl``)
netlist                 ``wrp.v``                         copy of the flow's final netlist
netlist with supplies   ``wrp_pg.v``                      the same cells with ``VDD`` and ``VSS``
                                                          connected (``write_verilog -include_pwr_gnd``)
parasitics              ``wrp.spef``                      copy of the flow's final SPEF
constraints             ``wrp_func.sdc``,                 copies of the function and shift modes
                        ``wrp_shift.sdc``
======================  ================================  ================================================

The abstract covers the whole L. Every layer from the implants to ``Pad``
is blocked over it, and the pins stay where the layout put them, on the
edges listed under Outline. The tool writes the bounding square, so the
notch is cut out of each obstruction afterwards, and the two rectangles of
the L are added on the OVERLAP layer to tell the chip's placer that the
notch is free. A reader drops OVERLAP rectangles, with only a warning,
unless its technology LEF defines a layer of type OVERLAP. The platform's
LEF has that layer commented out, and the hand-off carries a copy with the
layer enabled.

The timing models describe the function mode at the three library sets of
the platform: SS (0.63 V, 100 C), TT (0.7 V, 25 C) and FF (0.77 V, 0 C).
Each is written in a session that loads only its own corner, so that no
figure of a slower corner can enter a faster model. With the SS and FF
libraries loaded together, the FF model took the SS minimum period (861 ps
for 512 ps). The final SPEF is read for each. The constraints are
``wrp_func.sdc`` less its ``set_driving_cell`` line, which
``scripts/handoff_sdc.py`` takes out, so that no driver of the clock port
is counted into the arcs. The chip gives the real drive. Note that the
models keep the mode's derates (5%, and 10% on the SRAM arcs), so the chip
should not derate the macro's arcs again. The SRAMs have a typical view
only, which the models use at every corner.

For example, with 4 fF on the pin and a clock slew of 0 ps:

================  ========  ========  ========
clock to output   SS, ps    TT, ps    FF, ps
================  ========  ========  ========
``axi_arvalid``   462.1     325.0     247.6
``pix_valid``     504.7     355.3     272.1
``apb_pready``    247.7     171.3     128.2
================  ========  ========  ========

The SPEF comes from the flow's single extraction and serves every corner.
Both SDC files source the sign-off helper (``/opt/signoff/sdc.tcl``) for
the port budgets at the mean clock arrival. The netlists leave out fill,
tap and decap cells. The SRAMs of the platform have no layout, so their
cells are empty in the GDS.

``make check-handoff`` holds the views to the layout. The LEF's size must
equal the die of the final DEF. No pin, obstruction or OVERLAP rectangle
may enter the notch, and the OVERLAP rectangles and each blocked layer must
cover exactly the L. Every port of both netlists must have a LEF pin and a
pin of each timing model. Each model must carry the conditions of the
platform's library for its corner, and the clock-to-output of every output
and the minimum period of each clock must fall from SS to TT to FF. The
check also reads the abstract into the place-and-route tool with the
technology LEF above and fails if the OVERLAP rectangles are lost. ``make
check-handoff-fails`` moves one M4 obstruction into the notch and expects
the check to fail.
