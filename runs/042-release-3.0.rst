042: release 3.0, with releases 1.0 to 2.1 rebuilt
==================================================

A fresh clone of commit ``440f528`` ran ``make signoff`` from an empty
build folder in 111 minutes, on 8 threads, with only light report runs
beside it. The target rebuilt release 1.0 from synthesis to GDS and signed
it off with the figures record compared, applied the ECO and signed off
release 1.1, built and signed off releases 2.0 and 2.1 with the release
bars, and then built release 3.0 from synthesis to GDS, signed it off with
the release bars, ran its own checks, built its hand-off views, held its
abstract to release 2.1's by edge role and its GDS view to the released
checksum. It exited 0 with ``signoff/pending`` empty::

    SIGNOFF PASS wrp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS wrp_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS wrp_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS wrp_1200_lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  slack        36 of 36 items passed, 195 s
    PASS  power        4 of 4 items passed, 721 s
    PASS  ir           2 of 2 items passed, 811 s
    PASS  mutants      2 of 2 items passed, 905 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS wrp_1200_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every level's figures equal its record in ``runs/signoff.csv``, which the
record check compared at all five levels (release 3.0's from run 041). Own
checks of release 3.0::

    PASS utilization: 66.09% of the L core (39558 um2), target 66 +- 1.5
    FAIL utilization: 66.09% of the L core (39558 um2), target 54 +- 1.5     (expected)
    FAIL utilization: 55.23% of the L core (47350 um2), target 66 +- 1.5     (expected)
    clk   slow         230.9     317.8      86.8
    [INFO FLW-0802] Skew, insertion delay and clock-pin slew are within their limits.
    SCAN PASS: 9 chains
    RESET PASS
    SLVT share 9.6%, limit 28.0%
    ABSTRACT PASS 10 items, build/compact/handoff/wrp.lef against build/grade1200lp/handoff/wrp.lef
    PASS gds checksum: build/compact/handoff/wrp.gds d628a1ccb83e16c3c26f0f1e3ffa1447a1fa1e7a01fb0e07d698be82ebeeba6c as in compact/wrp.gds.sha256

Release 3.0's figures are those of run 041: 47.95 mW on the workload at
TT, setup +19.5 / +176.4 / +226.6 ps and hold +27.8 / +13.8 / +8.7 ps at
SS / TT / FF, a window of 22,957 cycles, IR drop 1.71%, a 55,432 um2 box.
The views passed ``check-handoff`` with two instances, one mirrored, and a
copy in each orientation, and each hand-off, abstract and checksum check
failed on its bad inputs.

The clean rebuild gave release 3.0's views byte for byte as in run 041,
the GDS included: its ``MANIFEST`` equals run 041's, so a rebuilt GDS can
be compared with the released one by its SHA-256 (``d628a1cc...``).
Release 2.1's views other than the GDS have run 038's SHA-256; the GDS of
releases 1.0 to 2.1 carries its write time and differs on every rebuild by
that alone. Release 2.1's abstract again passed the drop-in check against
2.0's.
