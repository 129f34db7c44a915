037: release 2.1 signed off, recorded and then plainly
======================================================

The layout of run 036 (commit ``a775a7c``, three-flop synchronizers) was
signed off with ``make signoff-lp LP_SIGNOFF_ARGS=--record``, which wrote
the level's rows of ``runs/signoff.csv``, in 23 minutes. The plain run,
``make signoff-lp LP_SIGNOFF_ARGS=``, then compared the record and ran
every own check, the hand-off views and the drop-in check, in 33 minutes
beside other work::

    PASS  slack        36 of 36 items passed
    PASS  power        4 of 4 items passed
    PASS  mutants      2 of 2 items passed
    PASS  record       16 of 16 items passed
    SIGNOFF PASS wrp_1200_lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Own checks of the plain run::

    PASS utilization: 55.23% of the L core (47350 um2), target 54.0 +- 1.5
    PASS chains: 9 chains of [2750, 2751, 2751, 2751, 2751, 2751, 2751, 2751, 87] flops
    [INFO FLW-0802] Skew, insertion delay and clock-pin slew are within their limits.
    SCAN PASS: 9 chains
    RESET PASS
    SLVT share 8.8%, limit 28.0%
    DROPIN PASS wrp 257.04 x 257.04 um: outline, 319 pins (2 supply), their order and the M9 grid as in build/grade1200/handoff/wrp.lef

The abstract ``wrp.lef`` is byte for byte release 2.0's (SHA-256
``b5737774...``). Each hand-off and drop-in check failed on its bad
inputs.

Figures
-------

=============================  =============================  =============================
figure                         2.0 (run 031)                  2.1 (run 037)
=============================  =============================  =============================
power, workload at TT          73.72 mW                       47.74 mW
setup SS / TT / FF             +24.5 / +182.9 / +228.4 ps     +21.2 / +169.0 / +220.3 ps
hold SS / TT / FF              +25.6 / +12.2 / +8.0 ps        +26.4 / +14.8 / +9.5 ps
shift setup at SS              +6637.5 ps                     +6678.3 ps
skew / insertion at SS         79.0 / 334.1 ps                76.8 / 332.2 ps
clock-pin slew at SS           43.9 ps                        45.6 ps
hold buffers (at SRAM inputs)  3,624 (2,450)                  3,647 (2,452)
cells, synthesis / final       67,446 / 80,495                68,166 / 80,968
placed utilization of the L    55.04%                         55.23%
SLVT share                     10.3%                          8.8%
IR drop                        2.35%                          1.55%
window                         23,433 cycles                  22,957 cycles
coverage, lines / branches     99.9% / 99.5%                  99.9% / 99.5%
mutants, all / control         27 of 30 / 17 of 20            26 of 30 / 17 of 20
=============================  =============================  =============================

Power by part (``make power-breakdown``, mW): SRAM clock pins 3.030
(29.029), other SRAM pins 0.050 (0.091), SRAM leakage 1.160, stated SRAM
power 26.000, SRAM clock gates 0.009 (SRAM clock buffers 0.271), clock tree
5.496 (4.962), registers 6.728 (6.847), logic 2.631 (2.643), timing repair
cells 2.029 (2.190), hold buffers 0.371 (0.309), port buffers and spares
0.237 (0.223). The clock tree's ``clk`` buffers above the gates are 464
against 302; the tree builder built a stronger tree on this netlist, and
the buffer behind each SRAM gate now counts with the tree.

SRAM clock arrival, from the sign-off's own sessions
(``scripts/sram_clock_arrival.py``), earliest early to latest late over the
nine pins:

======  ==================  ==================
corner  2.0 (run 031), ps   2.1 (run 037), ps
======  ==================  ==================
SS      266.8 .. 319.9      263.4 .. 327.3
TT      199.4 .. 239.5      198.1 .. 241.7
FF      159.9 .. 195.8      160.1 .. 193.1
======  ==================  ==================

Pin by pin, the late arrival at SS moved by -9.4 to +12.6 ps against 2.0
(periphery bank 1 +12.6 ps, the vertex SRAM +8.3 ps, periphery bank 3
-9.4 ps), and by similar amounts at TT and FF. The gate itself adds no
stage, since it takes the place of 2.0's SRAM clock buffer, and run 035's
layout had every SRAM 10 to 15 ps earlier than 2.0. The spread is the tree
builder's balance of this netlist, which also moved the flops' insertion
delay by 2 ps. It cost nothing measurable: the hold buffers at SRAM inputs
are 2,452 against 2,450, and no SRAM path is among the ten worst setup or
hold paths below. We did not try to pull the two later pins back, since
the figures were met and each layout change asks for a whole new
sign-off.

Mutants
-------

The sign-off draw leaves four survivors of 30 and three of 20 in control
logic: the bank queue's full flag (caught by the unit case ``queue_full``),
the tag array's compare and touch terms and slot 35's sequence bit (as in
2.0), a pick taken with no free slot (caught by three tile fetch unit
runs), and ``pix_eol`` set during reset (caught by ``tb_pix_out``, which
allows no flag without ``pix_valid``). ``make lp-unit-mutants`` shows every
one caught and every clean run passing.

Worst paths
-----------

``make worst-paths WORST_FROM=build/grade1200lp/signoff-full`` timed each
mode and corner in a session of its own; every session's worst slack
equals the sign-off's (21.2 ps setup at SS, 9.5 ps hold at FF, 6678.3 ps
setup in shift mode at SS). Ten worst setup paths at SS:

==== ========== ================================ ================================= ================================== ===== =======
rank slack (ps) unit                             start                             end                                depth source
==== ========== ================================ ================================= ================================== ===== =======
1    21.2       u_periph_read to u_periph_filter u_periph_read.selected[72]/QN     u_periph_filter.top_s1[0][14]/D    19    report
2    24.6       u_inset_filter                   u_inset_filter.top_s1[2][6]/QN    u_inset_filter.rgb[28]/D           22    report
3    25.3       u_periph_read to u_periph_filter u_periph_read.selected[72]/QN     u_periph_filter.top_s1[0][15]/D    19    report
4    26.5       u_periph_read to u_periph_filter u_periph_read.selected[72]/QN     u_periph_filter.top_s1[0][13]/D    19    report
5    30.3       u_periph_read to u_periph_filter u_periph_read.selected[82]/QN     u_periph_filter.top_s1[1][13]/D    21    report
6    30.7       u_coord                          u_coord.s2_offset[1][3]/QN        u_coord.inset_sample[4]/D          19    session
7    31.1       u_coord                          u_coord.s2_offset[1][3]/QN        u_coord.inset_sample[0]/D          19    session
8    33.1       u_periph_fetch                   u_periph_fetch.issue_tile_y[0]/QN u_periph_fetch.offset[11]/D        19    session
9    33.3       u_inset_filter                   u_inset_filter.top_s1[2][6]/QN    u_inset_filter.rgb[29]/D           23    session
10   34.1       u_periph_read to u_periph_filter u_periph_read.selected[42]/QN     u_periph_filter.bottom_s1[0][15]/D 21    session
==== ========== ================================ ================================= ================================== ===== =======

As in release 2.0 (run 032), every one is a one-cycle multiply or
multiply-add stage of 19 to 23 cells, 620 to 670 ps of logic with 3 ps of
wire, mostly full adders and AO/OA gates, with the logic already mostly
SLVT. The capture clock arrives 35 to 57 ps before the launch clock, and
after the pessimism removed the net skew costs 10 to 43 ps. The bank
reader's footprint register to the periphery filter now leads, 3 ps worse
than in 2.0, where the mesh multiply did; no path of the changed logic
(held words, SRAM gate enables, synchronizers) is among the ten. What we
would try next is release 2.0's list: skew the capture clocks of the
filter's first stage later after the tree, form the horizontal pass's
differences a stage earlier, and fold the rounding constant into the
vertical multiply-add.

Ten worst hold paths at FF:

==== ========== =============== ==================================== ==================================== ===== =======
rank slack (ps) unit            start                                end                                  depth source
==== ========== =============== ==================================== ==================================== ===== =======
1    9.5        port to u_apb   apb_pwdata[30]                       u_apb.hold_wdata[30]/D               2     report
2    9.6        port to u_apb   apb_paddr[3]                         u_apb.hold_addr[3]/D                 2     report
3    9.6        port to u_apb   apb_pwdata[9]                        u_apb.hold_wdata[9]/D                2     report
4    9.7        u_inset_read    u_inset_read.selected[6]/QN          u_inset_read.selected[104]/SI        0     report
5    9.8        port to u_apb   apb_paddr[2]                         u_apb.hold_addr[2]/D                 2     report
6    9.8        port to u_apb   apb_paddr[4]                         u_apb.hold_addr[4]/D                 2     report
7    9.9        port to u_apb   apb_pwdata[24]                       u_apb.hold_wdata[24]/D               2     session
8    10.0       port to u_apb   apb_pwrite                           u_apb.hold_write/D                   2     session
9    10.0       u_mesh          u_mesh.g_accumulator[5].value[22]/QN u_mesh.g_accumulator[2].value[22]/SI 0     report
10   10.2       u_periph_filter u_periph_filter.top_s1[2][0]/QN      u_periph_filter.bottom_s1[2][0]/SI   0     report
==== ========== =============== ==================================== ==================================== ===== =======

The APB inputs into the bridge's holding registers lead, as in 2.0: a
zero input delay at the ``pclk`` reference register, the capture flops
behind the bridge's clock gate 11 ps later, and one input buffer. The rest
are scan neighbours with no cell between them, timed at their scan input
also in function mode. No SRAM pin is among the ten.
