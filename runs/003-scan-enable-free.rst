003: scan_en free from the floorplan on (failed)
=================================================

The function-mode constraints hold scan_en at 0, so the scan inputs of the
flops are never timed and the shift paths, flop to flop along the chains,
would get no hold repair. Sign-off's shift mode times them. We wrote a
flow copy of the constraints, ``constraints/wrp_flow.sdc``, that leaves
scan_en free and false, and gave it to the whole flow.

The landing checks after global placement failed, and timing-driven global
placement went wrong long before that. The placer's last timing pass saw a
worst slack of -2.64 ns and a TNS of -43.9 ns, where run 002 saw -54 ps and
-0.68 ns. The landing checks then stopped the run::

    FAIL unconstrained endpoint u_side_gate.u_icg/SE
    [ERROR FLW-0641] 22293 checks failed after global placement.

Every SE pin is an endpoint with no timed path once scan_en is false, and
the landing check counts each one. The placer's slack of -2.6 ns we did not
trace to a path. The only difference from run 002 is scan_en, whose 22,302
loads hang unbuffered on the port until its tree is built after global
placement, and which the case analysis had taken out of timing altogether.

Fix
---

Floorplan and placement keep the function-mode constraints. The flow copy
is read only behind the clock tree, where scan_en has its buffer tree and
hold repair matters (run 005 on). Run 004 placed with that split.

=================================  ==============  ==============
figure                             003             004
=================================  ==============  ==============
constraints in placement           scan_en free    scan_en at 0
worst slack in global placement    -2,637 ps       -28 ps
TNS in global placement            -43,910 ps      -150 ps
landing checks                     22,293 fail     pass
=================================  ==============  ==============
