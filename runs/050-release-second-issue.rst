050: release run of the second issues, first three levels
=========================================================

A fresh clone of commit ``91efb0c`` ran ``make signoff`` from an empty
build folder on 8 threads, beginning at 13:12, with two clean-clone CI
runs beside it for its first 55 minutes. By the time this record was
written, 2 h 35 min in, it had rebuilt release 1.0 from synthesis to GDS
and signed off releases 1.0, 1.1 and 1.2 with their figures records
compared, run every own check and view check of the three, and passed the
link and scan-shift checks and their bad-input runs. It was then building
release 2.0 and was stopped there, so it gives nothing for releases 2.0,
2.1 and 3.0::

    SIGNOFF PASS wrp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    check-link-reset: PASS seed 1, 6 resets, no valid high at 476 clk edges with rst_n low
    check-shift-checks: PASS, seeds 1 2 3 4
    check-link-reset: FAIL (exit 1) LINK FAIL: seed 1, 20 clk edges with rst_n low and a valid or flag high, 0 other failures
    check-shift-checks: FAIL, seeds 1 2 4 of 1 2 3 4
    SIGNOFF PASS wrp_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS wrp_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    [INFO FLW-0802] Skew, insertion delay and clock-pin slew are within their limits.
    SCAN PASS: 9 chains
    RESET PASS
    SLVT share 8.8%, limit 28.0%
    DROPIN PASS wrp 257.04 x 257.04 um: outline, 319 pins (2 supply), their order and the M9 grid as in build/handoff/wrp.lef
    PASS gds checksum: build/eco2/handoff/wrp.gds a015f13495b940a4f99357a1183db2511e3dc01b97bd281af790a0cc90aba6a5 as in eco2/wrp.gds.sha256

Release 1.2's second issue passed with the release bars, its record of run
049 compared (``PASS record 16 of 16``), and its ``MANIFEST`` equals that of
the working build byte for byte, the GDS view included. Its slack table
(``make eco2-endpoints``) gives the first issue's figures on every path
from both stages 2 and both third flops, +11.7 ps of hold at FF from the
reset's stage 2 among them. The MTBF report gives 3.2e14 years per block
at SS and 5.6e36 at TT, against 3.3e14 and 5.7e36 for the first issue; per
synchronizer the figures are those of run 044 within rounding, and the
block figure moved with its last digit. ``make eco2-sync-fails`` failed the
MTBF script on 1.1's layout asked for three flops, as it must.

Releases 1.0 and 1.1 gave their figures of run 045 again. The run was
slower than run 045 while the CI runs shared the machine (about 45 minutes
for release 1.0's part and 55 for 1.1's, against 35 and 30).
