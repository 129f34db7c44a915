Inishmore-WRP interface
=======================

This document gives what is seen at the ports and in the registers of
``wrp``. The arithmetic behind the pixel values is in the specification.

Ports
-----

Every port is registered inside the block, on inputs and outputs alike,
with one exception. ``axi_arvalid``, ``pix_valid``, ``pix_sof`` and
``pix_eol`` pass an AND gate with ``rst_n`` after their registers, so that
they are low while ``rst_n`` is low (specification, Clocks and resets). From
``rst_n`` they fall within one ``clk`` period less their port's output
budget (448.8 ps for ``axi_arvalid`` and 578.8 ps for the pixel outputs,
393.3 ps and 523.3 ps in the 1.2 GHz grade). Releases 1.0, 1.1 and 2.0
lack the gates, so there the four outputs fall only with the core reset,
two or three ``clk`` edges after ``rst_n``.

=====================  =====  =====  ==========================================
port                   dir    bits   meaning
=====================  =====  =====  ==========================================
``clk``                in     1      core clock, 888.8 ps
``rst_n``              in     1      core reset, asynchronous, active low
``pclk``               in     1      APB clock, 5 ns, asynchronous to ``clk``
``presetn``            in     1      APB reset, asynchronous, active low
``axi_arvalid``        out    1      AXI4 read address valid
``axi_arready``        in     1
``axi_arid``           out    2      0 mesh, 1 inset fill, 2 periphery fill
``axi_araddr``         out    32     byte address, 16-byte aligned
``axi_arlen``          out    8      beats minus one
``axi_rvalid``         in     1
``axi_rready``         out    1
``axi_rid``            in     2
``axi_rdata``          in     128
``axi_rresp``          in     2      OKAY is 0; any other value is an error
``axi_rlast``          in     1      not needed by the block; beats are counted
``pix_valid``          out    1      a pixel leaves in this cycle
``pix_data``           out    30     RGB10, red in [29:20]
``pix_sof``            out    1      first pixel of a frame, with ``pix_valid``
``pix_eol``            out    1      last pixel of a line, with ``pix_valid``
``pix_credit``         in     1      the consumer returns one credit
``apb_psel``           in     1      APB3 slave on ``pclk``
``apb_penable``        in     1
``apb_pwrite``         in     1
``apb_paddr``          in     12     byte address; bits 1:0 are ignored
``apb_pwdata``         in     32
``apb_prdata``         out    32
``apb_pready``         out    1
``apb_pslverr``        out    1
``scan_en``            in     1      shift enable, low in function mode
``scan_in``            in     9      chains 0 to 7 on ``clk``, 8 on ``pclk``
``scan_out``           out    9
=====================  =====  =====  ==========================================

``ARSIZE`` is 16 bytes and ``ARBURST`` INCR for every burst. They are not
ports; the chip ties them off.

Registers
---------

The registers are 32 bits wide, at word addresses on APB. Shadowed
registers are copied to the active set at the frame start that follows a
commit. A read of a shadowed register returns the shadow value.

==========  ==================  ======  =====================================================
address     register            access  fields
==========  ==================  ======  =====================================================
0x000       ``CTRL``            RW      [0] ``RUN``; [1] ``COMMIT`` (write 1 to arm; reads 1
                                        until the copy; a write of 0 changes nothing)
0x004       ``STATUS``          RO/W1C  [0] ``IDLE``; [1] ``FRAME_ACTIVE``; [8] ``CLAMP``
                                        (sticky, write 1 clears); [9] ``AXI_ERROR`` (sticky,
                                        write 1 clears)
0x008       ``FRAME_COUNT``     RO      [15:0] frames completed since reset, wraps
0x010       ``FRAME_SIZE``      shadow  [5:0] ``WIDTH_CELLS`` (W / 32); [26:16] ``HEIGHT``
0x014       ``GAZE``            shadow  [10:0] ``X``; [26:16] ``Y``
0x018       ``PUPIL``           shadow  [7:0] ``FX``; [15:8] ``FY``
0x01C       ``FALLOFF_SHIFT``   shadow  [4:0] ``S``
0x020       ``MESH_BASE0``      shadow  [31:9] address of mesh 0; [8:0] read 0
0x024       ``MESH_BASE1``      shadow  as ``MESH_BASE0``
0x028       ``MESH_BASE2``      shadow  as ``MESH_BASE0``
0x02C       ``MESH_BASE3``      shadow  as ``MESH_BASE0``
0x030       ``INSET_BASE``      shadow  [31:8] address of the inset image; [7:0] read 0
0x034       ``INSET_PITCH``     shadow  [8:0] tiles per image row
0x038       ``PERIPH_BASE``     shadow  [31:8] address of the periphery image
0x03C       ``PERIPH_PITCH``    shadow  [8:0] tiles per image row
0x200+4i    ``FALLOFF[i]``      shadow  [8:0] table entry ``i``, 0 <= i < 32; a write of 0
                                        to 256 is stored as it is, one above 256 is refused
                                        (release 1.0 stored ``min(wdata[8:0], 256)``)
==========  ==================  ======  =====================================================

All fields not listed read 0 and ignore writes. Every register resets to 0.
``STATUS.IDLE`` is a status, not a stored bit: it reads 0 while the core is
in reset and 1 from the first cycle after the reset in which the block has
nothing in flight. ``STATUS.FRAME_ACTIVE`` is 1 from a frame start, the wait
for the previous frame's last pixel included, until that frame's last pixel
has left the block. ``FRAME_COUNT`` counts a frame once its last pixel has
left the block.

Responses
~~~~~~~~~

==============================================  ======================================
case                                            response
==============================================  ======================================
read or write of a listed register              OKAY
write of a shadowed register while ``COMMIT``   ``apb_pslverr``; nothing changes
is set
access to an unlisted address                   ``apb_pslverr``; reads return 0
any access while the core is in reset           ``apb_pslverr`` after two wait states;
                                                reads return 0
write of ``FRAME_COUNT``                        ``apb_pslverr``; nothing changes
write of ``FALLOFF[i]`` with ``wdata[8:0]``     ``apb_pslverr``; the entry keeps its
above 256                                       value (release 1.1; 1.0 stored 256)
==============================================  ======================================

Bits 31:9 of a ``FALLOFF[i]`` write are ignored: only ``wdata[8:0]`` decides
whether it is refused. A write refused for two reasons (above 256 while
``COMMIT`` is set) gives one ``apb_pslverr``. A falloff weight above 1.0 is a
software fault, which release 1.1 reports where release 1.0 hid it by the
clamp; every other register and response is the same in both.

With the core out of reset, every transfer takes five wait states (seven
``pclk`` cycles with the setup phase) in every release, which is the round
trip of the request and its acknowledge through the two clock domains. In
releases 1.2 and 2.1 the request passes three flops into ``clk`` instead of
two, and the added ``clk`` cycle stays inside the five wait states.

The core's reset state reaches the APB side through a two-flop
synchronizer, so "while the core is in reset" is as seen from ``pclk``. In
every release a transfer that starts more than two ``pclk`` cycles after a
change of ``rst_n`` (either edge) sees the new state, and one that starts
earlier may see either. The core reset of releases 1.2 and 2.1 still
asserts two ``clk`` cycles after ``rst_n`` falls but ends one cycle later,
three cycles after ``rst_n`` rises.

Requests that meet
------------------

====================================================  ==================================================
case                                                  outcome
====================================================  ==================================================
APB write of a shadowed register in the cycle of the  the write is refused when ``COMMIT`` was still set
frame-start copy                                      as it reached the core; otherwise it lands in the
                                                      shadow set and waits for the next commit
APB write of ``COMMIT`` while a frame runs            the copy waits for the next frame start
APB write of ``COMMIT`` in the cycle of the copy      the copy takes place and ``COMMIT`` is armed again,
                                                      so the next frame copies the same shadow set
fill beat and pixel read on one bank                  the read goes first; the beat waits in its queue
two lookups miss on one tile, in one pixel or in two  one fill, one slot
pixels in a row
a hit on a slot whose fill is in flight               no stall at lookup; the pixel waits at bank read
                                                      until the fill has written all 16 beats
credit return in the cycle in which a pixel leaves    both are counted
AXI beat with ``RRESP`` not OKAY                      the data is used as delivered, ``AXI_ERROR`` sets
``CLAMP`` or ``AXI_ERROR`` set in the cycle of a      the event wins; the bit stays set
write 1 to clear
====================================================  ==================================================
