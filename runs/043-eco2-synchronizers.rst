043: release 1.2, the synchronizer ECO on release 1.1's layout
================================================================

``make eco2`` runs ``flow/scripts/eco_sync.tcl`` on release 1.1's routed
database and then the flow's final report and GDS merge. Release 1.1's
ECO was rebuilt first from its own start, and its final DEF and netlist
came out byte for byte as before. The stage takes under a minute on 8
threads.

Choice of the third flops
-------------------------

The script reads 1.1's extracted parasitics and tries every free spare
flop within 80 um of each stage 2, wired through the nearest free gate of
the kind it needs (a NOR2 with the core reset for the request, an inverter
for the reset). A trial net gets the capacitance of its length. The
slack from stage 2 to the candidate's ``D`` at the slow corner, in the
flow's timer, decides. A few lines of the log's table::

    request candidate spare_regs_flop_0 at 15.7 um with spare_regs_nor2_4: 665.6 ps
    request candidate spare_area11_flop_0 at 49.0 um with spare_area11_nor2_0: 572.7 ps
    request candidate spare_area09_flop_2 at 52.4 um with spare_area09_nor2_2: 588.3 ps
    reset candidate spare_area17_flop_0 at 20.0 um with spare_area17_inv_0: 717.3 ps
    reset candidate spare_area05_flop_2 at 35.0 um with spare_area05_inv_5: 690.8 ps
    reset candidate spare_periph_fetch_flop_0 at 45.7 um with spare_periph_fetch_inv_3: 710.0 ps
    reset candidate spare_regs_flop_3 at 48.4 um with spare_regs_inv_5: 690.5 ps

The clock arrival shows in the reset's list: the ``periph_fetch`` group,
46 um away on a leaf about 10 ps later, gives 19 ps more than
``area05`` at 35 um. The nearest group won for both synchronizers:

==================  ==========================  ======================================
synchronizer        third flop                  gates
==================  ==========================  ======================================
request             ``spare_regs_flop_0``       ``spare_regs_nor2_4`` (stage 2 and the
                                                core reset)
``rst_n``           ``spare_area17_flop_0``     ``spare_area17_inv_0`` (to its ``D``),
                                                ``spare_area17_nor2_0`` and
                                                ``spare_area17_inv_3`` (the reset into
                                                the root inverter ``rebuffer4466``)
==================  ==========================  ======================================

Failed attempts
---------------

The first attempt took the request's reset from ``net4360``, the reset
leaf at its stage 2. The router's log said that it had continued three
nets from parts of wires that the incremental global route took off (its
message is in ``tools/README.rst``), and a comparison of the DEF's wires and vias above M5 with release 1.1's
found one changed net, ``net4360``, whose vias to M6 were gone. A net that
gains a pin is routed again by the incremental global route, which took
its wire off the held layers and rerouted it on M2 to M5. The script now
takes the reset from the reset tree's nearest net with the reset's
polarity and no wire above M5 (``net4983``, 10.9 um from stage 2), and it
stops before joining any net with wire above M5 (FLW-0742).

The pins that leave their nets are cut by pruning only the branch of wire
that served them. The first pruning looked for wire on M1 only and removed
nothing at the flops' ``D`` pins, which are also reached on an M2 shape; it
would have left ``net6209`` on the ``pclk`` synchronizer's first stage. It
now matches pin shapes on every layer and stops if any wire is left on a
cut pin (FLW-0739). ``net6209`` reaches that pin from an M6 trunk: 6 of
its 131 wire items, on M2 to M5, were removed, and its M6 and M7 wire
stayed.

The next layout passed a trial sign-off except for the record, but the
scan shift check failed on chain 4::

    FAIL chain 4: length 370, true, 256 of 256 bits wrong, first after edge 370
    chain 4: 0 next stages after \u_core_reset.stage2$_DFF_P_

The chain ran from the reset's stage 2 through the root inverter and five
more buffers and inverters of the reset tree to ``u_coord.pixel[25]/SI``.
With the root taking the new reset, that scan input saw the reset function
of both stages. The script now finds such scan inputs by connectivity and
moves them to stage 2's own output with the same polarity (four
inversions, so straight onto stage 2's ``QN``). The chains then equal 1.1's
in order, length and polarity, and the inverter count of chain 4 falls
from 24 to 20.

Result
------

Thirteen pins were cut from nine nets and the router joined new pins to nine
nets, four of them new. Detailed routing cleared its one new marker in the
first pass and left release 1.1's 68 markers at the pixel pins against the
notch edge. No wire or via above M5 changed (the DEF comparison and the
sign-off's ``frozen`` check), and 1.1's abstract came out byte for byte.

=======================================  ==============  ==============
figure, ``signoff --only slack``         release 1.1     release 1.2
=======================================  ==============  ==============
setup WNS, hold WNS                      +18.8 / +9.4    +18.8 / +9.4
=======================================  ==============  ==============

The worst paths are 1.1's. The new paths' slack and the resolution times
are in run 044.
