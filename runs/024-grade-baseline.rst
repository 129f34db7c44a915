024: release 1.1 at 1.2 GHz, the baseline of the grade
======================================================

Before any change for the 1.2 GHz grade, we timed release 1.1's routed
block (the layout, parasitics and Liberty files of its sign-off, run 022)
with the grade's function constraints, which differ from release 1.1's only
in the core period (833.3 ps for 888.8 ps). ``make grade-baseline`` times
each corner in a session of its own and sorts every failing endpoint by the
class of its worst path. Nothing else was changed::

    ======  ==============  ==============  =======  =============  =============  =======
    corner  setup WNS (ps)  setup TNS (ps)  failing  hold WNS (ps)  hold TNS (ps)  failing
    ======  ==============  ==============  =======  =============  =============  =======
    SS      -36.7           -2462.6         156      +28.6          0.0            0
    TT      +198.0          0.0             0        +14.7          0.0            0
    FF      +240.0          0.0             0        +9.4           0.0            0
    ======  ==============  ==============  =======  =============  =============  =======

Only setup at SS fails. Hold does not depend on the period, and shift
mode keeps its 100 MHz clocks. The SLVT share of the final netlist is 8.8%
(7,028 of 79,748 cells), so the 28% bar leaves room for faster cells.

By path class, no failing path starts or ends at a port, an SRAM pin, the
``advance`` status registers or a clock gate's enable. Every miss lies
between registers of the pixel datapath:

=====================  =========  ==========  ========
path class             endpoints  worst (ps)  TNS (ps)
=====================  =========  ==========  ========
frame parameters       2          -32.0       -54.5
u_coord interpolation  43         -36.7       -877.3
other register paths   111        -32.8       -1530.2
=====================  =========  ==========  ========

By register group, the worst of each:

=========================================================  =========  ==========
start and end                                              endpoints  worst (ps)
=========================================================  =========  ==========
``u_coord.s1_left`` and ``s1_right`` to ``s2_offset``      16         -36.7
``u_coord.pixel`` to the falloff's first stage             21         -32.8
``u_coord.cell_word`` to ``s1_left`` and ``s1_right``      27         -32.3
``u_regs.periph_pitch`` to ``u_periph_fetch.offset``       2          -32.0
``u_falloff.index_s1`` to ``u_falloff.weight``             8          -28.0
filters, from the read stage to ``top_s1``, ``bottom_s1``  28         -25.0
filters, second stage to ``rgb``                           18         -25.0
tile fetch, ``in_use`` to ``pick_ptr``                     10         -24.7
filter ``rgb`` to ``u_composite.sum_s1``                   16         -20.5
``u_mesh`` internal                                        7          -11.4
``u_coord`` samples to the fetch's ``tag_stall``           2          -8.9
``u_periph_fetch.pool_ready`` to ``r_slot``                1          -1.0
=========================================================  =========  ==========

Decision
--------

The worst groups are each one stage that holds a multiply-add and
something more in front of it: a subtraction of vertices or of the two
edges of the cell (``u_coord``), a 12-bit square and a shift (the falloff
weight), a 32-way table read in front of two multipliers, a weight formed
as 64 minus the fraction (the filters), and a frame parameter that crosses
the block from the register file to a multiplier (the fill address). The
layout had 18.8 ps in hand at 888.8 ps and now needs 55.5 ps more, which
is about one adder. These go to the RTL (``grade1200/rtl.patch``):

- the coordinate generator forms the vertex differences once a cell, as
  the cell is loaded, and stage 1 forms the step across the cell beside
  the left edge, so stage 2 is a multiply-add without the subtraction;
- the falloff weight takes its pixel from the coordinate generator's
  first stage and is formed in four stages instead of two, with the same
  latency from the sample;
- both weights of each filter pass come from flops;
- the tile fetch copies the layer pitch and base at frame start next to
  its address arithmetic.

The tag array's pick pointer, the compositor, the mesh blender and the
tag stall miss by 25 ps or less and are left to synthesis at the new period
and to the layout.
