run,record,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
001,001-first-placement.rst,detailed placement,-42.3,-796.9,-6.2,16,0,14121
002,002-placement-new-rtl.rst,detailed placement,-57.4,-245.8,-5.9,6,,13934
003,003-scan-enable-free.rst,global placement (landing checks failed),-2636.8,-43910.0,,,,
004,002-placement-new-rtl.rst,detailed placement,-21.8,-76.4,-7.1,2,,13939
005,005-sram-clocks.rst,clock tree and repair,9.9,0.0,9.1,,,15468
006,005-sram-clocks.rst,clock tree and repair,15.6,0.0,10.0,,,15125
007,007-clock-gate-sizing.rst,clock tree and repair,17.9,0.0,9.8,,,15177
008,007-clock-gate-sizing.rst,clock tree and repair,17.4,0.0,10.0,,,15198
009,009-first-routed-signoff.rst,GDS and whole sign-off,18.1,0.0,8.6,1,12,15388
010,009-first-routed-signoff.rst,GDS,15.3,0.0,10.0,2,0,15395
011,011-tree-common-commands.rst,GDS and partial sign-off,21.5,0.0,7.0,0,15,15306
012,012-grid-and-notch-edge.rst,GDS and layout sign-off,26.1,0.0,6.6,3,0,15272
013,013-scan-enable-root.rst,GDS and partial sign-off,24.2,0.0,8.3,,0,
014,014-whole-signoff.rst,GDS and whole sign-off,25.5,0.0,8.4,,0,15096
015,015-clean-rebuild-signoff.rst,GDS and whole sign-off (make signoff),31.4,0.0,8.1,1,0,15128
016,016-signoff-pass.rst,GDS and whole sign-off (make signoff),31.4,0.0,8.1,1,0,15128
017,017-signoff-confirmed.rst,GDS and whole sign-off (make signoff),31.4,0.0,8.1,1,0,15128
018,018-hold-and-spares.rst,GDS and whole sign-off (make signoff),18.8,0.0,9.4,0,0,14583
019,019-release.rst,GDS and whole sign-off (make signoff --release),18.8,0.0,9.4,0,0,14583
020,020-eco-first-trial.rst,ECO routed (frozen check failed on M6),,,,0,0,14583
021,021-eco-joined-nets.rst,ECO routed and partly signed off,18.8,0.0,9.4,0,0,14583
022,022-eco-record.rst,ECO whole sign-off (signoff-eco --record),18.8,0.0,9.4,0,0,14583
023,023-release-1.1.rst,GDS and both sign-offs (make signoff; 1.1 --release),18.8,0.0,9.4,0,0,14583
024,024-grade-baseline.rst,release 1.1 routed block timed at 833.3 ps,-36.7,-2462.6,9.4,0,0,14583
025,025-grade-first-layout.rst,GDS of the grade (pins of its own) and timing check,21.5,0.0,9.0,1,,
026,026-grade-pins-kept.rst,GDS and whole sign-off (no record yet; utilization 55.68%),14.4,0.0,9.6,1,0,14905
027,027-grade-scan-end.rst,GDS and whole sign-off (equivalence failed),18.8,0.0,9.1,1,0,14571
028,028-grade-chain-split.rst,GDS (scan shift failed on chain 0),,,,1,,
029,029-grade-record.rst,GDS and whole sign-off (signoff --record),24.5,0.0,8.0,1,0,14587
030,029-grade-record.rst,GDS and whole sign-off compared with the record (make signoff-grade),24.5,0.0,8.0,1,0,14587
031,031-release-2.0.rst,GDS and the three sign-offs (make signoff; 1.1 and 2.0 --release),24.5,0.0,8.0,1,0,14587
032,032-grade-worst-paths.rst,worst paths of release 2.0 (run 031's sign-off),24.5,0.0,8.0,,,
033,033-sync-tau.rst,synchronizer characterization (transistor level),,,,,,
034,034-lp-baseline.rst,power baseline of release 2.0 (run 031's sign-off),,,,,,
035,035-lp-first-layout.rst,GDS and trial sign-off of release 2.1 (failed only the missing record),19.6,0.0,9.2,4,0,14656
036,036-lp-three-flop-synchronizers.rst,bench and crossing checks of the three-flop synchronizers (two attempts failed),,,,,,
037,037-lp-record.rst,GDS and sign-off of release 2.1 (--record then plainly; make signoff-lp),21.2,0.0,9.5,,0,14700
038,038-release-2.1.rst,GDS and the four sign-offs (make signoff; 1.1 2.0 2.1 --release),21.2,0.0,9.5,,0,14700
039,039-compact-floorplan.rst,GDS and trial slack and electrical sign-off of release 3.0 (electrical failed on the scan_en inverter net; fixed),16.1,0.0,8.3,0,0,
040,040-compact-hold-sync-tree.rst,trial layouts of the SRAM clock lead and the synchronizer scan order,19.5,0.0,8.7,,0,14547
041,041-compact-record.rst,GDS and sign-off of release 3.0 (--record; make signoff-compact),19.5,0.0,8.7,,0,14547
042,042-release-3.0.rst,GDS and the five sign-offs (make signoff; 1.1 2.0 2.1 3.0 --release),19.5,0.0,8.7,,0,14547
043,043-eco2-synchronizers.rst,ECO routed and trial sign-off of release 1.2 (first attempt moved wire above M5; then scan chain 4 broken; both fixed),18.8,0.0,9.4,0,0,14583
044,044-eco2-record.rst,ECO whole sign-off of release 1.2 (--record; then plain),18.8,0.0,9.4,0,0,14583
045,045-release-1.2.rst,GDS and the six sign-offs (make signoff; 1.1 1.2 2.0 2.1 3.0 --release),18.8,0.0,9.4,0,0,14583
046,046-link-reset-trial.rst,ECO and trial sign-off of release 1.2's second issue on the first wiring (failed only the record; one rst_n buffer missed on 2.1's estimate),18.9,0.0,9.4,0,0,14583
047,047-lp-second-issue.rst,ECO and sign-off of release 2.1's second issue (--record; make signoff-lp),21.2,0.0,8.5,0,0,14700
048,048-compact-second-issue.rst,ECO and sign-off of release 3.0's second issue (--record; make signoff-compact),19.5,0.0,8.7,0,0,14547
049,049-eco2-second-issue.rst,ECO and sign-off of release 1.2's second issue (--record; first attempt killed out of memory beside another sign-off),18.9,0.0,9.4,0,0,14583
050,050-release-second-issue.rst,GDS and the sign-offs of 1.0 1.1 1.2 from a clean clone (make signoff; 2.0 2.1 3.0 not reached when written),18.9,0.0,9.4,0,0,14583
051,051-release-all-levels.rst,GDS and the six sign-offs from a clean clone of d0b5a87 (make signoff; 1.1 1.2 2.0 2.1 3.0 --release),18.8,0.0,9.4,0,0,14583
