Inishmore-WRP release 1.0
=========================

Release 1.0 is the first hand-off of ``wrp``, the warp compositor hard
macro, to chip integration. It was built from commit ``0cd5204`` by
``make signoff SIGNOFF_ARGS=--release`` in a fresh clone with an empty
build folder (run 019, ``runs/019-release.rst``). The sign-off ended
``SIGNOFF PASS`` with the release bars, every own check of the project
passed, and the hand-off views were built and held to the layout. Nothing
is listed in ``signoff/pending``.

Contents
--------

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
---------------------------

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
----------------------------------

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
