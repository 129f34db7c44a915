048: release 3.0's second issue signed off, figures recorded
============================================================

``make signoff-compact COMPACT_SIGNOFF_ARGS=--record`` ran in the working
build after run 047. It wrote the mended copy of release 3.0, which takes
``fixes/grade.patch`` as 2.1's does, made the link valids' change on 3.0's
final database in the variant ``fixes``, signed it off, ran the own checks
and built the views, in 18 minutes for the sign-off::

    PASS  crossings    6 of 6 items passed, 163 s
    PASS  slack        36 of 36 items passed, 276 s
    PASS  rtl          7 of 7 items passed, 958 s
    PASS  drc          3 of 3 items passed, 1052 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS wrp_1200_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    [INFO FLW-0802] Skew, insertion delay and clock-pin slew are within their limits.
    SCAN PASS: 9 chains
    RESET PASS
    SLVT share 9.6%, limit 28.0%
    ABSTRACT PASS 10 items, build/compact/handoff/wrp.lef against build/grade1200lp/handoff/wrp.lef
    PASS gds checksum: build/compact/handoff/wrp.gds b56dc425018689b3ce14a6edfdd5a1f898c7a7e8151f797286b806f7a802a867 as in compact/wrp.gds.sha256

Against the first issue (run 041):

================================  ==================  ======================
figure                            first issue (041)   second issue (048)
================================  ==================  ======================
setup SS / hold FF, function      +19.5 / +8.7 ps     +19.5 / +8.7 ps
worst hold at an SRAM input, FF   +19.3 ps (derived)  +14.3 ps
worst setup to an SRAM input, SS  not taken           +107.5 ps
``rst_n`` to a pixel output, SS   none                +86.7 ps (``pix_eol``)
window, cycles                    22,957              22,957
power at TT                       47.95 mW            47.95 mW
IR drop                           1.71%               1.71%
wire, um                          630,372             630,740
cells of the layout               79,027              79,027
synthesized cells                 68,166              68,447
mutants caught, of 30 / of 20     26 / 17             26 / 17
GDS view SHA-256                  ``d628a1cc...``     ``b56dc425...``
================================  ==================  ======================

The worst hold stays on ``apb_pwdata[2]``, since the vertex SRAM's lead
(run 040) keeps 3.0's SRAM inputs further from their hold limit than
2.1's. The SRAM figures come from the same OpenSTA session as in run 047.
The ``rst_n`` path to ``pix_eol`` is the tightest output path at SS; at
TT and FF the first issue's register paths stay the tightest. The
mutants and their survivors are 2.1's again. The committed GDS checksum
was updated to this layout's fixed-date view before the run, and the
abstract still matches 2.1's by edge role.
