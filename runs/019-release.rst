019: release 1.0
================

A fresh clone of commit ``0cd5204`` ran ``make signoff
SIGNOFF_ARGS=--release`` from an empty build folder in 18 minutes, from
synthesis to GDS, the sign-off with the release bars, the own checks and
the hand-off views. ``signoff/pending`` was empty and the target exited 0::

    PASS  bench        16 of 16 items passed, 75 s
    PASS  coverage     3 of 3 items passed, 106 s
    PASS  equiv        6 of 6 items passed, 107 s
    PASS  slack        36 of 36 items passed, 184 s
    PASS  gatesim      24 of 24 items passed, 602 s
    PASS  ir           2 of 2 items passed, 770 s
    PASS  drc          3 of 3 items passed, 771 s
    PASS  mutants      2 of 2 items passed, 869 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS wrp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The layout equals run 018's, since the flow, its inputs and the thread
count were the same, and the record check compared it with the figures
that run 018 wrote. Only the bench moved: the mutant check now catches 28
of 30 mutants over all modules and 18 of 20 in control logic, and the RTL
runs take 12.6 s against 9.9 s. The kit has no antenna rules, and the
configuration freezes nothing and lists no rebuilt view, hardened block or
fault, so those checks had nothing to judge.

The own checks in the same target::

    PASS utilization: 54.72% of the L core (47350 um2), target 54.0 +- 1.5
    SCAN PASS: 9 chains
    RESET PASS
    SLVT share 8.8%, limit 28.0%
    [INFO FLW-0802] Skew, insertion delay and clock-pin slew are within their limits.
    check-fails: 7 of 7 checks failed as they should
    PASS hand-off views: 0 checks failed []

=========================  =====================  =====================
figure                     run 018                run 019
=========================  =====================  =====================
setup WNS, SS / TT / FF    +18.8 / +245.1 /       the same
                           +288.4 ps
hold WNS, SS / TT / FF     +28.6 / +14.7 / +9.4   the same
                           ps
shift mode                 setup +6,679 ps (SS),  the same
                           hold +9.4 ps (FF)
window, reference frame    23,416 cycles          the same
IR drop                    2.24% (15.7 mV)        the same
power (TT, workload)       71.2 mW, 54.5 of it    the same
                           SRAMs
placed cells, cell area    79,748, 14,583 um2     the same
wire length                649,613 um             the same
mutants, all / control     27 / 17 of 30 / 20     28 / 18
lines, branches covered    99.9%, 99.5%           the same
=========================  =====================  =====================

Hand-off views
--------------

``make handoff`` wrote these views into ``build/handoff`` (its
``MANIFEST``). They are not committed, and a rebuild from the same commit
gives the same files but the GDS, which carries the time it was written.
The shift models differ from run 018's, which were made before ``scan_en``
got its arcs.

::

    file                          bytes  sha256
    wrp.gds                   124189032  4c1c928343dda8d628568fcbd4dd333d5d4110d437b66d5d362a3eb7daa62640
    wrp.lef                       51241  b573777468a91011b9c3582754d20db2db62fcccc4d6e3c9d13a257e5ec1e58b
    asap7_tech_overlap.lef        20138  54c16d61f795db8feb29dfedd392242cce15c2e0cdafcc3ad58848e364fdf4c9
    wrp_func_ss.lib              851517  b613beebcfa98ca85e7bea8ead3ed9dc89614ea9e403cef2c57e29a01d6194f9
    wrp_func_tt.lib              839130  d6efe7f6abcc52af88ce07da3dc81b76ff1d8921e915291812860a3c87ea5c2f
    wrp_func_ff.lib              848946  15fd20372a9b662c0f0d192edefe2353afcfc93afdc7b89ff7809020b640fbfa
    wrp_shift_ss.lib             856535  832c5619b4c191681affc7bef0868c476c380c2457bb18fefbf118abc0a0cd1e
    wrp_shift_tt.lib             844095  abf4d7fc224b6c5f2b94f4be3ca4fe66cde858a7049a6b1d54fb979ac775d284
    wrp_shift_ff.lib             853868  9758c089a9f254fdd3171ad24360f751a868c2dc16fc82176e00df83668b77e9
    wrp.v                      15973149  42d374e1e2a3cda3210dd1ce95719a50d3688abd9ada3a5e4a939d5278aefcac
    wrp_pg.v                   18365706  eca179f5cc32de3df63a94beadb7d08c86c188c33e7d0b93cb151f6a36976f23
    wrp.spef                  103050348  3ff80296b33f00a67933ce1e25c233fd3ee3c854d5da5d56fabb8c801a14f987
    wrp_func.sdc                   4534  dd7fbb481daf915f8507fce505e3323bc0d1830f095262524e4caa9005baec07
    wrp_shift.sdc                  3707  8a4cd2ae385c0c477afbf456a2034716e47da205bfd0e0f877e6cb03337bf262
