038: release 2.1, with releases 1.0, 1.1 and 2.0 rebuilt
========================================================

A fresh clone of commit ``e5b0543`` ran ``make signoff`` from an empty
build folder in 136 minutes, on 8 threads, part of it beside a CI run on
the same machine. The target rebuilt release 1.0 from synthesis to GDS and
signed it off with the figures record compared, ran its own checks and
each own check on a bad input, applied the ECO and signed off release 1.1
with the release bars, built release 2.0 from synthesis to GDS and signed
it off with the release bars, and then built release 2.1 from synthesis to
GDS, signed it off with the release bars, ran its own checks, built its
hand-off views and held its abstract to release 2.0's. It exited 0 with
``signoff/pending`` empty::

    SIGNOFF PASS wrp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS wrp_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS wrp_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  equiv        6 of 6 items passed, 233 s
    PASS  slack        36 of 36 items passed, 341 s
    PASS  rtl          7 of 7 items passed, 924 s
    PASS  gatesim      24 of 24 items passed, 1000 s
    PASS  ir           2 of 2 items passed, 1091 s
    PASS  drc          3 of 3 items passed, 1158 s
    PASS  mutants      2 of 2 items passed, 1255 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS wrp_1200_lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every level's figures equal its record (runs 023, 030 and 037), which the
record check compared, and release 2.0's views other than the GDS have
run 031's SHA-256. Own checks of release 2.1::

    PASS utilization: 55.23% of the L core (47350 um2), target 54.0 +- 1.5
    clk   slow         255.3     332.2      76.8
    [INFO FLW-0802] Skew, insertion delay and clock-pin slew are within their limits.
    SCAN PASS: 9 chains
    RESET PASS
    SLVT share 8.8%, limit 28.0%
    DROPIN PASS wrp 257.04 x 257.04 um: outline, 319 pins (2 supply), their order and the M9 grid as in build/grade1200/handoff/wrp.lef

Release 2.1's figures are those of run 037: 47.74 mW on the workload at
TT, setup +21.2 / +169.0 / +220.3 ps and hold +26.4 / +14.8 / +9.5 ps at
SS / TT / FF, a window of 22,957 cycles, IR drop 1.55%, 68,166 cells at
synthesis and 80,968 in the final netlist. The views passed
``check-handoff`` with a copy in each of R0, MY, MX and R180, and each
hand-off and drop-in check failed on its bad inputs. The abstract is byte
for byte release 2.0's and 1.1's.

SHA-256 of the release 2.1 views, from
``build/grade1200lp/handoff/MANIFEST`` (13 files, 260,554,641 bytes; the
GDS carries the time at which it was written)::

    file                    bytes  sha256
    wrp.gds             120916422  253412b0ddb0849a4da58096858905562696ffdb66132031e80f5102def6a0b7
    wrp.lef                 51241  b573777468a91011b9c3582754d20db2db62fcccc4d6e3c9d13a257e5ec1e58b
    wrp_func_ss.lib        835336  835e37097ff64bf54c47052d22410de5d3e6e5c43bfcfef20da04a4f4ff0132d
    wrp_func_tt.lib        836361  574c59875a68de3affbdb5e76c8ca3b5dbf8081c8c9cc2ec1acea9ed6a1ae42b
    wrp_func_ff.lib        840505  42d433400ef2b28a13cb0741cda99e84b33a1c193e888010b136b10e7a4e317c
    wrp_shift_ss.lib       840325  b0dbcc589d9316b344597fe43e85ccb23e860c9c0d148a988506222a350c67b3
    wrp_shift_tt.lib       841301  97fa26e3b23d591afb0858b9a1a673b40b2991f44e4262fec22b8b91f9f96f83
    wrp_shift_ff.lib       845389  be55b50a323949e526379a1613061bf794762d67b7490121f5848a9732623834
    wrp.v                16206288  8c33368adf3ed01e00936ee972a75f5caf875b01a3b4731fcd20d154ac5719e6
    wrp_pg.v             18635445  c5dd016eca0cf7b2076591e207c015141bdc6dddb39b5954775b664bc88f9e7f
    wrp.spef             99697774  85a8bbcc73a227cef4a209f5209b2134aeb30c5b19245703d42e1cacf697e82d
    wrp_func.sdc             4547  972bc32ab27b09e0cc9ef4a950cec7442d1d22b63e3883f47ede219f8a54a7c5
    wrp_shift.sdc            3707  8a4cd2ae385c0c477afbf456a2034716e47da205bfd0e0f877e6cb03337bf262
