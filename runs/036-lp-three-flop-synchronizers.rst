036: release 2.1, three flops on the clk synchronizers
======================================================

Run 033 measured tau and T0 of the synchronizer flop and found that two
flops leave the 1.2 GHz block an MTBF of 0.28 years at SS, mostly through
the ``rst_n`` synchronizer ``u_core_reset`` (0.35 years alone) and the
rest through the APB request synchronizer ``u_apb.u_request_sync``, both
on ``clk``. Release 2.1 therefore gives both a third flop. The
synchronizers on ``pclk`` have more than 4.6 ns to resolve and keep two.
``wrp_sync`` and ``wrp_reset_sync`` take a parameter ``STAGES``, and with
3 a generate block ``gen_third`` adds ``stage3``. Three attempts were
needed, each judged by the sign-off's bench and crossing checks
(``signoff run signoff/wrp_1200_lp.toml --only design,bench,crossings``)
and the unit benches (``make lp-units``).

Attempt 1: the reset asserts and releases one cycle later
---------------------------------------------------------

With ``rst = ~stage3`` the core reset asserted three cycles after
``rst_n`` fell. The specification has it assert two cycles late, and the
bench holds every output idle from then on, so three reset runs failed::

    FAIL  bench        13 of 16 items passed
      fail run/test=core_reset,case=small,seed=3: ERROR 10911.639 ns: pixel: pix_valid is 1 during core reset
      fail run/test=both_reset,case=small,seed=5: ERROR 11403.699 ns: pixel: pix_valid is 1 during core reset
      fail run/test=reset_sweep,case=small,seed=6: ERROR 16632.045 ns: AXI: rready is 1 during core reset

Only the release needs the third flop. A metastable first stage at the
assertion can only start the reset a cycle early or late, which the
reset's length covers, while at the release some flops would leave reset
a cycle before others.

Attempt 2: a third register formed from stage1 and stage2
---------------------------------------------------------

``stage3 <= ~(stage1 & stage2)`` and ``rst = stage3`` assert two cycles
late and release three cycles late from a single register. The bench
passed, but the crossing check wants the first stage of a reset
synchronizer to feed one flop of its own clock and nothing else::

    fail reset/rst_n: rst_n to u_core_reset.stage1: stage 1 of 2 (u_core_reset.stage1)
      must feed one flip-flop of its own clock and nothing else, and feeds
      u_core_reset.gen_third.stage3, u_core_reset.stage2

(An earlier crossing failure in this attempt came from the synthesized
netlist of run 035, which the crossing check reads; the layout was built
again before judging.)

Attempt 3: stage3 behind stage2, the reset from both
----------------------------------------------------

``stage3 <= stage2`` and ``rst = ~stage2 | ~stage3``. The reset asserts
when ``stage2`` falls, two cycles late as before, and releases only when
``stage3`` rises, three cycles late. During the release ``stage3`` is still
low, so a late ``stage2`` cannot reach the domain. The ``pclk`` side took
the core's reset state from ``rst``, which is now a function of two flops,
so the reset synchronizer gained a second output, ``rst_state = ~stage3``,
a single register, and the APB bridge synchronizes that
(``signoff/wrp_1200_lp.toml`` names ``u_core_reset.gen_third.stage3`` as
the source of that crossing). The request synchronizer simply has three
flops, so each APB access takes one ``clk`` cycle longer.

::

    PASS  design       14 of 14 items passed
    PASS  crossings    6 of 6 items passed
    PASS  bench        16 of 16 items passed

The unit benches passed, among them ``tb_apb_bridge`` with the bridge and
a three-flop core reset on five clock pairs (546, 552, 462, 216 and 156
reset trials), and the bank reader and tile fetch benches. The layout
flow's tree step read +13.9 ps of setup (run 035: +17.9 ps).

The MTBF of the new synchronizers on the signed-off layout is in the
integration notes (Clock-domain crossings). Releases 1.1 and 2.0 keep two
flops, and their figures of run 033 stand as an open point of theirs.
