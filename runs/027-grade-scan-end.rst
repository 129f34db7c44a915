027: one-multiplier filters, and function logic moved onto a chain end
=====================================================================

With the filters rewritten (run 026), the placed design fills 55.04% of
the L core and the floorplan check passed. Setup at SS after routing came
to +18.8 ps. The whole sign-off with ``--record`` then failed twice on the
same fault, in its two equivalence checks::

    FAIL  equiv        5 of 6 items passed, 404 s
        fail registers: 34 of 21934 registers' next states differ from the synthesised netlist: u_inset_fetch.in_use[46], u_inset_fetch.r_direct[0], ...
    FAIL  rtl          5 of 6 items passed, 932 s
    SIGNOFF FAIL wrp_1200 (not signed off): 26 passed; failed: equiv, rtl

The bench on the final netlist passed (``gatesim``), so no frame of the
bench reached the difference. The project's own equivalence job found the
placed netlist equal and the tree step's netlist not. In the placed
netlist the old end of chain 0, ``u_inset_fetch.gen_slot[46].entry_x[6]``,
drives an inverter of the tag compare (``_12837_``), and the scan output's
buffers hang behind that inverter and a repair inverter after it. The scan
ordering after the tree finds the buffer to move onto the new last flop by
climbing from ``scan_out[0]`` through buffers and inverters, and it climbed
through both shared inverters. It moved the compare's inverter onto
``compare_flags[0]``, the new last flop, and so changed the tag compare of
slot 46.

The climb now stops at the first net that has loads besides the path to
the port, and moves only the buffer below it (``grade1200/flow.patch``).
The tree step's netlist and the final netlist were then proved equal to the
synthesized one. The record written by the failed run was not kept.

Release 1.0's flow has the same climb. Its layouts passed both equivalence
checks in every sign-off, so their chain ends did not share logic, and its
frozen scripts were left as they are.
