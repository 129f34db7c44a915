Inishmore-WRP microarchitecture
===============================

This document gives the module boundaries of the RTL and the signals that
cross them. The arithmetic, the frame sequence and the ports are in the
specification; here we fix who computes what, in which stage, so that each
unit can be built and tested alone.

Conventions
-----------

- Every module of the core domain has ``clk``, ``rst`` (synchronous, active
  high, from ``wrp_reset_sync``) and ``scan_en``, which goes to the
  ``test_enable`` of every clock gate.
- ``advance`` is the global enable. A pipeline stage register loads in every
  cycle in which ``advance`` is high and holds otherwise. "N advance cycles"
  below means N such loads from input to output.
- Pipeline registers sit behind ``wrp_clock_gate`` instances enabled by
  ``advance | rst``. Tag entries, lookahead entries and the register file sit
  behind gates enabled by their write enables ORed with ``rst``.
- The records ``pixel_t``, ``sample_t``, ``tile_ref_t`` and ``footprint_t``
  are defined in ``wrp_pkg``.
- Every status bit that feeds ``advance`` is the output of a flop.

Hierarchy
---------

==========================  ====================  ================================
instance                    module                notes
==========================  ====================  ================================
``u_core_reset``            ``wrp_reset_sync``    ``rst_n`` to ``rst``
``u_apb_reset``             ``wrp_reset_sync``    ``presetn`` to ``prst``
``u_apb``                   ``wrp_apb_bridge``    both clocks
``u_regs``                  ``wrp_regs``
``u_raster``                ``wrp_raster``        forms ``advance``
``u_mesh``                  ``wrp_mesh_blend``
``u_vertex_ram``            ``wrp_sram_256x64``   macro ``u_vertex_ram.u_macro``
``u_coord``                 ``wrp_coord_gen``
``u_falloff``               ``wrp_falloff``
``u_inset_fetch``           ``wrp_tile_fetch``
``u_periph_fetch``          ``wrp_tile_fetch``
``u_lookahead``             ``wrp_lookahead``     both layers and the side data
``u_inset_read``            ``wrp_bank_read``     banks ``u_inset_read.u_bank_0`` .. ``_3``
``u_periph_read``           ``wrp_bank_read``     banks ``u_periph_read.u_bank_0`` .. ``_3``
``u_inset_filter``          ``wrp_bilinear``
``u_periph_filter``         ``wrp_bilinear``
``u_composite``             ``wrp_composite``
``u_pix_out``               ``wrp_pix_out``
``u_axi``                   ``wrp_axi_rd``
==========================  ====================  ================================

In release 2.1 ``u_core_reset`` and the bridge's ``u_request_sync`` are
built with ``STAGES = 3``, which adds ``gen_third.stage3``. The core reset
is then ``~stage2 | ~stage3``, and the bridge takes the core's reset state
into ``pclk`` from the reset synchronizer's ``rst_state`` output
(``~stage3``), a single register. The SRAM wrappers hold each SRAM's clock
gate as ``u_clock_gate``.

Each bank is a ``wrp_sram_256x128`` whose macro is ``u_macro``; bank ``b``
holds row parity ``b[1]`` and word parity ``b[0]``.

Stage alignment
---------------

The coordinate generator presents, in one stage, the ``pixel_t`` of a pixel
and the ``sample_t`` of each layer (``valid`` low for a layer that makes no
lookup). From there:

==========================  ==================  =====================================
unit                        advance cycles      output
==========================  ==================  =====================================
``wrp_tile_fetch``          2                   ``tile_ref_t`` (compare, resolve)
``wrp_falloff``             2                   ``weight[8:0]``
``wrp_lookahead``           64                  all of the above, with ``pixel_t``
``wrp_bank_read``           3                   ``footprint_t``, registered
``wrp_bilinear``            2                   ``valid``, ``rgb[29:0]``
``wrp_composite``           2                   ``pixel_t`` flags and ``data[29:0]``
``wrp_pix_out``             1                   the stream ports
==========================  ==================  =====================================

The top delays ``pixel_t`` by 2 to meet the lookahead input, and the weight
and the pixel flags by 5 from the lookahead output to the compositor input.
The lookahead carries only the flags of ``pixel_t``, since no unit after
the falloff uses the position.

In the 1.2 GHz grade the falloff takes its ``pixel_t`` from the coordinate
generator's first stage (``early_pixel``), two stages ahead of the compare
stage, and forms the weight in four stages. The inset ``sample_t.valid``
still enters at the compare stage, so the weight leaves in the same cycle
as in the table above. The grade's other timing changes stay inside their
units and keep every latency.

Tile fetch and bank read
------------------------

``wrp_tile_fetch`` (one per layer)

================================  =====  ================================================
signal                            dir    meaning
================================  =====  ================================================
``advance``                       in
``frame_begin``                   in     one-cycle pulse: invalidate every slot
``layer_base[31:8]``              in     active ``BASE`` of the layer
``layer_pitch[8:0]``              in     active ``PITCH``
``sample``                        in     ``sample_t`` at the compare stage
``ref_out``                       out    ``tile_ref_t``, 2 advance cycles later
``tail_ref``                      in     ``tile_ref_t`` leaving the lookahead
``tag_stall``                     out    registered status bit
``fill_pending``                  out    registered status bit
``fill_req_valid``                out    a fill to issue
``fill_req_addr[31:0]``           out    tile address, 256-byte aligned
``fill_req_ready``                in     the AXI master takes it in this cycle
``beat_valid``                    in     a fill beat of this layer's ID
``beat_data[127:0]``              in
``beat_ready``                    out    depends on registered state only
``fill_idle``                     out    no fill outstanding
``bank_*``                        out    write side, to ``wrp_bank_read``
================================  =====  ================================================

``tail_ref`` lets the unit see a pixel one stage before bank address, raise
``fill_pending`` in time, and release its slots when it leaves bank read two
advance cycles later. The write side between tile fetch and bank read (per
bank: write valid, address, data, and the write-done feedback) is private to
the pair.

``wrp_bank_read`` (one per layer) takes ``tail_ref`` and the write side,
owns the four bank wrappers and the four write queues, and gives the
``footprint_t`` of the pixel three advance cycles after it left the
lookahead: bank address, bank read and select, and a footprint register, so
that the filter starts from flops. A bank is written in a cycle in which it is not read.

In release 2.1 each SRAM wrapper clocks its macro through its own gate
(``u_clock_gate``), enabled by the wrapper's ``ce`` and opened by
``scan_en``, so an SRAM is clocked only in a cycle in which it is read or
written. ``wrp_bank_read`` also skips a bank read that would return the word
its capture registers already hold. For each bank we keep the address of the
last read and a valid bit, which that read sets and which ``rst`` or a queue
write to the same address clears. A pixel whose bank address matches a valid
entry makes no read, and the select takes that bank's word from
``captured[b]``. The match comes from flops of the bank address stage and
only ``advance`` is ANDed in after it, as before, so the bank enables keep
their timing.

The macro output is never used for a skipped read, because the SRAM model
makes it unknown after any write and in any clocked cycle without a read. A
queue write that meets a skipped read in the same cycle lands at the end of
that cycle, after the word was taken, and it leaves the entry invalid when it
hits the held address. The periphery is sampled at half scale, so
neighbouring pixels mostly read the same words. On the reference workload
the skip removes 78,124 of 86,858 periphery bank reads and 7,654 of 9,600
inset reads. The freed bank cycles go to the write queues and fills can
finish earlier (the reference window takes 22,921 cycles against 23,433 in
release 2.0), while the output pixels and every latency stay those of
release 1.1. The vertex RAM has the gate but no skip.

Front end
---------

``wrp_raster``, ``wrp_coord_gen``, ``wrp_mesh_blend``, ``wrp_lookahead``,
``wrp_axi_rd`` and the top ``wrp`` are built together; the signals between
them are private to that group. ``wrp_axi_rd`` takes three read sources
(ID 0 mesh, 1 inset fill, 2 periphery fill), each with the request and beat
handshake above, registers every AXI port, and routes R beats by ID through
a skid buffer so that ``axi_rready`` comes from a flop.

Register file, filters and output
---------------------------------

``wrp_regs`` outputs, from the active set: ``width_cells[5:0]``,
``height[10:0]``, ``gaze_x[10:0]``, ``gaze_y[10:0]``, ``pupil_fx[7:0]``,
``pupil_fy[7:0]``, ``falloff_shift[4:0]``, ``mesh_base0`` to
``mesh_base3[31:9]``, ``inset_base[31:8]``, ``inset_pitch[8:0]``,
``periph_base[31:8]``, ``periph_pitch[8:0]`` and the table
``falloff_table[FALLOFF_DEPTH*9-1:0]`` (entry ``i`` in bits ``9i+8:9i``).
Control: ``ctrl_run``, ``commit_armed`` and ``active_valid`` out;
``frame_copy`` in (one-cycle pulse: copy and clear the commit). Status in:
``idle``, ``frame_active``, ``clamp_event``, ``axi_error_event`` and
``frame_done`` (pulses).

``wrp_apb_bridge`` connects to ``wrp_regs`` in the core domain by
``cfg_req`` (a one-cycle pulse, with ``cfg_write``, ``cfg_addr[11:0]`` and
``cfg_wdata[31:0]`` stable until the answer) and ``cfg_ack`` (a one-cycle
pulse in a later cycle, with ``cfg_rdata[31:0]`` and ``cfg_error``).

``wrp_falloff`` takes ``pixel_t`` and the inset ``sample_t.valid`` at the
compare stage with the gaze, shift and table, and gives ``weight[8:0]``.
In the 1.2 GHz grade it takes ``pixel_t`` from the coordinate generator's
first stage, reads the gaze there, the shift one stage later and the table
at the compare stage (see Stage alignment).
``wrp_bilinear`` takes ``footprint_t`` and gives ``valid`` and ``rgb``.
``wrp_composite`` takes the inset and periphery ``valid`` and ``rgb``, the
weight and ``pixel_t``, and gives ``pixel_t`` flags and ``data``.

``wrp_pix_out`` takes the compositor's output and ``pix_credit``, drives the
stream, and gives ``credit_stall`` (registered), ``pixel_sent`` and
``frame_sent`` (a pulse with the last pixel of a frame). It raises
``credit_stall`` early enough that no pixel ever leaves without a credit,
counting the pixels that can still reach the output stage after the stall
decision.
