Inishmore-WRP specification
===========================

Inishmore-WRP is the warp compositor of a headset display processor, one
hard macro per eye. It produces one RGB10 pixel per cycle of ``clk``
(1.125 GHz, 888.8 ps) in ASAP7 at the SS corner (0.63 V, 100 C). Each output
pixel blends a gaze-centred, full-resolution inset layer over a
half-resolution periphery layer. Both layers are inverse-warped by a
pupil-swim displacement mesh and sampled bilinearly from tile caches that
fill over one AXI4 read port. The block is one flat level named ``wrp``
with about 50,000 standard cells and nine SRAM macros.

This document is the reference for the RTL, the reference model in
``model/`` and the testbench. Where it gives a formula, the formula is
bit-exact: the model implements it literally and the RTL must match it on
every output pixel. The port and register view is in the interface
document (``doc/interface.rst``).

Normal operation
----------------

Software writes a parameter set over APB into shadow registers, sets
``CTRL.COMMIT`` and ``CTRL.RUN``. At the next frame start the block copies
the shadow set to its active set, fetches the first rows of the four
calibration meshes, blends them into the vertex SRAM and starts the raster.
From then on one pixel enters the pipeline in every cycle in which the
global enable ``advance`` is high, and one pixel leaves on the pixel stream
about 80 cycles later. Frames follow each other while ``CTRL.RUN`` is set.

Frame geometry
--------------

The output frame is ``W`` x ``H`` pixels with ``W = 32 * WIDTH_CELLS``
(``WIDTH_CELLS`` from 1 to 63, so ``W`` is at most 2,016) and ``H`` from
1 to 2,047 lines. A field value of 0 is taken as 1. Pixels are produced in
raster order: ``x`` from 0 to ``W - 1`` within a line, lines ``y`` from 0
to ``H - 1``.

The displacement mesh has one vertex every 32 pixels in both directions.
Vertex column ``c`` lies at ``x = 32c`` and vertex row ``r`` at
``y = 32r``. A frame uses columns 0 to ``WIDTH_CELLS`` and rows 0 to
``((H - 1) >> 5) + 1``.

Number formats
--------------

==================  ===========================================  ==============
quantity            format                                       unit
==================  ===========================================  ==============
displacement        signed 12.4, 16 bits two's complement        1/16 pixel
pupil fraction      unsigned 0.8                                 1/256
source coordinate   unsigned, 6 fraction bits                    1/64 pixel
filter fraction     unsigned 6 bits                              1/64
falloff weight      unsigned 9 bits, 0 to 256                    1/256
pixel               RGB10                                        red [29:20],
                                                                 green [19:10],
                                                                 blue [9:0]
==================  ===========================================  ==============

In the formulas below ``>>>`` is an arithmetic shift right (floor
division by a power of two), ``>>`` a logical one on a non-negative value,
and ``clamp(v, lo, hi)`` is ``min(max(v, lo), hi)``.

Mesh blend
----------

Four calibration meshes lie in memory at ``MESH_BASE0`` to ``MESH_BASE3``.
Mesh ``m`` holds vertex ``(c, r)`` as one 64-bit little-endian word at byte
address ``MESH_BASEm + 512 r + 8 c``, a sum that wraps at 2\ :sup:`32` like
the tile address. The word holds four signed 12.4 components:

==========  ================================
bits        component
==========  ================================
[15:0]      inset ``dx``
[31:16]     inset ``dy``
[47:32]     periphery ``dx``
[63:48]     periphery ``dy``
==========  ================================

A mesh row is 512 bytes, so one 16-byte AXI beat carries vertices ``2k``
and ``2k + 1``.

The pupil fractions ``px`` and ``py`` (``PUPIL`` register) weight the
meshes bilinearly::

    w0 = (256 - px) * (256 - py)
    w1 = px * (256 - py)
    w2 = (256 - px) * py
    w3 = px * py
    b  = (m0 * w0 + m1 * w1 + m2 * w2 + m3 * w3 + 32768) >>> 16

for each component separately, where ``mk`` is that component of mesh
``k``'s vertex. ``b`` fits in 17 bits before the clamp.

The blended row is then clamped, component by component, in order of
increasing column::

    a(0) = clamp(b(0), -256, 256)
    a(c) = clamp(clamp(b(c), -256, 256), a(c-1) - 128, a(c-1) + 128)   for c = 1 .. WIDTH_CELLS

The first clamp bounds every displacement to 16 pixels. The second bounds
the change between neighbouring vertices of a row to 8 pixels, which is the
displacement gradient bound (see Tile slots). If any clamp changes a value
of a column from 0 to ``WIDTH_CELLS``, ``STATUS.CLAMP`` is set. Columns
above ``WIDTH_CELLS`` are not used, and whatever the blender writes for them
is never read.

The blended row ``r`` is written to the vertex SRAM at address
``{r[1:0], c[5:0]}``, so the SRAM holds a ring of four rows.

Row scheduling
~~~~~~~~~~~~~~

The blender fetches and writes rows 0, 1, 2 and so on up to the frame's last
row, in order. It may write row ``k`` only when no pixel at or before the
coordinate generator still needs row ``k - 4``, which holds once the
coordinate generator works on grid row ``k - 3`` or later. The raster holds
pixel ``(0, y)`` with ``y = 32 g`` until row ``g + 1`` has been written
(the status bit *vertex rows not ready*), so that for ``g = 0`` rows 0
and 1 are both in place before the first pixel of a frame.

The order and length of the mesh bursts are free, as long as each burst
stays inside one 512-byte mesh row and uses ``ARID = 0``.

Coordinate generation
---------------------

For pixel ``(x, y)`` let ``c = x >> 5``, ``fx5 = x & 31``, ``r = y >> 5``
and ``fy5 = y & 31``. For each of the four components, with ``v0 = a(c)``
and ``v1 = a(c+1)`` from row ``r`` and ``v2``, ``v3`` the same columns of
row ``r + 1``::

    L0  = 32 * v0 + (v2 - v0) * fy5          units of 1/512 pixel
    L1  = 32 * v1 + (v3 - v1) * fy5
    d   = 32 * L0 + (L1 - L0) * fx5          units of 1/16384 pixel
    d64 = (d + 128) >>> 8                    units of 1/64 pixel

The inset window is a 384 x 384 square centred on the gaze point
``(gx, gy)``. Its origin is ``(ox, oy) = (gx - 192, gy - 192)``, and a pixel
is inside it when ``0 <= x - ox <= 383`` and ``0 <= y - oy <= 383``. The
source coordinates, in 1/64 pixel of each layer's own image, are::

    inset:      sx = 64 * (x - ox) + d64(inset dx)
                sy = 64 * (y - oy) + d64(inset dy)
    periphery:  sx = (64 * x + d64(periphery dx)) >>> 1
                sy = (64 * y + d64(periphery dy)) >>> 1

so the periphery, stored at half resolution, is sampled at half scale and
upsampled. Each coordinate is then clamped at 0 from below. No upper clamp
is needed, because the largest value that legal parameters give is 25,536
for the inset (383 pixels plus 16 of displacement), and for the periphery
64,992 across (half of 2,015 pixels plus 16) and 65,984 down (half of 2,046
lines plus 16). The integer part ``i = s >> 6`` of a coordinate (at most
1,031) and its fraction ``f = s & 63`` go to the tile fetch and the filter.

A pixel outside the inset window makes no inset lookup, reads no inset
bank, and takes an inset colour of 0 and a weight of 0.

Tiles, fills and banks
----------------------

Each layer's image is stored in memory as tiles of 8 x 8 pixels, each tile
256 contiguous bytes. Pixel ``(i, j)`` of the layer (``i`` across) is the
32-bit little-endian word at::

    BASE + 256 * ((j >> 3) * PITCH + (i >> 3)) + 32 * (j & 7) + 4 * (i & 7)

where ``BASE`` and ``PITCH`` (tiles per image row) are the layer's
registers, and the sum wraps at 2\ :sup:`32`. Bits 31:30 of the word are
ignored.

A tile is named by its coordinate ``(tx, ty) = (i >> 3, j >> 3)``, 8 bits
each, and its tag is the 16-bit ``{ty, tx}``. A fill reads one tile as one
INCR burst of 16 beats of 16 bytes (``ARLEN = 15``). Beat ``k`` holds
pixels 4(k & 1) to 4(k & 1) + 3 of tile row ``k >> 1``, the pixel with the
lowest ``i`` in bits 31:0.

Each layer's cache is four banks of 256 words of 128 bits. Bank
``b = 2 * (row parity) + (word parity)``, where the row parity is ``j & 1``
and the word parity is ``(i >> 2) & 1``. Beat ``k`` of the fill of slot
``s`` is written to bank ``2 * ((k >> 1) & 1) + (k & 1)`` at address
``{s[5:0], k[3:2]}``.

Bilinear footprint
~~~~~~~~~~~~~~~~~~

A pixel with integer source position ``(i, j)`` reads the 2 x 2 footprint
``p00 = (i, j)``, ``p01 = (i + 1, j)``, ``p10 = (i, j + 1)`` and
``p11 = (i + 1, j + 1)``. Rows ``j`` and ``j + 1`` differ in parity, and so
do the words ``i >> 2`` and ``(i + 1) >> 2`` when they differ, also across a
tile edge. A footprint therefore reads each bank at most once: two banks
when ``i & 3 != 3``, four when ``i & 3 == 3``. The footprint touches one,
two or four tiles, and each of its four corners makes one tag lookup.

Tag lookup and slots
~~~~~~~~~~~~~~~~~~~~

Each layer has 64 slots. A slot holds a tag, a valid bit, a filled bit and
the bookkeeping that says whether a pixel in flight still refers to it.

- Tag compare: the four lookups are compared with all 64 tags and with the
  tags that the resolve stage writes in the same cycle. Two pixels in a row
  that miss on one tile therefore make one fill and use one slot, and no two
  valid tags are ever equal.
- Resolve: the distinct missing tiles of a pixel each take a free slot, and a
  fill is queued for each. If there are not enough free slots, the pixel
  waits (tag stall) and looks up again.
- A slot is in use from the cycle in which a compare hits or allocates it
  until the last pixel that refers to it has left the bank read stage.
  Pixels carry a sequence number, counted modulo 128 in cycles of
  ``advance`` at the compare stage; a slot records the number of its latest
  reference and is released when the pixel with that number leaves bank
  read. The distance from compare to bank read (``D + 3`` cycles of
  ``advance``, under 128) keeps the numbers of the pixels in flight
  distinct.
- A slot is free when it is not in use and has no fill in flight. Which
  free slot a miss takes is not visible in the output, but it matters for
  the rate: a miss takes the free slot that was released longest ago (or a
  close approximation, such as the next free slot after a rotating
  pointer), so that inset tiles that the next line needs stay cached. Taking
  the lowest free index instead costs about 5,500 cycles of the reference
  window, because it evicts the tiles that were just released.
- A hit on a slot whose fill is still in flight does not stall. The pixel
  waits only if it reaches bank read before that fill has written all 16
  beats (status bit *fill pending*).
- At frame start both tag arrays are invalidated.

Bank write queues
~~~~~~~~~~~~~~~~~

Fill beats go to one write queue for each bank, four beats deep.
Each queue writes its bank in any cycle in which the bank read stage does
not read that bank, independently of the other three. ``axi_rready`` is
held low only when the queue that an arriving beat goes to could overflow.
A slot becomes filled when its 16th beat has been written. A stalled
pipeline reads no bank, so a fill that the pipeline waits for always
completes.

SRAM clocks and skipped reads
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From release 2.1 each of the nine SRAMs is clocked only in a cycle in which
it is read or written, and in every cycle while ``scan_en`` is high. A bank
read is also skipped where it is exactly redundant. Bank ``b`` of a layer is
not read for a pixel when all of the following hold:

- the last read of bank ``b`` was of the same address,
- no write to bank ``b`` at that address has taken place since that read,
- the core has not been in reset since that read.

The pixel then uses the word of that last read, which the bank read stage
keeps in its own registers, and never the SRAM output. A write to the held
address in the same cycle as a skipped read comes after that read, so the
pixel gets the old word and the next pixel that needs the address reads the
SRAM again. The first read of each bank after a reset always reaches the
SRAM. A frame start does not change the SRAM contents and leaves the held
words in place. A skipped read leaves the bank to its write queue in that
cycle, so a fill can complete earlier than in release 2.0. The output
stream and every pipeline latency are those of release 1.1. The vertex SRAM
is gated in the same way but never skips a read.

Lookahead
~~~~~~~~~

Between resolve and the bank address stage every pixel passes a delay line
of ``D = 64`` entries. It moves only with ``advance``, so the time from
lookup to bank read is at least ``D`` cycles. That covers a fill at the
reference latency with no other fill in flight (about 60 cycles from the
lookup to the last beat written). Even so, pixel reads of the fill's banks
delay it, because a beat waits in its queue while its bank is read. The
pixels that reach bank read meanwhile can hold the fill's last beats in the
queues (from release 2.1 most of their reads are skipped), so the first
pixel that needs the fill can still wait a few cycles at bank read. Under
load a fill can take longer, and the pixel then waits at bank read (see
Performance).

Tile slots and the gradient bound
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the clamps of the mesh blend, the displacement changes by at most
8 pixels over 32 pixels along a line, so the inset source moves between
0.75 and 1.25 pixels and up to 0.25 lines per output pixel, and the
periphery source half as far. The at most ``D + 3 = 67`` pixels between
compare and bank read span at most 85 source pixels across and 19 down,
which is 12 tile columns by 4 tile rows, or 48 tiles. When the span wraps
from the end of one line to the start of the next, the two pieces together
cover at most 15 columns by 4 rows, 60 tiles. Both fit in 64 slots, so a
lookup always finds a free slot once the fills of earlier pixels complete,
and the pipeline cannot hang.

Note that the tile fetch keeps four free slots picked ahead for the next
misses, and a picked slot no longer holds its tile. At most 60 tiles
therefore stay cached, so a frame that touches 61 to 64 distinct tiles of a
layer fetches some of them twice. A frame of fewer tiles can also fetch one
twice now and then, because picked slots stay picked across a frame start
and are not always taken in the order in which the rotating pointer picked
them. Allocation still has all 64 slots.

Bilinear filter
---------------

Each colour channel is filtered alone. With the footprint values ``p00``,
``p01``, ``p10``, ``p11`` (10 bits) and the fractions ``fx``, ``fy``::

    top    = p00 * (64 - fx) + p01 * fx           16 bits
    bottom = p10 * (64 - fx) + p11 * fx
    v      = top * (64 - fy) + bottom * fy        22 bits
    out    = (v + 2048) >> 12                     10 bits, round half up

The horizontal pass keeps its full 16 bits; the only rounding is at the
end of the vertical pass.

Falloff
-------

The table depth moves the size of the block more than any other parameter.
The plan accepts 32 to 128 entries; the block uses 32, the depth that brings
the first synthesis nearest the planned 50,000 cells (see Size). With
``S = 10`` a 32-entry table spans a radius of 181 pixels in steps of 1,024
in ``q``, which covers the 192-pixel inset window.

With ``ex = x - gx`` and ``ey = y - gy`` (signed), the squared distance is
``q = ex * ex + ey * ey`` (24 bits). With the shift ``S``
(``FALLOFF_SHIFT``; values below 8 are taken as 8, and values above 23
follow the same formula, which then gives ``seg = 0``) and the table
``T[0 .. N-1]`` of ``N`` entries (``N = 32``)::

    seg  = q >> S
    frac = (q >> (S - 8)) & 255
    w    = T[N-1]                                                 if seg >= N - 1
    w    = T[seg] + (((T[seg+1] - T[seg]) * frac + 128) >>> 8)    otherwise

A table write of ``wdata[8:0]`` from 0 to 256 stores it as it is; a write of
257 or more is refused with ``apb_pslverr`` and the entry keeps its value
(release 1.1). Release 1.0 stored ``min(wdata[8:0], 256)``. Either way ``w``
lies in 0 to 256. Outside the inset window ``w = 0``.

Compositor
----------

For each channel, with inset value ``I`` and periphery value ``P``::

    out = (I * w + P * (256 - w) + 128) >> 8

The result is the 30-bit output pixel.

Frames and parameters
---------------------

Frame parameters are written to shadow registers. Setting ``CTRL.COMMIT``
arms a copy of the whole shadow set (falloff table included) to the active
set. While ``CTRL.COMMIT`` is set, a write to any shadowed register is
refused with ``apb_pslverr`` and changes nothing, so software must wait for
the bit to clear before it writes the next set. A falloff table write above
256 is refused too (release 1.1), with one error where both reasons meet.
Reads are always allowed.

A frame starts when ``CTRL.RUN`` is set and either a commit is armed or a
set has been committed before. At frame start the raster:

1. waits until the previous frame's last pixel has left the output register,
2. copies the shadow set to the active set if a commit is armed, and clears
   ``CTRL.COMMIT``,
3. invalidates both tag arrays and starts the mesh blender on row 0,
4. holds pixel (0, 0) until vertex rows 0 and 1 are written.

Every parameter that a pixel uses is therefore constant while that pixel is
in flight. A frame, once started, always completes. Clearing ``CTRL.RUN``
stops the block after the current frame, and ``STATUS.IDLE`` then rises.
The raster decides on the next frame start as soon as it has passed the
current frame's last pixel, which then takes about 80 cycles more to leave
the block. A clear of ``CTRL.RUN`` that reaches the core after that point
therefore lets one more frame run.

Output stream
-------------

The stream has 16 credits and no ready. The credit counter is 16 after
reset. A pixel leaves (``pix_valid`` high for one cycle) only while a
credit is held, and takes one. The consumer returns one credit a cycle at
most on ``pix_credit``. A credit returned in the cycle in which a pixel
leaves is counted, so the count stays exact. ``pix_sof`` marks pixel (0, 0)
of each frame and ``pix_eol`` the last pixel of each line. ``pix_valid``,
``pix_sof`` and ``pix_eol`` are driven in every cycle, and ``pix_sof`` and
``pix_eol`` are low while ``pix_valid`` is low. ``pix_data`` holds its last
value while ``pix_valid`` is low.

AXI read port
-------------

The block is an AXI4 read master with fixed ``ARSIZE`` (16 bytes) and
``ARBURST`` (INCR), which are tie-offs at the chip level. IDs:

====  =====================  ==========
ID    source                 ARLEN
====  =====================  ==========
0     mesh blender           0 to 31
1     inset tile fill        15
2     periphery tile fill    15
====  =====================  ==========

Beats of one ID return in order; beats of different IDs may interleave
beat by beat. A beat with ``RRESP`` other than OKAY sets
``STATUS.AXI_ERROR``, and its data is used as delivered. The block never
issues a burst that crosses a 4 KB boundary.

Clocks and resets
-----------------

=========  ===========================  =========  =====================
clock      function mode                shift      domain
=========  ===========================  =========  =====================
``clk``    888.8 ps                     10 ns      everything but APB
``pclk``   5 ns, asynchronous to clk    10 ns      APB bridge
=========  ===========================  =========  =====================

The 1.2 GHz grade (level ``wrp_1200``, release 2.0) runs ``clk`` at
833.3 ps and is otherwise the same, with the same ``pclk``, shift clocks
and port budgets. Its function is bit-exact with the 1.125 GHz grade's.

Both resets are active low and asynchronous at the ports. Each enters its
domain through a two-flop reset synchronizer; inside, every flop has a
synchronous reset or none. Each domain's reset is ORed into every clock
gate enable of that domain, so gated flops see the reset too.

In release 2.1 the core reset's synchronizer and the APB request's
synchronizer into ``clk`` have three flops, because two leave the 1.2 GHz
block under its MTBF target at SS (integration notes, Clock-domain
crossings). Release 1.2 (level ``wrp_eco2``) makes the same change on
release 1.1 as a metal-only ECO, since two flops leave the 1.125 GHz block
under the target too. In both releases the core reset still asserts two
``clk`` cycles after ``rst_n`` falls, and it ends three cycles after
``rst_n`` rises, one cycle later than in releases 1.0, 1.1 and 2.0. The
APB side takes the core reset state from the third flop alone. Each APB
transfer takes one ``clk`` cycle longer to reach the register file.

Core reset alone (``rst_n``)
  Clears the whole core. ``rst_n`` is also the reset of the AXI port and of
  the pixel link, as ARESETn is for an AXI interface, so the fabric drops
  every burst in flight and the consumer clears its credit state with it.
  ``axi_arvalid`` and ``pix_valid``, and with it ``pix_sof`` and
  ``pix_eol``, are low at every ``clk`` edge at which ``rst_n`` is low. The
  core reset comes two cycles too late for that, so ``rst_n`` clears these
  four outputs itself, through one gate each after their registers. A
  ``rst_n`` that a register on ``clk`` drops at one edge has them low at the
  next (interface document, Ports). While the core is in reset,
  ``axi_rready`` is low too, the credit counter is 16 on release, and the APB
  bridge answers a transfer itself with ``apb_pslverr`` (reads return 0),
  without a round trip to the core (interface document, Responses). Shadow
  and active parameters return to their reset values.

APB reset alone (``presetn``)
  Clears the APB bridge. A transfer whose request has reached the core
  either takes effect whole or not at all; its response is lost. The
  address and write data that the bridge holds for the core have no reset,
  so they stay stable until the core has finished with them. After the
  reset the bridge starts no new request until the core has dropped its
  acknowledge. The core's parameters are not changed.

Minimum lengths
  ``rst_n`` must stay low for at least 64 cycles of ``clk`` with both clocks
  running. That covers the synchronizer (2), the clock gate's latch (1),
  and the time for the APB side to see the core reset (up to 3 ``pclk``
  cycles, 15 ns) and withdraw its request. ``presetn`` must stay low for at
  least 8 cycles of ``pclk``.

After ``presetn`` ends, an APB transfer in its first cycle is accepted
normally. After ``rst_n`` ends, the AXI port and the pixel link accept a
transfer in the first cycle. The APB side learns that the core reset has
ended through a two-flop synchronizer, so an APB transfer that starts
shortly after the end of ``rst_n`` may still be refused with
``apb_pslverr`` (interface document, Responses), and software repeats it.

Scan
----

Scan is full scan with eight chains on ``clk`` and one on ``pclk``
(``scan_in[8]`` to ``scan_out[8]``), shifted by ``scan_en`` at 100 MHz.
``scan_en`` drives the test enable of every clock gate. The SRAMs are not
read or written while ``scan_en`` is high. A shift leaves every register
with an arbitrary value, so function mode after a shift begins with both
resets. The RTL's own simulation checks stop when ``scan_en`` rises and
start again at the core reset that follows. The chains are inserted after the floorplan, so in the RTL
``scan_out`` is tied low.

Pipeline
--------

==========================  ========  ================================================
stage                       cycles    work
==========================  ========  ================================================
raster                      1         x, y, flags, frame start, ``advance``
coordinate generation       3         vertex reads, ``L0``/``L1``, ``d``, clamp
tag compare                 1         4 x 64 compares per layer; falloff ``q``
resolve                     1         slot allocation, fill queue; falloff table
lookahead                   64        delay line
bank address                1         bank addresses and enables
bank read and select        1         SRAM read, capture, footprint select
horizontal pass             1
vertical pass and round     1
falloff blend               2         compositor
output                      1         credit counter, stream registers
==========================  ========  ================================================

``advance`` is the NOR of five registered status bits: credits exhausted,
inset tag stall, periphery tag stall, fill pending at bank read, and vertex
rows not ready. It reaches every pipeline register and every SRAM read
enable in the next cycle, with no timing exception.

In the 1.2 GHz grade the falloff starts earlier and keeps the same end.
It forms ``q`` in the second stage of coordinate generation, from the
pixel of the first, and the segment and fraction in the third, reads the
table at tag compare, and forms the weight at resolve. The frame
parameters change only once the pipeline has drained, so no pixel sees a
difference.

Reference frame and memory model
--------------------------------

The sustained rate is measured on this frame:

===========================  ===============================================
item                         value
===========================  ===============================================
output frame                 1,920 x 1,080 (``WIDTH_CELLS`` 60)
gaze point                   (960, 200)
pupil fractions              ``px`` = 96, ``py`` = 160
falloff                      ``S`` = 10, the 32-entry table of ``tests/cases``
inset image                  base 0x2000_0000, pitch 64 tiles
periphery image              base 0x4000_0000, pitch 128 tiles
meshes                       base 0x1000_0000 + 0x8000 m, smooth, with
                             displacements up to 16 pixels
pixel data                   ``hash(a)`` of the word's byte address ``a``
first-beat latency           40 cycles plus a random 0 to 15
window                       output pixels 15,360 to 31,743 (16,384 pixels,
                             from line 8, crossing the inset)
===========================  ===============================================

The pixel hash, in 32-bit unsigned arithmetic, is::

    h = a * 0x9E3779B1
    h = h ^ (h >> 15)
    h = h * 0x85EBCA77
    h = h ^ (h >> 13)

The memory model accepts a burst whenever fewer than 16 are outstanding.
A burst accepted in cycle ``t`` is ready at ``t + L + j`` with ``j``
uniform in 0 to 15. Bursts return in order of acceptance, one beat a cycle
while ``axi_rready`` is high, and no burst starts before it is ready. The
consumer returns each credit 4 cycles after the pixel. ``window_cycles`` is
the number of cycles from the output of pixel 15,360 to that of pixel
31,743, both included, and must not exceed 27,306 (0.6 pixels a cycle).

Performance
-----------

The cycle-level model (``model/perf.py``) runs the reference frame through
the window with the memory model above. With ``D = 64``, four-beat bank
queues and oldest-freed slot reuse it predicts, on the worst of three
seeds:

============================  ==============  ==================
first-beat latency ``L``      window_cycles   pixels per cycle
============================  ==============  ==================
40                            23,236          0.705
60                            25,525          0.642
80                            28,340          0.578
============================  ==============  ==================

At ``L = 40`` this is 10% inside the limit of 27,306 (the margin target is
24,824). At ``L = 80`` the rate falls below 0.6. The R channel then sets the
rate: it is busy 93% of the window at ``L = 40``. The window is heavier
than the frame's average because it always holds one band of two lines in
which the periphery footprint straddles a tile row, so the periphery needs
1.25 beats a pixel there against 1.125 over a frame; the window needs 71
inset fills and 1,276 periphery fills, 1.32 beats a pixel in all.

Two choices were set from the model:

- Write queues of two beats hold R off whenever a periphery bank is read
  ten cycles in a row, and give 25,656 cycles whatever ``D``. Three beats
  give 23,316 and four 23,236, so the queues are four deep.
- A larger ``D`` would help at higher latency (``D = 72`` reaches the
  margin at ``L = 60``), but ``D + 3`` pixels already need up to 60 of the
  64 slots where a line wraps (see Tile slots), so ``D`` stays at 64.

Size
----

The first synthesis of the whole design, with a falloff table of 64
entries, counted 67,912 cells. The plan's estimate was about 62,000, and
the statement of work's about 50,000. The table depth moves the count by
about 1,200 cells between 64 and 32 entries, so 32 entries, the smallest
depth accepted, bring the block nearest 50,000. The frozen RTL, with 32
entries and the registered footprint, synthesizes at the SS corner to
66,664 cells with the nine SRAMs (21,814 registers, 23,342 um2), by unit:

=====================  ======  =====================  ======
unit                   cells   unit                   cells
=====================  ======  =====================  ======
``u_periph_fetch``     11,378  ``u_inset_fetch``      11,340
``u_lookahead``        10,921  ``u_inset_read``       6,892
``u_periph_read``      6,892   ``u_coord``            3,939
``u_mesh``             3,541   ``u_regs``             2,136
``u_inset_filter``     2,120   ``u_periph_filter``    2,089
``u_falloff``          1,575   ``u_composite``        1,516
``u_axi``              814     ``wrp`` (top)          752
``u_raster``           362     ``u_apb``              220
others                 177     total                  66,664
=====================  ======  =====================  ======

The tag arrays, the lookahead and the bank write queues, which the
performance model sized, hold two thirds of the cells. The size check of
the sign-off allows 1.5 times the limits' ceiling of 100,000.

RTL freeze and outline
----------------------

The RTL froze at commit ``e4c02d7``, once the first whole sign-off run on
the routed layout had passed every check of the RTL and its netlists. The
files of ``rtl/`` and ``macros/`` and the design's file list in
``design.json`` stay as they are at that commit. A later change needs a
reason from a sign-off report, a review finding or a failing test, and
that reason is recorded in the design review document and in the commit
that makes the change. The testbench, the model and the layout scripts are
not frozen.

The outline was fixed at the same point. The floorplan script sizes a
square core of side C, less its upper-right quarter, so that the cells
with their scan flops, the taps and the macros fill 54% of the L. With
13,237 um2 of cells and 11,938 um2 of macros this gave C = 252.72 um,
rounded up to a multiple of 2.16 um, and the flow settings now hold that
side (``CORE_SIDE``).

=========================  ===========================================
figure                     value
=========================  ===========================================
bounding box (die)         257.04 um by 257.04 um, 66,069.6 um2
notch (upper right)        128.52 um by 128.52 um
die, L                     49,552.2 um2
core                       2.16 um inside every edge of the L
core, L                    47,350.0 um2 (252.72 um square less
                           128.52 um square)
utilization of the L core  54.5% after placement (53.6% before
                           placement, taps counted)
=========================  ===========================================


Compact outline (release 3.0)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 3.0 (level ``wrp_1200_compact``) is release 2.1's function on the
outline of the next chip, which gives each instance a bounding box of at
most 56,000 um2 around the same L. The largest box on the 2.16 um step
under that figure has a core side of 231.12 um (107 steps):

=========================  ===========================================
figure                     value
=========================  ===========================================
bounding box (die)         235.44 um by 235.44 um, 55,432.0 um2
notch (upper right)        117.72 um by 117.72 um
core, L                    39,558.5 um2 (231.12 um square less
                           117.72 um square)
each leg                   113.4 um wide (124.2 um in releases 1.0 to
                           2.1)
utilization target         66% +- 1.5 of the L core
=========================  ===========================================

The 66% target is the derivative's own and is set by the next chip's
outline, not by the floorplan script. Release 2.1's cells with their scan
flops, the taps and the macros take about 26,150 um2, which fills 66.1% of
this L. Holding 54% would leave room for 21,360 um2, so about 4,790 um2,
a third of the standard-cell area, would have to go, and that cannot be
done without removing function. Each level's floorplan check takes its
own target, so releases 1.0 to 2.1 stay held to 54%.

The pins keep release 2.1's names, layers, sides and order on each edge.
Their positions along the bottom and left edges of the lower-left quadrant
are release 2.1's scaled to the shorter span (113.4 um instead of
124.2 um) and moved to the nearest free track at least two tracks from
their neighbours. The pixel pins keep their place relative to the inner
corner. The power grid keeps its straps and pitches, with each supply
net's M9 straps at 21.6 um from the same first strap centre as before.
