Mutants of the top-level testbench
==================================

The sign-off mutant check draws 30 mutants over all modules and 20 in
control logic, and asks the benches to catch 26 and 14. We ran it four
times while the bench grew (``signoff run signoff/wrp.toml --only
bench,mutants``, about 4 minutes each).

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
=================================================  ==========  ============

The exact fill count catches a slot that is never released (slot 59's
sequence gate stuck open), a false resolve conflict that leaks a slot, a
pick pointer that races ahead and evicts cached tiles, and a touch compare
stuck at 1. Each shows as extra fills in a frame that touches at most 60
tiles, where every tile must be fetched exactly once. The two new frames
catch the full flag of a periphery write queue and a sequence bit of an
inset slot, as described below. Both sets now pass, so the mutant row has
left ``signoff/pending``.

Periphery write queue
---------------------

With the full flag of periphery queue 1 stuck at 0, a fifth beat for bank 1
overwrites the queue head. It needs the bank read in every cycle while five
of its beats arrive. Bank 1 holds row parity 0 and word parity 1, and every
footprint reads both row parities, so it is read whenever the source column
``i`` has ``i & 7`` from 3 to 7. Within a line that lasts at most 14 pixels
at the gradient bound, and a fill sends bank 1 one beat in four, so the
fifth beat comes 16 cycles after the first.

The new last frame of ``random2`` is 1,920 x 8 with the periphery mesh
shaped at both ends of a line. A line ends at column 959 and the next one
starts at column 3, both moving 3/8 of a pixel per pixel, so bank 1 is read
from 13 pixels before the wrap to 14 pixels after it. The periphery tiles
of a line do not fit the cache, and at latency 2 the fills stream beats
all the time. In ``random (2)`` queue 1 reaches four entries and
``axi_rready`` falls for the next bank-1 beat. The mutant takes that beat
instead, and the run hangs on a fill that never completes.

Banks 1 and 3 are read together, and bank 3 takes the beats two places
later in each group of four. When the stretch begins late in a group,
queue 3 fills first and holds R off before queue 1 can overflow. That was
so for four of the ten seeds that we tried on the frame alone, so the
catch rests on the seed of ``random (2)``.

Slot 35
-------

Bit 5 of inset slot 35's sequence number inverted releases the slot 32
sequence numbers early whenever bit 5 of its last reference is 1. The pixel
that still needs the tile is then less than 32 cycles from bank read, and
the tile is lost only if the pick pointer reaches slot 35 in that time and a
miss takes it. We drew 60 larger random frames (up to 20 cells and 200
lines) and ran each against the mutant, and one of them caught it: seed 127,
480 x 37 with the gaze at (119, 162). It catches the mutant with every seed
and memory latency that we tried, but reliably only from the slot state
after reset. After one to three other random frames it caught it in one of
four tries, so the frame is frame 0 of ``random1``.

Survivors
---------

==============================================  ==============================================
mutant                                          why no run reaches it yet
==============================================  ==============================================
``wrp_mesh_blend`` s2 hold condition stuck      needs the first beat of the next vertex column
at 0                                            one cycle late just as three pixel reads hold
                                                the vertex write; a fixed mesh latency of 20
                                                gives that one-cycle gap at most columns, but
                                                the reads then meet 2 of 32 column phases, and
                                                no run blends enough columns while pixels
                                                stream
``wrp_tile_fetch`` compare of periphery slot    a pixel that hits slot 37 by corner p01 alone,
37 loses the hit of corner p01                  is the last of its line, misses another tile,
                                                and finds the pick pointer at 37
``wrp_tile_fetch`` inset slot 49 touched by     only pixels outside the inset window reach it;
corner p10 without a lookup                     they keep slot 49 in use longer, and a tag
                                                comes back only if the pointer picks 49 in the
                                                cycle in which such a pixel hits it
``wrp_sram_256x128`` bank enable stuck at 1     an idle write rewrites the queue head to its own
(control)                                       address with the data already there
``wrp_tile_fetch`` one bank pointer reset       that bank's completion is ignored; shows only if
value inverted (control)                        its last beat lags the other three while a pixel
                                                waits on the fill
``wrp_tile_fetch`` inset slot 23 touched by     as slot 49, and a touch of slot 23 by corner
corner p10 inverted (control)                   p10 is lost, which releases it early only when
                                                no other corner refers to it
==============================================  ==============================================

The three survivors of the "all" set each need one slot or one cycle phase
at one moment, which no frame that we can write reaches on purpose.
