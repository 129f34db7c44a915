028: a chain split at a clock inverter
======================================

After the fix of run 027, the scan shift check on the final netlist
failed on one chain::

    FAIL chain 0: length 679, inverted, 169 of 256 bits wrong, first after edge 679
    pass chain 1: length 2742, true, 256 bits out after exactly 2742 edges
    SCAN FAIL: 1 of 9 chains

In the placed netlist the scan path from ``u_composite.valid_s1`` to its
neighbour on chain 0 runs through a ``CKINVDCx16`` that placement's repair
had inserted. The scan ordering traces the chains through cells named
``BUF``, ``HB`` and ``INV``, so its trace of chain 0 stopped there. The
chain was stitched again without the flops past that point, whose first
scan input kept its old net, so ``valid_s1`` fed two scan inputs and the
tail of the chain ended on no port. The sign-off does not trace chains,
and the equivalence check holds ``scan_en`` low, so only the project's
scan check saw it.

The trace now passes clock inverters too. With both fixes, every chain of
run 029 shifts on the final netlist (2,741 or 2,742 flops on ``clk``, 87 on
``pclk``), the final netlist is equivalent to the synthesized one, and
scan ordering put 20,259 neighbours on one leaf of the tree (17,967
before).
