014: whole sign-off of the routed layout
========================================

The layout of run 013, rebuilt from the RTL with the dead register bits
narrowed, was signed off whole with ``signoff run signoff/wrp.toml --record``
(17 minutes, about 28 GB). It ended ``SIGNOFF FAIL`` with 26 checks passed,
mutants open on the pending list, and one failure::

    FAIL  rtl   116 of 21826 registers' next states differ from the RTL:
                u_composite.sum_s1[0][10], u_composite.sum_s1[0][7], ...

Every one of them was a bit of the two rounding registers that had just been
narrowed to ``[17:7]`` and ``[19:7]``. The comparison pairs register bits by
index, and the netlist numbers them from 0. The two registers are now
declared from 0, with the same arithmetic, and the netlist was rebuilt.

=======================  ==============================
figure                   run 014
=======================  ==============================
setup WNS, SS / TT / FF  +25.5 / +244.5 / +292.6 ps
hold WNS, FF / TT / SS   +8.4 / +16.0 / +28.2 ps
clock skew, latency      32.9 ps, 285 ps (SS)
clock-pin slew           26.6 ps
IR drop                  2.22% (15.5 mV)
power                    71.2 mW, 54.5 mW of it SRAMs
router violations, DRC   0, 0 (69,579 stock markers)
placed cells             87,120 (15,096 um2)
=======================  ==============================

The rtl, equiv, slack and gatesim checks were run again on the rebuilt
layout; ``README.rst`` gives that result. Power and IR drop rest on the
SRAMs' typical-only views and the stated macro power, and are estimates.
