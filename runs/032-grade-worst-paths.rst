032: worst paths of release 2.0 after closure
=============================================

We read the worst setup paths at SS and the worst hold paths at FF of the
1.2 GHz grade from run 031's sign-off of release 2.0, to see what holds
the +24.5 ps of setup and +8.0 ps of hold and where the next picoseconds
would come from. ``make worst-paths`` takes the ten worst endpoints of each
side from the sign-off's list of every endpoint, reports each path again
with both clock paths expanded in a one-corner timing session on the
sign-off's own layout, parasitics, Liberty files and constraints, and sets
the figures against the sign-off's own reports where those list the path::

    make worst-paths WORST_FROM=/var/cache/rel/build031/grade1200/signoff-full \
      WORST_OUT=build/worst-paths/run031.rst

The four sessions (function and shift mode, SS and FF) ran one thread each
side by side in about two minutes. Each session's worst slack equals the
sign-off's figure, and every path's slack is within 0.05 ps of the listed
one:

===== ====== ===== ============ =============
mode  corner check session (ps) sign-off (ps)
===== ====== ===== ============ =============
func  SS     setup 24.5         24.5
func  FF     hold  8.0          8.0
shift SS     setup 6637.5       6637.5
shift FF     hold  8.0          8.0
===== ====== ===== ============ =============

The sign-off's own reports give the five worst paths of each path group in
full. Those cover setup ranks 1 to 5 and hold ranks 1 to 5 and 8 to 10
below, and their slack, clock arrivals, pessimism removal, uncertainty and
setup or hold time are the report's (the session agreed within the
script's 1 ps tolerance on each). The rest, and the split of every path
into cells and wires, come from the session, since the sign-off's report
has no input pins. Skew is the capture clock's arrival less the launch
clock's with the 5% OCV derates, and net skew adds the pessimism that the
timer removes (CRPR). The skew columns below give the net skew, which
helps setup where it is positive and hurts hold.

Setup at SS, function mode
--------------------------

The period is 833.3 ps and the uncertainty 27 ps on every path.

==== ===== ======================================== ===== ===== ===== ===== ===== ====================================
rank slack start to end                             depth clk-Q logic skew  setup limit
==== ===== ======================================== ===== ===== ===== ===== ===== ====================================
1    24.5  u_mesh.s1_value[1] to s2_product[25]     21    65.6  669.1 -21.9 20.9  16 x 17 signed multiply in one cycle
2    24.8  u_periph_read.selected[112] to           21    61.6  653.0 -29.4 34.1  horizontal pass, difference times
           u_periph_filter.top_s1[1][14]                                          fraction plus offset in one cycle
3    26.2  u_periph_read.selected[22] to            22    71.1  642.5 -29.2 34.4  as rank 2
           u_periph_filter.bottom_s1[1][15]
4    26.5  u_periph_read.selected[112] to           20    61.6  662.6 -29.4 22.9  as rank 2
           u_periph_filter.top_s1[1][13]
5    26.9  u_coord.s1_pixel[15] to s2_offset[1][12] 18    58.5  665.5 -13.8 32.5  grid interpolation, step times
                                                                                  column fraction plus left
6    28.1  u_inset_read.selected[122] to            20    60.5  649.3 -34.7 31.0  as rank 2, inset layer
           u_inset_filter.top_s1[2][14]
7    28.3  u_inset_filter.top_s1[0][2] to rgb[7]    20    67.3  682.9 -7.8  17.2  vertical pass, multiply-add and
                                                                                  round-half-up in one cycle
8    28.5  u_inset_filter.bottom_s1[1][1] to        22    66.7  667.3 -6.7  34.1  as rank 7
           rgb[19]
9    30.1  u_periph_fetch.frame_pitch[2] to         17    68.6  642.0 -38.8 24.9  fill address, 8 x 9 multiply plus
           offset[14]                                                             add, and the worst net skew
10   30.3  u_periph_filter.bottom_s1[0][0] to       22    66.0  690.2 -4.0  13.2  as rank 7, periphery layer
           rgb[5]
==== ===== ======================================== ===== ===== ===== ===== ===== ====================================

All ten are arithmetic stages that the grade left at one multiply a stage.
The logic takes 642 to 690 ps over 17 to 22 cells, mostly full and half
adders, majority gates and AO/OA gates, and the wire only 2 to 9 ps, since
each cone is placed tightly. Of the 203 logic cells, 134 are SLVT, 56
LVT and 13 RVT, so little faster threshold is left to swap in here,
and none of them can give up its speed in the power recovery of release
2.1. In every path the capture clock arrives 40 to 58 ps before the
launch clock once derated. The pessimism removal gives back 14 to 48 ps
of it, and the 4 to 39 ps that remain are a direct cost. On the four
filter paths between the bank reader and the filter (ranks 2 to 4 and 6),
both clocks pass a stage clock gate, one on each unit's own branch, and
the net skew is 29 to 35 ps. No SRAM, port or ``advance`` path is among
the ten.

What we would try next, in order of expected gain:

* Useful skew on the launch and capture branches of ranks 2 to 4, 6 and 9
  (net skew 29 to 39 ps), by a buffer ahead of the capture registers'
  leaf net after the tree is built (``insert_buffer -load_pins``). The
  next stage's own slack must be checked, since the
  filter's vertical pass (ranks 7, 8 and 10) would lose what the
  horizontal pass gains.
* In the horizontal pass, form the two pixel differences (``top_step``,
  ``bottom_step``) in the bank reader's select stage, which leaves one
  adder level out of ranks 2 to 4 and 6. This changes RTL and the bit-exact
  results stay the same.
* In the vertical pass, fold the rounding constant (2048) into the
  multiply-add as an extra partial product, which saves the last carry
  chain of ranks 7, 8 and 10.
* Split the mesh blender's multiply (rank 1) and the fill address (rank 9)
  over two cycles. Both units run outside the pipeline and are never held
  by ``advance``, so one more cycle of latency costs no pixel rate, but the
  mesh blender's write timing and the fill issue count must be rechecked
  against the performance model.

Hold at FF, function mode
-------------------------

The hold uncertainty is 8 ps on every path. The delay column gives the
two buffers from an APB port, and the clock-to-Q of the launch flop on a
scan connection.

==== ===== ================================================ ===== ========== ===== ==== ====================================
rank slack start to end                                     depth delay      skew  hold limit
==== ===== ================================================ ===== ========== ===== ==== ====================================
1    8.0   apb_pwdata[1] to u_apb.hold_wdata[1]             2     25.8       10.9  1.7  APB input with no minimum delay
                                                                                        into a gated branch 11 ps late
2    9.5   apb_pwdata[11] to u_apb.hold_wdata[11]           2     28.4       11.0  1.6  as rank 1
3    9.6   apb_pwdata[27] to u_apb.hold_wdata[27]           2     28.2       11.6  1.3  as rank 1
4    9.6   apb_pwdata[26] to u_apb.hold_wdata[26]           2     28.5       11.6  1.3  as rank 1
5    9.9   apb_pwdata[12] to u_apb.hold_wdata[12]           2     28.4       10.9  1.3  as rank 1
6    9.9   apb_pwrite to u_apb.hold_write                   2     28.6       11.2  1.4  as rank 1
7    10.0  apb_pwdata[25] to u_apb.hold_wdata[25]           2     28.5       11.6  1.3  as rank 1
8    10.0  u_inset_fetch.alloc_ptr[1] to alloc_ptr[0]/SI    0     25.1       0.1   7.0  scan neighbours with no cell between
9    10.2  u_inset_read queue entry 1 bit 65 to entry 0     0     35.6       10.8  6.6  as rank 8, capture clock 11 ps
           bit 66 (SI)                                                                  later
10   10.3  u_axi.port_id[0] to g_queue[2].data[85]/SI       0     35.7       11.7  5.9  as rank 8
==== ===== ================================================ ===== ========== ===== ==== ====================================

Ranks 1 to 7 are the APB inputs. Their input delay is zero at the mean
clock arrival of the ``pclk`` registers (58.1 ps), while the hold registers
sit behind the APB bridge's own clock gate and are clocked 11 to 12 ps
later. Each path holds its input buffer and one BUFx2 hold buffer, 26 to
29 ps together. Ranks 8 to 10 are scan connections that function mode
still times at the SI pin: the next flop's SI is wired straight to its
neighbour's QN, so the margin is only the clock-to-Q of 25 to 36 ps at FF
against 6 to 7 ps of hold time, 8 ps of uncertainty and up to 12 ps of
net skew where the capture flop is on a gated branch. No path to an SRAM
pin is among the ten, so the 50 ps SRAM hold time is not what limits the
grade's hold.

Hold passes, so nothing has to change. If release 2.1 removes hold
buffers to save power, these are the paths that must keep theirs. To gain
margin, a second buffer on each APB data input would add about 13 ps, and
a delay cell on the SI pin of the scan neighbours of ranks 8 to 10, or a
chain order that keeps neighbours on one leaf, would add margin there.

Shift mode
----------

The worst setup in shift mode at SS is +6637.5 ps, from
``u_pix_out.pix_valid`` to the ``pix_valid`` port against the 3.0 ns output
budget of the 10 ns shift clock. The worst hold at FF is the same APB path
as in function mode, ``apb_pwdata[1]`` to ``u_apb.hold_wdata[1]``, at
+8.0 ps.

What failed and what was not checked
------------------------------------

The first runs of the script failed on its own faults: a sum of the path's
parts that missed the arrival by 0.4 ps when the session reported four
digits (now six), and the APB ports, which the session did not find by
name. ``make worst-paths`` was seen to fail, exit status 2, on a missing
sign-off folder, on a copy of the sign-off without ``timing/func/FF/hold.rpt``
and on a ``sta.tsv`` with an unreadable slack.

The limits and the next steps above are read from the paths and the RTL,
and none of the steps was tried. The tables list the worst path of each of
the ten worst endpoints, not every path to one endpoint. The typical
corner and hold at SS (+25.6 ps in the sign-off) were not looked at, and
the target ran only on run 031's sign-off, not on a fresh sign-off of the
grade.
