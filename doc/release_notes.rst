Inishmore-WRP release notes
===========================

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
