016: whole sign-off passes
==========================

A fresh clone of commit ``0c442fe``, the frozen RTL with the two new bench
frames, ran ``make signoff SIGNOFF_ARGS=--record`` from an empty build
folder. The layout came out as in run 015, since the RTL, the scripts and
the thread count were the same, and the flow took about 5 minutes on 8
threads. The whole target took 22 minutes.

The sign-off ended ``SIGNOFF PASS`` with 28 checks passed::

    PASS  bench        16 of 16 items passed, 92 s
    PASS  coverage     3 of 3 items passed, 148 s
    PASS  slack        36 of 36 items passed, 245 s
    PASS  gatesim      24 of 24 items passed, 687 s
    PASS  mutants      2 of 2 items passed, 1048 s
    PASS  ir           2 of 2 items passed, 1110 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS wrp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The mutant check caught 27 of 30 mutants over all modules (26 needed) and
17 of 20 in control logic (14 needed). ``--record`` renewed
``runs/signoff.csv`` with this layout's figures, so the record check was
not compared in this run. The kit has no antenna rules, and the
configuration freezes nothing and lists no rebuilt view or fault, so those
checks had nothing to judge.

=========================  ====================================
figure                     run 016
=========================  ====================================
setup WNS, SS / TT / FF    +31.4 / +252.4 / +301.1 ps
hold WNS, SS / TT / FF     +23.4 / +15.9 / +8.1 ps
shift mode                 setup +6,718 ps (SS), hold +8.1 ps
                           (FF)
window of the reference    23,416 cycles on the RTL, the
frame                      synthesized and the final netlist,
                           from three random starts and all ones
lines, branches covered    99.9%, 99.5%
IR drop                    2.18% (15.3 mV)
power                      70.9 mW, 54.5 mW of it SRAMs
router violations, DRC     0, 0
synthesized cells          66,655 and nine SRAMs
placed cells, area         86,488, 15,128 um2
wire length                619,627 um
=========================  ====================================

The project's own checks in the same target gave the figures of run 015,
and each failed on its bad input. The hand-off views were built and passed
their check. Power and IR drop rest on the SRAMs' typical-only views and
the stated macro power, and are estimates.
