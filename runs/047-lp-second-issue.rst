047: release 2.1's second issue signed off, figures recorded
============================================================

``make signoff-lp LP_SIGNOFF_ARGS=--record`` ran in the working build.
It wrote the mended copy (``fixes/grade.patch``), synthesized it, made the
link valids' change on release 2.1's final database in the flow variant
``fixes`` (two branches of spare buffers, run 046), signed that layout
off, ran the own checks and built the views, in 21 minutes for the
sign-off and about 5 for the rest::

    PASS  bench        16 of 16 items passed, 123 s
    PASS  crossings    6 of 6 items passed, 178 s
    PASS  equiv        6 of 6 items passed, 220 s
    PASS  slack        36 of 36 items passed, 285 s
    PASS  drc          3 of 3 items passed, 1213 s
    PASS  mutants      2 of 2 items passed, 1301 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS wrp_1200_lp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    [INFO FLW-0802] Skew, insertion delay and clock-pin slew are within their limits.
    SCAN PASS: 9 chains
    RESET PASS
    SLVT share 8.8%, limit 28.0%
    DROPIN PASS wrp 257.04 x 257.04 um: outline, 319 pins (2 supply), their order and the M9 grid as in build/grade1200/handoff/wrp.lef

Against the first issue (run 037):

================================  ==================  ==================
figure                            first issue (037)   second issue (047)
================================  ==================  ==================
setup SS / hold FF, function      +21.2 / +9.5 ps     +21.2 / +8.5 ps
worst hold at an SRAM input, FF   +13.5 ps (derived)  +8.5 ps
worst setup to an SRAM input, SS  not taken           +45.6 ps
``rst_n`` to ``axi_arvalid``, S   none                +80.7 ps
window, cycles                    22,957              22,957
power at TT                       47.74 mW            47.74 mW
wire, um                          620,417             620,794
cells of the layout               80,968              80,968
synthesized cells                 68,166              68,447
timing exceptions                 15                  16
lines / branches covered          99.9% / 99.5%       99.3% / 98.6%
mutants caught, of 30 / of 20     26 / 17             26 / 17
================================  ==================  ==================

The block's worst hold is now at an SRAM input, ``addr_in[2]`` of inset
bank 3, where the SRAM's hold time went from 50.0 to 55.0 ps. The first
issue's figure there is that slack plus the 5.0 ps. The SRAM figures come
from an OpenSTA session of the sign-off's own inputs
(``find_timing_paths`` to the SRAM input pins). The ``rst_n`` path to
``axi_arvalid`` is the tightest output path at every corner (+188.9 ps at
TT, +249.1 ps at FF). The mutant draw and its seven survivors are the
first issue's (``runs/mutants.rst``). Coverage fell because the checks'
new flag adds lines and branches that the bench, which never raises
``scan_en``, does not reach.

The abstract equals release 2.0's byte for byte, so the drop-in check
passes as before, and the scan chains keep their lengths (2,750 or 2,751
and 87).
