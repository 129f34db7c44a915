045: release 1.2, with the other five levels rebuilt
====================================================

A fresh clone of commit ``6c9860b`` ran ``make signoff`` from an empty
build folder in 147 minutes, on 8 threads. A clean-clone CI run of the
same commit ran beside it for its first 22 minutes. The target rebuilt
release 1.0 from synthesis to GDS and signed it off with the figures
record compared, applied release 1.1's ECO and signed it off, applied
release 1.2's ECO on 1.1's database and signed it off with the release
bars, ran 1.2's own checks and reports side by side, built its views and
held its abstract and GDS view, and then built and signed off releases
2.0, 2.1 and 3.0 as in run 042. It exited 0 with
``signoff/pending`` empty::

    SIGNOFF PASS wrp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS wrp_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS wrp_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS wrp_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS wrp_1200_lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS wrp_1200_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every level's figures equal its record in ``runs/signoff.csv``, which the
record check compared at all six levels (release 1.2's from run 044).
Release 1.2's part::

    SIGNOFF PASS wrp_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    [INFO FLW-0802] Skew, insertion delay and clock-pin slew are within their limits.
    SCAN PASS: 9 chains
    RESET PASS
    SLVT share 8.8%, limit 28.0%
    PASS abstract: build/eco2/handoff/wrp.lef equals build/handoff/wrp.lef
    DROPIN PASS wrp 257.04 x 257.04 um: outline, 319 pins (2 supply), their order and the M9 grid as in build/handoff/wrp.lef
    PASS gds checksum: build/eco2/handoff/wrp.gds 2cf6dd8ccdf305906dfc6ea1c6a86928381f33d29c3200388fe0d792da0e17fe as in eco2/wrp.gds.sha256

The ECO chose the same spares and gave the same layout. Release 1.2's
``MANIFEST`` equals run 044's byte for byte, its GDS view included, and
so do the slack table of ``make eco2-endpoints`` and the MTBF report
(3.3e14 years per block at SS). ``make eco2-sync-fails`` failed the MTBF
script on 1.1's layout asked for three flops, as it must.

Releases 1.0, 1.1, 2.0, 2.1 and 3.0 gave their figures of run 042 again.
Release 3.0's ``MANIFEST``, its GDS view included, equals that of the
working build. The run took 36 minutes more than run 042, most of it
release 1.2's sign-off, reports and views.
