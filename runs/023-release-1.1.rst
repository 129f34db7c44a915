023: release 1.1
================

A fresh clone of commit ``a334188`` ran ``make signoff`` from an empty
build folder in 51 minutes, on 8 threads. The target rebuilt release 1.0
from synthesis to GDS and signed it off with the figures record compared,
ran the 1.0 own checks and each own check on a bad input, then synthesized
the patched RTL, applied the ECO, signed off release 1.1 with the release
bars, ran the own checks on the ECO's layout, the 1.0 bench on its netlist,
the slack table, and built and checked the 1.1 hand-off views. It exited 0
with ``signoff/pending`` empty::

    SIGNOFF PASS wrp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  frozen       16 of 16 items passed, 202 s
    PASS  equiv        6 of 6 items passed, 207 s
    PASS  routing      6 of 6 items passed, 448 s
    PASS  gatesim      24 of 24 items passed, 691 s
    PASS  mutants      2 of 2 items passed, 776 s
    PASS  rtl          7 of 7 items passed, 790 s
    PASS  drc          3 of 3 items passed, 843 s
    PASS  ir           2 of 2 items passed, 909 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS wrp_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release 1.0's figures equal run 019's, and release 1.1's equal run 022's,
which the record check compared. The ECO's layout is run 021's: 12 spares
used, 29 nets routed again on M1 to M5, no cell added, moved, resized or
removed, and M6 to M9 with the vias from V5 up unchanged.

Own checks on the ECO's layout::

    [INFO FLW-0802] Skew, insertion delay and clock-pin slew are within their limits.
    SCAN PASS: 9 chains
    RESET PASS
    SLVT share 8.8%, limit 28.0%
    eco-old-bench: PASS, the release 1.0 bench fails on build/signoff-eco/layout/final.v at its falloff cases, as it must
    PASS hand-off views: 0 checks failed []

The hand-off check placed one copy in each of R0, MY, MX and R180 under a
chip grid, and its five bad inputs (a shape in the notch, a blocked Pad, a
spare missing from one netlist, a shift model without the ``scan_en`` arc,
a technology LEF without the OVERLAP layer) each failed. The views equal
run 022's working-build views byte for byte but the GDS. ``wrp.lef`` equals
release 1.0's. The MANIFEST is in the release notes.

Slack at the endpoints that the change reaches (``make eco-endpoints``,
release 1.0 against 1.1)::

    ===== ====== =============================== ============ =========== =========== ==========
    mode  corner endpoint                        setup before hold before setup after hold after
    ===== ====== =============================== ============ =========== =========== ==========
    func  SS     error register D                +471.3       +184.2      +415.8      +202.8
    func  SS     table entry clock gate ENA (32) +224.4       +301.7      +180.3      +337.8
    func  TT     error register D                +599.0       +121.9      +560.6      +140.8
    func  TT     table entry clock gate ENA (32) +434.5       +202.6      +405.7      +226.6
    func  FF     error register D                +656.1       +86.9       +629.1      +99.6
    func  FF     table entry clock gate ENA (32) +550.6       +144.9      +533.8      +159.7
    shift SS     error register D                +9582.5      +184.2      +9527.0     +202.8
    shift SS     table entry clock gate ENA (32) +9335.6      +301.7      +9291.5     +337.8
    shift FF     error register D                +9767.3      +86.9       +9740.3     +99.6
    shift FF     table entry clock gate ENA (32) +9661.8      +144.9      +9645.0     +159.7
    ===== ====== =============================== ============ =========== =========== ==========
    
    ========================================== ============ =========== ==============================
    endpoint (func, SS)                        setup before setup after worst start after
    ========================================== ============ =========== ==============================
    u_regs.cfg_error$_SDFF_PP0_/D              +471.3       +415.8      u_apb.hold_addr[10]$_DFF_P_/QN
    u_regs.g_shadow_entry[0].u_gate.u_icg/ENA  +310.0       +265.5      u_apb.hold_addr[2]$_DFF_P_/QN
    u_regs.g_shadow_entry[1].u_gate.u_icg/ENA  +299.1       +255.0      u_apb.hold_write$_DFF_P_/QN
    u_regs.g_shadow_entry[2].u_gate.u_icg/ENA  +234.2       +190.1      u_apb.hold_write$_DFF_P_/QN
    u_regs.g_shadow_entry[3].u_gate.u_icg/ENA  +235.0       +190.9      u_apb.hold_write$_DFF_P_/QN
    u_regs.g_shadow_entry[4].u_gate.u_icg/ENA  +238.1       +194.0      u_apb.hold_write$_DFF_P_/QN
    u_regs.g_shadow_entry[5].u_gate.u_icg/ENA  +230.8       +186.7      u_apb.hold_write$_DFF_P_/QN
    u_regs.g_shadow_entry[6].u_gate.u_icg/ENA  +234.9       +190.8      u_apb.hold_write$_DFF_P_/QN
    u_regs.g_shadow_entry[7].u_gate.u_icg/ENA  +228.0       +183.9      u_apb.hold_write$_DFF_P_/QN
    u_regs.g_shadow_entry[8].u_gate.u_icg/ENA  +226.1       +181.9      u_apb.hold_write$_DFF_P_/QN
    u_regs.g_shadow_entry[9].u_gate.u_icg/ENA  +226.6       +182.4      u_apb.hold_write$_DFF_P_/QN
    u_regs.g_shadow_entry[10].u_gate.u_icg/ENA +224.4       +180.3      u_apb.hold_write$_DFF_P_/QN
    u_regs.g_shadow_entry[11].u_gate.u_icg/ENA +227.3       +183.2      u_apb.hold_write$_DFF_P_/QN
    u_regs.g_shadow_entry[12].u_gate.u_icg/ENA +225.8       +181.7      u_apb.hold_write$_DFF_P_/QN
    u_regs.g_shadow_entry[13].u_gate.u_icg/ENA +290.0       +245.9      u_apb.hold_write$_DFF_P_/QN
    u_regs.g_shadow_entry[14].u_gate.u_icg/ENA +282.7       +238.6      u_apb.hold_write$_DFF_P_/QN
    u_regs.g_shadow_entry[15].u_gate.u_icg/ENA +282.0       +237.9      u_apb.hold_write$_DFF_P_/QN
    u_regs.g_shadow_entry[16].u_gate.u_icg/ENA +246.4       +203.3      u_apb.hold_write$_DFF_P_/QN
    u_regs.g_shadow_entry[17].u_gate.u_icg/ENA +248.7       +205.6      u_apb.hold_write$_DFF_P_/QN
    u_regs.g_shadow_entry[18].u_gate.u_icg/ENA +253.1       +210.0      u_apb.hold_write$_DFF_P_/QN
    u_regs.g_shadow_entry[19].u_gate.u_icg/ENA +249.4       +206.3      u_apb.hold_write$_DFF_P_/QN
    u_regs.g_shadow_entry[20].u_gate.u_icg/ENA +258.0       +214.8      u_apb.hold_write$_DFF_P_/QN
    u_regs.g_shadow_entry[21].u_gate.u_icg/ENA +254.2       +211.1      u_apb.hold_write$_DFF_P_/QN
    u_regs.g_shadow_entry[22].u_gate.u_icg/ENA +257.3       +214.2      u_apb.hold_write$_DFF_P_/QN
    u_regs.g_shadow_entry[23].u_gate.u_icg/ENA +271.5       +228.3      u_apb.hold_write$_DFF_P_/QN
    u_regs.g_shadow_entry[24].u_gate.u_icg/ENA +266.4       +223.3      u_apb.hold_write$_DFF_P_/QN
    u_regs.g_shadow_entry[25].u_gate.u_icg/ENA +262.6       +219.4      u_apb.hold_write$_DFF_P_/QN
    u_regs.g_shadow_entry[26].u_gate.u_icg/ENA +267.3       +224.2      u_apb.hold_write$_DFF_P_/QN
    u_regs.g_shadow_entry[27].u_gate.u_icg/ENA +268.3       +225.1      u_apb.hold_write$_DFF_P_/QN
    u_regs.g_shadow_entry[28].u_gate.u_icg/ENA +266.0       +222.9      u_apb.hold_write$_DFF_P_/QN
    u_regs.g_shadow_entry[29].u_gate.u_icg/ENA +276.5       +232.3      u_apb.hold_write$_DFF_P_/QN
    u_regs.g_shadow_entry[30].u_gate.u_icg/ENA +275.8       +230.6      u_apb.hold_write$_DFF_P_/QN
    u_regs.g_shadow_entry[31].u_gate.u_icg/ENA +279.5       +236.3      u_apb.hold_write$_DFF_P_/QN
    ========================================== ============ =========== ==============================

The worst paths of the whole block are those of run 018, timed again on
the 1.1 sign-off's inputs by ``make path-report``, whose worst slack agrees
with the sign-off's to 1 ps in each mode and corner.

Ten worst setup paths, function mode, SS (run 022 sign-off, same layout)::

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

Ten worst hold paths, function mode, FF (run 022 sign-off, same layout)::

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
    8    9.8        port to u_apb apb_paddr[11]  u_apb.hold_addr[11]/D   hold
    9    9.9        port to u_apb apb_pwdata[7]  u_apb.hold_wdata[7]/D   hold
    10   9.9        port to u_apb apb_pwdata[16] u_apb.hold_wdata[16]/D  hold
    ==== ========== ============= ============== ======================= =====


=========================  ==================  ==================
figure                     release 1.0         release 1.1
=========================  ==================  ==================
setup WNS SS / TT / FF     +18.8 / +245.1 /    +18.8 / +245.1 /
                           +288.4 ps           +288.4 ps
hold WNS SS / TT / FF      +28.6 / +14.7 /     +28.6 / +14.7 /
                           +9.4 ps             +9.4 ps
window                     23,416 cycles       23,405 cycles
wire                       649,613 um          649,747 um
power (its workload)       71.2 mW             70.9 mW
IR drop                    2.24%               2.22%
mutants, all / control     28 / 18             28 / 18
coverage, lines / branch   99.9% / 99.5%       99.9% / 99.5%
=========================  ==================  ==================

Not checked: the kit has no antenna rules, so the new wires got no antenna
check; no sign-off mutant fell in the changed logic.
