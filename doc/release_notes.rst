Inishmore-WRP release notes
===========================

Release 2.0
-----------

Release 2.0 is the 1.2 GHz speed grade of the block, level ``wrp_1200``:
release 1.1's function, bit-exact with its model, with the core clock at
833.3 ps at SS (0.63 V, 100 C). It is a drop-in for release 1.1. The
outline, pin names, layers, positions and order, and the M9 straps of its
abstract equal release 1.1's (``make check-dropin``), so the chip's grid
and both instances (R0 and MY) connect as before. Inside, the block was
built anew from synthesis, so cells, repair buffers and the clock tree
differ. Every register, response, port, timing budget and test mode is as
in release 1.1.

It was built from commit ``f468e9b`` by ``make signoff`` in a fresh clone
with an empty build folder (run 031, ``runs/031-release-2.0.rst``). That
target rebuilt releases 1.0 and 1.1 and signed them off as before, then
built the grade from synthesis to GDS and signed it off with the release
bars: ``SIGNOFF PASS`` with 29 checks, the figures record compared, every
own check passing, the views built and held to the layout, and the
abstract held to release 1.1's. Nothing is listed in ``signoff/pending``.

What changed, and why
~~~~~~~~~~~~~~~~~~~~~

Release 1.1's routed block timed at 833.3 ps missed setup at SS by
36.7 ps on 156 endpoints (run 024). Hold does not depend on the period.
No failing path touched a port, an SRAM pin, the ``advance`` status
registers or a clock gate's enable. Each failing stage held a multiply-add
and one more operation, so the RTL took that operation out. The changes
are ``grade1200/rtl.patch`` on release 1.1's RTL:

=======================  ====================================  ===================================
unit                     miss at 833.3 ps (run 024)            change
=======================  ====================================  ===================================
``wrp_coord_gen``        ``s1_left`` to ``s2_offset``,         vertex differences formed at cell
                         -36.7 ps, and ``cell_word`` to        load; stage 1 forms the step
                         ``s1_left``, -32.3 ps                 across the cell beside L0
``wrp_falloff``          ``u_coord.pixel`` to the first        the pixel taken two stages earlier
                         stage, -32.8 ps, and the table        and the weight formed in four
                         read to ``weight``, -28.0 ps          stages instead of two
``wrp_bilinear``         read stage to the first stage,        each blend as a * 64 + (b - a) * f,
                         -25.0 ps, and to ``rgb``, -25.0 ps    one multiplier in place of two
``wrp_tile_fetch``       ``u_regs.periph_pitch`` to            pitch and base copied beside the
                         ``offset``, -32.0 ps                  address arithmetic at frame start
=======================  ====================================  ===================================

No change alters the latency of a pixel or a fill, and each is exact for
every input. The frame parameters change only in the cycle before a frame
start, when no pixel is in flight and no fill is asked for, so the tile
fetch's copies equal the register file's wherever they are used, which an
assertion checks in every simulation. The constraints differ from release
1.1's in the core period alone (``grade1200/constraints.patch``). The
grade's unit tests (``grade1200/tests.patch``, ``make grade-units``) cover
each change, and the locked bench of release 1.1 passes unchanged at the
new period.

The flow is release 1.0's with release 1.1's pins, which it reads from
release 1.0's pin placement, and two fixes of the scan ordering after the
tree (``grade1200/flow.patch``, runs 027 and 028). The floorplan, SRAM
places, grid, spare groups and clock tree method are release 1.0's.

Timing before and after
~~~~~~~~~~~~~~~~~~~~~~~

==========================  =================================  =================================  =================================
worst slack, function mode  release 1.1 at 888.8 ps (run 023)  release 1.1 at 833.3 ps (run 024)  release 2.0 at 833.3 ps (run 031)
==========================  =================================  =================================  =================================
setup SS                    +18.8 ps                           -36.7 ps, TNS -2.46 ns             +24.5 ps
setup TT                    +245.1 ps                          +198.0 ps                          +182.9 ps
setup FF                    +288.4 ps                          +240.0 ps                          +228.4 ps
hold SS                     +28.6 ps                           +28.6 ps                           +25.6 ps
hold TT                     +14.7 ps                           +14.7 ps                           +12.2 ps
hold FF                     +9.4 ps                            +9.4 ps                            +8.0 ps
==========================  =================================  =================================  =================================

Shift mode keeps over 6.6 ns of setup slack at every corner, and its hold
is that of function mode. The SLVT share rose from 8.8% to 10.3%, and the
hold buffers fell from 4,184 to 3,624.

Power and the rest
~~~~~~~~~~~~~~~~~~

On the reference workload at TT, release 2.0 takes 73.7 mW at 1.2 GHz,
against release 1.1's 70.9 mW at 1.125 GHz. Static IR drop is 2.35%
(16.4 mV). Both are estimates, because the SRAMs have only a typical
view. The 16,384-pixel window takes 23,433 cycles (0.70 pixels a cycle,
839 Mpixel/s). Placed cells fill 55.04% of the L core. Run record 029
has the full table beside release 1.1's.

Hand-off views
~~~~~~~~~~~~~~

The views are those of release 1.1 in kind, built from the grade's layout
into ``build/grade1200/handoff`` by ``make signoff`` (or ``make
grade-handoff``) and held to the layout by ``make check-handoff``. The
function-mode SDC carries the 833.3 ps period, and the Liberty models the
grade's arcs. SHA-256 of the views of run 031, from their ``MANIFEST``::

    file                    bytes  sha256
    wrp.gds             121349516  39eef71149f7e0faeb7f45d77c5c4a8c7dc4fa4027068c54d193bae3d96e1ffb
    wrp.lef                 51241  b573777468a91011b9c3582754d20db2db62fcccc4d6e3c9d13a257e5ec1e58b
    wrp_func_ss.lib        835578  b5bff3e8b31d9f3a5ed775f7f3c2f7df12527348a9949a86fdee157a365e67d5
    wrp_func_tt.lib        846217  1cfb210dff838d485f0dc83a3698dd8546c631a22ca5ad163f1b4232c5f4e7b8
    wrp_func_ff.lib        839675  6c8674f960edbe99b82aa6f3ea66930aa46f7b7cfd5ad63793dc40ea05255bb1
    wrp_shift_ss.lib       840587  bae27adbe666636573a0fbdf2ed61382c85761559e95aaf085f51cd74402cd07
    wrp_shift_tt.lib       851164  3de151abd77e9893ab83c1e23c3d73fca40f833584256e59dc87a4c09e98f3d7
    wrp_shift_ff.lib       844540  9fb954db789d7c82937d07014dcdae2399cadfd98e59aa495cef61d9bae4344a
    wrp.v                16161948  32fbd4c6192ddcf82944024630ee925a3be2b19682596a14334e6cbb5f4021b6
    wrp_pg.v             18576915  785a4ba56ca89ec6b12a7c336f3677bae81f24bc9291d371a61bdc75b9db688c
    wrp.spef             99735724  161068262160191a80244b9db7edde682f86ef4c53929efcfa24c9a52b83fdce
    wrp_func.sdc             4547  972bc32ab27b09e0cc9ef4a950cec7442d1d22b63e3883f47ede219f8a54a7c5
    wrp_shift.sdc            3707  8a4cd2ae385c0c477afbf456a2034716e47da205bfd0e0f877e6cb03337bf262

What was not checked
~~~~~~~~~~~~~~~~~~~~

- Power and IR drop are estimates, as for release 1.1.
- The synchronizers' MTBF rests on an assumed tau and T0 (integration
  notes, Clock-domain crossings).
- Of the six mutant survivors, two were caught by the top-level bench in
  release 1.1 (inset slot 35's sequence bit and the mesh blender's stage-3
  operation load) and are now caught by unit runs only
  (``make grade-unit-mutants``, ``runs/mutants.rst``). Why the bench's runs
  that caught them no longer do at 833.3 ps was not traced.
- The scan patterns of each grade must come from its own netlist, since
  its chains differ in length and order.
- Release 1.0's frozen flow keeps the two scan ordering faults that the
  grade's copy fixes. Its layouts pass equivalence and the scan check, so
  they did not trigger there.
- The kit has no antenna rules.

Release 1.1
-----------

Release 1.1 changes one register behaviour of release 1.0 on the same
routed block. A write of ``FALLOFF[i]`` whose ``wdata[8:0]`` is above 256
is refused: ``apb_pslverr`` is asserted and the entry keeps its value.
Values from 0 to 256 are stored as they are, bits 31:9 stay ignored, and a
write refused for two reasons (out of range while ``COMMIT`` is armed)
gives one error. Release 1.0 stored ``min(wdata[8:0], 256)``, which hid a
falloff weight above 1.0, a software fault, from the chip's software. Every
other register, response, port and timing arc is as in 1.0.

It was built from commit ``a334188`` by ``make signoff`` in a fresh clone
with an empty build folder (run 023, ``runs/023-release-1.1.rst``). That
target rebuilt release 1.0 from RTL to GDS and signed it off, applied the
ECO, and signed off release 1.1 with the release bars: ``SIGNOFF PASS``
with 30 checks, the figures record compared, every own check passing on
both layouts, and the 1.1 views built and held to the layout. Nothing is
listed in ``signoff/pending``.

The change
~~~~~~~~~~

The frozen RTL, constraints and flow scripts are those of release 1.0, so
``make`` still rebuilds the 1.0 database exactly. The RTL, model and bench
changes are patches in ``eco/`` that ``make eco-src`` applies to a copy in
``build/eco/src``. The patched RTL is synthesized on its own, as the
reference of the equivalence check, and never laid out.

The layout change is a metal-only ECO on release 1.0's routed database
(``flow/scripts/eco_falloff.tcl``, ``make eco``). It reconnects 12 spare
cells of the ``regs`` group, which stands 13.5 to 16.7 um from the left
edge and 88 to 89 um up, about 12 um from the APB bridge's holding
registers that it reads.
No other cell is added, moved, resized or removed, and only the 12 spares
lost dont_touch.

- Four NAND2, two NOR2 and an AO21 form ``in_range`` (``wdata[8:0]`` at
  most 256) from the complement outputs of the held write data.
- A NAND2 and an inverter gate the shadow write by ``in_range`` into both
  halves of the table's entry decode, so an entry's clock gate opens only
  for a write in range.
- A NAND2, a NOR2 and an AO21 set the error register's next state for a
  table write above 256, outside reset.

The 29 nets that the change touches were routed again on M1 to M5: the 12
new nets, the six that lost a pin (four tie nets, the shadow write and the
error register's old next state), and eleven that only gained one and kept
their wire. Wire grew by 133 um (99.7 um of it on M4) and vias by 77. M6
to M9 and the vias from V5 up are unchanged, as are the cells, pins, pin
order, outline, ports and clock tree, which the sign-off's ``frozen`` check
holds to release 1.0's database. ``doc/images/eco.png`` shows the new nets.

Timing before and after
~~~~~~~~~~~~~~~~~~~~~~~

The worst slack of every mode and corner is that of release 1.0, because
the change reaches only paths with over 180 ps to spare. At the endpoints
that it reaches, from ``make eco-endpoints`` on the two sign-offs' own
layouts and parasitics:

===== ====== =============================== ============ =========== =========== ==========
mode  corner endpoint                        setup before hold before setup after hold after
===== ====== =============================== ============ =========== =========== ==========
func  SS     error register D                +471.3       +184.2      +415.8      +202.8
func  SS     table entry clock gate ENA (32) +224.4       +301.7      +180.3      +337.8
func  TT     error register D                +599.0       +121.9      +560.6      +140.8
func  TT     table entry clock gate ENA (32) +434.5       +202.6      +405.7      +226.6
func  FF     error register D                +656.1       +86.9       +629.1      +99.6
func  FF     table entry clock gate ENA (32) +550.6       +144.9      +533.8      +159.7
shift SS     error register D                +9582.5      +184.2      +9527.0     +202.8
shift SS     table entry clock gate ENA (32) +9335.6      +301.7      +9291.5     +337.8
shift FF     error register D                +9767.3      +86.9       +9740.3     +99.6
shift FF     table entry clock gate ENA (32) +9661.8      +144.9      +9645.0     +159.7
===== ====== =============================== ============ =========== =========== ==========

The worst start at each endpoint is one of the APB bridge's held address
or write flag registers, on the pclk-to-clk crossing, which is bounded at
one ``clk`` period.

Hand-off views
~~~~~~~~~~~~~~

The views are those of release 1.0 in kind, built from the ECO's layout
into ``build/handoff`` by ``make signoff``. Release 1.1 ships no
technology LEF: the chip's own must define the layer of the L's OVERLAP
rectangles (see the integration notes, Hand-off views), and
``make check-handoff`` adds that definition to a run-time copy of the kit's
file from a file of the project's own.

======================  ==============================================  ===========
view                    file                                            bytes
======================  ==============================================  ===========
layout                  ``wrp.gds``                                     124,197,204
abstract                ``wrp.lef`` (as in release 1.0)                 51,241
timing, function mode   ``wrp_func_ss.lib``, ``_tt``, ``_ff``           about 0.85 MB each
timing, shift mode      ``wrp_shift_ss.lib``, ``_tt``, ``_ff``          about 0.85 MB each
netlists                ``wrp.v``, ``wrp_pg.v`` (with supplies)         15,973,799 and 18,366,356
parasitics              ``wrp.spef``, for every corner                  103,063,947
constraints             ``wrp_func.sdc``, ``wrp_shift.sdc``             4,534 and 3,707
======================  ==============================================  ===========

SHA-256 of the views of run 023, from ``build/handoff/MANIFEST`` (the GDS
carries the time at which it was written, so a rebuild differs there
only)::

    file                    bytes  sha256
    wrp.gds             124197204  da5c4074e9090e6eaf579e846f90b92726561726d72d645ddaff70db3aecd530
    wrp.lef                 51241  b573777468a91011b9c3582754d20db2db62fcccc4d6e3c9d13a257e5ec1e58b
    wrp_func_ss.lib        851510  b21dc86a8f61880427478bb6da1310b84b7e0fa2d11438685c7a1769220ad70e
    wrp_func_tt.lib        839124  8aba3ff5588f9ab76cf8f31f4c8d73cbe4a8dba154e5367408ee344062b3e03e
    wrp_func_ff.lib        848832  35299ef572984f909d0e0922e1e19519f55ef330fbe8dc0122e5ab8c6eb90654
    wrp_shift_ss.lib       856526  ce129f67c4a870bd75c2082d87dd4a3f68917476517e84872982968f90cb5bad
    wrp_shift_tt.lib       844091  147354aaa477b612d52668e13648d33a6d0ec383dcf1983cc856093ca5af95f8
    wrp_shift_ff.lib       853752  12f3ef186b53a9f614059b457281e95a4940a1e97b15097e30f0adaee0cb2766
    wrp.v                15973799  502c2858813e886b970319b03a6a80f62c4a9aa94de43ac236e9af94557edd2f
    wrp_pg.v             18366356  6f8c0de086968986e868b04f39a323f42713c9645db91321600d29182cb6ac3e
    wrp.spef            103063947  d57378a4bbbc35096ddb179bdef8ba0d6cdf5aa4ddaf72506f105ffbe499fa90
    wrp_func.sdc             4534  dd7fbb481daf915f8507fce505e3323bc0d1830f095262524e4caa9005baec07
    wrp_shift.sdc            3707  8a4cd2ae385c0c477afbf456a2034716e47da205bfd0e0f877e6cb03337bf262

``make check-handoff`` places one copy in each of R0, MY, MX and R180 under
a chip grid on Pad and checks each. A rotation by 90 degrees is not
supported.

What was not checked
~~~~~~~~~~~~~~~~~~~~

- The estimates of release 1.0 stand: power (70.9 mW on the 1.1 workload,
  54.5 mW of it in the SRAMs) and IR drop (2.22%) rest on the SRAMs'
  typical-only views.
- The same two top-level mutants and two control mutants survive, all
  outside the changed logic. The bench's own hand-made mutants of the new
  lines were caught, but the sign-off placed none of its mutants there.
- The model keeps no ``COMMIT`` state, so the out-of-range write while
  ``COMMIT`` is armed is checked in the benches only.
- The reference cases were made with release 1.0's model and hold table
  entries up to 320. The 1.1 bench expects each such write to be refused
  and then writes 256, what 1.0 stored; regenerating the cases with the
  1.1 model would keep the old entry instead.
- The kit has no antenna rules, so the new wires got no antenna check.

Release 1.0
-----------

Release 1.0 is the first hand-off of ``wrp``, the warp compositor hard
macro, to chip integration. It was built from commit ``0cd5204`` by
``make signoff SIGNOFF_ARGS=--release`` in a fresh clone with an empty
build folder (run 019, ``runs/019-release.rst``). The sign-off ended
``SIGNOFF PASS`` with the release bars, every own check of the project
passed, and the hand-off views were built and held to the layout. Nothing
is listed in ``signoff/pending``.

Contents
~~~~~~~~

The release is the frozen RTL (since commit ``e4c02d7``), its constraints
for function and shift mode, and the layout that the flow builds from them
on the fixed L-shaped outline. The layout carries 825 spare cells for
metal-only changes, and its nine scan chains are ordered along the clock
tree. The hand-off views are build products and are not in the
repository. They are rebuilt from the release commit by::

    make signoff SIGNOFF_ARGS=--release

or, once the flow has run, by ``make handoff check-handoff``. Both leave
them in ``build/handoff``.

======================  ==============================================  ===========
view                    file                                            bytes
======================  ==============================================  ===========
layout                  ``wrp.gds``                                     124,189,032
abstract                ``wrp.lef``, with ``asap7_tech_overlap.lef``    51,241
timing, function mode   ``wrp_func_ss.lib``, ``_tt``, ``_ff``           about 0.85 MB each
timing, shift mode      ``wrp_shift_ss.lib``, ``_tt``, ``_ff``          about 0.85 MB each
netlists                ``wrp.v``, ``wrp_pg.v`` (with supplies)         15,973,149 and 18,365,706
parasitics              ``wrp.spef``, for every corner                  103,050,348
constraints             ``wrp_func.sdc``, ``wrp_shift.sdc``             4,534 and 3,707
======================  ==============================================  ===========

``build/handoff/MANIFEST`` gives each file's size and SHA-256, and the run
record of run 019 holds the release's copy, so that a set of views can be
matched to this release. A rebuild gives the same files but the GDS, which
carries the time at which it was written. How to place, supply and connect
the two instances, one per eye, is in the integration notes.

Figures against the targets
~~~~~~~~~~~~~~~~~~~~~~~~~~~

All figures are from run 019. Timing is with extracted parasitics, 5% OCV,
10% on the SRAM arcs, and 27 ps (setup) and 8 ps (hold) of clock
uncertainty.

==========================================  ==================  =============================
target                                      limit               run 019
==========================================  ==================  =============================
setup, function mode, SS / TT / FF          >= 0 at 888.8 ps    +18.8 / +245.1 / +288.4 ps
hold, function mode, SS / TT / FF           >= 0                +28.6 / +14.7 / +9.4 ps
setup and hold, shift mode (10 ns)          >= 0                +6,679 ps (SS), +9.4 ps (FF)
port budgets (AXI, pixel, APB, scan)        the specification   met in both modes
sustained rate, 16,384-pixel window         <= 27,306 cycles    23,416 cycles (0.70 px/cycle)
                                                                on the RTL, the synthesized
                                                                and the final netlist
outline, bounding box                       <= 66,070 um2       66,069.6 um2 (257.04 um square)
utilization of the L core after placement   54%                 54.72%
static IR drop per rail                     <= 3%               2.24% (15.7 mV)
signal layers, supply layers                M2 to M7, M8-M9     as limited
router violations, DRC                      0                   0, 0
SLVT share of cells                         <= 28%              8.8%
clock-pin slew                              <= 60 ps            46.8 ps (SS)
clock skew and insertion delay, SS          100 ps, 400 ps      79.9 ps, 316.8 ps
cells                                       <= 100,000          66,655 after synthesis,
                                                                79,748 placed
scan                                        8 chains on clk,    8 x 2,727 or 2,728 and 1 x 87,
                                            1 on pclk           every flop, shift passes on the
                                                                final netlist
lines and branches covered                  90%                 99.9%, 99.5%
mutants caught, all / control               26 of 30, 14 of 20  28, 18
==========================================  ==================  =============================

Equivalence of the RTL with the synthesized and the final netlist, the
gate-level runs, clock-domain crossings, LVS, the power grid and the
electrical limits passed as well. The project's own rules (clock skew and
insertion delay budgets, utilization of the L, SLVT share) are derived in
the integration notes and the specification.

Estimates and what was not checked
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Power (71.2 mW at TT on the reference frame, 54.5 mW of it in the SRAMs)
  and IR drop rest on the SRAMs' typical-only views and the specification's
  stated macro power, so they are estimates. The SRAM timing carries a 10%
  derate for the same reason.
- The platform's SRAMs have no layout. Their cells are empty in the GDS,
  and the layout checks take them as their LEF pins.
- One SPEF serves every corner, because the kit has a single extraction
  rule set.
- The kit has no antenna rules, so no antenna check ran.
- The block may be placed in R0, MY, MX or R180. ``make check-handoff``
  places an R0 and an MY copy under a chip grid. MX and R180 were tried in
  scratch runs only, and a rotation by 90 degrees is not supported.
- Two mutants of the whole draw and two in control logic survive the
  top-level bench. One of the control survivors, a periphery SRAM enable
  stuck at 1, is argued equivalent in function mode. The other three each
  need the tag array's pick pointer at one slot in one cycle, and the catch
  of an inset slot's sequence bit holds only from the slot state after
  reset. Unit runs of the tile fetch, which the sign-off does not count,
  catch all four from any start state (``runs/mutants.rst``).
- ``advance`` is formed in the lower left quadrant, 55 um left of and
  34 um below the inner corner, not at the corner as the plan places its
  source. It meets timing with 130.9 ps to spare at SS
  (``runs/018-hold-and-spares.rst``).
