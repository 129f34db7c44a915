005: first clock tree, SRAMs hung on after it
=============================================

The tree step is our own script (``flow/scripts/cts.tcl``), with repair
behind it in the hook ``flow/scripts/post_cts.tcl``, which reads the flow
copy of the constraints (scan_en free) after setting the tree flag. Clock
wires are estimated on M5, the tree uses LVT buffers, and skew is bounded
at 30 ps. Each clock gate was first moved to the centre of the flops it
drives.

In this run the nine SRAM clock pins came off the clock net before the
tree, and each went back afterwards on a buffer of its own, wired to the
net that feeds the leaf buffer nearest to its pin. The periphery and vertex
banks found a leaf within 6 to 30 um. The inset banks did not, because their
clock pins sit at the top of 84 um macros that hang from the top edge of
the die, and the nearest leaf that drives plain flops was 82 to 102 um away::

    [INFO FLW-0704] u_inset_read.u_bank_3.u_macro clocked by sram_clock_3 beside clkbuf_leaf_211_clk, 101.6 um away.
          426.32 network latency u_inset_read.u_bank_0.u_macro/clk

That long branch clocked the inset banks 75 ps after the latest flop, and
hold at their write data failed by 62 ps before repair.

Fix
---

In run 006 each SRAM gets its buffer before the tree, beside its clock pin,
and the buffer is declared a leaf of the register tree, as a clock gate is
(``set_cts_config -leaf_gates``). The tree builder then balances it with
the flops, and the SRAM is clocked one buffer delay after them.

=========================================  ===========  ===========
figure (SS, placement wires)               005          006
=========================================  ===========  ===========
latest clock arrival                       426 ps       366 ps
                                           (inset SRAM) (a flop)
hold before repair, worst                  -61.7 ps     -47.9 ps
hold before repair, TNS                    -46,784 ps   -5,996 ps
hold buffers added                         13,426       9,563
setup WNS after repair                     +9.9 ps      +15.6 ps
hold after repair (10 ps margin)           +9.1 ps      +10.0 ps
cells and taps                             15,468 um2   15,125 um2
=========================================  ===========  ===========

Most hold buffers of run 006 sit on the scan chains, where a flop's QN
drives the next flop's SI directly and hold is missed by up to 48 ps.

Not checked
-----------

Clock-pin slew was first measured in run 006 (70 ps at the slow corner,
run 007).
