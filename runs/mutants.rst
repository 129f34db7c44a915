Mutants of the top-level testbench
==================================

The sign-off mutant check draws 30 mutants over all modules and 20 in
control logic, and asks the benches to catch 26 and 14. We ran it three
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
=================================================  ==========  ============

The last check catches a slot that is never released (slot 59's sequence
gate stuck open), a false resolve conflict that leaks a slot, a pick pointer
that races ahead and evicts cached tiles, and a touch compare stuck at 1.
Each shows as extra fills in a frame that touches at most 60 tiles, where
every tile must be fetched exactly once.

Survivors
---------

==============================================  ==============================================
mutant                                          why no run reaches it yet
==============================================  ==============================================
``wrp_mesh_blend`` s2 hold condition stuck      needs the next mesh beat one cycle late just as
at 0                                            four pixel reads block the vertex write; a probe
                                                saw two such holds in all runs, none with the
                                                stages' valid bits differing
``wrp_bank_queue`` full flag of periphery       a fifth beat for one bank arrives 16 cycles
queue 1 never set                               after the first; bank 1 is read at most 14
                                                cycles in a row within a line at the gradient
                                                bound, so the queue never fills; a read stretch
                                                carried over a line wrap could
``wrp_tile_fetch`` bypass hit of one            each needs the rotating pointer to pick one
lookup lost; touch conditions; one              particular cached free slot in a narrow window;
sequence bit of slot 35 inverted                frames that fit the cache never pick a cached
                                                slot, and frames that overflow it refetch on
                                                the correct RTL too, so an exact count no
                                                longer works
``wrp_sram_256x128`` bank enable stuck at 1     an idle write rewrites the queue head to its own
                                                address with the data already there; only a
                                                power-up state before the first beats shows it
``wrp_tile_fetch`` one bank pointer reset       that bank's completion is ignored; shows only if
value inverted                                  its last beat lags the other three while a pixel
                                                waits on the fill
==============================================  ==============================================

The "all" set stays one mutant short, and stands in ``signoff/pending``.
The most reachable next catches are the periphery queue (a bank-1 read
stretch over a line wrap while fill beats stream) and the lost bypass hit (a
frame that evicts some tiles while it hits others).
