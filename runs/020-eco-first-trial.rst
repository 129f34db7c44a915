020: first ECO trial, a held via lost
=====================================

The first version of ``flow/scripts/eco_falloff.tcl`` wired the 12 spares of
the register file's group into release 1.0's routed database (the copy that
make rebuilds, identical to run 019's), took the wire off every net whose
pins changed, and routed those 29 nets again with the signal layers set to
M2 to M5. The router closed with no violation of its own (the 68 markers at
the notch edge are the same as in 1.0's route). The frozen check of
``signoff/wrp_eco.toml`` then failed on the held layers::

    FAIL  frozen       14 of 16 items passed, 94 s
            fail layer/V5: 1 changes: _0095_ (VIA56 gone from 6.684 91.6)
            fail layer/M6: 1 changes: _0095_ (VIA56 gone from 6.684 91.6)
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=30

``_0095_`` is the complement output of one held write data bit, which the
new range check only reads. In 1.0 it climbs to M6 once, near the APB pins
at the left edge. Destroying its wire and routing it again on M2 to M5 took
that via away. Base layers, pins, pin order, outline, ports and the clock
tree were unchanged.

The fix was to route again only the nets that lose a pin (the four tie nets
of the group, the shadow write net that leaves the two table decode gates,
and the error register's old next-state net), and to keep the wire of each
net that only gains a pin, so that the router joins the new pin to it. Run
021 has the result.
