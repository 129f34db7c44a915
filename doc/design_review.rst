Inishmore-WRP design review
===========================

The plan was reviewed against the requirements before the RTL was written,
by readings that had only the requirements and the plan. Each row gives the
failing case, its severity, the fix, and the test or run that covers it.
Runs are named by their ``+test`` plusarg in ``design.json``; unit benches
are in ``tests/unit``.

First review of the plan
------------------------

====  ==========================================  ========  ===============================================  ===============================================
id    failing case                                severity  fix                                              covered by
====  ==========================================  ========  ===============================================  ===============================================
R1    Pixel P sits in the output register while   serious   ``pix_valid``, ``pix_sof`` and ``pix_eol`` load  ``stall``, ``latency80``, ``reference80``: the
      ``advance`` is low for ten cycles; with no            in every cycle with ``advance`` and the last     consumer counts pixels per line and frame and
      ready, the consumer takes P eleven times.             stage's valid; only ``pix_data`` holds.          fails on more than 16 pixels outstanding
R2    Two pixels in a row miss tile T; the        serious   Compare also matches the tiles that resolve is   ``workload`` (fails when the fills exceed the
      second one allocates a second slot, and a             taking; a slot is in use from the cycle a        model's 71 inset and 1,276 periphery by 10%),
      slot hit in compare can be taken by a miss            compare hits it.                                 ``random``; unit bench ``tile_fetch_tb``
      in the same cycle.                                                                                     asserts no two valid tags are equal
R3    An in-order beat buffer writes two beats    serious   One write queue per bank, drained on its own.    ``workload`` (window figure)
      per 16 pixels at full rate, so fills                  The performance model then showed that two
      finish only during stalls.                            beats still hold R off (25,656 cycles), so the
                                                            queues are four deep (23,236).
R4    The kit's SRAM models OR each write into    serious   Own models in ``macros/`` that overwrite and     every run; the 64 x 200 frame of
      the old word, so a reused slot or a                   leave the output unknown without a read.         ``backtoback`` wraps the vertex ring twice,
      rewritten vertex row reads garbage.                                                                    and every frame reuses slots
R5    The coordinate generator reads rows 0 and   serious   A fifth status bit, vertex rows not ready,       ``latency80`` (mesh beats delayed 150 cycles);
      1 two cycles after frame start, before the            holds the raster until the rows it will read     an RTL assertion in the coordinate generator
      blender could write them.                             are written.                                     fails on a read before the write
R6    Frame N+1's commit changes parameters and   serious   The raster drains the pipeline before the copy   ``random`` and ``backtoback``: frames with
      tags under frame N's last pixels.                     and invalidates both tag arrays.                 different parameters and images, pixel by pixel
R7    A frame start between two APB writes        serious   A commit bit arms the copy at the next frame      ``backtoback`` with ``+refuse_check=1``
      commits a mixed parameter set.                        start and clears itself.
R8    Gated flops never see a synchronous         serious   Each domain's reset is ORed into every gate      ``core_reset``, ``both_reset``,
      reset, so tag valid bits stay unknown or              enable of the domain; the minimum reset length   ``reset_sweep``; gate-level runs from random
      stale.                                                counts the gate's latch cycle.                   starts in the sign-off run
R9    A core reset loses the count of bursts in   serious   ``rst_n`` is also the reset of the AXI port and  ``core_reset``, ``both_reset``: the fabric
      flight and of credits held by the                     the pixel link, so fabric and consumer reset     and consumer models drop their state with it
      consumer.                                             with it.
R10   At ``D = 48`` an unloaded fill is longer    serious   ``D = 64``, set from the performance model       ``workload`` (23,436 cycles against 27,306),
      than the lookahead, and every miss stalls.            together with the queue depth.                   ``reference80`` (latency 80)
R11   A legal mesh steps the source by 8 pixels   serious   The blender clamps each displacement to 16       ``gradient``: one frame exactly on the bound,
      per pixel; all 64 slots fill and the                  pixels and each step between vertices to 8,      one far beyond it, with a watchdog and the
      block hangs.                                          which bounds the tiles in flight to 60.          ``CLAMP`` bit checked
R12   An APB access during a core reset is never  minor     The core's reset state is synchronized into      ``core_reset``, ``reset_sweep``
      acknowledged and hangs the bus.                       ``pclk``; the transfer ends at once with
                                                            ``apb_pslverr``.
R13   The outline is set from the netlist         minor     The outline is derived with the scan flops in.   the floorplan check in CI
      without scan flops, so the placed design
      sits near 57%.
R14   Five hold buffers on each SRAM input would  minor     No change; the channels keep room for them.      hold at FF in the full sign-off run (not run
      cost 135 ps on the ``advance`` path.                                                                   yet)
====  ==========================================  ========  ===============================================  ===============================================

Second review of the plan
-------------------------

====  ==========================================  ========  ===============================================  ===============================================
id    failing case                                severity  fix                                              covered by
====  ==========================================  ========  ===============================================  ===============================================
S1    Freeing a slot when bank read passes the    serious   Pixels carry a sequence number modulo 128 from   unit bench ``tile_fetch_tb`` (a directed mode
      lookahead position of its last reference:             compare; a slot is released only when the        hits a slot in the cycle of its release, and an
      that position repeats every ``D`` cycles,             pixel with its latest number leaves bank         assertion fails on a slot allocated while a
      but compare to bank read spans ``D + 3``,             address.                                         pixel in flight refers to it); ``workload``
      so a slot is freed while a pixel still
      needs it.
S2    Software writes set A and commits, then     serious   While ``COMMIT`` is set, writes to shadowed      ``backtoback`` with ``+refuse_check=1``, and
      starts set B; a frame start between two of            registers are refused with ``apb_pslverr`` and   the register tests at the start of every run
      B's writes commits A mixed with half of B.            change nothing.
====  ==========================================  ========  ===============================================  ===============================================

Found while building
--------------------

====  ==========================================  ========  ===============================================  ===============================================
id    failing case                                severity  fix                                              covered by
====  ==========================================  ========  ===============================================  ===============================================
B1    Taking the lowest free slot evicts the      serious   A miss takes the next free slot after a          ``workload`` fill count
      inset tiles that the next line needs:                 rotating pointer, close to oldest-freed.
      444 inset fills in the window instead of
      71, about 5,500 cycles lost.
B2    The footprint select fed the horizontal     serious   The selected footprint is registered; the        placement timing in ``runs/``
      filter pass in the same cycle as the                  weight and flags are delayed one stage more.
      macro's clock-to-output, about 450 ps
      before the multiply.
====  ==========================================  ========  ===============================================  ===============================================

Review of the 1.2 GHz grade
---------------------------

Release 2.0 (level ``wrp_1200``) changes four units for timing and two
steps of the flow. The coordinate generator forms its vertex differences
once a cell, the falloff forms its weight in four stages from the pixel of
coordinate stage 1, each filter blend is ``a * 64 + (b - a) * f``, and the
tile fetch copies the layer pitch and base at frame start. The pins are
those of release 1.0, and the scan ordering has two fixes. These changes
were reviewed in the same way, by working concrete cases through them. No
case was found in which the grade's function differs from release 1.1's.
The three faults below were in the documents that describe the grade, and
are fixed there.

====  ==========================================  ========  ===============================================  ===============================================
id    failing case                                severity  fix                                              covered by
====  ==========================================  ========  ===============================================  ===============================================
G1    A tester program built from the             minor     Fixed. Scan and Spare cells give each            the scan check of the grade's sign-off, which
      integration notes (Scan) shifts 2,728                 grade's figures, and Speed grades says           shifts every chain at its own length (run 029)
      cycles into each ``clk`` chain. Release               that the scan patterns come from each grade's
      2.0's chains hold 2,741 or 2,742 flops                own netlist.
      (run 028), so 13 or 14 flops of every
      chain are never loaded. Spare cells counts
      825 spares in 79,748 cells with 12 in use,
      where release 2.0 has 80,495 cells and
      uses none.
G2    Speed grades gives 787 Mpixel/s for the     minor     Fixed. 788 Mpixel/s, and the loss of each        none; the figures come from run 029 and the
      1.125 GHz grade, but 16,384 pixels in                 ``clk`` synchronizer as given in Clock-domain    synchronizer report (``make sync-report``)
      23,405 cycles at 1.125 GHz is 787.5                   crossings.
      Mpixel/s, which run 029 gives as 788. It
      also says that the faster grade leaves its
      synchronizers 51 ps less to resolve. That
      holds for the APB request synchronizer,
      while the ``rst_n`` synchronizer, which
      sets the MTBF, loses 11 ps.
G3    The microarchitecture (Register file,       minor     Fixed. Both sections give the grade's            unit runs ``falloff_32``, ``falloff_64`` and
      filters and output) has the falloff read              stages. The RTL needs no change, because the     ``falloff_128``, which change the parameters
      ``pixel_t``, gaze, shift and table at the             parameters change only after the drain.          only while no valid inset pixel is in the first
      compare stage, and the specification                                                                   two falloff stages
      (Pipeline) puts ``q`` at tag compare and
      the table read at resolve, with the grade
      otherwise the same. The grade forms ``q``
      in coordinate stage 2 and the segment in
      stage 3, and reads the table at tag
      compare. A bench that changes the gaze
      while a valid inset pixel is in coordinate
      stage 3 expects its weight from the new
      gaze and gets it from the old one.
====  ==========================================  ========  ===============================================  ===============================================

The rest was checked without a fault:

- Arithmetic. The horizontal blend equals ``a * (64 - f) + b * f`` for all
  67,108,864 inputs, and the vertical blend does so for 4 million inputs
  that include both ends of its 16-bit range. Stage 1 of the coordinate
  generator gives ``L0`` and ``L1 - L0`` at every row fraction for every
  corner set drawn from eight values between -512 and 511, and for
  2 million random sets. These were one-off checks of the RTL's
  expressions and are not kept. The blends are formed in 17 and 23 signed
  bits against results of at most 65,472 and 4,190,208, and ``L1 - L0``
  stays within 32,736 in 16 bits, so no input can overflow. The falloff's
  arithmetic is release 1.1's with registers between its steps.
- Stage alignment. The falloff's new registers are clocked by its
  existing ``advance`` gate, so its pixel stays two advances ahead of the
  inset flag under any stall, which the coordinate generator's unit bench
  checks in every cycle. The active parameters change only at the end of
  the raster's copy cycle, which ``frame_begin`` always follows, and in
  reset, when ``frame_clk`` is open too. We worked through reset with
  ``COMMIT`` armed, a frame start right after reset, ``COMMIT`` written
  while idle or in the copy cycle, and back-to-back frames. In each the
  drain empties the pipeline, and with it every fill, before the copy.
- Scan, clock gating and reset. The ``frame_clk`` gate has ``scan_en`` on
  its test enable and ``rst`` in its enable, as every other gate. The new
  registers have no reset, but each loads in reset from values that the
  reset has already made known, and none reaches a control output. The
  scan-ordering fixes were worked on the chain end of run 027, the clock
  inverter of run 028, and a chain whose old last flop lies mid-chain after
  the new order, where its output net has gained a scan input. None of
  them moves a cell whose input net has another load.
- Timing and drop-in. The baseline (18.8 ps of slack less the 55.5 ps
  shorter period gives -36.7 ps), the MTBF table and the drop-in check
  agree with the runs. The check compares the outline, every pin shape,
  the pin order on each edge and the supply shapes, which covers what
  Speed grades claims for the abstract.

The grade's unit runs ``bilinear``, ``falloff_32``, ``coord_gen`` and
``tile_fetch_frames`` were repeated on its patched sources and passed.

Review of release 2.1
---------------------

Release 2.1 (level ``wrp_1200_lp``) recovers the 1.2 GHz grade's power. Each
SRAM's clock passes a clock gate of its own, open only in a cycle that
reads or writes it, and a bank read is skipped when the bank reader's
capture registers still hold its word. The plan was read by working cases
through it against the bank reader, the SRAM model and view, the clock
tree script and the sign-off's power report. P1 to P5 were found in that
reading and fixed before the RTL was written. L1 to L3 were found in the
release's own reading of its RTL, benches and runs.

====  ==========================================  ========  ===============================================  ===============================================
id    failing case                                severity  fix                                              covered by
====  ==========================================  ========  ===============================================  ===============================================
P1    Pixel n reads word 0x15 of periphery bank   serious   A skipped word comes from the bank reader's      unit bench ``bank_read_tb``: cases
      1, and pixel n+1 needs the same word, so              capture registers, never from the macro's        ``held_word_fill``, ``neighbour_fill``,
      its read is skipped. The bank is then idle            output. The held word is dropped by a write      ``stall_fill``, ``frame_start``,
      and its queue writes a fill beat to word              to it and by reset (Tiles, fills and banks in    ``reset_first`` and ``random``; mutants
      0x24. The SRAM model makes its output                 the specification).                              ``held_write``, ``held_reset``, ``held_pair``
      unknown after that write (and in any                                                                   and ``skip_output`` (``make lp-unit-mutants``)
      clocked cycle without a read), so a pixel
      that selects from the macro's output takes
      garbage.
P2    A gate in front of each SRAM clock pin      serious   The gate takes the place and drive of 2.0's      SRAM clock arrival at SS, TT and FF beside
      moves the SRAM clock later by its delay,              SRAM clock buffer (``ICGx4`` LVT at the pin      2.0's (``scripts/sram_clock_arrival.py``,
      so the SRAM inputs need more hold delay               edge) and is balanced as a sink of the           runs 035 and 037); hold-buffer count
      (50 ps at every corner) and the read path             register tree. Measures on hold buffers and      (``make lp-hold-report``)
      loses as much at SS. Hold buffers and all             leakage leave the plan.
      cell leakage drew under 0.4 mW in release
      1.0, so they are no lever against a
      13.7 mW gap.
P3    The plan let release 2.0 leave CI, but      minor     Release 2.0 keeps its lock, design and early     the CI step list (``scripts/ci_steps.sh``)
      every level needs its lock and early                  checks, and its flow through placement, in CI.
      checks on every landing.                              Its bench, coverage and mutant runs leave,
                                                            since release 2.1 runs the same bench.
P4    A power report of the project's own would   minor     The sign-off's own power check, from             ``make lp-power-inset``: 71.42 mW for 2.0 and
      copy a check that the sign-off makes, and             configurations whose workload is the bench       44.29 mW for 2.1 (run 035)
      the reference window already holds the                run with the largest inset share (the
      inset (gaze at y = 200, inset rows 8 to               back-to-back case, every pixel in the inset,
      391), so a second workload is not shown               ``make inset-share``).
      to differ.
P5    The plan gave an MTBF of 0.25 years at      minor     Corrected, and the MTBF now rests on tau and     run 033 (``make sync-tau``) and the
      tau = 20 ps for the 1.2 GHz grade; the                T0 measured at transistor level.                 integration notes, Clock-domain crossings
      integration notes give 0.11 years (0.25
      is the 1.125 GHz grade's).
L1    Bank queue 1 fills while its bank is read   minor     None in the design, which is correct. The unit   unit bench case ``queue_full``; mutant
      in every other cycle. A full flag stuck               bench gained a case that fills a queue, since    ``queue_full`` (``make lp-unit-mutants``)
      low would let a fifth beat overwrite the              the sign-off's mutant check found this fault
      oldest, and neither the top bench nor the             survives every run (run 035).
      first bank reader bench ever filled a
      queue.
L2    A core reset comes while a fill beat is at  minor     None. The beat was accepted before the reset,    unit bench case ``reset_first``, which accepts
      the head of a bank queue. The beat is                 and the reset drops its tile, so the word is     the write only for a beat that was queued
      written in the first cycle of the reset,              never read. This is release 1.0's behaviour.
      since the queue's pop does not look at
      ``rst``.
L3    ``rst_n`` rises within the resolution       serious   The APB request and ``rst_n`` synchronizers on   run 033 (``make sync-tau``) and the MTBF of
      window of ``u_core_reset.stage1`` at SS.              ``clk`` have three flops. The core reset still   the 2.1 layout in the integration notes;
      With the measured tau of 21.2 ps and T0               asserts two cycles after ``rst_n`` falls, as     the sign-off's crossing check and the bench's
      of 6.75 ps (run 033), two flops give the              the specification and the bench ask, and         ``core_reset``, ``both_reset`` and
      1.2 GHz block an MTBF of 0.28 years                   releases three cycles after it rises. The        ``reset_sweep`` runs; unit bench
      (0.35 years through ``rst_n`` alone), and             ``pclk`` side takes the core's reset state from  ``tb_apb_bridge`` on five clock pairs
      the 1.125 GHz block 0.64 years.                       the third flop alone. An APB access takes one    (run 036)
                                                            ``clk`` cycle longer. Releases 1.1 and 2.0 keep
                                                            two flops, which stays an open point of theirs.
====  ==========================================  ========  ===============================================  ===============================================

The rest was checked without a fault:

- Exactness. A skipped read returns what the read would have, since only
  a write changes a word and every write to the held word drops it. A
  write in the cycle of a skipped read lands after that pixel's word is
  taken, as the read would have gone first. The capture registers are
  loaded in the cycle after each real read, so a pixel skipped in that
  cycle still finds the word there. Fills may now finish earlier, which
  changes no output pixel; the reference window is 22,921 cycles against
  23,433.
- Reset and scan. The SRAM gates are enabled by the access alone, not by
  reset as the register gates are, because no SRAM state needs a reset
  and the held words are dropped by it. In scan shift ``scan_en`` opens
  every SRAM gate while ``ce_in`` stays low, so no SRAM is accessed.
- Gate enable timing. The enable is the SRAM's chip enable, which
  ``advance`` reaches, and the gate's clock pin is balanced with the flops.
  The held-word compare comes from registers, and only ``advance`` is
  ANDed in last. The worst setup path at SS is not an enable (run 037).

Review of release 3.0
---------------------

Release 3.0 (level ``wrp_1200_compact``) puts release 2.1's netlist on the
next chip's compact outline, a 235.44 um die. The plan was read against the
budgets and limits by working the new outline through the floorplan, grid,
pin and hand-off scripts of release 2.1, its floorplan check and the CI
step list. C1 to C4 came from that reading and were fixed before the first
layout. G1 to G4 came from the reading of release 2.1. K1 and K2 were found
in the release's own runs.

====  ==========================================  ========  ===============================================  ===============================================
id    failing case                                severity  fix                                              covered by
====  ==========================================  ========  ===============================================  ===============================================
C1    The largest box under 56,000 um2 (core      serious   The level's own target is 66% +- 1.5, given in   ``make compact-check-floorplan`` passes at
      side 231.12 um) holds 2.1's 26,151 um2 of             the specification as the derivative's, and       66.1%; ``make compact-check-floorplan-targets``
      cells, taps and macros at 66.1% of the L.             each level's make rule passes its own target     shows it failing on 3.0's placement held to
      The floorplan check holds 54% for every               to the check.                                    54% and on 2.1's held to 66%
      level, so 3.0 fails it, and 66% would fail
      releases 1.0 to 2.1.
C2    A landing that lost the new core side       serious   3.0's floorplan check with its own target runs   the CI step list (``compact-floorplan``,
      would place on 2.1's die and pass lock,               in CI's layout group.                            ``compact-floorplan-targets``)
      design, placement and early sign-off,
      which judges no goal.
C3    The drop-in check compares SIZE, the        serious   ``scripts/check_abstract.py`` finds each edge    ``make check-abstract check-abstract-fails``:
      obstructions and every pin shape exactly,             by its role on each abstract's own L and         two pins swapped, a pin moved to the bottom
      so a correct 3.0 abstract fails on every              compares pin names, layers and order, each       edge and the M9 straps shifted, each made from
      pin, and its bad copies look for 2.1's                supply net's M9 pitch and first strap centre,    3.0's abstract, fail
      coordinates.                                          and the planned outline.
C4    2.1's pins stand at fixed coordinates, so   serious   ``flow/scripts/pin_spread.tcl`` reads 2.1's      the abstract check (order on each edge) and
      ``apb_paddr[0]`` would stay at y =                    order on each edge and spreads the pins over     the floorplan check, which now holds the AXI
      126.06 um, above the new inner corner at              the new spans, each on the nearest free track    and left-edge pins to the lower-left
      115.56 um.                                            at least two tracks from its neighbour.          quadrant
G1    2.1's tree has 464 buffers above the        minor     None in the design. Two random flops taken off   run 040 and ``make compact-tree-count``
      gates against 302 in 2.0, for 0.5 mW.                 the clock move the builder's count between 282
                                                            and 456 on 2.0's placement and 261 and 484 on
                                                            2.1's, so the difference is the builder's
                                                            spread, not the SRAM gates or the new flops.
G2    2,452 of 2.1's 3,647 hold buffers sit at    serious   The SRAM clock arrives up to 10 ps ahead of the  run 040 and ``make sram-hold``; the hold
      SRAM inputs, in the channels where the                earliest flop (``compact/cts.patch``). The       buffers by kind of path (``make
      compact rows have least room.                         input paths keep some 90 ps of setup at SS,      compact-hold-report``)
                                                            and the tree's skew stays under its limit.
G3    In 2.0 and 2.1 the ``rst_n``                serious   Each synchronizer's stages follow one another    ``make compact-sync-report``, which fails on
      synchronizer's first stage drives the                 on their chain (``compact/scan.patch``), so a    2.0's and 2.1's layouts
      scan input of a far flop in                           first stage drives only its second stage's D
      ``u_inset_fetch`` (2.0: 4.6 fF, 115 ps                and SI.
      clock to output at SS; 2.1: 2.35 fF,
      103 ps), which costs resolution time.
G4    The GDS carries its write time, so a        minor     3.0's GDS view is written with the fixed date    ``make check-gds-checksum
      rebuilt GDS cannot be compared with the               2000-01-01 00:00:00 (``scripts/gds_time.py``),   check-gds-checksum-fails`` against
      released one by checksum.                             and its SHA-256 is committed.                    ``compact/wrp.gds.sha256``
K1    The function-mode constraints hold          serious   ``post_cts.tcl`` lifts the case analysis before  run 039: the sign-off's electrical check
      ``scan_en`` at 0, and ``read_sdc`` in                 it reads the flow constraints, so the            fails before the fix (seven pins at up to
      ``post_cts.tcl`` adds to them, so the                 inverter is repaired like any other net.         485 ps at SS) and passes after it
      case analysis stays after the tree. The
      shared inverter of ``scan_en`` that keeps
      every SRAM idle in shift then has no
      slew in the flow's timer and stays an
      ``INVx2`` on a 135 um net.
K2    The SRAM inputs' hold need is set by the    minor     The SRAM clock is moved (G2) rather than the     run 040
      flow's own 10 ps margin: at sign-off,                 margin, which every other path keeps.
      unbuffered, most inputs would meet hold
      by 0 to 10 ps, so the flow buffered
      nearly all of them.
====  ==========================================  ========  ===============================================  ===============================================

The rest was checked without a fault: the outline arithmetic (die 235.44 um,
box 55,432.0 um2), the fit of four banks and two channels in each 113.4 um
leg, the grid, whose M9 first strap centres (7.56 and 18.36 um) and 21.6 um
pitch are unchanged since the core side shrinks by exactly one pitch, and
the port budgets, which do not depend on the outline.

Review of release 1.2
---------------------

Release 1.2 (level ``wrp_eco2``) makes release 2.1's synchronizer change
on release 1.1's routed database with spare cells and new wiring on M1 to
M5. The plan was read at its limits, errors and mode changes and against
the budgets, by working the change through release 1.1's spare cells, its
sign-off configuration, the MTBF script and the measured resolution times
of release 2.1. T1 to T4 came from that reading. E1 to E4 were found in
the release's own ECO runs (run 043).

====  ==========================================  ========  ===============================================  ===============================================
id    failing case                                severity  fix                                              covered by
====  ==========================================  ========  ===============================================  ===============================================
T1    The MTBF script finds a third stage only    serious   The script finds a third stage by connectivity   ``make eco2-sync-report`` on 1.2's layout, and
      by the name ``gen_third.stage3``, and the             (the flop whose ``D`` comes from stage 2,        ``make eco2-sync-fails``, which fails the
      spares keep their names. With three flops             through the reset gating) and fails where none   script on 1.1's layout asked for three flops
      asked for it stops, and without it times              is found. ``wrp_eco2.toml`` names the new
      two stages and gives about 0.64 years.                ``pclk`` crossing source by its instance name.
      The new ``pclk`` crossing source is a
      spare too.
T2    The plan took t_r as the period less        minor     The budget is the setup slack, with t_r2 of at   the t_r table of ``make eco2-sync-report``,
      clock to output, setup and wire (about                least 450 ps at SS for each third flop. The      and the ECO log's table of candidates
      750 ps). The integration notes define it              ECO script tries every free spare flop within
      as setup slack at SS, which also gives up             80 um of stage 2 with its nearest gate and
      the uncertainty, the derates and the                  keeps the one with the most slack at SS, clock
      skew.                                                 arrival included.
T3    Moving a far scan load from stage 1 to      minor     1.1's chain order stays. The first-stage loads   ``make eco2-first-stage-loads`` on 1.1 and 1.2
      stage 2 keeps t_r1 + t_r2 and adds scan               are reported on both layouts with their cost
      links that must meet hold at FF.                      in t_r.
T4    Release 1.1 used all six NAND2s of the      minor     The reset's function is a NOR2 of both stages'   the ECO log's list of spares used, and hold
      register file's spare group, and an x1                ``QN`` and an inverter, from the group nearest   and slew on the reset tree in the sign-off
      spare would replace the reset tree's                  the root, feeding 1.1's root inverter, which
      root driver.                                          keeps its size.
E1    A net that gains a pin is routed again by   serious   The third flop's reset comes from the reset      run 043; the sign-off's ``frozen`` check, and
      the incremental global route, which took              tree's net nearest the request's stage 2 that    the script stops (FLW-0742) before joining a
      the wire above M5 off ``net4360``, the                has the reset's polarity and no wire above M5.   net with wire above M5
      reset leaf at the request's stage 2.                  No net with wire above M5 takes a new pin.
E2    The ``pclk`` side's first stage must leave  serious   A pin that leaves a net takes with it only the   run 043; the script stops if a cut would remove
      ``net6209``, a reset leaf whose wire to it            branch of wire that served it alone (6 of 131    wire above M5 (FLW-0735), and the ``frozen``
      runs over M6 and M7. Routing the net                  items, on M2 to M5). The rest of the net keeps   check
      again would move wire above M5.                       its wire as routed.
E3    The scan flop's ``D`` pin has an M2         serious   The surgery finds a pin by its shapes on every   run 043; the script stops if any wire is left
      shape, and the first surgery looked for               layer.                                           on a pin that left its net (FLW-0739)
      wire on M1 only, so it removed nothing
      and would have left the old net on the
      pin.
E4    Chain 4 runs from the reset's stage 2       serious   The scan input that followed stage 2 through     run 043; ``make check-scan`` on 1.2's layout,
      through six buffers and inverters of the              the reset tree moves to stage 2's output with    whose nine chains equal 1.1's in order, length
      reset tree, the root first, to the ``SI``             the same polarity. The script finds it by        and polarity
      of ``u_coord.pixel[25]``. With the root               connectivity (FLW-0743).
      taking the new reset, the chain ran
      through the reset function, and the scan
      shift check failed on it.
====  ==========================================  ========  ===============================================  ===============================================

The rest was checked without a fault: the reset's assertion and release
order, a reset of either domain alone and the minimum reset lengths, the
bench's APB window, scan shift with the spare flops kept on their chains,
the ``[frozen]`` layer list and the ``clk`` to ``pclk`` crossing
constraint.

Review of the link reset and scan-shift checks
----------------------------------------------

Releases 1.2, 2.1 and 3.0 clear ``axi_arvalid``, ``pix_valid``,
``pix_sof`` and ``pix_eol`` with ``rst_n`` through spare cells, stop the
RTL's checks in scan shift, and derate the SRAMs' setup and hold times.
The change was worked through the port list, the constraints, the locked
bench's models and each release's routed block. L1 to L4 came from that
reading and L5 from the first wiring of the change.

====  ==========================================  ========  ===============================================  ===============================================
id    failing case                                severity  fix                                              covered by
====  ==========================================  ========  ===============================================  ===============================================
L1    Gating ``pix_valid`` alone leaves           minor     ``pix_sof`` and ``pix_eol`` take the same gate.  ``make check-link-reset``, which fails on any
      ``pix_sof`` or ``pix_eol`` high with                                                                   of the four high at an edge with ``rst_n`` low
      ``pix_valid`` low for up to three edges
      of a reset, against the specification.
L2    The interface document says every port is   minor     The documents name the four gated outputs, and   the sign-off's ``exceptions`` and ``slack``
      registered, and the constraints bound                 the function constraints bound ``rst_n`` to      checks, which time ``rst_n`` to each port
      ``rst_n`` only as far as its                          them by one period less the port's output
      synchronizer.                                         budget.
L3    The locked bench's models judge the         serious   The project's own ``link_reset_tb`` checks       ``make fixes-checks-fails``, in which it fails
      valids only three edges into a reset, so              every edge of six resets taken with a valid      on release 1.1 and on 2.1 as first issued
      the sign-off bench cannot see fault 1.                high.
L4    With the neighbours idle during a shift,    serious   ``shift_reset_tb`` keeps the in-flight bursts    ``make fixes-checks-fails`` (every seed fails on
      no check fired on either release as                   and credits going early in the shift and then    2.1 as first issued, three of four on 1.1)
      first issued, so such a test passes                   drives the inputs at random, as a chip in
      without the mend.                                     shift does.
L5    One spare buffer carrying ``rst_n`` to      serious   Two branches, one to the AXI port and one to     the ECO log's estimate, and the sign-off's
      all four gates gave a 294 ps edge and                 the pixel stream, each with a spare buffer       ``slack`` check on each release
      -6.2 ps at SS on 2.1's ``axi_arvalid``                about every 80 um.
      (global-route estimate).
====  ==========================================  ========  ===============================================  ===============================================

The skid-queue check of ``wrp_axi_rd`` took the same mend as the others,
but no seed of the shift test fired it on the releases as first issued, so
no test shows that its part of the mend is needed.
