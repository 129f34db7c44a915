017: plain make signoff on the recorded figures
===============================================

A fresh clone of commit ``a924544``, which holds the figures that run 016
recorded, ran plain ``make signoff`` from an empty build folder in 20
minutes. The layout and every figure equalled run 016's, and the record
check, which compares the run's main figures with ``runs/signoff.csv``,
passed as well::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS wrp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The own checks passed, each failed on its bad input (7 of 7), and the
hand-off views were built and passed their check. The target exited 0.
