034: power baseline of release 2.0, and SRAM access rates
=========================================================

Release 2.0 draws 73.72 mW in run 031's sign-off (the workload run
``+test=workload +case=reference``, whole run, TT, function mode, the
SRAMs' stated power included). Release 2.1 must bring that to 60.0 mW. We
split the figure by part of the design and counted how often each SRAM is
really used, to see what gating the SRAM clocks and skipping repeated bank
reads can save.

Every figure here is an estimate. The SRAMs have a typical-only view, and
that view decides most of the result.

Power by part
-------------

``make power-breakdown POWER_FROM=<sign-off folder>`` reads the
sign-off's per-instance power report, its SRAM views and the workload's
pin activity. It prints each part below and fails when the parts differ
from the sign-off's ``power_mw`` by more than 0.1%. In both runs they add
up exactly (difference 0.000000 mW). Release 1.1 is run 031's own 1.1
sign-off at 1.125 GHz.

=====================  =======  ============  ======================
part                   1.1, mW  2.0, mW       2.0 cells
=====================  =======  ============  ======================
SRAM clock pins        27.263   29.029        9
SRAM other pins        0.076    0.091
SRAM leakage           1.160    1.160
SRAM stated power      26.000   26.000
SRAM clock buffers     0.254    0.271         18
clock tree             4.851    4.962         2,683
registers              6.386    6.847         21,927
logic                  2.473    2.643         44,039
timing repair cells    1.924    2.190         5,713
hold buffers           0.271    0.309         3,624
spare cells            0.127    0.136         825
port buffers           0.094    0.087         301
scan enable tree       0.000    0.000         1,365
fill, tap and decap    0.000    0.000         124,185
sum (sign-off figure)  70.880   73.724
=====================  =======  ============  ======================

The SRAMs take 56.3 of the 73.7 mW. Their view charges 1.345 pJ on each
clock edge whatever ``ce_in`` does, so each of the nine clock pins draws
3.225 mW at 1.2 GHz (3.029 mW at 1.125 GHz), and a read or write adds only
0.013 pJ per pin toggle (0.091 mW for all nine). The stated power (3.0 mW
for each 256x128 SRAM, 2.0 mW for the 256x64) is a fixed sum that no
change to the design moves. Everything else, the clock tree included,
is 17.4 mW.

The parts are found this way. SRAMs by their master (a cell of the power
folder's macro views). SRAM clock buffers by name (``sram_clock_buffer_N``
from the clock tree script and the tree builder's ``clkbuf_*sram_clock*``),
and in release 2.1 each clock gate inside an SRAM wrapper. The clock tree
is the tree builder's ``clkbuf_``/``clkinv_`` cells by name and the
integrated clock gates by master. Hold buffers are the ``holdN`` cells of
hold repair. Timing repair cells are ``rebufferN``, ``load_slewN`` and
``remapN`` (gates that setup repair remapped). Port buffers are ``inputN``
and ``outputN``. Registers are the flop and latch masters, and logic is
the rest, by the first name of the hierarchy (``top level`` for cells of
``wrp`` itself). The sign-off's own clock power figure (5.233 mW) equals
the clock tree plus the SRAM clock buffers, and its sequential figure
(6.983 mW) equals the registers plus the spare flops.

The clock tree of 2.0 splits into the ``clk`` tree (302 buffers,
2.971 mW), the buffers below clock gates (1,890, 1.711 mW), the clock gates
(481, 0.268 mW) and the ``pclk`` tree (10, 0.012 mW). By unit, the
registers and logic of release 2.0 are:

===============  ======  =========  =====  =====
unit             cells   registers  logic  total
===============  ======  =========  =====  =====
u_periph_read    6,816   1.259      0.402  1.661
u_periph_fetch   11,019  0.837      0.191  1.029
u_inset_fetch    11,336  0.821      0.151  0.972
u_inset_read     6,809   0.843      0.124  0.967
u_periph_filter  2,397   0.232      0.569  0.801
u_mesh           3,596   0.615      0.038  0.653
u_lookahead      10,767  0.595      0.056  0.651
u_axi            814     0.568      0.066  0.634
u_inset_filter   2,371   0.197      0.384  0.581
u_coord          3,640   0.401      0.125  0.526
u_composite      1,550   0.111      0.297  0.408
top level        718     0.081      0.178  0.259
u_falloff        1,258   0.098      0.047  0.144
u_raster         359     0.106      0.008  0.114
u_pix_out        95      0.057      0.006  0.063
the rest (5)     2,421   0.024      0.002  0.026
===============  ======  =========  =====  =====

Leakage is 1.273 mW in all, and the nine SRAMs hold 1.160 mW of it. The
cells leak 0.011 mW at R (165,910 cells, most of them fill and decap),
0.019 mW at L (22,461) and 0.082 mW at SL (16,309). Leakage and hold
buffers together are under 0.6 mW, so neither is a lever.

SRAM access rates
-----------------

The workload run does not cover a whole frame. The reference case holds
the first 18 lines (34,560 pixels) of the 1,920 x 1,080 reference frame,
with the inset on lines 8 to 17. The ``reference80`` run is the same 18
lines at latency 80. No bench run covers more, and the bench cannot check
more than 262,144 pixels, so we measure the longest cut that it can check
(136 lines) and estimate the whole frame from it.

``make sram-access`` builds the locked testbench with the RTL copy in
``ACCESS_SRC`` as the sign-off's bench check does (Verilator, the same
options), adding only ``tests/power/wrp_sram_access.sv``, a module bound
into ``wrp`` that counts, at each edge of each SRAM's own clock pin, the
reads (``ce_in`` and not ``we_in``), the writes and the repeats (reads of
the word that the same SRAM read last, with no write to that word since).
Counts are binned by output line. It runs four cases, and each must end
with ``BENCH PASS``:

- ``workload`` and ``reference80``, as the sign-off runs them
- ``reference136``, the reference frame cut at 136 lines, which the
  script writes with the case generator's own functions
- ``periphery136``, the same frame with the gaze moved to line 800, so that
  its first 136 lines hold no inset and the periphery is unchanged

The whole frame takes lines 0 to 135 of ``reference136`` as measured, lines
136 to 391 (inside the inset) at the mean of its lines 8 to 135, and lines
392 to 1,079 at the mean of ``periphery136``'s lines 8 to 135. Those 128
lines are eight whole periods of the periphery's tile rows, so the line
classes are sampled evenly.

Accesses per clock of release 2.0's RTL (``build/grade1200/src``). The four
banks of a layer agree to within 0.002, so one row stands for each layer:

================  =========  =====  ======  =====  =======  =====  ======
run               SRAMs      reads  writes  total  repeats  idle   cycles
================  =========  =====  ======  =====  =======  =====  ======
workload          inset      0.040  0.008   0.048  0.032    0.952  60,907
workload          periphery  0.357  0.159   0.516  0.321    0.484
workload          vertex     0.072  0.004   0.076  0.000    0.924
reference80       inset      0.032  0.007   0.038  0.025    0.962  76,309
reference80       periphery  0.285  0.127   0.412  0.256    0.588
reference80       vertex     0.057  0.003   0.060  0.000    0.940
whole frame, est  inset      0.034  0.007   0.041  0.027    0.959  2.73 M
whole frame, est  periphery  0.476  0.215   0.690  0.428    0.310
whole frame, est  vertex     0.095  0.001   0.096  0.000    0.904
================  =========  =====  ======  =====  =======  =====  ======

The counts agree with the netlist: the workload's pin activity in the
sign-off gives ``ce_in`` a duty of 0.048 on inset bank 0 and 0.516 on
periphery bank 0, and the RTL's 60,907 cycles match the 60,906 clock
periods that the sign-off's power check took.

Nine reads in ten of a periphery bank and four in five of an inset bank are
repeats, because the periphery is sampled at half scale and neighbouring
pixels share their words. Below the inset the periphery lines run faster
(about 2,240 cycles a line against up to 3,500 on lines with fills), so a
whole frame keeps the periphery banks busier per clock than the workload
run and the inset banks idler.

With ``grade1200lp/rtl.patch`` applied (``make sram-access
ACCESS_SRC=build/grade1200lp/src``, patch MD5 ``eedc4ffe``), each SRAM's
clock edges equal its accesses, and no repeat is left:

================  =========  =====  =====  ======  =====  ======
run               SRAMs      edges  reads  writes  idle   cycles
================  =========  =====  =====  ======  =====  ======
workload          inset      0.017  0.008  0.009   0.983  59,684
workload          periphery  0.199  0.036  0.163   0.801
workload          vertex     0.077  0.073  0.004   0.923
reference80       inset      0.013  0.006  0.007   0.987  76,219
reference80       periphery  0.156  0.028  0.127   0.844
reference80       vertex     0.060  0.057  0.003   0.940
whole frame, est  inset      0.014  0.007  0.007   0.986  2.65 M
whole frame, est  periphery  0.270  0.049  0.221   0.730
whole frame, est  vertex     0.099  0.098  0.001   0.901
================  =========  =====  =====  ======  =====  ======

All eight runs passed with no pixel mismatch. Skipping reads also frees the
banks for fill writes, so the window shortens from 23,433 to 22,921 cycles
and the workload run from 60,907 to 59,684.

Savings
-------

A gated SRAM clock pin draws its 3.225 mW times the share of cycles in
which the SRAM is accessed, so gating saves the clock-pin power times the
idle share. Skipping repeats turns them into idle cycles too. On the
workload, from release 2.0's counts:

=============  ==========  =====  =================  ==============
SRAMs, mW      clock pins  gated  gated, no repeats  2.1 RTL, edges
=============  ==========  =====  =================  ==============
inset (4)      12.902      0.618  0.212              0.217
periphery (4)  12.902      6.651  2.516              2.569
vertex (1)     3.225       0.244  0.244              0.249
all nine       29.029      7.512  2.972              3.034
=============  ==========  =====  =================  ==============

Gating alone saves 21.5 mW and takes the workload to about 52.2 mW.
Skipping repeats adds 4.5 mW, to about 47.7 mW. The 2.1 RTL's own counts
give 3.03 mW for the nine clock pins, which confirms the estimate (its run
is 2% shorter, so the same edges are a larger share). At latency 80 the
clock pins draw 5.99 mW gated and 2.37 mW with repeats skipped. Over a
whole frame they would draw 9.73 mW gated and 3.98 mW with the 2.1 RTL,
because the periphery banks are then idle in only 31% of the cycles.

These figures leave out the nine new clock gates and the held-word logic,
which add power, and the SRAM clock buffers behind the gates, which then
toggle only on accesses and save part of their 0.271 mW. For scale, the
481 clock gates of 2.0 draw 0.268 mW in all.

Which savings rest on the view
------------------------------

With this view all of the 26 mW comes from idle clock edges, so it rests
on the view's charge for an edge with ``ce_in`` low. A compiled SRAM's
view would charge such an edge far less than an access, and a read or
write far more than 0.013 pJ a pin, so gating would then save only that
smaller idle charge.

Skipping repeats holds with any view, because it removes real reads:
0.321 of 0.357 reads a clock on each periphery bank and 0.032 of 0.040 on
each inset bank. With this view a skipped read saves only when the gate
closes for it, but a compiled SRAM's view would charge the read energy
itself, and the saving would grow with it. The SRAM clock buffers behind
the gates also save with any view, but little.

What was not checked
--------------------

- The 2.1 figures are estimates from RTL counts and the 2.0 sign-off's
  power per edge. No 2.1 layout or sign-off power run exists yet.
- The whole frame is an extrapolation from two 136-line cuts. Lines 136 to
  1,079 were not simulated, and the mesh distortion grows toward the
  frame's bottom, which may change the fill rate there.
- The gate and held-word overhead was not measured.
- The access counts are from RTL. The netlist's ``ce_in`` duty agrees for
  two banks of 2.0, and the other seven were not compared.
- The counting bench takes the clock gate cell from the unit benches'
  behavioural model, not from the kit's cell model as the sign-off's bench
  build does. The workload's cycle count and pixels match the sign-off's.
- ``rtl.patch`` may still change. The 2.1 counts are for the MD5 above.

Each script was seen to fail. ``power-breakdown`` stopped on a missing
folder, on a folder without ``activity/activity.tcl``, on a line of
``instances.tsv`` with ``n/a`` for a number (``unparsed line``), and on a
report whose ``power_mw`` was 1 mW higher (``the parts add up to
73.7236 mW against 74.7236 mW``). ``sram-access`` stopped on a missing RTL
copy, and on a copy with ``advance`` tied low, where the bench's watchdog
ended the workload run with ``BENCH FAIL`` (``workload did not pass``).
