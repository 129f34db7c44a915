046: release 1.2's second issue, trial sign-off on the first wiring
===================================================================

The link valids' change ran on release 1.2's database after the
synchronizer change, with one spare buffer carrying ``rst_n`` from its
input buffer to all four AO21 gates, and ``signoff run
signoff/wrp_eco2.toml`` ran in the working build on that layout, with the
patched RTL and constraints. Every check passed but the figures record,
which still held the first issue's synthesis::

    PASS  bench        16 of 16 items passed, 140 s
    PASS  crossings    6 of 6 items passed, 188 s
    PASS  slack        36 of 36 items passed, 308 s
    PASS  equiv        6 of 6 items passed, 326 s
    PASS  frozen       16 of 16 items passed, 342 s
    PASS  exceptions   3 of 3 items passed, 953 s
    PASS  mutants      2 of 2 items passed, 1299 s
    PASS  rtl          7 of 7 items passed, 1931 s
    FAIL  record       13 of 16 items passed, 0 s
            fail excepted_endpoints: 2520, recorded as 2500 (within 0.02)
            fail exceptions: 16, recorded as 15 (within 0.02)
            fail synth_cells: 67320, recorded as 69661 (within 1.39e+03)
    SIGNOFF FAIL wrp_eco2 (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

``crossings`` takes ``rst_n`` to the four ports with no complaint, since
they are no register, and ``exceptions`` and ``slack`` time the new bound.
The ``rst_n`` paths were the tightest output paths at SS, with 155.4 ps to
spare (``rst_n`` to ``axi_arvalid``), against the ECO's own estimate of
90.6 ps from global-route parasitics. Hold at FF stayed at +9.4 ps, on a
scan input. With the SRAM check derate the worst hold at an SRAM input is
+11.5 ps at FF and the worst setup to one +121.1 ps at SS (an OpenSTA
session of the sign-off's own inputs, ``find_timing_paths`` to the SRAM
input pins). The synthesized netlist has 2,341 fewer cells than the first
issue's; only the equivalence check reads it.

The same wiring on release 2.1 missed. The ECO's estimate gave ``rst_n``
to ``axi_arvalid`` -6.2 ps at SS against 393.3 ps, with a 294 ps edge out
of the one buffer, which drove 37.1 fF::

     2   13.9  110.3   70.8   75.0 ^ input182/Y (BUFx2_ASAP7_75t_R)
     4   37.1  294.4  166.7  241.7 ^ spare_area11_buf_0/Y (BUFx2_ASAP7_75t_R)
     1    3.2   57.9  109.3  351.0 ^ spare_regs_ao21_3/Y (AO21x1_ASAP7_75t_R)
     1    6.4   44.6   46.0  397.0 ^ output268/Y (BUFx2_ASAP7_75t_L)
                              -6.2   slack (VIOLATED)

The script now carries ``rst_n`` in two branches, one to the AXI port and
one to the pixel stream, each from its own spare buffer beside the input
buffer, with a spare buffer about every 80 um. On 2.1's estimate that gave
+47.0 ps to ``axi_arvalid`` (edges of 69 to 117 ps) and +113 ps to the
pixel outputs, and the record runs 047 to 049 are on that wiring.
