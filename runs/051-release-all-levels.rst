051: release run of every level at one commit
=============================================

A fresh clone of commit ``d0b5a87`` ran ``make signoff`` from an empty
build folder on 8 threads and exited 0 after 3 h 49 min (13,746 s wall,
13.9 GB peak memory of one process). A clean-clone CI run of the same
commit ran beside it for its first 59 minutes. The target rebuilt release
1.0 from synthesis to GDS, applied the ECOs of releases 1.1 and 1.2 and
the second issue's ECO of 1.2, built releases 2.0, 2.1 and 3.0 from
synthesis to GDS with the second issue's ECO on 2.1 and 3.0, and signed
off all six levels, each with its figures record compared, with
``signoff/pending`` empty::

    SIGNOFF PASS wrp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS wrp_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS wrp_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS wrp_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS wrp_1200_lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS wrp_1200_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The five levels after 1.0 ran with ``--release``. The record check passed
at every level (``PASS record 16 of 16``), so each level's figures equal
those in ``runs/signoff.csv``.

The link and scan-shift checks of the second issues, and their runs on the
first issues, where they must fail::

    check-link-reset: PASS seed 1, 6 resets, no valid high at 476 clk edges with rst_n low      (1.2, 2.1, 3.0)
    check-shift-checks: PASS, seeds 1 2 3 4                                                     (1.2, 2.1, 3.0)
    check-link-reset: FAIL (exit 1) LINK FAIL: seed 1, 20 clk edges with rst_n low and a valid or flag high   (1.1)
    check-shift-checks: FAIL, seeds 1 2 4 of 1 2 3 4                                            (1.1)
    check-link-reset: FAIL (exit 1) LINK FAIL: seed 1, 21 clk edges with rst_n low and a valid or flag high   (2.1, first issue)
    check-shift-checks: FAIL, seeds 1 2 3 4 of 1 2 3 4                                          (2.1, first issue)

Own checks and views at each level:

=======  ==============  ========  =====  ======  ==========================================
release  clock tree      scan      reset  SLVT    views
=======  ==============  ========  =====  ======  ==========================================
1.0      within limits   9 chains  PASS   8.8%    built; the bad-input runs of the own
                                                  checks all failed (``check-fails: 7 of 7``)
1.1      within limits   9 chains  PASS   8.8%    ``build/handoff``: every file but the GDS
                                                  (write time) equal to run 023's SHA-256
1.2      within limits   9 chains  PASS   8.8%    ``MANIFEST`` equal to the working build's
                                                  (runs 047-049) byte for byte; abstract equal to
                                                  1.1's; drop-in PASS; GDS ``a015f134...``
                                                  as committed
2.0      within limits   9 chains  PASS   10.3%   drop-in PASS against the 1.x abstract
2.1      within limits   9 chains  PASS   8.8%    abstract equal to 2.0's; drop-in PASS;
                                                  ``MANIFEST`` equal to the working build's
                                                  but the GDS (write time)
3.0      within limits   9 chains  PASS   9.6%    ``ABSTRACT PASS 10 items`` against 2.1's;
                                                  ``MANIFEST`` equal to the working build's;
                                                  GDS ``b56dc425...`` as committed
=======  ==============  ========  =====  ======  ==========================================

"Within limits" is the clock tree check's line ``Skew, insertion delay and
clock-pin slew are within their limits``. Each view check also ran on its
bad copies, which failed as they must. Release 1.2's MTBF report gives
3.2e14 years per block at SS and 5.6e36 at TT, and ``make
eco2-sync-fails`` failed the MTBF script on 1.1's layout (0.64 years) asked
for three flops, as it must.

Figures of the sign-off at each level:

=======  ==========  =========  ==========  ========  =======  ================  ======================
release  setup SS    hold FF    power TT    window    IR drop  lines / branches  mutants caught, of 30
         (ps)        (ps)       (mW)        (cycles)           covered           / of 20 (control)
=======  ==========  =========  ==========  ========  =======  ================  ======================
1.0      +18.8       +9.4       71.17       23,416    2.24%    99.9% / 99.5%     28 / 18
1.1      +18.8       +9.4       70.88       23,405    2.22%    99.9% / 99.5%     28 / 18
1.2      +18.9       +9.4       70.88       23,463    2.22%    99.4% / 98.8%     28 / 17
2.0      +24.5       +8.0       73.72       23,433    2.35%    99.9% / 99.5%     27 / 17
2.1      +21.2       +8.5       47.74       22,957    1.55%    99.3% / 98.6%     26 / 17
3.0      +19.5       +8.7       47.95       22,957    1.71%    99.3% / 98.6%     26 / 17
=======  ==========  =========  ==========  ========  =======  ================  ======================

Setup and hold are the worst over both modes and all corners. The mutant
figures are the mutant check's own lines, for example ``26 of 30 caught
(1 others proved equivalent)`` and ``17 of 20 caught (0 others proved
equivalent, 1 set aside)`` for 2.1 and 3.0.

Release 1.0's views are built and checked in ``build/handoff`` and then
replaced there by release 1.1's, which the ECO's target writes to the same
folder, so the run leaves no view of release 1.0. Its own checks ran on its
layout before that.

The mutant survivors of releases 1.2, 2.1 and 3.0 are those of runs 049,
047 and 048, mutant for mutant. The CI run beside this one passed all 38
steps in 58.7 minutes.
