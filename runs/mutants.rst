Mutants of the top-level testbench
==================================

The sign-off mutant check draws 30 mutants over all modules and 20 in
control logic, and asks the benches to catch 26 and 14. We ran it five
times while the bench grew (``signoff run signoff/wrp.toml --only
bench,mutants``, about 4 minutes each in the first four, 7 minutes on four
cores with coverage in the last).

=================================================  ==========  ============
bench                                              all (30)    control (20)
=================================================  ==========  ============
twelve runs, pixel checks only                     22          passed
+ window and fills held to the performance model,  23          15
  every table entry's reset value read
+ exact fill count per frame, 60-tile capacity     25          17
  case
+ wide frame at the end of ``random2``, larger     27          17
  random frame first in ``random1``
+ fresh-fill queue frame in ``random2``,           28          18
  fixed-latency blender frame in ``gradient``,
  three passes around the reset sweep
=================================================  ==========  ============

The exact fill count catches a slot that is never released (slot 59's
sequence gate stuck open), a false resolve conflict that leaks a slot, a
pick pointer that races ahead and evicts cached tiles, and a touch compare
stuck at 1. Each shows as extra fills in a frame that touches at most 60
tiles, where every tile must be fetched exactly once. The later frames
catch the full flag of a periphery write queue, a sequence bit of an inset
slot, the stage 2 hold of the mesh blender and a bank pointer that keeps
its value through reset, as described below.

Periphery write queue
---------------------

With the full flag of periphery queue 1 stuck at 0, a fifth beat for bank 1
overwrites the queue head. It needs the bank read in every cycle while five
of its beats arrive. Bank 1 holds row parity 0 and word parity 1, and every
footprint reads both row parities, so banks 1 and 3 are read together,
whenever the source column ``i`` has ``i & 7`` from 3 to 7. Within a line
that lasts at most 14 pixels at the gradient bound, and a fill sends each
bank one beat in four, so the fifth beat of a queue comes 16 beats after
its first.

The wide frame at the end of ``random2`` (1,920 x 8) wraps its lines from
source column 959 to column 3, both ends moving 3/8 of a pixel per pixel,
so banks 1 and 3 are read for up to 27 cycles in a row while fill beats
stream. Bank 3 takes the beats two places after bank 1 in each group of
four, so when the stretch begins late in a group, queue 3 fills first and
holds R off before queue 1 can overflow. That was so for four of ten seeds,
so its catch rested on the seed of ``random (2)``.

The frame after it (384 x 48) makes the order fixed. Its periphery tiles
fit the cache, so no fill is in flight before the line wrap, and the line
after the wrap first needs a new tile row from pixel 98 on, which compare
passes while bank read crosses the wrap. These fills start at beat 0 with
both queues empty. Queue 1 then takes beats 1, 5, 9 and 13 and is offered
beat 17 before queue 3 is offered beat 19, in each of lines 14, 30 and 46.
We ran the mutant in the mutant check's own build on this frame alone with
``random (2)``'s memory timing and seeds 1 to 12, and on the whole case
with seeds 1 to 10, and every run failed. On the whole case the wide frame
caught it for seven of the ten seeds and the new frame for the other three
(1, 5 and 10), as a hang at its line 14.

Slot 35
-------

Bit 5 of inset slot 35's sequence number inverted releases the slot 32
sequence numbers early whenever bit 5 of its last reference is 1. The pixel
that still needs the tile is then less than 32 cycles from bank read, and
the tile is lost only if the pick pointer reaches slot 35 in that time and a
miss takes it. The first frame of ``random1`` (seed 127 of the larger random
frames, 480 x 37 with the gaze at (119, 162)) does this, and it caught the
mutant with seeds 1 to 10 in the mutant check's own build.

It does so only from the slot state after reset. Preceded by a frame of
``k`` inset fills, for ``k`` from 0 to 63, it caught the mutant for ``k`` of
0, 42, 49, 51 and 53 only. A catch from any start needs the pointer to meet
many slots within 32 pixels of their early release, with a miss soon after
to fill the slot. We built frames in which each line that straddles two
tile rows fills one tile a column while the pointer trails the tiles of the
row above as they are released (widths 160 to 320, source speeds 0.8 to
1.2 pixels a pixel, heights 48 to 96). A probe of the tag array showed the
pointer in lockstep with the releases over parts of those lines, at 8 to 14
slots a frame, but 40 frames of this and of the random kind, each after 8
pointer offsets and with the memory timing of ``random (1)`` and of
``random (2)``, never caught the mutant. The top-level catch therefore
still rests on the slot state after reset, and the frame stays first in
its case.

The unit run ``last_reference`` of the tile fetch catches the mutant from
any start state, because its bench sets up the slot state itself (see Unit
runs of the tag array below). It failed with each of seeds 1 to 7.

Blender stage 2
---------------

With the hold condition of ``s2_valid`` stuck, stage 2 of the mesh
blender takes stage 1's valid bit even while the blender waits for the
vertex write register. That changes a vertex only when stage 2 is empty and
stage 1 full at that moment. The blender waits only at the last component
of a vertex whose word could not be written because the pixel stream read
vertex words in the four cycles after the word before, and the operation
after it must come exactly one cycle after the one before it, that is, the
next column's first beat must arrive one cycle late. No run's memory timing
gives that, because every run's mesh latency is either shorter (2 to 4
cycles, the beats then wait in the buffer) or longer (24 cycles or more)
than the 20 cycles that it needs.

The third frame of ``gradient`` therefore sets its own memory timing (fill
latency 2, no jitter, mesh delay 18). Each beat column then takes 33
cycles, one more than a 32-pixel cell, and grid row 4 is blended while line
32 streams from cached tiles, so the column phase moves through the cells
by one cycle a column. Column 12 of 14 meets the hold, the duplicated
operation adds mesh 3's term twice to the periphery dy of one vertex, and
the pixels of line 97 show it. In the mutant check's own build it failed
with seeds 1 to 4 and 16.

Bank pointer reset
------------------

With the reset of periphery bank pointer 1 inverted, the pointer keeps its
value through a core reset while the head pointer starts again at 0. A
fill then completes only when bank 1's count, held value included, differs
from the head. When the held value is one fill behind, each fill waits for
bank 1 to finish the next one, and the block hangs on the first fill that
a pixel waits for. The runs with core resets reset the block while it runs,
at counts that the seed chooses, and the reset sweep ran before any frame.

``reset_sweep`` now runs the case, the sweep, the case again, one core
reset and the case a third time. Each pass takes 31 periphery fills, one
below a multiple of 16 (the third frame of ``small`` is seed 4085 of the
same kind of frame, chosen for that count), and the bench checks every
frame's exact fill count in each pass. From a start of all zeros the pointer
is one fill behind after the sweep, and from a start of all ones, which the
mutant check uses, after the last reset. The mutant hung at pixel 45 of
the next pass for seeds 1, 2 and 6 from both starts. From a random start
the held value depends on the start, and the mutant hung for one of the
three seeds that we tried.

Bank enable of periphery bank 1
-------------------------------

With the macro enable of periphery bank 1 stuck at 1, the bank is also
written in every cycle in which it is neither read nor has a queued beat,
with the queue entry at the read pointer (the write enable is the inverse
of a read). No output changes while ``scan_en`` is low, which it is in
function mode and in every run:

1. The queue is empty in such a cycle, so its read pointer equals its write
   pointer and names the entry of the fourth latest push. That beat was
   written to its address when it left the queue. A fill pushes four beats
   to bank 1, at four different addresses ``{slot, row pair}``, and the next
   fill of the same slot is allocated only after this fill has completed,
   so the next push to the same address is at least four pushes later. The
   idle write therefore puts back the data that the word already holds.
2. A core reset loads all four entries with the address and data of the
   last reset cycle. The address is word 0 of slot 0, because the beat
   counters are 0 and fill entry 0 takes slot 0 from the pool during reset.
   The first fill after the reset is also to slot 0, since the pool picks
   slots 0 to 3 in order. Between its first and fourth bank-1 beats the
   idle writes put the reset-time data into word 0. After the fourth beat
   the entry at the read pointer is the first beat again, and the first
   idle cycle writes it back. That cycle is the one in which the fill
   completes, and no pixel reads bank 1 in it, because no other fill has
   completed before this first one and a pixel that waits on it still holds
   ``advance`` low through ``fill_pending`` in that cycle.
3. Reads are unchanged. In a cycle without a read the macro's output is
   undefined with or without the write, and the capture registers take the
   output only in the cycle after a read.

With ``scan_en`` high the mutant writes the bank during shift, which
function mode excludes. The sign-off configuration holds ``scan_en`` at 0
for the netlist as well.

Refetch checks and small pitches
--------------------------------

The memory model's two refetch checks (a second fill of a tile in flight,
a second fill within 48 cycles) knew a tile only by its address. The sixth
frame of ``backtoback`` has an inset pitch of 4 tiles, so tile (c, 1) and
tile (c + 4, 0) share an address and the same line fills both. The old
bench failed both ``backtoback`` runs on it with 20 duplicate-fill errors
each, although every pixel was right. The checks now know a tile by frame,
layer and address, and allow an address as many fills as there are listed
tiles at it. Both runs pass. With a deliberately broken tile list, in which
the 29 row-1 tiles of that frame that share an address with a row-0 tile
are left out, the new check fails (20 duplicate-fill errors, ``BENCH
FAIL``).

Survivors
---------

=============================  ==========================================  ==========================
mutant                         why no top-level run reaches it             unit run that catches it
=============================  ==========================================  ==========================
``wrp_tile_fetch`` compare of  the hit of corner p01 alone puts slot 37    ``compare_use``
periphery slot 37 loses the    in use one cycle late. The pointer must
hit of corner p01              pick 37 in that cycle and the next pixel
                               must not hit it, so the pixel is the last
                               of its line, straddles a tile column and a
                               tile row and misses another corner. A
                               probe over all 64 slots found no such
                               moment in four runs or in 35 frames built
                               for it
``wrp_tile_fetch`` inset slot  pixels outside the inset window also touch  ``no_lookup``
49 touched by corner p10       slot 49 and keep it in use until a valid
without a lookup               pixel with the same sequence number leaves
                               bank read. A held slot only changes which
                               slot the pointer takes next, and shows as
                               an extra fill only in a frame that needs
                               all 64 slots just then (743 such touches
                               in ``random (1)``, none visible)
``wrp_sram_256x128`` bank      equivalent in function mode, see above      none
enable stuck at 1 (control)
``wrp_tile_fetch`` inset slot  a resolved p10 reference no longer          ``no_lookup``
23 touched by corner p10       refreshes slot 23's sequence number, so
inverted (control)             the slot may be released while the pixel
                               is in flight. That shows only if the
                               pointer takes 23 and a miss fills it in
                               that window (175 lost touches in
                               ``random (1)``, none met by a pick).
                               Pixels outside the window touch slot 23
                               as they touch slot 49 above
=============================  ==========================================  ==========================

The sign-off's mutant check does not count the unit runs. Its extra benches
must be benches of the top, and ``tile_fetch_tb`` is a bench of one unit,
so the check's counts stay at 28 of 30 and 18 of 20.

The three tag-array survivors each need the rotating pick pointer at one
slot in one cycle. Which slot the pointer offers at a given pixel depends on
the slot state when the frame starts, so a top-level frame that reaches one
of them from the state after reset would hold only as long as the frames
before it stay as they are.

Unit runs of the tag array
--------------------------

The unit bench of the tile fetch (``tests/unit/tile_fetch_tb.sv``) drives
the lookups itself, so it can build the slot state that each tag-array
mutant needs instead of waiting for the pointer to get there. It now also
holds the unit to a slot model built from ``ref_out`` and the fill requests
alone. Each pixel holds the slots of its tiles from ``ref_out`` until it
leaves the bank address stage. A slot that takes a new tile while a pixel
in flight holds it is an error, and so is a tile in flight that a later
pixel finds in another slot, a sequence number that does not count the
advances, or a fill address fetched more or less often than pixels found
it in a new slot (an idle slot may be refilled in place).

Each directed run sweeps the 64 slots in random order. A trial starts with
up to 300 random pixels, so the pick pointer and the pool start anywhere.
After a frame start it loads a row of 60 tiles, two to a pixel, and lets
the pixels leave. The first two load pixels empty all four pool entries, so
the four slots that took no tile are the pool, and a slot in the pool after
one load must take a tile in the next (the slot-choice check). Pixels that
hit 59 of the tiles then hold their slots, and the slot under test is the
only one that a pick can take, wherever the pointer stands. Random holds
are off from the load on, because a pixel held in resolve gives back the
pick that the trigger aims at.

==================  ==========================================================
run                 trigger
==================  ==========================================================
``compare_use``     a pixel whose p01 alone hits the slot, with p00 on the tile
                    left of it and p10 and p11 missing, then a miss two pixels
                    later. The compare must put the slot in use before the
                    pick that the misses start.
``no_lookup``       a miss waits for a free slot while the last valid pixel on
                    the tile leaves, just as a bubble on the tile reaches
                    resolve. The waiting pick takes the slot, so a valid pixel
                    three later must miss the tile. A bubble that touches the
                    slot makes the tag valid again inside the pool, and the
                    next miss refills the slot under that pixel.
``last_reference``  the last reference to the slot has bit 5 of its sequence
                    number set, and the pixel 32 before it holds the slot too.
                    Two misses follow 3 and 5 pixels after that pixel leaves,
                    so a release 32 numbers early hands the slot to the second
                    miss. ``+release_bit`` moves the test to bit 3 or 4.
==================  ==========================================================

``tests/unit/run_mutants.py`` applies each of the four edits to a copy of
``rtl/`` under the build folder (``BUILD``, two builds at a time), builds
the bench through ``tests/unit/Makefile`` and expects the run to fail. It
also expects the unmodified RTL to pass all three runs, and exits 1
otherwise. The edits take the change text of the mutant check's listing.
For the two touch mutants the listing names only the expression, and the
edit changes the term of corner p10 (``c == 2``) for slots 49 and 23, the
term that the check's mutated netlist changes. With seed 1::

    clean        compare_use     passes              2.4 s
    clean        no_lookup       passes              2.2 s
    clean        last_reference  passes              2.0 s
    compare_37   compare_use     caught              2.2 s  footprint errors: 1, slot model errors: 1, tag array errors: 1
    touch_49     no_lookup       caught              2.1 s  footprint errors: 4, slot model errors: 1, tag array errors: 1
    touch_23     no_lookup       caught              2.1 s  footprint errors: 4, slot model errors: 1, tag array errors: 1
    sequence_35  last_reference  caught              2.2 s  footprint errors: 18, slot model errors: 5, tag array errors: 5
    all mutants caught, clean runs pass

The whole script took 4 minutes 33 seconds, nearly all of it in the five
builds. In each caught run the slot model reports the slot given to a fresh
tile while a pixel in flight holds it, and that pixel's footprint then
reads the new tile. The bench's own check on the unit's allocation signals
fires one cycle earlier. With seeds 2 to 7 every mutant failed again and
the unmodified RTL passed all three runs. The unmodified RTL also passed
single runs with fill latencies of 4 and 100 cycles, with bit 3 and bit 4
releases, and with three sweeps after prefixes of up to 2,000 pixels. The random frames of the same
bench also pass with the new checks (120,067 pixels, 382 refills). For the
slot 23 mutant with seed 2 a random prefix had already lost the slot. An
allocation on corner p10 put no touch on it, so its reservation was never
cleared, and the slot-choice check failed when it took no tile in two
loads. With the edit of slot 37 made a no-op, the script reported the
mutant as surviving and exited 1.

Release 2.0
-----------

The mutant check on ``wrp_1200`` left six survivors, three in each draw.
Each has the change text of a mutant of release 1.0's final check. Four of
those survived there too. The tag-array mutants change the same cells in
the grade's mutated netlist as the edits of ``run_mutants.py``: bit 101 of
the periphery hit vector, the touch term of corner p10 (``primary_slot[2]``
compared with 49 and with 23), and the Q pin of bit 5 of inset slot 35's
sequence number. New among the survivors are slot 35's sequence bit and
the load of ``s3_operation`` in the mesh blender.

=======  ===========================================  ===================  ===============================
grade    mutant                                       release 1.0          unit run that catches it
=======  ===========================================  ===================  ===============================
24       compare of periphery slot 37 loses the hit   23, survived         ``tile_fetch_compare_use``
         of corner p01
28       inset slot 49 touched by corner p10 without  27, survived         ``tile_fetch_no_lookup``
         a lookup
30       bit 5 of inset slot 35's sequence number     29, caught by        ``tile_fetch_last_reference``
         inverted                                     ``random1``
101      ``s3_operation`` loaded in every cycle       102, caught by       ``mesh_blend``,
(ctrl)                                                ``reference80``      ``mesh_blend_hold``
108      bank enable of periphery bank 1 stuck at 1   109, survived        none, equivalent in function
(ctrl)                                                                     mode (see above)
109      inset slot 23 touched by corner p10          110, survived        ``tile_fetch_no_lookup``
(ctrl)   inverted
=======  ===========================================  ===================  ===============================

Release 1.1's check saw these two (its 29 and 101) caught, each by one
run only (``random1`` and ``reference80``). In the grade's check both runs
start, finish and pass on both mutants, and the cause is the clock period,
not the grade's RTL. The grade's patches leave ``wrp_mesh_blend.sv`` and the
slot and sequence logic of ``wrp_tile_fetch.sv`` as they were, and its run
list, seeds and 40-second limit are release 1.1's. The check keeps only the
last run of each mutant (``gradient``), so we reran its own mutated models
with the command lines of its ``.cmd`` files and changed only
``+period_ns``:

==============  ==========  ======================================  ======================================
core period     model       ``random1``, slot 35 sequence bit       ``reference80``, ``s3_operation``
==============  ==========  ======================================  ======================================
0.8888 ns       2.0         fail, 8 pixel mismatches                fail, sticky bits read 00000102
0.8333 ns       2.0         pass, 65,595 cycles                     pass, 76,309 cycles
0.8888 ns       1.1         fail, 8 pixel mismatches                fail, sticky bits read 00000102
0.8333 ns       1.1         pass, 65,595 cycles                     pass, 76,309 cycles
==============  ==========  ======================================  ======================================

The failing runs print, at 0.8888 ns::

    ERROR 20634.900 ns: pixel 8241 (frame 0, x 81, y 17): data 21fa4210, expected 23ca7305
    ERROR 67136.377 ns: APB sticky bits: read 004 gave 00000102, expected 00000000 under mask 00000300

The bench's APB clock stays at 5 ns while ``+period_ns`` sets the core
clock, so the register writes before a frame take about 7% more core
cycles at 0.8333 ns. In ``reference80`` the frame starts at core cycle
11,150 instead of 10,478. The AXI memory model draws from the bench's one
random stream in every core cycle (the ``arready`` draw) and for each burst
(the latency jitter, 15 cycles unless a run sets it), so from the frame
start on every fill and mesh burst has another latency. The first four
mesh beats arrive at frame cycles 95 to 98 at 0.8333 ns, and at 96, 97, 98
and 104 at 0.8888 ns.

Each mutant needs one narrow event, and only the 0.8888 ns stimulus has it.
We counted the events with monitors bound into a copy of the grade's RTL,
outside the project. The copy reproduced the check's figures above.

* The inverted bit releases inset slot 35 when a pixel 32 sequence numbers
  away from its last reference leaves bank read. That is harmful only if a
  pick takes the slot before the last reference itself leaves. In
  ``random1`` at 0.8888 ns a pick took it at 20,479 ns, and pixels 8241 to
  8248 read the new tile. At 0.8333 ns the slot was released early 54
  times and no pick came in between. The slot is then held past its last
  reference instead, which changes the fills (706 inset fills against 707,
  65,595 cycles against 66,099) but no pixel, and ``random1`` does not
  count fills.
* The mutant loads ``s3_operation`` while the blender holds, which changes
  it only when stage 2 holds another operation. In ``reference80`` at
  0.8888 ns that happened at frame cycles 6,559 and 6,560 (operation 7 in
  stage 3, 0 in stage 2). The blend that stage 3 held was then finished as
  component 0 and STATUS.CLAMP was set. At 0.8333 ns every hold had the
  same operation in stage 2, so the mutant never changes a register and
  the run matches the unmodified one cycle for cycle.

Nothing in the run list, the limits or the plusargs is at fault. Both
catches in release 1.1 rested on the stimulus of one seed at one period,
as the catch of the periphery write queue once did, and a seed chosen to
restore them would last only until the next change of the period or of the
bench's timing. Because the top-level bench is locked, both mutants are
answered by the unit runs below.

The check's counts stay at 27 of 30 and 17 of 20, because it counts only
the benches of the top. The unit runs below do not change them.

Stage 3 operation
~~~~~~~~~~~~~~~~~

The mutant sets the select of the load multiplexer of ``s3_operation`` to 1
and leaves ``s3_blend``, ``s3_beat`` and ``s3_row`` on ``flow & s2_valid``.
While stage 3 is empty nothing reads its operation, so the extra loads
matter only while the blender holds for the vertex write register
(``flow`` low, stage 3 holding the last component of a word). Stage 3 then
takes stage 2's operation. With stage 2 empty this is the operation that
stage 3 already holds, because stage 2 keeps the registers of the
operation that it passed on. With stage 2 full it is the next one (4 after
3, or 0 of the next column after 7), so ``word_end`` falls, the hold ends,
and the blend is finished as component 0. The word is never written, and
the row check of the unit bench reads the old word. Note that the
condition is a hold with stage 2 full, not the one of `Blender stage 2`_
above. The random run of ``mesh_blend_tb`` meets such holds in every frame
set, and it failed with each of seeds 1 to 12 (123 to 259 errors).

Blender hold run
~~~~~~~~~~~~~~~~

``mesh_blend_hold`` runs the same bench with ``+hold`` and makes the holds
on purpose, in each state of stages 1 and 2. The memory sends a beat only
once the blender issues operation 6 of its last buffered beat, or finds the
buffer empty, and then waits 0 to 4 cycles, one more with each beat. The
first operation of the next beat then follows operation 7 after as many
idle cycles. The wait repeats every five beats, so the beats of mesh 3,
every fourth beat, meet each wait in turn. After each vertex word is loaded
the port is taken for 3, 0, 4, 3, 5, 2 and 30 cycles in turn. Three or more
hold the second word of a beat, and 30 also holds the first word of the
next column. The run has four frames of 40 to 63 cells and 97 to 160
lines, with small mesh values and pupil fractions from 64 to 192, so a lost
or repeated operation is seldom hidden by a clamp.

The bench counts the holds by the state of stages 1 and 2 in their first
cycle and fails with fewer than 20 of any of the three states that can
occur. Stage 2 cannot be full with stage 1 empty there, because the
operations of one beat issue back to back. With seed 1::

    holds with stages 1 and 2 full: 86, stage 1 full and stage 2 empty: 87, both empty: 262, stage 2 full alone: 0
    PASS mesh_blend hold: 4 frames, 22 rows, 658 clamped components

==========================================  ==============================  ====================
RTL                                         seeds 1 to 10                   holds, full / stage 1
==========================================  ==============================  ====================
unmodified                                  pass                            75 to 99 / 77 to 99
``s3_operation`` loaded in every cycle      fail, 287 to 388 errors         73 to 89 / 108 to 132
(grade 101)
``s2_valid`` loaded while held              fail, 72 to 2,609 errors, or    167 to 192 / 57 to 66
(release 1.0's mutant 2)                    the blender's row assertion     (five seeds)
==========================================  ==============================  ====================

The last row is the mutant of `Blender stage 2`_, which the grade's check
still sees caught by ``gradient``. It duplicates an operation only in a
hold with stage 1 full and stage 2 empty, and the random run caught it
with 7 of 12 seeds. For seeds 3 to 7 of the hold run the blender's
assertion on the row order stopped the run before the count, so its hold
counts are of the other five. With the port never taken (every busy count 0), the
hold run failed on its count::

    ERROR at 28608000: fewer than 20 holds in a state of stages 1 and 2
    FAIL mesh_blend: 1 errors

The grade's ``run_mutants.py`` holds both blender mutants besides the four
of the tag array. It builds the benches that each mutant's runs need and
counts a failed run as a catch only when the bench or an assertion reports
the failure, so a run that does not start shows ``DID NOT RUN`` and counts
as wrong. ``make grade-unit-mutants`` runs it on the grade's copy. With
seed 1 it took 5 minutes 16 seconds, nearly all in the eight builds::

    clean         tile_fetch_compare_use     passes              2.6 s
    clean         tile_fetch_no_lookup       passes              2.5 s
    clean         tile_fetch_last_reference  passes              2.2 s
    clean         mesh_blend                 passes              0.0 s
    clean         mesh_blend_hold            passes              0.0 s
    compare_37    tile_fetch_compare_use     caught              2.5 s  footprint errors: 1, slot model errors: 1, tag array errors: 1
    touch_49      tile_fetch_no_lookup       caught              2.4 s  footprint errors: 4, slot model errors: 1, tag array errors: 1
    touch_23      tile_fetch_no_lookup       caught              2.4 s  footprint errors: 4, slot model errors: 1, tag array errors: 1
    sequence_35   tile_fetch_last_reference  caught              2.5 s  footprint errors: 18, slot model errors: 5, tag array errors: 5
    operation_s3  mesh_blend                 caught              0.3 s  FAIL mesh_blend: 259 errors
    operation_s3  mesh_blend_hold            caught              0.2 s  FAIL mesh_blend: 356 errors
    valid_s2      mesh_blend_hold            caught              0.0 s  FAIL mesh_blend: 80 errors
    all mutants caught, clean runs pass

With the blender edit made a no-op, both of its runs were reported as
``SURVIVED``, and a run pointed at a target that does not exist as ``DID
NOT RUN``. The script exited 1 in both cases.

Release 2.1
-----------

The sign-off's check on release 2.1 (runs 035 and 037) draws from the
changed RTL, so its survivors differ from 2.0's. Run 037 caught 26 of 30
and 17 of 20 in control logic. The survivors:

=====  =======  =========================================================  ==========================================
no.    draw     mutant                                                     caught by
=====  =======  =========================================================  ==========================================
8      all      bank queue 1's ``entry_valid[0]`` stuck at 0 in the full   ``bank_read_queue_full`` (``queue_full``)
                flag
24     all      ``u_periph_fetch.hit[101]`` stuck at 0 in ``compare_ref``  ``tile_fetch_compare_use`` (``compare_37``)
28     all      the touch term stuck at 1                                  ``tile_fetch_no_lookup`` (``touch_49``)
30     all      inset slot 35's ``entry_seq[5]`` inverted                  ``tile_fetch_last_reference``
                                                                           (``sequence_35``)
102    control  ``pix_eol`` set to 1 in reset                              ``pix_out`` (``eol_reset``)
107    control  the touch term inverted                                    ``tile_fetch_no_lookup`` (``touch_23``)
110    control  ``|free`` stuck at 1 in ``pick_take``, a pick with no      three tile fetch runs (``pick_free``)
                free slot
=====  =======  =========================================================  ==========================================

Mutant 8 survived the first bank reader bench too, whose random run never
filled a queue; the directed case ``queue_full`` reads one bank in every
other cycle while its fills arrive one a cycle, and the bench's push into a
full queue stops it. Mutant 102 changes ``pix_eol`` only while
``pix_valid`` is low, which the specification forbids but the locked
bench's consumer does not check; the output stage's unit bench allows no
flag without ``pix_valid`` in the first cycle after a reset and so catches
it. Mutant 110 lets a pool entry claim slot 0 while
every slot is busy; the tile fetch bench's slot model catches it in three
runs. ``tile_fetch_frames`` does not catch it, so that run is not listed
for it.

``make lp-unit-mutants`` runs release 2.0's six hand edits, the three
above and five hand-made mutants of the bank reader's held word and SRAM
gate (``held_write``, ``held_reset``, ``held_pair``, ``skip_output``,
``gate_open``), each against the runs that must catch it::

    clean         tile_fetch_compare_use     passes              3.5 s
    clean         tile_fetch_no_lookup       passes              3.0 s
    clean         tile_fetch_last_reference  passes              3.1 s
    clean         tile_fetch_frames          passes              5.7 s
    clean         mesh_blend                 passes              0.2 s
    clean         mesh_blend_hold            passes              0.1 s
    clean         bank_read                  passes              0.3 s
    clean         bank_read_held_word_fill   passes              0.0 s
    clean         bank_read_neighbour_fill   passes              0.0 s
    clean         bank_read_reset_first      passes              0.0 s
    clean         bank_read_queue_full       passes              0.0 s
    clean         pix_out                    passes              0.2 s
    compare_37    tile_fetch_compare_use     caught              4.0 s  footprint errors: 1, slot model errors: 1, tag array errors: 1
    touch_49      tile_fetch_no_lookup       caught              4.9 s  footprint errors: 4, slot model errors: 1, tag array errors: 1
    touch_23      tile_fetch_no_lookup       caught              4.4 s  footprint errors: 4, slot model errors: 1, tag array errors: 1
    pick_free     tile_fetch_compare_use     caught              4.7 s  fill model errors: 18, footprint errors: 809, slot model errors: 220, tag array errors: 101
    pick_free     tile_fetch_no_lookup       caught              4.4 s  footprint errors: 214, slot model errors: 55, tag array errors: 57
    pick_free     tile_fetch_last_reference  caught              4.9 s  footprint errors: 420, slot model errors: 63, tag array errors: 63
    sequence_35   tile_fetch_last_reference  caught              4.8 s  footprint errors: 16, slot model errors: 4, tag array errors: 4
    eol_reset     pix_out                    caught              0.2 s
    operation_s3  mesh_blend                 caught              0.6 s  FAIL mesh_blend: 259 errors
    operation_s3  mesh_blend_hold            caught              0.6 s  FAIL mesh_blend: 356 errors
    valid_s2      mesh_blend_hold            caught              0.1 s  FAIL mesh_blend: 80 errors
    queue_full    bank_read_queue_full       caught              0.0 s
    held_write    bank_read_held_word_fill   caught              0.0 s  coverage errors: 1, footprint errors: 64, read errors: 64
    held_reset    bank_read_reset_first      caught              0.0 s  footprint errors: 24, read errors: 84
    held_pair     bank_read_neighbour_fill   caught              0.0 s  footprint errors: 16, read errors: 30
    skip_output   bank_read_neighbour_fill   caught              0.0 s  footprint errors: 48
    gate_open     bank_read_held_word_fill   caught              0.0 s  sram clock errors: 3813
    all mutants caught, clean runs pass


Release 3.0
-----------

Release 3.0 signs off release 2.1's RTL, so the sign-off draws the same
mutants at the same places. Run 041 caught 26 of 30 and 17 of 20 in
control logic, and every mutant has 2.1's verdict (only the bench run that
first caught some of them differs). The seven survivors are those of 2.1
above, each caught by the unit run that the table names; ``make
lp-unit-mutants`` runs them on the same RTL.

Release 1.2
-----------

Release 1.2's check draws from release 1.1's RTL with the synchronizer
patch, so the draw in control logic moved. The record run (044) caught 28
of 30, as 1.1, and 17 of 20 in control logic (1.1: 18). The survivors:

=====  =======  ==============================================  ==================================  =============================
no.    draw     mutant                                          release 1.1                         caught by
=====  =======  ==============================================  ==================================  =============================
23     all      ``u_periph_fetch.hit[101]`` stuck at 0 in       23, survived                        ``tile_fetch_compare_use``
                ``compare_ref``                                                                     (``compare_37``)
27     all      the touch term stuck at 1                       27, survived                        ``tile_fetch_no_lookup``
                                                                                                    (``touch_49``)
102    control  ``pix_eol`` set to 1 in reset                   not drawn                           ``pix_out``
106    control  bank enable of periphery bank 1 stuck at 1      108, survived                       none, equivalent in function
                                                                                                    mode (see Release 2.0)
107    control  the touch term inverted                         109, survived                       ``tile_fetch_no_lookup``
                                                                                                    (``touch_23``)
=====  =======  ==============================================  ==================================  =============================

Mutant 102 is release 2.1's of the same text. ``wrp_pix_out.sv`` and the
output stage's unit bench are the same files in 1.2's copy as in 2.1's. We
made the edit of ``eol_reset`` in a copy of 1.2's sources and ran the unit
bench, which failed, and passed on the clean copy::

    flag without pix_valid
    %Fatal: tb_pix_out.sv:176: Assertion failed in tb_pix_out.unnamedblk1: FAIL pix_out: 202 errors, 93860 pixels

The unit runs of 1.2's copy (``BUILD=... python3
build/eco2/src/tests/unit/run_mutants.py``, release 1.0's runner) catch
``compare_37``, ``touch_49``, ``touch_23`` and ``sequence_35``, and its
clean runs pass. The runner of 1.2's copy does not hold ``eol_reset``, so
that catch rests on the hand run above.
