Inishmore-WRP release notes
===========================

Releases 1.2, 2.1 and 3.0, second issue
---------------------------------------

Releases 1.2, 2.1 and 3.0 are issued again with three faults mended. The
levels, function, registers, port budgets, outlines, pins, abstracts, clock
trees and cell placements stay as they were, and each block takes the
change in eight spare cells and new wiring on its own routed layout. On
release 1.2 the new wiring keeps to M2 to M5, so a chip on release 1.0's,
1.1's or 1.2's base layers takes it at a metal respin. The views of this
issue replace those of the first, whose GDS views had the SHA-256
``2cf6dd8c...`` (1.2) and ``d628a1cc...`` (3.0). Release 1.2 stays the
release of the 1.125 GHz grade to choose, and releases 2.1 and 3.0 those
of the 1.2 GHz grade.

=================================  =============================================  =============================================
fault                              first issue                                    second issue
=================================  =============================================  =============================================
link valids in reset               ``axi_arvalid``, ``pix_valid``, ``pix_sof``    low at every ``clk`` edge at which ``rst_n``
                                   and ``pix_eol`` cleared only by the core       is low, through an AND with the ``rst_n``
                                   reset, two or three ``clk`` edges after        port after their registers
                                   ``rst_n`` falls, against AXI4's rule for
                                   ARVALID in reset
RTL checks in scan shift           the checks of ``wrp_coord_gen``,               off from the rise of ``scan_en`` until the
                                   ``wrp_mesh_blend``, ``wrp_axi_rd`` and         core reset that follows the shift
                                   (1.2 GHz grade) the tile fetch's copies
                                   fired during a shift
SRAM setup and hold margin         the 10% derate reached the SRAMs' delay arcs   10% on the delay arcs and on the setup and
                                   only, so every SRAM input was signed off       hold times alike (``-cell_check``, late for
                                   against the typical view's 50 ps setup and     setup and early for hold), with hold
                                   hold with no margin                            and setup met again at every corner
=================================  =============================================  =============================================

The change
~~~~~~~~~~

The RTL and constraints change as ``eco2/fixes.patch`` on release 1.2's
copy and ``fixes/grade.patch`` on the copies of releases 2.1 and 3.0, which
share their RTL. The top ANDs the four outputs with ``rst_n``. The checks
keep a flag that ``scan_en`` clears and the next core reset sets. The
function and shift constraints add the SRAMs' check derate and bound
``rst_n`` to the four ports by one ``clk`` period less each port's output
budget, so that a ``rst_n`` dropped by a register on ``clk`` at one edge has
them low at the next (interface document, Ports).

``flow/scripts/eco_link_reset.tcl`` makes the change on each routed block
with spare cells: an AO21 in front of each port buffer, with its ``B``
input left on its tie-low net, and four buffers that carry ``rst_n`` from
its input buffer in two branches (integration notes, Spare cells). On
release 1.2 it runs after the synchronizer change, in the same ECO stage
(``make eco2``). Releases 2.1 and 3.0 run it on their own final databases
(``make lpfix``, ``compactfix``, in ``fixes/fixes.mk``).

.. image:: images/eco2_link.png
   :width: 240

Release 1.2's new wiring, with the vertex SRAM for scale. ``rst_n`` leaves
its input buffer on the left edge in two branches, down to the AXI port on
the bottom edge and across to the pixel stream at the inner corner (``make
eco2-link-picture``).

Two checks of the project's own, in ``tests/reset``, show the first two
faults. ``make fixes-checks`` runs both on the RTL of releases 1.2, 2.1 and
3.0, where they pass, and ``make fixes-checks-fails`` on release 1.1's and on
2.1's first issue, where both fail. CI runs both targets.

- ``check-link-reset`` takes six core resets at seeded offsets inside the
  ``clk`` period, each with ``axi_arvalid`` held high by a stalled fabric or
  with a pixel leaving, and fails at any ``clk`` edge with ``rst_n`` low and
  one of the four outputs high. On the first issues it saw 20 (1.1) and 21
  (2.1) such edges.
- ``check-shift-checks`` stops a frame in flight with ``scan_en`` high and
  both clocks at 10 ns for 100 to 1,100 cycles of random inputs, then takes
  both resets at their minimum lengths and runs the ``small`` case against
  its expected pixels, for four seeds. Any check of the RTL that fires fails
  the seed. Every seed failed on 2.1's first issue and three of four on
  1.1.

Figures
~~~~~~~

======================================  =======================  =======================  =======================
figure                                  release 1.2 (run 049)    release 2.1 (run 047)    release 3.0 (run 048)
======================================  =======================  =======================  =======================
setup at SS / hold at FF, function      +18.9 / +9.4 ps          +21.2 / +8.5 ps          +19.5 / +8.7 ps
worst hold at an SRAM input, FF         +11.5 ps                 +8.5 ps                  +14.3 ps
worst setup to an SRAM input, SS        +121.1 ps                +45.6 ps                 +107.5 ps
``rst_n`` to the four outputs, SS       +200.7 ps                +80.7 ps                 +86.7 ps
sustained rate, window cycles           23,463                   22,957                   22,957
power at TT on the workload             70.88 mW                 47.74 mW                 47.95 mW
static IR drop                          2.22%                    1.55%                    1.71%
cells of the layout                     79,748                   80,968                   79,027
lines and branches covered              99.4% and 98.8%          99.3% and 98.6%          99.3% and 98.6%
mutants caught, all / control           28 of 30 / 17 of 20      26 of 30 / 17 of 20      26 of 30 / 17 of 20
GDS view SHA-256                        ``a015f134...``          write time kept          ``b56dc425...``
======================================  =======================  =======================  =======================

Every release, 1.0 to 3.0, is signed off by run 051
(``runs/051-release-all-levels.rst``): ``make signoff`` on a clean clone of
commit ``d0b5a87`` with an empty build folder, which rebuilt every level to
GDS, ECOs included, in 3 h 49 min on 8 threads and exited 0. It gave
``SIGNOFF PASS`` at all six levels, with 29 checks for ``wrp``, 30 for
``wrp_eco`` and ``wrp_eco2`` and 29 for ``wrp_1200``, ``wrp_1200_lp`` and
``wrp_1200_compact``, the last five with the release bars and every level's
figures record compared. The figures above are those of the record runs,
which run 051 gave again. Release 1.2's and 3.0's views equal those of the
working build in which runs 047 to 049 ran, byte for byte and GDS views
included, and release 2.1's equal its views there but for the GDS view's
write time. Nothing is listed in
``signoff/pending``.

Every check of the sign-off passed at each level, and the own checks (scan shift through every chain, the
four-state reset check, SLVT share, clock skew and insertion delay) and
the views' checks passed as well: the abstracts equal the first issues'
byte for byte (release 1.2's is still release 1.1's), and 3.0's is held to
2.1's by edge role. The SRAM figures come from an OpenSTA session of each
sign-off's own inputs. The first issues' worst SRAM-input hold was each
figure above plus 5.0 ps, the 10% of the view's 50 ps hold time. The
``rst_n`` figure is the least slack over the four outputs. Coverage fell
from 99.9% and 99.5%, since the checks' new flag adds lines that the
sign-off's bench, which never raises ``scan_en``, does not reach. The
mutant draws and their survivors are the first issues' (``runs/mutants.rst``).
The MTBF of releases 2.1 and 3.0 is unchanged, and release 1.2's block
gives 3.2e14 years at SS in run 051 (first issue 3.3e14; integration
notes, MTBF).

Open points
~~~~~~~~~~~

- No seed of the shift check fired the skid-queue check of ``wrp_axi_rd``
  on a first issue, so no test shows that its part of the mend is needed.
- The locked bench's models judge the link valids only from the third
  edge of a reset, so the sign-off's bench cannot see the first fault; the
  project's own check does.
- The SRAMs' setup and hold times are still the typical view's, now with
  10% added. Power and IR drop rest on the same typical-only view.
- ``axi_rready`` is still cleared by the core reset alone, up to three
  ``clk`` edges after ``rst_n`` falls, which AXI4 allows.

Faults of releases 1.0, 1.1 and 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Releases 1.0, 1.1 and 2.0 are not mended and keep all three faults. Their
``axi_arvalid``, ``pix_valid``, ``pix_sof`` and ``pix_eol`` stay as they
were for two or three ``clk`` edges after ``rst_n`` falls, so a protocol
checker on the fabric sees ARVALID high in reset at every reset taken in
mid-traffic (the fabric and the consumer are in reset too, so no data is
harmed). Their RTL checks fire in scan shift. Their SRAM inputs are signed
off against the typical setup and hold times with no margin, and their
timing views carry none either.


Release 1.2
-----------

Release 1.2 is the 1.125 GHz grade's metal-only fix of its synchronizers,
level ``wrp_eco2``. The APB request and ``rst_n`` synchronizers into
``clk`` get a third flop, as in release 2.1, so that one block keeps 1e9
years of MTBF at SS (release 1.1: 0.64 years). Everything else is release
1.1's: the function, registers, ports, timing arcs and port budgets, the
cells and their places, the pins, the outline, the clock tree and the
wires and vias above M5. A chip built on release 1.0's or 1.1's base
layers takes it at a metal respin. Release 1.1's abstract and release
1.2's are the same file, byte for byte. This section describes the
synchronizer change. The second issue adds the changes of the section
above, and its figures there replace those below where they differ.

The request now reaches the core one ``clk`` cycle later, so each APB
transfer takes one ``clk`` cycle longer. The core reset asserts two
``clk`` cycles after ``rst_n`` falls, as before, and ends three cycles
after ``rst_n`` rises, one cycle later than in 1.1. The ``pclk`` side
takes the core reset state from the third flop alone (interface document,
APB timing, and the specification, Clocks and resets).

Its figures are those of the record run 044 (``runs/044-eco2-record.rst``)
on the layout of commit ``cc62198``: ``SIGNOFF PASS`` with 29 checks, and
30 with the figures compared in the plain run that followed.
The first issue was built from commit ``6c9860b`` by ``make signoff`` in a fresh clone
with an empty build folder in 147 minutes (run 045,
``runs/045-release-1.2.rst``). That target rebuilt and signed off releases
1.0 and 1.1, applied the ECO on 1.1's database and signed off release 1.2
with the release bars: ``SIGNOFF PASS`` with 30 checks, the figures record
of run 044 compared, every own check passing, the views equal to run
044's byte for byte, the abstract equal to 1.1's and the GDS view equal to
the released checksum. It then rebuilt and signed off releases 2.0, 2.1
and 3.0. Run 051 signs off the second issue (section Releases 1.2, 2.1 and
3.0, second issue).

The change
~~~~~~~~~~

The RTL change is release 2.1's synchronizer change as ``eco2/rtl.patch``,
which ``make eco2-src`` applies after ``eco/*.patch`` to a copy of release
1.1's patched sources. ``eco2/tests.patch`` adds a unit testbench of both
synchronizers at two and three stages. The locked bench with release 1.1's
bench patch runs unchanged. The patched RTL is synthesized on its own, as
the reference of the equivalence check, and never laid out.

The layout change is ``flow/scripts/eco_sync.tcl`` (``make eco2``) on
release 1.1's routed database. It finds every object by query: the two
synchronizers, the root inverter of the reset tree, the reset leaf for the
request's third flop, the free spares and the scan input that followed the
reset's stage 2. Each third flop is the free spare flop within 80 um that
gives the most setup slack from stage 2 at SS in the flow's timer, clock
arrival included (run 043). Six spares lost their tie nets:

==========================  ==========================================  ===============================================
spare                       net driven                                  function
==========================  ==========================================  ===============================================
``spare_regs_flop_0``       ``spare_regs_flop_0_so`` (its scan net)     third stage of the request synchronizer, read
                                                                        by the core in place of stage 2
``spare_regs_nor2_4``       ``eco_sync_request_next``                   stage 2 of the request, cleared by the core
                                                                        reset
``spare_area17_flop_0``     ``spare_area17_flop_0_so`` (its scan net)   third stage of the ``rst_n`` synchronizer, and
                                                                        the core reset state for ``pclk``
``spare_area17_inv_0``      ``eco_sync_reset_next``                     stage 2 of ``rst_n`` into the third stage
``spare_area17_nor2_0``     ``eco_sync_reset_done``                     both stages out of reset
``spare_area17_inv_3``      ``eco_sync_reset``                          the core reset, into the root inverter
                                                                        ``rebuffer4466``, which keeps its size
==========================  ==========================================  ===============================================

The spare flops keep their places on their scan chains, so the nine chains
keep release 1.1's order, length and polarity. The scan input of
``u_coord.pixel[25]``, which followed the reset's stage 2 through six
cells of the reset tree, moves to stage 2's own output. Thirteen pins left
nine nets: each of these nets lost only the branch of wire that served the
pin (for ``net6209``, which reaches the ``pclk`` synchronizer from an M6
trunk, 6 of 131 wire items, all on M2 to M5). The router joined the new
pins to nine nets, four of them new, on M2 to M5. A net with wire above M5
takes no new pin, since the incremental global route would route it again
on the lower layers, so the request's third flop takes its reset from
``net4983``, the nearest reset net without such wire. Wire grew by 103 um
(45 um on M4 and 43 um on M5) and vias by 41. No cell is added, moved,
resized or removed, and M6 to M9 and the vias from V5 up are unchanged,
which the ``frozen`` check of ``signoff/wrp_eco2.toml`` holds to release
1.1's database.

.. image:: images/eco2.png
   :width: 480

The ECO's nets (highlighted): the request's third stage beside the
``regs`` group on the left, and the reset's third stage, its gates and the
moved scan input by the ``area17`` group and the root inverter on the
right.

Timing before and after
~~~~~~~~~~~~~~~~~~~~~~~

The worst slack of every mode and corner is release 1.1's (setup +18.8 ps
at SS, hold +9.4 ps at FF), because the change reaches only paths with
room to spare. On the paths from the two stage 2 flops and the two spare
flops, from ``make eco2-endpoints`` on both sign-offs' own layouts and
parasitics, function mode:

======  ============================  ================  ================
corner  from                          1.1 setup / hold  1.2 setup / hold
======  ============================  ================  ================
SS      request stage 2               +184.3 / +68.9    +686.3 / +82.7
SS      ``rst_n`` stage 2             +193.0 / +77.5    +124.2 / +28.1
SS      ``spare_regs_flop_0``         +749.9 / +55.5    +163.5 / +86.7
SS      ``spare_area17_flop_0``       +749.3 / +55.7    +76.9 / +83.8
TT      request stage 2               +410.6 / +41.8    +747.2 / +50.5
TT      ``rst_n`` stage 2             +386.1 / +58.1    +336.5 / +18.2
FF      request stage 2               +538.4 / +25.0    +779.2 / +30.9
FF      ``rst_n`` stage 2             +490.4 / +48.4    +453.9 / +11.7
FF      ``spare_regs_flop_0``         +808.9 / +18.3    +529.0 / +33.3
FF      ``spare_area17_flop_0``       +808.8 / +18.5    +442.7 / +31.9
======  ============================  ================  ================

In 1.1 the spare flops only fed the next flop of their scan chain. The
reset now passes a spare NOR2 and inverter ahead of the root inverter,
which costs its paths 69 ps at SS, and the third flop starts the tightest
of them (+76.9 ps). The worst hold from the reset's stage 2 is now at the
moved scan input (+11.7 ps at FF). Shift mode keeps over 9.1 ns of setup, and its hold is
that of function mode.

MTBF before and after
~~~~~~~~~~~~~~~~~~~~~

With run 033's tau and T0 (``make eco2-sync-report``, integration notes,
MTBF):

============================  ==============  ==============  ==============  ==============
synchronizer                  t_r at SS, 1.1  t_r at SS, 1.2  MTBF at SS,     MTBF at SS,
                                                              1.1, years      1.2, years
============================  ==============  ==============  ==============  ==============
``u_apb.u_request_sync``      704.2           704.2 + 686.3   17              1.9e15
``u_core_reset``              622.4           622.4 + 721.5   0.66            3.9e14
block                                                         0.64            3.3e14
============================  ==============  ==============  ==============  ==============

At TT the block goes from 1.2e11 to 5.7e36 years. Each t_r2 is well above
the 450 ps that the plan asked of a third flop, and the block keeps 1e9
years at SS up to a tau of 26.5 ps (1.1: 12.3 ps). The first stages and
their loads are 1.1's, each first stage driving one far scan input besides
its second stage (``make eco2-first-stage-loads``, at SS, the same on both
layouts):

==============================  ==========================================  ===============
first stage of                  far load                                    cost in t_r, ps
==============================  ==========================================  ===============
``u_apb.u_request_sync``        ``u_apb.answer_data[15]/SI``                6.1
``u_core_reset``                ``u_regs.g_shadow_entry[10].entry[8]/SI``   10.7
``u_apb.u_acknowledge_sync``    ``u_apb_reset.stage2/SI``                   5.8
``u_apb.u_core_reset_sync``     ``u_apb.apb_prdata[25]/SI`` (7 fF of wire)  80.8
``u_apb_reset``                 ``u_apb.hold_wdata[15]/SI``                 6.3
==============================  ==========================================  ===============

The cost is the t_r that the first stage would gain with the load and its
own branch of wire taken off. The ``pclk`` synchronizers have over 4.6 ns
to spare, so only the costs on ``clk`` count (6.1 and 10.7 ps).

Figures against the targets
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 044 gave release 1.2 the figures of release 1.1 (run 023) for timing
in both modes, the outline, utilization, SLVT share (8.8%), clock tree
(clk skew 79.9 ps at SS, insertion 316.8 ps, clock-pin slew 46.8 ps),
routing and DRC, scan chains and coverage. These differ:

=====================================  ===============  ============================  =============
target                                 limit            release 1.2 (run 044)         1.1 (run 023)
=====================================  ===============  ============================  =============
sustained rate, 16,384-pixel window    <= 27,306 cyc.   23,463 cycles                 23,405 cycles
of the reference frame
MTBF of one block at SS                >= 1e9 years     3.3e14 years                  0.64 years
cells after synthesis                  about 50,000     69,661, of the patched RTL    66,841
mutants caught, all / control          >= 26 / 14       28 / 17                       28 / 18
=====================================  ===============  ============================  =============

Power (70.9 mW on the workload at TT) and IR drop (2.22%) are 1.1's, and
rest on the SRAMs' typical-only views.

Hand-off views
~~~~~~~~~~~~~~

The views are those of release 1.1 in kind, built into
``build/eco2/handoff`` by ``make eco2-handoff``. The abstract ``wrp.lef``
is release 1.1's file, byte for byte, and passes the drop-in check
against it. The GDS view is written by ``scripts/gds_time.py`` with every
library and structure dated 2000-01-01 00:00:00, so a rebuild gives the
same bytes, and ``make check-gds-checksum`` holds it to
``eco2/wrp.gds.sha256``. Release 1.1's GDS view carries its write time
and differs on a rebuild there only.

SHA-256 of the views of runs 044 and 045, from
``build/eco2/handoff/MANIFEST``::

    file                    bytes  sha256
    wrp.gds             124201994  2cf6dd8ccdf305906dfc6ea1c6a86928381f33d29c3200388fe0d792da0e17fe
    wrp.lef                 51241  b573777468a91011b9c3582754d20db2db62fcccc4d6e3c9d13a257e5ec1e58b
    wrp_func_ss.lib        851596  f93c5040ceadfd5df13f06cfb25448fddacb50ea8b5c3e15c03c0cbcecb64bbc
    wrp_func_tt.lib        839085  87e53c9b0005880f73c1d1bf9e74789c008043b91963d76db5176a510f3f0c09
    wrp_func_ff.lib        849036  756caa0d0852f3358c71f912fa4d7d2855a7933650217df88d4439ba1ee8f80a
    wrp_shift_ss.lib       856617  a29b8f788adbde563c4d471f4a0a0b826a122c658d1d2fc0a0800d328103fca9
    wrp_shift_tt.lib       844044  2b437b479eb5b224ad876a7ee7c7962176f69f2aeb38dd88080421a9ab0cad7c
    wrp_shift_ff.lib       853962  f7dcd7319192c8656641ebbe63fd9bc995af39d02c3457718484e605e71eaca3
    wrp.v                15974035  d9aac39eeae225d56510c58056eb0d5ba55ce553524f02a5826ddf2c69abb64a
    wrp_pg.v             18366592  7f6edf46853d1e1a4e8a486ddc66e61c64360b8e2a028b101d8d09d0738b559c
    wrp.spef            103069185  318ec179a81882198dfc196c550e34ed4c3c575688c68c3816b14c85fd58f7e5
    wrp_func.sdc             4534  dd7fbb481daf915f8507fce505e3323bc0d1830f095262524e4caa9005baec07
    wrp_shift.sdc            3707  8a4cd2ae385c0c477afbf456a2034716e47da205bfd0e0f877e6cb03337bf262

Make targets
~~~~~~~~~~~~

=================================  ==========================================================
target                             does
=================================  ==========================================================
``make signoff-eco2``              the ECO, its sign-off with the release bars, own checks,
                                   reports and views; release 1.1's sign-off and views
                                   (``make signoff-eco``) must exist
``make eco2-src``,                 the patched sources, their synthesis, the unit testbenches
``eco2-synth``, ``eco2-units``
``make eco2``                      the ECO stage and the final report and GDS merge
``make eco2-sync-report``          t_r and MTBF per synchronizer at SS and TT, beside 1.1's
``make eco2-sync-fails``           the MTBF script failing on 1.1's layout asked for three
                                   flops
``make eco2-first-stage-loads``    the first stages' loads on 1.1 and 1.2
``make eco2-endpoints``            slack before and after on the paths from the stage 2 flops
                                   and the third stages
``make eco2-handoff``              the views, their checks, the byte-for-byte and drop-in
                                   check of the abstract, and the GDS checksum
``make eco2-picture``              the picture above
=================================  ==========================================================

Open points and what was not checked
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Hold at FF on the paths from the reset's stage 2 fell from +48.4 to
  +11.7 ps, at the moved scan input ``u_coord.pixel[25]/SI``, which
  stage 2 now drives without the reset tree's six cells. The third flop's
  ``D`` follows with +17.1 ps. Both are above the block's worst hold
  (+9.4 ps), but no spare delay cell was added to widen them.
- The reset tree's paths from the third flop keep +76.9 ps at SS, the
  least of the paths that the change touches.
- The ``pclk`` side's core reset synchronizer keeps 1.1's far first-stage
  load (80.8 ps of its 4.7 ns of t_r), as the plan keeps 1.1's chain
  order.
- Three control mutants survive the top-level bench (runs/mutants.rst).
  Two are caught by release 1.0's unit runs of the copy, and mutant 102
  by the output stage's unit bench in a hand run that the copy's runner
  does not hold. The bank enable mutant is equivalent in function mode.
- The ECO chooses each third flop with the flow's timer, on 1.1's
  extracted parasitics and a capacitance per length for the new nets. The
  sign-off's t_r2 came out 20.7 ps above that estimate for the request
  and 4.2 ps above it for the reset.
- The floorplan check is not run on 1.2, as on 1.1: its placement is
  release 1.0's, which the ``frozen`` check holds cell by cell.
- The gate-level runs of the sign-off (every bench run, the reset tests
  among them, on the final netlist) run without cell delays. The reset
  release and the request's extra cycle were timed only by the
  sign-off's static timing.
- Power and IR drop rest on the SRAMs' typical-only views, as in 1.1.

Release 3.0
-----------

Release 3.0 is the 1.2 GHz grade on the compact outline of the next chip,
level ``wrp_1200_compact``: release 2.1's RTL, function, clocks, modes,
port budgets and timing limits on a 235.44 um die (a 55,432 um2 bounding
box, against 66,070 um2), at 48.0 mW on the sign-off workload at TT. It is
not a drop-in for release 2.1. The outline and the pin positions change,
while the pin names, layers, sides and order on each edge and the M9 supply
straps stay as in 2.1, which ``make check-abstract`` holds edge by edge.
Choose it on a chip whose floorplan gives the block the compact box
(integration notes, Compact outline). Releases 1.0 to 2.1 stay buildable
and signed off, each on its own outline. This section describes the first
issue. The second issue adds the changes of the section Releases 1.2, 2.1
and 3.0, second issue, and its figures there replace those below where
they differ.

The first issue was built from commit ``440f528`` by ``make signoff`` in a fresh clone
with an empty build folder in 111 minutes (run 042,
``runs/042-release-3.0.rst``), which rebuilt and signed off releases 1.0,
1.1, 2.0 and 2.1 as before and then built release 3.0 from synthesis to GDS
and signed it off with the release bars: ``SIGNOFF PASS`` with 29 checks,
the figures record of run 041 compared, every own check passing, the views
built and held to the layout, the abstract held to release 2.1's by edge
role, and the GDS view equal to the released checksum. Run 051 signs off
the second issue (section Releases 1.2, 2.1 and 3.0, second issue).

What changed, and why
~~~~~~~~~~~~~~~~~~~~~

The RTL is release 2.1's, unchanged. The changes are patches on release
2.1's flow copy (``compact/*.patch``):

===========================  ==================================================  ===================================
change                       what it does                                        why
===========================  ==================================================  ===================================
outline                      core side 231.12 um, die 235.44 um, notch from      the next chip's box of at most
                             (117.72, 117.72) um; the level's utilization        56,000 um2; 2.1's cells fill
                             target is 66% of the L core                         66.1% of this L
pins                         2.1's order on each edge, spread over the shorter   2.1's fixed coordinates lie beyond
                             spans, each on the nearest free track               the new inner corner
scan enable case analysis    lifted after the clock tree, so that the inverter   an ``INVx2`` on a 135 um net gave
                             that keeps every SRAM idle in shift is repaired     485 ps of slew at SS (run 039)
SRAM clock lead              the builder's buffer behind each SRAM's gate goes,  2,452 of 2.1's hold buffers sat at
                             the gate is an ``ICGx5`` and takes its clock up     SRAM inputs, set by the flow's own
                             to 10 ps ahead of the earliest flop                 margin (run 040)
synchronizer scan order      each synchronizer's stages follow one another on    2.0 and 2.1 let the ``rst_n`` first
                             their chain                                         stage drive a far scan input
                                                                                 (run 040)
===========================  ==================================================  ===================================

The utilization target differs from releases 1.0 to 2.1 because the
outline is fixed by the next chip and the function by 2.1: at 54% the L
would hold a third less standard-cell area (specification, Compact
outline). The floorplan check takes each level's own target. CI also runs
it on release 3.0's placement held to 54% and on 2.1's held to 66%, where
it must fail.

Figures against the targets
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures are those of the record run 041, which the release run 042
gave again.

=====================================  ===============  ==========================  ==========================  ======
target                                 limit            release 3.0 (run 041)       release 2.1 (run 037)       source
=====================================  ===============  ==========================  ==========================  ======
outline, bounding box                  <= 56,000 um2    55,432.0 um2                66,069.6 um2                [1]
power, reference workload at TT        <= 50.0 mW       47.95 mW                    47.74 mW                    [1]
setup at SS / TT / FF, 833.3 ps        >= 0             +19.5 / +176.4 / +226.6 ps  +21.2 / +169.0 / +220.3 ps  [1]
hold at SS / TT / FF                   >= 0             +27.8 / +13.8 / +8.7 ps     +26.4 / +14.8 / +9.5 ps     [1]
sustained rate, 16,384-pixel window    <= 27,306 cyc.   22,957 cycles               22,957 cycles               [1]
static IR drop per rail                <= 3%            1.71%                       1.55%                       [1]
utilization of the L-shaped core       66% +- 1.5       66.09% placed               55.23% (its target 54%)     [2]
abstract: edges, pin order, M9 grid    release 2.1's    equal by edge role                                      [2]
GDS view SHA-256                       as released      ``d628a1cc...``                                         [2]
hold buffers (at SRAM inputs)          at SRAM inputs,  2,064 (1,012)               3,647 (2,452)               [3]
                                       half of 2.1's
synchronizer first stages              second stage     all five                    fails                       [3]
                                       only
synchronizer MTBF per block, SS        1e9 years        3.4e12 years                1.1e13 years                [3]
SLVT share of cells                    <= 28%           9.6%                        8.8%                        [2]
clock-pin slew at SS                   <= 60 ps         52.7 ps                     45.6 ps                     [2]
clock skew and insertion delay (SS)    100 ps, 400 ps   86.8 ps, 317.8 ps           76.8 ps, 332.2 ps           [2]
``clk`` tree cells above the gates     report           511                         464 (2.0: 302)              [3]
router and DRC violations              0                0 and 0                     0 and 0                     [1]
cells (synthesis, final netlist)       about 50,000     68,166 and 79,027           68,166 and 80,968           [1]
lines and branches covered             90%              99.9% and 99.5%             99.9% and 99.5%             [1]
mutants caught, all / control          85% / 70%        26 of 30 / 17 of 20         26 of 30 / 17 of 20         [1]
=====================================  ===============  ==========================  ==========================  ======

[1] the sign-off in runs 041 and 042 (run 037 for release 2.1). [2] the
project's own checks in the same runs. [3] ``make compact-hold-report``,
``compact-sync-report`` and ``compact-tree-count`` (run 040) on the layout
of run 041. Shift mode keeps over 6.6 ns of setup slack at every corner.
Two instances draw 95.9 mW.

Hand-off views
~~~~~~~~~~~~~~

The views are those of release 2.1 in kind, built into
``build/compact/handoff`` by ``make signoff`` (or ``make
compact-handoff``) and held to the layout by ``make check-handoff``, whose
trial top places two instances, one mirrored, and the four orientations.
The drop-in check does not apply to a new abstract, so ``make
check-abstract`` finds each edge by its role (bottom, left, notch lower
edge, notch inner side) and holds the pin names, layers and order on each,
each supply net's M9 pitch and first strap centre, and the planned
outline, and it fails on three bad copies of 3.0's abstract.

The GDS view is written by ``scripts/gds_time.py`` with every library and
structure date set to 2000-01-01 00:00:00, so a clean rebuild gives the
same bytes, and ``make check-gds-checksum`` holds it to
``compact/wrp.gds.sha256``. The GDS views of releases 1.0 to 2.1 keep their
scripts and carry their write time. SHA-256 of the views of run 041, from
their ``MANIFEST``, which the clean rebuild of run 042 gave again byte for
byte, the GDS included::

    file                    bytes  sha256
    wrp.gds             120317028  d628a1ccb83e16c3c26f0f1e3ffa1447a1fa1e7a01fb0e07d698be82ebeeba6c
    wrp.lef                 51149  c3de2c9da28da8d3aaad48dbfbbd35718bde7854e546f84f2c0a52aa8fc03e83
    wrp_func_ss.lib        855401  73e6a1622c985d09ed53823e1f55306b0f4a8955dee70487cd30613b5d9c26a0
    wrp_func_tt.lib        848397  269ec75f784787e5da563e4174224015e750c2076f11a31cbcf725435d0bc7db
    wrp_func_ff.lib        855675  2aa2f7b375a2efc5f7d4a5860eb4ec0cfc5f1f97d429dc9c436d7129d3075621
    wrp_shift_ss.lib       860453  552d514fe019f0e0a1e6145007f1ef25485ce00ae7f9e350e73d475dcd99a3db
    wrp_shift_tt.lib       853391  94d3260b6e3300c66ae99c163e1a6ee4522d273eb78e0568f532801ea25c27a5
    wrp_shift_ff.lib       860647  de770362481580deac915ac1ff80f9bd1b66695ee1367bd388c0737a9cf7d552
    wrp.v                16007502  636c3604b34412e76eb4c42a2e50c59e36d9c866be401a0478da252562097c12
    wrp_pg.v             18378429  38428f5269d52682c3166618177ac3ae3c9438f2f820330fe199c868bfcdc55c
    wrp.spef            101767277  ca234926735a446b90df40c0723618447a1495c328c7fe1eb8bdbe7fc2854c0e
    wrp_func.sdc             4547  972bc32ab27b09e0cc9ef4a950cec7442d1d22b63e3883f47ede219f8a54a7c5
    wrp_shift.sdc            3707  8a4cd2ae385c0c477afbf456a2034716e47da205bfd0e0f877e6cb03337bf262

Make targets
~~~~~~~~~~~~

==============================  ===========================================================
target                          does
==============================  ===========================================================
``make signoff-compact``        release 3.0 from synthesis to GDS, its sign-off, own checks,
                                the floorplan check against the other targets, hand-off
                                views, the abstract's check by edge role against release
                                2.1's and the GDS checksum (``COMPACT_SIGNOFF_ARGS``)
``make compact-src``,           release 3.0's patched copy, its synthesis and any flow
``compact-*``                   target on it (``compact-place``, ``compact-finish``,
                                ``compact-hold-report``, ``compact-clock-report``, ...)
``make check-abstract``,        release 3.0's abstract against release 2.1's by edge role,
``check-abstract-fails``        and its three bad copies
``make check-gds-checksum``     release 3.0's GDS view against ``compact/wrp.gds.sha256``
``make sram-hold``              hold at the SRAM inputs against the SRAM clock arrival
                                (``SRAM_HOLD_FROM``)
``make compact-sync-report``    release 3.0's synchronizer loads, t_r and MTBF, failing on a
                                first stage with another load
``make compact-tree-count``     the ``clk`` tree's cells of releases 2.0, 2.1 and 3.0
==============================  ===========================================================

Open points and what was not checked
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The vertex SRAM keeps 241 of the hold buffers at SRAM inputs, since its
  address flops drive its pins directly and its clock may move no earlier
  than 10 ps ahead of the earliest flop (run 040).
- The tree's skew at SS grew from 76.2 ps without the SRAM clock lead to
  86.8 ps of its 100 ps limit, which is the price of the lead (run 040).
- The APB side's core-reset synchronizer keeps a 6 fF wire to its own
  second stage, which placement put 60 um away. It is a ``pclk``
  synchronizer with 4.8 ns of resolution time.
- The clock tree's count above the gates (511) is again the tree
  builder's own. In run 040, taking two flops off the clock moved the
  count between 282 and 456 on 2.0's placement and between 261 and 484 on
  2.1's, so it was not traced to a single cause.
- The seven sign-off mutant survivors are release 2.1's, each caught by a
  unit run.
- Detailed routing leaves the same 68 markers between the pixel pins and
  the notch edge as in every release, which the sign-off's routing and DRC
  checks pass.
- Power and IR drop are estimates, because the SRAMs have only a typical
  view.
- The SRAM clock lead was judged against the SRAM view's hold and setup
  times, which the view gives for a typical corner only.
- The MTBF rests on the tau and T0 of run 033, measured on the cell's
  extracted netlist with its resistors shorted.

Release 2.1
-----------

Release 2.1 is the 1.2 GHz grade at lower power, level ``wrp_1200_lp``:
release 2.0's function and timing, bit-exact with release 1.1's model, at
47.7 mW on the sign-off workload at TT against release 2.0's 73.7 mW. It
is a drop-in for release 2.0: the outline, pins, pin order and M9 straps
of its abstract equal release 2.0's (``make check-dropin``), and every
register, response, port, timing budget and test mode is as before, with
two exceptions at the clock-domain crossings. The ``clk`` synchronizers
have three flops, so an APB access takes one ``clk`` cycle longer and the
core reset ends one ``clk`` cycle later (it still asserts two cycles after
``rst_n`` falls). Release 2.1 is the release of the 1.2 GHz grade to
choose. Release 2.0 stays buildable and signed off. This section
describes the first issue. The second issue adds the changes of the
section Releases 1.2, 2.1 and 3.0, second issue, and its figures there
replace those below where they differ.

.. image:: images/routed_1200_lp.png
   :width: 240

The routed layout of release 2.1.

The first issue was built from commit ``e5b0543`` by ``make signoff`` in a fresh clone
with an empty build folder in 136 minutes (run 038,
``runs/038-release-2.1.rst``), which rebuilt and signed off releases 1.0,
1.1 and 2.0 as before and then built release 2.1 from synthesis to GDS and
signed it off with the release bars: ``SIGNOFF PASS`` with 28 checks, the
figures record compared, every own check passing, the views built and held
to the layout, and the abstract held to release 2.0's. Nothing is listed in
``signoff/pending``. Release 2.1 had been signed off with ``--record`` and
then plainly (run 037), and run 038 gave the same figures. Run 051 signs
off the second issue (section Releases 1.2, 2.1 and 3.0, second issue).

What changed, and why
~~~~~~~~~~~~~~~~~~~~~

Of release 2.0's 73.7 mW, 56.3 mW was the nine SRAMs (run 034): 29.0 mW
from their clock pins, whose view charges 1.345 pJ on every clock edge
whatever ``ce_in`` does, and 26.0 mW of stated power, which is added to
each macro whatever it does. The periphery banks were accessed in 51.6% of
cycles on the workload, the inset banks in 4.8% and the vertex SRAM in
7.6%, and 90% of the periphery reads and 80% of the inset reads fetched
the word that the bank had just read. The changes are
``grade1200lp/rtl.patch`` on release 2.0's RTL and
``grade1200lp/flow.patch`` on its flow:

=======================  ===================================================  ==============================
change                   what it does                                         saving on the workload
=======================  ===================================================  ==============================
SRAM clock gates         a clock gate in each SRAM wrapper, open only in a    21.5 mW of SRAM clock-pin
                         cycle that reads or writes the SRAM, ``scan_en`` on  power
                         its test enable; placed and sized where 2.0's SRAM
                         clock buffer stood, so the SRAMs are clocked as
                         before
skipped bank reads       a bank read is skipped when the bank's last read     4.5 mW more, with the gates
                         was of the same word, with no write to that word
                         and no reset since; the word comes from the bank
                         reader's capture registers
three-flop               the APB request and ``rst_n`` synchronizers on       none; MTBF at SS from 0.28
synchronizers            ``clk``                                              years to 1.1e13 years
=======================  ===================================================  ==============================

No change alters a pixel. Fills may finish earlier, since a skipped read
frees the bank for the write queue, so the 16,384-pixel window takes
22,957 cycles against 23,433. The unit bench ``bank_read_tb``
(``grade1200lp/tests.patch``) drives the bank reader against its own model
of the banks, queues and held words, with fills into and beside the held
word, stalls, frame starts, resets and a full queue, and
``make lp-unit-mutants`` shows each of its seven hand-made and
sign-off-drawn mutants caught. The locked bench of release 1.1 passes
unchanged. Synchronizer tau and T0 were measured at transistor level for
this release (run 033), which showed the two-flop synchronizers of
releases 1.1 and 2.0 under 1e9 years at SS.

Power before and after
~~~~~~~~~~~~~~~~~~~~~~

The sign-off's own power check, the reference workload, TT
(``make power-breakdown``, runs 034 and 037):

====================  =============  =============
part                  2.0 (run 031)  2.1 (run 037)
====================  =============  =============
SRAM clock pins       29.029         3.030
SRAM other pins       0.091          0.050
SRAM leakage          1.160          1.160
SRAM stated power     26.000         26.000
SRAM clock buffers    0.271          0.009
and gates
clock tree            4.962          5.496
registers             6.847          6.728
logic                 2.643          2.631
timing repair cells   2.190          2.029
hold buffers          0.309          0.371
port buffers, spares  0.223          0.237
total                 73.724         47.740
====================  =============  =============

The SRAMs' clock pins now draw what their accesses need: the periphery
banks are clocked in about 20% of cycles and the inset banks in about 2%.
The clock tree grew by 0.5 mW, since the tree builder built a stronger tree
on this netlist and the buffer behind each SRAM gate now counts with the
tree; it stays within release 2.0's skew and insertion delay.

On the second workload, the back-to-back case whose pixels are all in the
inset (the reference workload has 11.1% in the inset), release 2.0 draws
71.42 mW and release 2.1 44.29 mW (``make lp-power-inset``, run 035).

The gates' saving rests on the SRAM view: a compiled SRAM's view would
charge an idle clock edge far less, and gating its clock would save less.
The skipped reads remove real reads (0.32 of 0.36 reads a clock on each
periphery bank), which saves power with any view, though with this view it
shows only once the gate closes. The 26.0 mW of stated SRAM power is
unchanged, since it is added whatever the SRAMs do.

Figures against the targets
~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====================================  ===============  =============================  ======
target                                 limit            release 2.1                    source
=====================================  ===============  =============================  ======
power, reference workload at TT        <= 60.0 mW       47.7 mW (2.0: 73.7 mW)         [1]
setup at SS / TT / FF, 833.3 ps        >= 0             +21.2 / +169.0 / +220.3 ps     [1]
hold at SS / TT / FF                   >= 0             +26.4 / +14.8 / +9.5 ps        [1]
sustained rate, 16,384-pixel window    <= 27,306 cyc.   22,957 cycles, 0.71 px/cyc,    [1]
                                                        856 Mpixel/s
outline, bounding box                  <= 66,070 um2    66,069.6 um2, as 2.0           [1]
drop-in: outline, pins, order, grid    release 2.0's    equal                          [2]
synchronizer MTBF per block, SS        1e9 years        1.1e13 years                   [3]
static IR drop per rail                <= 3%            1.55% (2.0: 2.35%)             [1]
utilization of the L-shaped core       54% +- 1.5       55.23% placed                  [2]
SLVT share of cells                    <= 28%           8.8% (2.0: 10.3%), final       [2]
                                                        netlist
clock-pin slew                         <= 60 ps         45.6 ps (SS)                   [2]
clock skew and insertion delay (SS)    100 ps, 400 ps   76.8 ps, 332.2 ps              [2]
SRAM clock arrival                     not later than   latest pin 7.4 ps later at     [4]
                                       2.0's            SS, earlier at FF
hold buffers                           report           3,647, of which 2,452 at SRAM  [2]
                                                        inputs (2.0: 3,624 and 2,450)
router and DRC violations              0                0 and 0                        [1]
cells (synthesis, final netlist)       about 50,000     68,166 and 80,968, with        [1]
                                                        825 spares
scan chains                            8 on clk, 1 on   8 x 2,750 or 2,751 and         [2]
                                       pclk             1 x 87, all shift
lines and branches covered             90%              99.9% and 99.5%                [1]
mutants caught, all / control          85% / 70%        26 of 30 / 17 of 20            [1]
=====================================  ===============  =============================  ======

[1] the sign-off in run 038, which gave the figures of run 037. [2] the
project's own checks in run 038. [3] the integration notes, MTBF, from
the tau and T0 measured in run 033 and the layout of run 037. [4]
``scripts/sram_clock_arrival.py`` on the sign-offs of runs 031 and 037.
Shift mode keeps over 6.6 ns of setup slack at every corner, and release
2.0's timing is given in its own section.

The SRAM gates take the place of release 2.0's SRAM clock buffers and add
no stage. Pin by pin the SRAM clocks moved by -9.4 to +12.6 ps at SS with
the tree builder's balance of this netlist, at no cost in hold buffers at
SRAM inputs (run 037). The worst paths of both releases are one-cycle
multiply stages (runs 032 and 037).

Hand-off views
~~~~~~~~~~~~~~

The views are those of release 2.0 in kind, built into
``build/grade1200lp/handoff`` by ``make signoff`` (or ``make lp-handoff``)
and held to the layout by ``make check-handoff``. SHA-256 of the views of
run 038, from their ``MANIFEST``::

    file                    bytes  sha256
    wrp.gds             120916422  253412b0ddb0849a4da58096858905562696ffdb66132031e80f5102def6a0b7
    wrp.lef                 51241  b573777468a91011b9c3582754d20db2db62fcccc4d6e3c9d13a257e5ec1e58b
    wrp_func_ss.lib        835336  835e37097ff64bf54c47052d22410de5d3e6e5c43bfcfef20da04a4f4ff0132d
    wrp_func_tt.lib        836361  574c59875a68de3affbdb5e76c8ca3b5dbf8081c8c9cc2ec1acea9ed6a1ae42b
    wrp_func_ff.lib        840505  42d433400ef2b28a13cb0741cda99e84b33a1c193e888010b136b10e7a4e317c
    wrp_shift_ss.lib       840325  b0dbcc589d9316b344597fe43e85ccb23e860c9c0d148a988506222a350c67b3
    wrp_shift_tt.lib       841301  97fa26e3b23d591afb0858b9a1a673b40b2991f44e4262fec22b8b91f9f96f83
    wrp_shift_ff.lib       845389  be55b50a323949e526379a1613061bf794762d67b7490121f5848a9732623834
    wrp.v                16206288  8c33368adf3ed01e00936ee972a75f5caf875b01a3b4731fcd20d154ac5719e6
    wrp_pg.v             18635445  c5dd016eca0cf7b2076591e207c015141bdc6dddb39b5954775b664bc88f9e7f
    wrp.spef             99697774  85a8bbcc73a227cef4a209f5209b2134aeb30c5b19245703d42e1cacf697e82d
    wrp_func.sdc             4547  972bc32ab27b09e0cc9ef4a950cec7442d1d22b63e3883f47ede219f8a54a7c5
    wrp_shift.sdc            3707  8a4cd2ae385c0c477afbf456a2034716e47da205bfd0e0f877e6cb03337bf262

Make targets
~~~~~~~~~~~~

==============================  ===========================================================
target                          does
==============================  ===========================================================
``make signoff-lp``             release 2.1 from synthesis to GDS, its sign-off, own checks,
                                hand-off views and the drop-in check of its abstract
                                against release 2.0's (``LP_SIGNOFF_ARGS``, ``--release``
                                by default)
``make lp-src``, ``lp-*``       release 2.1's patched copy, its synthesis and any flow
                                target on it (``lp-place``, ``lp-finish``, ``lp-units``,
                                ``lp-unit-mutants``, ...)
``make power-breakdown``        power of a sign-off by part (``POWER_FROM``)
``make sram-access``            SRAM reads and writes per clock on the workload
``make lp-power-inset``         the sign-off's power check of releases 2.0 and 2.1 on the
                                all-inset workload
``make worst-paths``            the ten worst setup and hold paths of a sign-off
``make sync-tau``,              tau and T0 of the synchronizer flop by transistor-level
``lp-sync-report``              simulation, and release 2.1's MTBF
==============================  ===========================================================

Open points and what was not checked
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Power and IR drop are estimates, because the SRAMs have only a typical
  view, and most of the saving rests on that view's charge for an idle
  clock edge.
- The MTBF rests on tau and T0 measured on the cell's extracted netlist
  with its resistors shorted, at one load and slew, on the switching side
  of the window only (run 033). The reset synchronizer's figure covers the
  release, since the assertion still takes two flops by design.
- The sign-off's mutant check leaves seven survivors, each caught by a
  unit run (``make lp-unit-mutants``). One of them, the output stage's
  ``pix_eol`` set during reset, is seen only by the unit bench's check
  that no flag leaves without ``pix_valid``.
- The hold repair put its buffers much as in release 2.0, but why run 035's
  layout needed 390 more at SRAM pins was not traced.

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
with an empty build folder in 71 minutes (run 031,
``runs/031-release-2.0.rst``). That target rebuilt releases 1.0 and 1.1 and
signed them off as before, then built the grade from synthesis to GDS and
signed it off with the release bars: ``SIGNOFF PASS`` with 29 checks, the
figures record compared, every own check passing, the views built and held
to the layout, and the abstract held to release 1.1's. Nothing is listed in
``signoff/pending``. Runs 038, 042, 045 and 051 rebuilt and signed it off
again with its figures record compared, and the views of run 038 other
than the GDS have run 031's SHA-256. Run 051, at commit ``d0b5a87``, is
its current sign-off.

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

Figures against the targets
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Setup and hold are in the table above.

=====================================  ===============  ===========================  ======
target                                 limit            release 2.0                  source
=====================================  ===============  ===========================  ======
sustained rate, 16,384-pixel window    <= 27,306 cyc.   23,433 cycles, 0.70 px/cyc,  [1]
                                                        839 Mpixel/s
outline, bounding box                  <= 66,070 um2    66,069.6 um2, as 1.1         [1]
drop-in: outline, pins, order, grid    release 1.1's    equal                        [2]
static IR drop per rail                <= 3%            2.35% (16.4 mV)              [1]
power, reference workload at TT        estimate         73.7 mW (1.1: 70.9 mW at     [1]
                                                        1.125 GHz)
utilization of the L-shaped core       54% +- 1.5       55.04% placed                [2]
SLVT share of cells                    <= 28%           10.3% (final netlist)        [2]
clock-pin slew                         <= 60 ps         43.9 ps (SS)                 [2]
clock skew and insertion delay (SS)    100 ps, 400 ps   79.0 ps, 334.1 ps            [2]
router and DRC violations              0                0 and 0                      [1]
cells (synthesis, final netlist)       about 50,000     67,446 and 80,495, with      [1]
                                                        825 spares
scan chains                            8 on clk, 1 on   8 x 2,741 or 2,742 and       [2]
                                       pclk             1 x 87, all shift
lines and branches covered             90%              99.9% and 99.5%              [1]
mutants caught, all / control          85% / 70%        27 of 30 / 17 of 20          [1]
=====================================  ===============  ===========================  ======

[1] the sign-off in run 031. [2] the project's own checks in run 031. The
window is 28 cycles longer than release 1.1's only because the bench's APB
clock stays at 5 ns (release 1.1's RTL gives the same count at 833.3 ps).
Power and IR drop are estimates, because the SRAMs have only a typical
view. Run record 029 has the full table beside release 1.1's.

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

Make targets
~~~~~~~~~~~~

==============================  ===========================================================
target                          does
==============================  ===========================================================
``make signoff-grade``          release 2.0 from synthesis to GDS, its sign-off, own checks,
                                hand-off views and the drop-in check of its abstract
                                against release 1.1's (``GRADE_SIGNOFF_ARGS``)
``make grade-src``,             the grade's patched copy, its synthesis, and any flow target
``grade-synth``, ``grade-*``    on it (``grade-place``, ``grade-finish``,
                                ``grade-check-floorplan``, ``grade-equiv-placed``,
                                ``grade-early``, ...)
``make grade-units``            the grade's unit testbenches
``make grade-unit-mutants``     the six mutant survivors of the grade against their unit
                                runs, each expected to fail
``make grade-baseline``         release 1.1's block timed at 833.3 ps, failing endpoints by
                                path class and unit
``make sync-report``            the synchronizers' resolution time on both grades' layouts
``make check-dropin``           the grade's abstract against release 1.1's
==============================  ===========================================================

Open points and what was not checked
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Power and IR drop are estimates, as for release 1.1.
- The synchronizers' MTBF rested on an assumed tau and T0. Measured
  since (run 033), they give one block 0.28 years at SS (9.7e9 years at
  TT), which release 2.1 fixes with a third flop (integration notes,
  Clock-domain crossings).
- Unit runs catch each of the six mutant survivors but the bank enable,
  which is argued equivalent (``make grade-unit-mutants``). Two of them
  were caught by the top-level bench in release 1.1 (inset slot 35's
  sequence bit and the mesh blender's stage-3 operation load). At 833.3 ps
  the bench's own stimulus differs, since its fill latencies are drawn
  from one random stream, so neither reaches a compared output
  (``runs/mutants.rst``).
- Global routing of the grade ends with one track of overflow on M6 near
  the AXI pins, which detailed routing closes.
- The figures of the baseline (run 024) come from release 1.1's block
  timed with the grade's constraints by the project's own script, not by
  the sign-off command.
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
with an empty build folder in 51 minutes (run 023,
``runs/023-release-1.1.rst``). That target rebuilt release 1.0 from RTL to
GDS and signed it off, applied the ECO, and signed off release 1.1 with the
release bars: ``SIGNOFF PASS`` with 30 checks, the figures record compared,
every own check passing on both layouts, and the 1.1 views built and held
to the layout. Nothing is listed in ``signoff/pending``. Runs 031, 038,
042, 045 and 051 rebuilt and signed off releases 1.0 and 1.1 again, from
commits ``f468e9b``, ``e5b0543``, ``440f528``, ``6c9860b`` and
``d0b5a87``, with the same figures. Run 051 is their current sign-off, and
its ``build/handoff`` views of release 1.1 have run 023's SHA-256 in every
file but the GDS view. Release 1.2 replaces 1.1 for a chip that needs the MTBF
target.

The change
~~~~~~~~~~

The frozen RTL, constraints and flow scripts are those of release 1.0, so
``make`` still rebuilds the 1.0 database exactly, and ``signoff/wrp.toml``
signs it off. The RTL, model and bench changes are patches in ``eco/`` that
``make eco-src`` applies to a copy in ``build/eco/src``. The patched RTL is
synthesized on its own, as the reference of the equivalence check, and
never laid out.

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
order, outline, ports and clock tree, which the ``frozen`` check of
``signoff/wrp_eco.toml`` holds to release 1.0's database.

.. image:: images/eco.png
   :width: 320

The ECO's new nets (highlighted) between the ``regs`` spare group and the
cells that it drives, on M1 to M5.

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

Figures against the targets
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 023 gave release 1.1 the figures of release 1.0 (run 019) for timing
in both modes, the outline, utilization, SLVT share, clock tree, routing
and DRC, scan chains, coverage and mutants. The same run signed off
release 1.0 again with the figures of run 019. These figures differ:

=====================================  ===============  ============================  =============
target                                 limit            release 1.1 (run 023)         1.0 (run 019)
=====================================  ===============  ============================  =============
sustained rate, 16,384-pixel window    <= 27,306 cyc.   23,405 cycles (0.70 px/cyc)   23,416 cycles
of the reference frame                                  on the RTL and on the final
                                                        netlist
static IR drop per rail                <= 3%            2.22%                         2.24%
cells after synthesis                  about 50,000     66,841, of the patched RTL    66,655
=====================================  ===============  ============================  =============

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

Make targets
~~~~~~~~~~~~

==============================  ===========================================================
target                          does
==============================  ===========================================================
``make signoff-eco``            release 1.1: the ECO, its sign-off, own checks, the 1.0
                                bench on its netlist (which must fail on the falloff
                                cases), the slack table at the changed endpoints, and the
                                hand-off views (``ECO_SIGNOFF_ARGS``)
``make eco-src``,               the patched copy of the sources, its synthesis, and the ECO
``eco-synth``, ``eco``          on the 1.0 routed database
``make eco-endpoints``          slack before and after at the changed endpoints
``make eco-picture``            the close-up of the ECO's nets
==============================  ===========================================================

Open points and what was not checked
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The two-flop synchronizers give one block an MTBF of 0.64 years at SS
  with the tau and T0 measured in run 033 (1.2e11 years at TT), under the
  1e9 years that the integration notes aim at. A chip that needs it should
  take the 1.2 GHz grade's release 2.1, whose synchronizers have three
  flops, or run the block at TT or better.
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
- Release 1.0's other points below hold for release 1.1 as well: the
  ``advance`` source away from the notch corner, one SPEF for every
  corner, and the SRAMs without layout.

Release 1.0
-----------

Release 1.0 is the first hand-off of ``wrp``, the warp compositor hard
macro, to chip integration. It was built from commit ``0cd5204`` by
``make signoff SIGNOFF_ARGS=--release`` in a fresh clone with an empty
build folder (run 019, ``runs/019-release.rst``). The sign-off ended
``SIGNOFF PASS`` with the release bars, every own check of the project
passed, and the hand-off views were built and held to the layout. Nothing
is listed in ``signoff/pending``. Every later release run rebuilt and
signed it off again, the last run 051 at commit ``d0b5a87`` (section
Releases 1.2, 2.1 and 3.0, second issue).

Contents
~~~~~~~~

The release is the frozen RTL (since commit ``e4c02d7``), its constraints
for function and shift mode, and the layout that the flow builds from them
on the fixed L-shaped outline. The layout carries 825 spare cells in 24
groups for metal-only changes. Its nine scan chains are ordered along the
clock tree, which took the hold buffers from 11,627 to 4,184 (run 018,
which also gives the worst paths, the ``advance`` net and the broadcast
nets). The hand-off views are build products and are not in the repository.
They are rebuilt from the release commit by::

    make signoff SIGNOFF_ARGS=--release

or, once the flow has run, by ``make handoff check-handoff``. Both leave
them in ``build/handoff``.

.. image:: images/routed.png
   :width: 240

The routed layout of release 1.0.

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
10% on the SRAMs' delay arcs, and 27 ps (setup) and 8 ps (hold) of clock
uncertainty. The SRAMs' setup and hold times carry no margin in this
release (see Faults of releases 1.0, 1.1 and 2.0).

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

Make targets
~~~~~~~~~~~~

The report targets below work on release 1.0's layout by default. Releases
2.0, 2.1 and 3.0 have the hold, clock and picture targets under their own
prefix (``make grade-hold-report``, ``lp-clock-report``, ...).

==============================  ===========================================================
target                          does
==============================  ===========================================================
``make handoff-ports``          port timing of both modes at SS and FF
``make hold-report``            hold buffers by kind of path, scan neighbours' clock
                                arrival and distance
``make path-report``            worst paths, ``advance`` and the broadcast nets of the last
                                sign-off run
``make clock-report``           skew, insertion delay and clock-pin slew at every corner
``make picture-routed``         the picture of release 1.0's routed layout above
``run_front_end.sh``            the front-end units of ``make -C tests/unit`` on their own
(in ``tests/unit``)
``run_mutants.py``              the four tag-array mutants against the tile fetch unit
(in ``tests/unit``)             runs, each expected to fail
==============================  ===========================================================

Estimates and what was not checked
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Power (71.2 mW at TT on the reference frame, 54.5 mW of it in the SRAMs)
  and IR drop rest on the SRAMs' typical-only views and the specification's
  stated macro power, so they are estimates. The SRAMs' delay arcs carry a
  10% derate for the same reason, but their setup and hold times do not.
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
