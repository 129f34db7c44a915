021: ECO with joined nets, held layers kept
===========================================

The ECO now takes the wire off the six nets that lose a pin and keeps the
wire of the eleven that only gain one (nine write data complements, the
table hit and the error register's run qualifier). The 12 new nets and the
joined pins are routed on M2 to M5, in under 5 seconds with 8 threads::

    [INFO FLW-0709] ECO: 12 spares used; routed again: spare_regs_low_0 spare_regs_low_1
      spare_regs_low_2 spare_regs_low_3 u_regs._0586_ u_regs._1082_; joined: _0087_ ...

Sign-off checks on the result (``signoff run signoff/wrp_eco.toml --only
frozen,routing,antenna`` and ``--only
equiv,rtl,structure,crossings,slack,clocks,electrical``)::

    PASS  frozen       16 of 16 items passed, 128 s
    PASS  routing      6 of 6 items passed, 336 s
    PASS  equiv        6 of 6 items passed, 54 s
    PASS  rtl          7 of 7 items passed, 560 s
    PASS  slack        36 of 36 items passed, 169 s
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=29

Equivalence was proved against the synthesized patched RTL, and the RTL
check against the patched RTL. The worst slack of every mode and corner is
that of release 1.0, since the change reaches only paths with over 180 ps to
spare. Wire grew by 133 um (649,613 to 649,746 um), all of it on M2 to M5.

Slack at the endpoints that the change reaches, timed again on each run's
sign-off inputs (``scripts/eco_endpoints.py``, release 1.0 from run 019)::

    mode  corner endpoint                        setup before hold before setup after hold after
    func  SS     error register D                +471.3       +184.2      +415.8      +202.8
    func  SS     table entry clock gate ENA (32) +224.4       +301.7      +180.3      +337.8
    func  FF     error register D                +656.1       +86.9       +629.1      +99.6
    func  FF     table entry clock gate ENA (32) +550.6       +144.9      +533.8      +159.7

The own checks on this layout passed: scan shift through all 9 chains,
skew, insertion delay and clock-pin slew at every corner, the SLVT share
(8.8%) and the reset check on the patched RTL. The bench, gate-level runs,
coverage and mutants had not yet run on the patched copy, since its bench
patch was still being written.
