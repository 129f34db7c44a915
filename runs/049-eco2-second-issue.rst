049: release 1.2's second issue signed off, figures recorded
============================================================

``make eco2`` ran the synchronizer change and then the link valids'
change, with the two branches of run 046, on release 1.1's database.
``signoff run signoff/wrp_eco2.toml --record`` then signed the layout off
in the working build, and the own checks and views followed as ``make
signoff-eco2`` runs them, without the MTBF and slack reports, which need
release 1.1's sign-off beside it. A first attempt at the record run was
killed by the kernel's out-of-memory handler after six minutes, when a
second whole sign-off started beside it; the run below is the one that
followed alone::

    PASS  crossings    6 of 6 items passed
    PASS  slack        36 of 36 items passed
    PASS  equiv        6 of 6 items passed
    PASS  frozen       16 of 16 items passed
    PASS  mutants      2 of 2 items passed, 1222 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS wrp_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    [INFO FLW-0802] Skew, insertion delay and clock-pin slew are within their limits.
    SCAN PASS: 9 chains
    RESET PASS
    SLVT share 8.8%, limit 28.0%
    PASS abstract: build/eco2/handoff/wrp.lef equals build/handoff/wrp.lef
    DROPIN PASS wrp 257.04 x 257.04 um: outline, 319 pins (2 supply), their order and the M9 grid as in build/handoff/wrp.lef
    PASS gds checksum: build/eco2/handoff/wrp.gds a015f13495b940a4f99357a1183db2511e3dc01b97bd281af790a0cc90aba6a5 as in eco2/wrp.gds.sha256

``frozen`` holds the base layers, pins, outline, ports and clock tree to
release 1.1's layout and every wire and via from V5 up, so the eight
spares and their wiring stay on M2 to M5. Against the first issue (run
044):

=================================  ==================  ==================
figure                             first issue (044)   second issue (049)
=================================  ==================  ==================
setup SS / hold FF, function       +18.8 / +9.4 ps     +18.9 / +9.4 ps
worst hold at an SRAM input, FF    +16.5 ps (derived)  +11.5 ps
worst setup to an SRAM input, SS   not taken           +121.1 ps
``rst_n`` to the four outputs, SS  none                +200.7 ps
                                                       (``axi_arvalid``)
window, cycles                     23,463              23,463
power at TT                        70.88 mW            70.88 mW
IR drop                            2.22%               2.22%
wire, um                           649,849             650,218
vias                               863,874             863,990
spares in use                      18                  26
synthesized cells                  69,661              67,320
mutants caught, of 30 / of 20      28 / 17             28 / 17
GDS view SHA-256                   ``2cf6dd8c...``     ``a015f134...``
=================================  ==================  ==================

The four ``rst_n`` paths keep 200.7 to 245.9 ps at SS, with the spare
buffers chosen at 130.5 um (AXI) and 156.9 um (pixels) of branch. The
SRAM figures come from the same OpenSTA session as in run 047. The mutant
survivors are the first issue's five. The synthesized netlist of the
patched RTL, which only the equivalence check reads, has 2,341 fewer cells.
