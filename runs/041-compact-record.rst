041: release 3.0 signed off with --record
=========================================

The layout with the three changes of runs 039 and 040 (commit
``53482aa``; its final DEF equals that of run 040's last trial byte for
byte) was signed off with ``make signoff-compact
COMPACT_SIGNOFF_ARGS=--record``, which wrote the level's rows of
``runs/signoff.csv`` and ran every own check and the hand-off, in 16
minutes::

    PASS  slack        36 of 36 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        3 of 3 items passed
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS wrp_1200_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Own checks::

    PASS utilization: 66.09% of the L core (39558 um2), target 66 +- 1.5
    PASS pins: 317 signal pins, 0 off their side or span
    FAIL utilization: 66.09% of the L core (39558 um2), target 54 +- 1.5     (expected: 3.0 held to 54%)
    FAIL utilization: 55.23% of the L core (47350 um2), target 66 +- 1.5     (expected: 2.1 held to 66%)
    [INFO FLW-0802] Skew, insertion delay and clock-pin slew are within their limits.
    SCAN PASS: 9 chains
    RESET PASS
    SLVT share 9.6%, limit 28.0%
    ABSTRACT PASS 10 items, build/compact/handoff/wrp.lef against build/grade1200lp/handoff/wrp.lef

The hand-off check and its five bad inputs, and the abstract check and its
three bad copies, gave the expected results. The GDS checksum check failed
only because ``compact/wrp.gds.sha256`` did not exist yet. It was then
written from this run's view (``d628a1cc...``), and ``make
check-gds-checksum check-gds-checksum-fails`` passed on the view and failed
on a copy with one structure's date moved by a year.

Figures
-------

=============================  =============================  =============================
figure                         2.1 (run 037)                  3.0 (this run)
=============================  =============================  =============================
bounding box                   66,069.6 um2                   55,432.0 um2
power, workload at TT          47.74 mW                       47.95 mW
setup SS / TT / FF             +21.2 / +169.0 / +220.3 ps     +19.5 / +176.4 / +226.6 ps
hold SS / TT / FF              +26.4 / +14.8 / +9.5 ps        +27.8 / +13.8 / +8.7 ps
shift setup at SS              +6678.3 ps                     +6690.4 ps
skew / insertion at SS         76.8 / 332.2 ps                86.8 / 317.8 ps
clock-pin slew at SS           45.6 ps                        52.7 ps
hold buffers (at SRAM inputs)  3,647 (2,452)                  2,064 (1,012)
cells, synthesis / final       68,166 / 80,968                68,166 / 79,027
placed utilization of the L    55.23%                         66.09%
SLVT share                     8.8%                           9.6%
IR drop                        1.55%                          1.71%
window                         22,957 cycles                  22,957 cycles
coverage, lines / branches     99.9% / 99.5%                  99.9% / 99.5%
mutants, all / control         26 of 30 / 17 of 20            26 of 30 / 17 of 20
synchronizer MTBF, SS          1.1e13 years                   3.4e12 years
=============================  =============================  =============================

The worst setup path at SS is again a filter multiply stage
(``u_inset_filter.top_s1[1][1]`` to ``rgb[18]``), and the worst hold at FF
an APB input into the bridge (``apb_pwdata[2]``), as in 2.1. The power by
part (``make power-breakdown POWER_FROM=build/compact/signoff-full``, mW):
SRAM clock pins 3.031, stated SRAM power 26.000, clock tree 5.688 (2.1:
5.496), registers 6.743, logic 2.576, timing repair cells 2.163 (2.029),
hold buffers 0.290 (0.371). The SRAM clock gates now drive their SRAMs
themselves (0.022 mW with the gates).

No violation was left after routing, so the layout needed no ECO stage.
The plain run was left out: the release run compares the record with
``--release``.
