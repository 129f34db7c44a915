035: release 2.1, first layout and a trial sign-off
===================================================

Release 2.1 changes two things against release 2.0 (run 034 gives the
baseline). Each SRAM's clock now passes a clock gate of its own in the SRAM
wrapper, open only in a cycle that reads or writes it, with ``scan_en`` on
its test enable. A bank read whose word the bank reader's capture registers
still hold is skipped (``grade1200lp/rtl.patch``). The clock tree script
places each SRAM's gate where release 2.0's SRAM clock buffer stood, at the
SRAM's pin edge, and gives it the same LVT drive (``ICGx4``), so that the
tree builder balances it as a sink of the register tree as before
(``grade1200lp/flow.patch``). The floorplan, pins, grid and every other
step are release 2.0's.

The layout was built with ``make lp-finish`` (synthesis to GDS in under
four minutes on 8 threads) and judged at placement first, then signed off
plainly with ``signoff run signoff/wrp_1200_lp.toml`` into
``build/grade1200lp/signoff-trial``. Every check passed but ``record``,
since the level had no record yet::

    PASS  slack        36 of 36 items passed, 302 s
    PASS  power        4 of 4 items passed, 1055 s
    PASS  mutants      2 of 2 items passed, 1346 s
    SIGNOFF FAIL wrp_1200_lp (not signed off): 28 passed; failed: record

Savings by measure
------------------

At placement the two measures were judged by the access counts of run 034
(``make sram-access`` on the new RTL), since the sign-off's power check
needs the final netlist. Each gated SRAM clock pin draws the view's
3.225 mW times its share of clocked cycles. On the workload, gating alone
brings the nine clock pins from 29.03 to 7.51 mW, and skipping redundant
reads brings them to 3.03 mW. The trial sign-off measured 3.03 mW:

===============================  =============  ==============  =============
SRAM clock pins, workload        2.0 (run 031)  2.1 estimate    2.1 (trial)
===============================  =============  ==============  =============
periphery banks, each            3.225          0.642           0.642
inset banks, each                3.225          0.055           0.054
vertex SRAM                      3.225          0.248           0.249
all nine                         29.029         3.03            3.034
===============================  =============  ==============  =============

The skip removes 90% of the periphery bank reads and 80% of the inset bank
reads on the workload, so the periphery banks are clocked in 19.9% of
cycles against 51.6% in 2.0. Since skipped reads free the banks for fills,
the reference window took 22,921 cycles against 23,433.

Power by part, from ``make power-breakdown`` on each sign-off (mW, TT, the
reference workload):

====================  =============  ===========
part                  2.0 (run 031)  2.1 (trial)
====================  =============  ===========
SRAM clock pins       29.029         3.034
SRAM other pins       0.091          0.051
SRAM leakage          1.160          1.160
SRAM stated power     26.000         26.000
SRAM clock buffers    0.271          0.009
and gates
clock tree            4.962          5.547
registers             6.847          6.722
logic                 2.643          2.493
timing repair cells   2.190          2.147
hold buffers          0.309          0.428
port buffers, spares  0.223          0.233
total                 73.724         47.824
====================  =============  ===========

The SRAM clock buffers of 2.0 were the script's ``BUFx8`` and the tree
builder's ``BUFx16f`` behind it. In 2.1 the gate takes the first place and
the ``BUFx16f`` behind it now counts with the clock tree, clocked only
when its SRAM is. The clock tree grew by 207 buffers (509 against 302 on
the ``clk`` tree above the gates) and 0.3 mW: the tree builder built a
faster tree on this netlist, 278 ps of insertion at SS against 292.
Nothing else in the breakdown offers more than about 0.3 mW without a
change of function. The largest registers left are the AXI port's data
and queue (0.27 and 0.28 mW), which load data on every beat, and the tag
array's slot state (about 0.09 mW for each 64-bit vector).

Timing, clock and hold
----------------------

=============================  =============================  =============================
figure                         2.0 (run 031)                  2.1 (trial)
=============================  =============================  =============================
placed utilization of the L    55.04%                         55.08%
setup at placement             -58.4 ps                       -86.5 ps
setup SS / TT / FF             +24.5 / +182.9 / +228.4 ps     +19.6 / +193.7 / +239.0 ps
hold SS / TT / FF              +25.6 / +12.2 / +8.0 ps        +27.2 / +15.4 / +9.2 ps
shift setup at SS              +6637.5 ps                     +6706.9 ps
SRAM clock arrival, SS         266.8 .. 319.9 ps              251.2 .. 308.0 ps
SRAM clock arrival, TT         199.4 .. 239.5 ps              185.9 .. 230.5 ps
SRAM clock arrival, FF         159.9 .. 195.8 ps              149.0 .. 186.6 ps
hold buffers                   3,624                          3,831
of which at SRAM pins          2,450                          2,840
cells, synthesis / final       67,446 / 80,495                67,742 / 81,198
SLVT share                     10.3%                          9.6%
IR drop                        2.35%                          1.33%
=============================  =============================  =============================

The setup figure at placement is taken before the tree and repair, with
ideal clocks. Its worst path, a falloff weight register to the
compositor's first sum stage, is repaired by the tree step, after which
the flow read +17.9 ps. The SRAM clock arrivals come from the sign-off's
own timing sessions (``scripts/sram_clock_arrival.py``), earliest early
to latest late over the nine pins: the gate keeps the SRAMs at or before
2.0's arrival at every corner, 10 to 15 ps earlier, as the whole tree is.
The hold repair still put 390 more buffers in front of SRAM inputs, at
0.12 mW in all. We did not trace why, since the hold slack at FF improved
and the cost is small. The global route ends with 4 overflow tracks
(2.0: 1), which detailed routing closed with no violation.

Second workload
---------------

The reference workload has 11.1% of its pixels in the inset (gaze at
y = 200, the first 18 lines). The back-to-back case has every pixel in
the inset (``make inset-share``), so its run is the second workload
(``make lp-power-inset``, the sign-off's power check from
``signoff/wrp_1200_inset.toml`` and ``signoff/wrp_1200_lp_inset.toml``).
Release 2.0 draws 71.42 mW on it and release 2.1 44.29 mW, a saving of
27.1 mW against 25.9 mW on the reference workload, so the saving is not a
feature of the reference workload. In that case every pixel reads the
inset banks as well as the periphery banks.

Checks
------

Mutants: 26 of 30 and 18 of 20 (2.0: 27 and 17). Of the six survivors, five
are those of 2.0, which ``make lp-unit-mutants`` catches as before. The
sixth, bank queue 1's full flag stuck low, survived the first bank reader
bench too, whose random run never filled a queue. A directed case
(``queue_full``) now reads one bank in every other cycle while its fills
arrive one a cycle, and catches it.
