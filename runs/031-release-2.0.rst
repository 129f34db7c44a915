031: release 2.0, with releases 1.0 and 1.1 rebuilt
===================================================

A fresh clone of commit ``f468e9b`` ran ``make signoff`` from an empty
build folder in 71 minutes, on 8 threads. The target rebuilt release 1.0
from synthesis to GDS and signed it off with the figures record compared,
ran its own checks and each own check on a bad input, applied the ECO and
signed off release 1.1 with the release bars and built its hand-off views,
and then built release 2.0 from synthesis to GDS, signed it off with the
release bars, ran its own checks, built its hand-off views and held its
abstract to release 1.1's. It exited 0 with ``signoff/pending`` empty::

    SIGNOFF PASS wrp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS wrp_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  equiv        6 of 6 items passed, 129 s
    PASS  slack        36 of 36 items passed, 206 s
    PASS  rtl          7 of 7 items passed, 673 s
    PASS  ir           2 of 2 items passed, 914 s
    PASS  gatesim      24 of 24 items passed, 942 s
    PASS  drc          3 of 3 items passed, 996 s
    PASS  mutants      2 of 2 items passed, 1110 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS wrp_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The three levels' figures equal those of runs 023 (1.0 and 1.1) and 030
(2.0), which the record check compared. Own checks of release 2.0::

    PASS utilization: 55.04% of the L core (47350 um2), target 54.0 +- 1.5
    PASS pins: 317 signal pins, 0 off their side []
    clk   slow         255.0     334.1      79.0
    [INFO FLW-0802] Skew, insertion delay and clock-pin slew are within their limits.
    SCAN PASS: 9 chains
    RESET PASS
    SLVT share 10.3%, limit 28.0%
    DROPIN PASS wrp 257.04 x 257.04 um: outline, 319 pins (2 supply), their order and the M9 grid as in build/handoff/wrp.lef

The grade's views passed ``check-handoff`` with a copy in each of R0, MY,
MX and R180, and each hand-off and drop-in check failed on its bad inputs.
The grade's ``wrp.lef`` is byte for byte release 1.1's (the same SHA-256),
since the abstract holds only the outline, pins, grid and obstructions.

SHA-256 of the release 2.0 views, from ``build/grade1200/handoff/MANIFEST``
(13 files, 260,941,359 bytes; the GDS carries the time at which it was
written)::

    file                    bytes  sha256
    wrp.gds             121349516  39eef71149f7e0faeb7f45d77c5c4a8c7dc4fa4027068c54d193bae3d96e1ffb
    wrp.lef                 51241  b573777468a91011b9c3582754d20db2db62fcccc4d6e3c9d13a257e5ec1e58b
    wrp_func_ss.lib        835578  b5bff3e8b31d9f3a5ed775f7f3c2f7df12527348a9949a86fdee157a365e67d5
    wrp_func_tt.lib        846217  1cfb210dff838d485f0dc83a3698dd8546c631a22ca5ad163f1b4232c5f4e7b8
    wrp_func_ff.lib        839675  6c8674f960edbe99b82aa6f3ea66930aa46f7b7cfd5ad63793dc40ea05255bb1
    wrp_shift_ss.lib       840587  bae27adbe666636573a0fbdf2ed61382c85761559e95aaf085f51cd74402cd07
    wrp_shift_tt.lib       851164  3de151abd77e9893ab83c1e23c3d73fca40f833584256e59dc87a4c09e98f3d7
    wrp_shift_ff.lib       844540  9fb954db789d7c82937d07014dcdae2399cadfd98e59aa495cef61d9bae4344a
    wrp.v                16161948  32fbd4c6192ddcf82944024630ee925a3be2b19682596a14334e6cbb5f4021b6
    wrp_pg.v             18576915  785a4ba56ca89ec6b12a7c336f3677bae81f24bc9291d371a61bdc75b9db688c
    wrp.spef             99735724  161068262160191a80244b9db7edde682f86ef4c53929efcfa24c9a52b83fdce
    wrp_func.sdc             4547  972bc32ab27b09e0cc9ef4a950cec7442d1d22b63e3883f47ede219f8a54a7c5
    wrp_shift.sdc            3707  8a4cd2ae385c0c477afbf456a2034716e47da205bfd0e0f877e6cb03337bf262

The three levels ran one after the other (1.0 in 20 minutes, 1.1 in 29 and
2.0 in 22), since each sign-off run takes most of the machine's memory.
Nothing was left unchecked beyond what the release notes list.
