018: scan chains along the clock tree, spare cells
==================================================

A fresh clone of commit ``0153438`` ran ``make signoff SIGNOFF_ARGS=--record``
from an empty build folder in 24 minutes. The layout now has spare cells
and scan chains ordered after the clock tree, so the figures moved and
were recorded anew. The sign-off ended ``SIGNOFF PASS`` with the outline
goal in the limits::

    PASS  goals        2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 219 s
    PASS  equiv        6 of 6 items passed, 163 s
    PASS  gatesim      24 of 24 items passed, 707 s
    PASS  drc          3 of 3 items passed, 960 s
    PASS  mutants      2 of 2 items passed, 1040 s
    SIGNOFF PASS wrp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks passed in the same target (floorplan at 54.72% of the L
core, scan shift through all nine chains on the final netlist, the reset
check, SLVT 8.8%, clock skew 79.9 ps and insertion delay 316.8 ps at SS),
each own check failed on its bad input, and the hand-off views were built
and passed their check. Global routing ended without overflow, and
detailed routing and DRC with no violation.

Hold buffers
------------

Runs 005 to 017 added 9,500 to 13,400 hold buffers. ``make hold-report``
(``scripts/hold_report.tcl``) counts them on a routed layout by what lies
behind them: a scan input, an SRAM pin (also through the inverters on the
write data), or anything else. On run 017 it found 11,627, of which 9,010
were in front of scan inputs. The chains had been stitched by location
after placement, and only 6,099 of 21,799 neighbours shared a leaf net of
the clock tree.

The clock skew between neighbours was not the cause. Sorted by the
difference of their late clock arrivals, most neighbours lay within 5 ps
of each other, and even pairs whose capture clock came first needed
buffers. What a pair on two leaves has to make up is the 5% derate on both
branches below the point where they part. With the split high in the tree
and 150 to 180 ps of branch below it, that is about 15 ps, against a
budget of about 12 ps (clock to QN of 38 ps less the SI hold time, 8 ps of
uncertainty and the flow's 10 ps repair margin). A pair on one leaf has
almost no branch below the split and needed a buffer in 4% of cases.

``flow/scripts/scan_order.tcl`` now runs after the tree is built, before
timing repair. Each chain keeps its flops and its ports, so the chains
stay balanced (2,727 or 2,728 flops on ``clk``, 87 on ``pclk``), but it is
stitched again leaf by leaf. Within a leaf the order is the shortest path
found by nearest neighbour and reversal of pieces. From one leaf the chain
goes to the leaf for which the distance plus the estimated hold to make
up, rated at 20 um for 15 ps, is least. No chain ends on a synchronizer's
first stage. The first trial stopped at the first flop whose QN reached
the next scan input through an inverter that placement had added, and
stitched only a few flops of each chain; the trace now passes buffers and
inverters, and the scan check on the tree's database passed.

=============================  ============  ============
figure                         run 017       run 018
=============================  ============  ============
hold buffers                   11,627        4,184
in front of scan inputs        9,010         928
in front of SRAM pins          2,082         2,437
other                          535           819
neighbours on one leaf         6,099         19,426
placed cells                   86,488        79,748
cell area                      15,128 um2    14,583 um2
power (TT, workload)           70.9 mW       71.2 mW
wire length                    619,627 um    649,613 um
hold WNS at FF                 +8.1 ps       +9.4 ps
setup WNS at SS                +31.4 ps      +18.8 ps
=============================  ============  ============

Run 018 also holds the 825 spare cells (next section), so its placed cells
include them. The scan wire between neighbours grew from 47.9 mm to
68.8 mm as the chains follow the leaves, which is most of the 30 mm of
extra wire. Power rose by 0.2 mW, from the spare flops on the clock tree
and the longer scan wires, against the leakage of 7,400 fewer buffers.
The SRAM hold buffers are about two on each SRAM input, as the design
review estimated for the SRAMs' 50 ps hold. They were left, since clocking
the SRAMs earlier would take the time from the read path. The worst setup
path at SS moved from +31.4 to +18.8 ps, within the paths of ``u_coord``
that were already the worst (see below), with no change to them. We keep
the new layout.

Spare cells
-----------

``flow/scripts/spare_cells.tcl`` puts 825 spare cells in 24 fixed groups
after the first global placement (the mix, places and reasons are in the
integration notes, Spare cells). Their 93 flops are clocked from the
``clk`` port's net and stitched onto the chains. Equivalence of the placed
netlist first ended with no verdict, since the spare flops have no
partner in the synthesized netlist. The equivalence job now takes the
spares off its copy of the layout's netlist and reads 0 for the spare
flops' outputs, which reach only scan inputs and ``scan_out``, and proves
it equal. The sign-off's own equivalence and gate-level runs passed with
the spares in.

Worst paths and broadcast nets
------------------------------

The tables below are the output of ``make path-report
PATH_REPORT_FROM=build/signoff-full`` on this run's sign-off folder. It
times each mode at SS and FF again from the sign-off's own inputs, and its
worst slack equals the sign-off's in every case. It failed as it should on
a copy of run 017's sign-off folder with a multicycle path on an SRAM
enable and a path delay on a stage gate's enable added.

Two points differ from the plan. ``advance`` is formed at (73.2, 94.4),
in the lower left quadrant 55 um left of and 34 um below the inner corner,
next to its
six status registers (the plan counts fill pending once; the RTL keeps one
bit for each layer). Its loads still span both legs and the inner corner,
and its worst endpoint, the address of periphery bank 0, has 130.9 ps of
setup slack at SS. No frame parameter reaches the filters or the
compositor: the filters take only the footprint
and its fractions, and the compositor takes the falloff weight of each
pixel, so those rows read "not reached".

Worst slack
~~~~-------

Each mode and corner was timed again in a session of its own on the sign-off's layout (``signoff-full/layout/final.odb``), parasitics, Liberty files and constraints, with 5% OCV and the 10% SRAM derate of the constraints. The worst slack agrees with the sign-off's figure to 1 ps or better wherever the last column reads yes.

===== ====== ===== ======== ============= ======
mode  corner check own (ps) sign-off (ps) agrees
===== ====== ===== ======== ============= ======
func  SS     setup 18.8     18.8          yes
func  SS     hold  28.6     28.6          yes
func  FF     setup 288.4    288.4         yes
func  FF     hold  9.4      9.4           yes
shift SS     setup 6678.9   6678.9        yes
shift SS     hold  28.6     28.6          yes
shift FF     setup 6838.7   6838.7        yes
shift FF     hold  9.4      9.4           yes
===== ====== ===== ======== ============= ======

Ten worst setup paths, function mode, SS
~~~~------------------------------------

From the sign-off's list of every endpoint (``timing/func/SS/sta.tsv``). Timed again here from start to end, each path's slack differs from the listed one by 0.05 ps at most.

==== ========== ======================== =========================== ============================== =====
rank slack (ps) unit                     start                       end                            check
==== ========== ======================== =========================== ============================== =====
1    18.8       u_coord                  u_coord.s1_left[1][0]/QN    u_coord.s2_offset[1][12]/D     setup
2    21.7       u_coord                  u_coord.s1_left[1][0]/QN    u_coord.s2_offset[1][11]/D     setup
3    22.7       u_coord to u_falloff     u_coord.pixel[1]/QN         u_falloff.lower_weight_s1[3]/D setup
4    23.2       u_coord                  u_coord.cell_word[0][20]/QN u_coord.s1_left[2][14]/D       setup
5    23.3       u_coord                  u_coord.cell_word[0][0]/QN  u_coord.s1_left[0][14]/D       setup
6    23.5       u_regs to u_periph_fetch u_regs.periph_pitch[1]/QN   u_periph_fetch.offset[16]/D    setup
7    24.7       u_coord                  u_coord.cell_word[1][20]/QN u_coord.s1_right[2][14]/D      setup
8    25.0       u_coord                  u_coord.cell_word[0][0]/QN  u_coord.s1_left[0][12]/D       setup
9    26.5       u_coord to u_falloff     u_coord.pixel[1]/QN         u_falloff.lower_weight_s1[6]/D setup
10   26.8       u_coord                  u_coord.cell_word[3][1]/QN  u_coord.s1_right[0][14]/D      setup
==== ========== ======================== =========================== ============================== =====

Ten worst hold paths, function mode, FF
~~~~-----------------------------------

From the sign-off's list of every endpoint (``timing/func/FF/sta.tsv``). Timed again here from start to end, each path's slack differs from the listed one by 0.04 ps at most.

==== ========== ============= ============== ======================= =====
rank slack (ps) unit          start          end                     check
==== ========== ============= ============== ======================= =====
1    9.4        port to u_apb scan_in[8]     u_apb.hold_wdata[30]/SI hold
2    9.5        port to u_apb apb_pwdata[29] u_apb.hold_wdata[29]/D  hold
3    9.6        port to u_apb apb_pwdata[3]  u_apb.hold_wdata[3]/D   hold
4    9.6        port to u_apb apb_pwdata[28] u_apb.hold_wdata[28]/D  hold
5    9.7        port to u_apb apb_pwdata[26] u_apb.hold_wdata[26]/D  hold
6    9.7        port to u_apb apb_pwdata[19] u_apb.hold_wdata[19]/D  hold
7    9.8        port to u_apb apb_pwdata[4]  u_apb.hold_wdata[4]/D   hold
8    9.9        port to u_apb apb_paddr[11]  u_apb.hold_addr[11]/D   hold
9    9.9        port to u_apb apb_pwdata[7]  u_apb.hold_wdata[7]/D   hold
10   9.9        port to u_apb apb_pwdata[16] u_apb.hold_wdata[16]/D  hold
==== ========== ============= ============== ======================= =====

Worst setup path, shift mode, SS
~~~~----------------------------

From the sign-off's list of every endpoint (``timing/shift/SS/sta.tsv``). Timed again here from start to end, each path's slack differs from the listed one by 0.01 ps at most.

==== ========== ================= ========================= ============ ============
rank slack (ps) unit              start                     end          check
==== ========== ================= ========================= ============ ============
1    6678.9     u_pix_out to port u_pix_out.pix_data[26]/QN pix_data[26] output setup
==== ========== ================= ========================= ============ ============

Worst hold path, shift mode, FF
~~~~---------------------------

From the sign-off's list of every endpoint (``timing/shift/FF/sta.tsv``). Timed again here from start to end, each path's slack differs from the listed one by 0.03 ps at most.

==== ========== ============= ========== ======================= =====
rank slack (ps) unit          start      end                     check
==== ========== ============= ========== ======================= =====
1    9.4        port to u_apb scan_in[8] u_apb.hold_wdata[30]/SI hold
==== ========== ============= ========== ======================= =====

Global enable
~~~~---------

``advance`` is formed from the registered status bits below by ``_3048_/Y`` (AND3x2_ASAP7_75t_SL) at (73.2, 94.4). Every path here starts at a status register and passes that gate. The inner corner of the notch is at (128.5, 128.5). Setup slack is at SS and hold slack at FF, and the distance is counted from the gate along x and y.

====================== =========================== ====== ====== ==========
status bit             register                    x (um) y (um) region
====================== =========================== ====== ====== ==========
credits exhausted      u_pix_out.credit_stall      72.8   104.4  lower left
inset tag stall        u_inset_fetch.tag_stall     72.1   40.9   lower left
periphery tag stall    u_periph_fetch.tag_stall    59.1   116.0  lower left
inset fill pending     u_inset_fetch.fill_pending  76.0   52.2   lower left
periphery fill pending u_periph_fetch.fill_pending 71.4   99.0   lower left
vertex rows not ready  u_raster.rows_not_ready     70.1   89.5   lower left
====================== =========================== ====== ====== ==========

``advance`` reaches 480 endpoints: 90 SRAM pins, 81 clock gate enables, 309 register inputs.

Clock gate enables. Each stage gate is listed, and the lookahead's entry gates by their worst. The gate farthest from ``advance`` is ``u_pix_out.u_data_gate.u_icg/ENA``, 148 um away, with 229.7 ps.

=============== ======================================================================== ========== ========= ====== ====== ========== ===
unit            enable pin                                                               setup (ps) hold (ps) x (um) y (um) region     um
=============== ======================================================================== ========== ========= ====== ====== ========== ===
u_composite     u_composite.u_stage_gate.u_icg/ENA                                       289.0      178.3     182.7  118.1  right leg  133
u_coord         u_coord.u_cell_gate.u_icg/ENA                                            251.5      193.9     23.2   50.6   lower left 94
u_coord         u_coord.u_stage1_gate.u_icg/ENA                                          331.3      172.2     31.6   58.5   lower left 78
u_coord         u_coord.u_stage2_gate.u_icg/ENA                                          335.2      165.8     36.3   67.6   lower left 64
u_coord         u_coord.u_stage3_gate.u_icg/ENA                                          336.1      165.0     42.4   76.8   lower left 48
u_falloff       u_falloff.u_stage_gate.u_icg/ENA                                         357.0      142.9     32.1   101.1  lower left 48
u_inset_fetch   u_inset_fetch.u_advance_gate.u_icg/ENA                                   292.8      184.1     75.0   55.8   lower left 40
u_inset_fetch   u_inset_fetch.u_resolve_gate.u_icg/ENA                                   297.5      172.1     85.9   36.6   lower left 70
u_inset_filter  u_inset_filter.u_stage_gate.u_icg/ENA                                    260.6      200.0     124.9  143.2  upper leg  100
u_inset_read    u_inset_read.u_advance_gate.u_icg/ENA                                    283.2      189.8     93.3   160.2  upper leg  86
u_lookahead     u_lookahead.u_stage_gate.u_icg/ENA                                       276.3      187.7     118.3  89.0   lower left 50
u_periph_fetch  u_periph_fetch.u_advance_gate.u_icg/ENA                                  337.7      174.0     67.4   112.7  lower left 24
u_periph_fetch  u_periph_fetch.u_resolve_gate.u_icg/ENA                                  319.5      177.0     67.1   121.4  lower left 33
u_periph_filter u_periph_filter.u_stage_gate.u_icg/ENA                                   289.0      180.2     174.8  59.3   right leg  137
u_periph_read   u_periph_read.u_advance_gate.u_icg/ENA                                   265.3      196.3     167.3  63.0   right leg  126
u_pix_out       u_pix_out.u_data_gate.u_icg/ENA                                          229.7      194.8     190.1  125.1  right leg  148
u_raster        u_raster.u_stage_gate.u_icg/ENA                                          358.1      148.2     39.0   72.5   lower left 56
u_side_gate     u_side_gate.u_icg/ENA                                                    288.3      179.7     172.2  103.5  right leg  108
u_lookahead     u_lookahead.g_entry[24].u_entry_gate.u_icg/ENA (worst of 63 entry gates) 186.6      218.1     118.1  95.2   lower left 46
=============== ======================================================================== ========== ========= ====== ====== ========== ===

Registers whose D input ``advance`` reaches directly, the worst of each unit (309 in all, the farthest ``u_periph_read.fresh[2]/D`` at 208 um with 351.8 ps).

============== ========= ===================================== ========== ========= ====== ====== ========== ===
unit           registers worst D pin                           setup (ps) hold (ps) x (um) y (um) region     um
============== ========= ===================================== ========== ========= ====== ====== ========== ===
u_coord        1         u_coord.read_done/D                   300.9      158.4     49.3   85.5   lower left 33
u_inset_fetch  98        u_inset_fetch.in_use[9]/D             160.1      172.4     89.8   30.6   lower left 80
u_inset_read   32        u_inset_read.u_queue_2.read_ptr[1]/D  231.1      169.4     75.6   192.1  upper leg  100
u_mesh         8         u_mesh.rows_written[1]/D              261.8      167.3     41.8   78.7   lower left 47
u_periph_fetch 98        u_periph_fetch.in_use[18]/D           139.6      168.0     68.7   133.0  upper leg  43
u_periph_read  32        u_periph_read.u_queue_3.read_ptr[1]/D 218.4      188.9     227.1  80.9   right leg  167
u_pix_out      5         u_pix_out.credit_stall/D              201.5      205.8     71.9   104.4  lower left 11
u_raster       35        u_raster.x_count[6]/D                 269.5      152.7     45.0   83.3   lower left 39
============== ========= ===================================== ========== ========= ====== ====== ========== ===

SRAM enables, one line for each macro. The write enable and address pins, which ``advance`` also steers, are given by their worst setup slack.

============================== ================ =============== =================== ====== ====== ========== ===
macro                          ce_in setup (ps) ce_in hold (ps) we_in, addr_in (ps) x (um) y (um) region     um
============================== ================ =============== =================== ====== ====== ========== ===
u_inset_read.u_bank_0.u_macro  275.9            89.0            171.1               18.9   253.9  upper leg  214
u_inset_read.u_bank_1.u_macro  226.2            109.2           147.7               38.9   253.9  upper leg  194
u_inset_read.u_bank_2.u_macro  228.7            125.1           145.5               72.4   253.9  upper leg  160
u_inset_read.u_bank_3.u_macro  243.5            111.3           157.7               92.5   253.9  upper leg  179
u_periph_read.u_bank_0.u_macro 276.0            102.1           130.9               164.6  85.5   right leg  100
u_periph_read.u_bank_1.u_macro 297.9            89.0            146.2               184.6  85.5   right leg  120
u_periph_read.u_bank_2.u_macro 315.6            91.7            149.1               218.1  85.5   right leg  154
u_periph_read.u_bank_3.u_macro 293.2            102.5           161.8               238.2  85.5   right leg  174
u_vertex_ram.u_macro           298.5            106.3           151.0               55.9   84.6   lower left 27
============================== ================ =============== =================== ====== ====== ========== ===

Broadcast nets
~~~~----------

Frame parameters, from the active registers of the register file to each unit that reads them. The worst setup path of each unit is named, and hold is the worst at FF. No frame parameter register has a path to u_inset_filter, u_periph_filter or u_composite, whose inputs are the footprint with its fractions and the per-pixel falloff weight.

=============== ========= =========== ========= ============================== ========================= ====== ======
unit            endpoints setup (ps)  hold (ps) worst endpoint                 from                      x (um) y (um)
=============== ========= =========== ========= ============================== ========================= ====== ======
u_composite     0         not reached -         -                              -                         -      -
u_coord         27        128.8       25.0      u_coord.s2_inside/D            u_regs.gaze_x[1]/QN       45.4   74.1
u_falloff       31        27.5        61.3      u_falloff.lower_weight_s1[3]/D u_regs.gaze_x[3]/QN       33.0   97.3
u_inset_fetch   41        58.3        24.8      u_inset_fetch.offset[16]/D     u_regs.inset_pitch[4]/QN  24.9   70.1
u_inset_filter  0         not reached -         -                              -                         -      -
u_mesh          63        68.9        47.6      u_mesh.req_addr[31]/D          u_regs.mesh_base3[9]/QN   13.7   63.9
u_periph_fetch  41        23.5        25.9      u_periph_fetch.offset[16]/D    u_regs.periph_pitch[1]/QN 24.6   82.2
u_periph_filter 0         not reached -         -                              -                         -      -
u_raster        36        201.2       78.6      u_raster.vertex_addr[5]/D      u_regs.width_cells[2]/QN  47.7   80.6
=============== ========= =========== ========= ============================== ========================= ====== ======

Per-pixel filter fractions, fx from the bank read's footprint register to the horizontal pass of each colour lane, and fy from the filter's own copy to the vertical pass and rounding.

====== ======== ====== ========= ========== ========= ================================= ====== ====== =========
layer  fraction lane   endpoints setup (ps) hold (ps) worst endpoint                    x (um) y (um) region
====== ======== ====== ========= ========== ========= ================================= ====== ====== =========
inset  fx       lane 0 32        35.9       53.0      u_inset_filter.bottom_s1[0][12]/D 100.5  152.4  upper leg
inset  fx       lane 1 32        38.8       54.7      u_inset_filter.bottom_s1[1][11]/D 108.4  160.2  upper leg
inset  fx       lane 2 32        53.6       58.1      u_inset_filter.top_s1[2][12]/D    116.5  161.3  upper leg
inset  fy       lane 0 10        33.0       90.3      u_inset_filter.rgb[8]/D           120.0  150.5  upper leg
inset  fy       lane 1 10        35.8       73.5      u_inset_filter.rgb[18]/D          122.5  153.0  upper leg
inset  fy       lane 2 10        35.3       77.2      u_inset_filter.rgb[25]/D          125.9  155.1  upper leg
periph fx       lane 0 32        61.3       54.8      u_periph_filter.top_s1[0][12]/D   169.7  60.6   right leg
periph fx       lane 1 32        48.3       58.9      u_periph_filter.top_s1[1][12]/D   173.9  45.0   right leg
periph fx       lane 2 32        64.0       52.4      u_periph_filter.top_s1[2][12]/D   178.2  56.0   right leg
periph fy       lane 0 10        51.4       85.5      u_periph_filter.rgb[8]/D          176.0  75.2   right leg
periph fy       lane 1 10        45.6       97.1      u_periph_filter.rgb[18]/D         178.8  66.0   right leg
periph fy       lane 2 10        43.1       92.6      u_periph_filter.rgb[28]/D         181.3  77.1   right leg
====== ======== ====== ========= ========== ========= ================================= ====== ====== =========

Timing exceptions
~~~~-------------

The constraints of each mode hold these exception commands.

===== ============================ ================================================================================================
mode  line                         command
===== ============================ ================================================================================================
func  constraints/wrp_func.sdc:18  set_case_analysis 0 [get_ports scan_en]
func  constraints/wrp_func.sdc:84  set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk] $crossing_bound
func  constraints/wrp_func.sdc:85  set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk] $crossing_bound
func  constraints/wrp_func.sdc:87  set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
func  constraints/wrp_func.sdc:88  set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
func  constraints/wrp_func.sdc:94  set_max_delay -ignore_clock_latency -from [get_ports rst_n] $clk_period
func  constraints/wrp_func.sdc:95  set_max_delay -ignore_clock_latency -from [get_ports presetn] $pclk_period
func  constraints/wrp_func.sdc:97  set_false_path -hold -from [get_ports {rst_n presetn}]
shift constraints/wrp_shift.sdc:17 set_case_analysis 1 [get_ports scan_en]
shift constraints/wrp_shift.sdc:63 set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk] $crossing_bound
shift constraints/wrp_shift.sdc:64 set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk] $crossing_bound
shift constraints/wrp_shift.sdc:66 set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
shift constraints/wrp_shift.sdc:67 set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
shift constraints/wrp_shift.sdc:73 set_max_delay -ignore_clock_latency -from [get_ports {rst_n presetn}] $shift_period
shift constraints/wrp_shift.sdc:75 set_false_path -hold -from [get_ports {rst_n presetn}]
===== ============================ ================================================================================================

In func mode at SS, the paths to 480 advance, 239 frame parameter and 252 filter fraction endpoints were each found for setup and for hold, none replaced by a path delay, each captured one cycle after launch for setup and on the launch edge for hold, and all from clk to clk.

In func mode at FF, the paths to 480 advance, 239 frame parameter and 252 filter fraction endpoints were each found for setup and for hold, none replaced by a path delay, each captured one cycle after launch for setup and on the launch edge for hold, and all from clk to clk.

In shift mode at SS, the paths to 471 advance, 239 frame parameter and 252 filter fraction endpoints were each found for setup and for hold, none replaced by a path delay, each captured one cycle after launch for setup and on the launch edge for hold, and all from clk to clk. 9 endpoints have no path in this mode, because a constant of the mode holds another input of their cell (B=1 on 9).

In shift mode at FF, the paths to 471 advance, 239 frame parameter and 252 filter fraction endpoints were each found for setup and for hold, none replaced by a path delay, each captured one cycle after launch for setup and on the launch edge for hold, and all from clk to clk. 9 endpoints have no path in this mode, because a constant of the mode holds another input of their cell (B=1 on 9).

The only exception states that the timer carries on these paths are ``False -min -from {clk} -to {pclk}``, ``PathDelay 0.889ns -max -from {clk} -to {pclk}``, ``PathDelay 10.000ns -max -from {clk} -to {pclk}``. Each -from matches every path launched by clk, and each -to names pclk, so none applies to a path captured on clk. Every arc that the timer disables is disabled by a constant (func SS 251373, func FF 251373, shift SS 252293, shift FF 252293), and none by set_disable_timing.
