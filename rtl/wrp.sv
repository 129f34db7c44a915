// Inishmore-WRP warp compositor: top level
//
// The raster feeds the coordinate generator, whose samples go to both tile
// fetch units and whose pixel goes to the falloff. Both layers' tile
// references, the weight and the pixel flags then pass the lookahead
// together. Past it, the bank reads and filters take four advance cycles, and
// the weight and flags are delayed here to meet them at the compositor.
module wrp
  import wrp_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  // AXI4 read port
  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [1:0]   axi_arid,
  output logic [31:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [1:0]   axi_rid,
  input  logic [127:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  // beats are counted, so the last flag is not needed
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         axi_rlast,
  /* verilator lint_on UNUSEDSIGNAL */

  // pixel stream
  output logic         pix_valid,
  output logic [29:0]  pix_data,
  output logic         pix_sof,
  output logic         pix_eol,
  input  logic         pix_credit,

  // APB
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // test
  input  logic         scan_en,
  // the chains are stitched after the floorplan
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]   scan_out
);

  assign scan_out = 9'd0;

  // resets
  logic rst;
  logic prst;

  wrp_reset_sync u_core_reset (
    .clk         (clk),
    .rst_n_async (rst_n),
    .rst         (rst)
  );

  wrp_reset_sync u_apb_reset (
    .clk         (pclk),
    .rst_n_async (presetn),
    .rst         (prst)
  );

  // register access
  logic        cfg_req;
  logic        cfg_write;
  logic [11:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic        cfg_error;

  wrp_apb_bridge u_apb (
    .pclk        (pclk),
    .prst        (prst),
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .cfg_req     (cfg_req),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack),
    .cfg_rdata   (cfg_rdata),
    .cfg_error   (cfg_error)
  );

  logic                       ctrl_run;
  logic                       commit_armed;
  logic                       active_valid;
  logic                       frame_copy;
  logic                       idle;
  logic                       frame_active;
  logic                       clamp_event;
  logic                       axi_error_event;
  logic                       frame_done;
  logic [5:0]                 width_cells;
  logic [10:0]                height;
  logic [10:0]                gaze_x;
  logic [10:0]                gaze_y;
  logic [7:0]                 pupil_fx;
  logic [7:0]                 pupil_fy;
  logic [4:0]                 falloff_shift;
  logic [31:9]                mesh_base0;
  logic [31:9]                mesh_base1;
  logic [31:9]                mesh_base2;
  logic [31:9]                mesh_base3;
  logic [31:8]                inset_base;
  logic [8:0]                 inset_pitch;
  logic [31:8]                periph_base;
  logic [8:0]                 periph_pitch;
  logic [FALLOFF_DEPTH*9-1:0] falloff_table;

  wrp_regs u_regs (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .cfg_req         (cfg_req),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (cfg_ack),
    .cfg_rdata       (cfg_rdata),
    .cfg_error       (cfg_error),
    .ctrl_run        (ctrl_run),
    .commit_armed    (commit_armed),
    .active_valid    (active_valid),
    .frame_copy      (frame_copy),
    .idle            (idle),
    .frame_active    (frame_active),
    .clamp_event     (clamp_event),
    .axi_error_event (axi_error_event),
    .frame_done      (frame_done),
    .width_cells     (width_cells),
    .height          (height),
    .gaze_x          (gaze_x),
    .gaze_y          (gaze_y),
    .pupil_fx        (pupil_fx),
    .pupil_fy        (pupil_fy),
    .falloff_shift   (falloff_shift),
    .mesh_base0      (mesh_base0),
    .mesh_base1      (mesh_base1),
    .mesh_base2      (mesh_base2),
    .mesh_base3      (mesh_base3),
    .inset_base      (inset_base),
    .inset_pitch     (inset_pitch),
    .periph_base     (periph_base),
    .periph_pitch    (periph_pitch),
    .falloff_table   (falloff_table)
  );

  // raster and global enable
  logic        advance;
  logic        frame_begin;
  logic        credit_stall;
  logic        inset_tag_stall;
  logic        periph_tag_stall;
  logic        inset_fill_pending;
  logic        periph_fill_pending;
  logic [6:0]  rows_written;
  logic [5:0]  raster_row;
  pixel_t      raster_pixel;
  logic        cell_load;
  logic        vertex_read;
  logic [1:0]  vertex_word;
  logic [7:0]  vertex_addr;
  logic        frame_sent;
  logic        units_idle;
  logic        mesh_idle;
  logic        inset_fill_idle;
  logic        periph_fill_idle;
  logic        axi_idle;

  assign units_idle = mesh_idle & inset_fill_idle & periph_fill_idle & axi_idle;

  wrp_raster u_raster (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .width_cells         (width_cells),
    .height              (height),
    .ctrl_run            (ctrl_run),
    .commit_armed        (commit_armed),
    .active_valid        (active_valid),
    .frame_copy          (frame_copy),
    .frame_begin         (frame_begin),
    .credit_stall        (credit_stall),
    .inset_tag_stall     (inset_tag_stall),
    .periph_tag_stall    (periph_tag_stall),
    .inset_fill_pending  (inset_fill_pending),
    .periph_fill_pending (periph_fill_pending),
    .advance             (advance),
    .rows_written        (rows_written),
    .raster_row          (raster_row),
    .pixel               (raster_pixel),
    .cell_load           (cell_load),
    .vertex_read         (vertex_read),
    .vertex_word         (vertex_word),
    .vertex_addr         (vertex_addr),
    .frame_sent          (frame_sent),
    .units_idle          (units_idle),
    .idle                (idle),
    .frame_active        (frame_active),
    .frame_done          (frame_done)
  );

  // mesh blender and vertex SRAM
  logic         mesh_req_valid;
  logic [31:0]  mesh_req_addr;
  logic [7:0]   mesh_req_len;
  logic         mesh_req_ready;
  logic         mesh_beat_valid;
  logic         mesh_beat_ready;
  logic [127:0] beat_data;
  logic         vertex_write_valid;
  logic [7:0]   vertex_write_addr;
  logic [63:0]  vertex_write_data;
  logic         vertex_write_done;

  wrp_mesh_blend u_mesh (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .frame_begin  (frame_begin),
    .width_cells  (width_cells),
    .height       (height),
    .pupil_fx     (pupil_fx),
    .pupil_fy     (pupil_fy),
    .mesh_base0   (mesh_base0),
    .mesh_base1   (mesh_base1),
    .mesh_base2   (mesh_base2),
    .mesh_base3   (mesh_base3),
    .raster_row   (raster_row),
    .rows_written (rows_written),
    .req_valid    (mesh_req_valid),
    .req_addr     (mesh_req_addr),
    .req_len      (mesh_req_len),
    .req_ready    (mesh_req_ready),
    .beat_valid   (mesh_beat_valid),
    .beat_data    (beat_data),
    .beat_ready   (mesh_beat_ready),
    .write_valid  (vertex_write_valid),
    .write_addr   (vertex_write_addr),
    .write_data   (vertex_write_data),
    .write_done   (vertex_write_done),
    .clamp_event  (clamp_event),
    .idle         (mesh_idle)
  );

  logic        vertex_ce;
  logic        vertex_we;
  logic [7:0]  vertex_ram_addr;
  logic [63:0] vertex_wdata;
  logic [63:0] vertex_rdata;

  wrp_sram_256x64 u_vertex_ram (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (vertex_ce),
    .we      (vertex_we),
    .addr    (vertex_ram_addr),
    .wdata   (vertex_wdata),
    .rdata   (vertex_rdata)
  );

  // coordinate generation
  pixel_t  coord_pixel;
  sample_t inset_sample;
  sample_t periph_sample;

  wrp_coord_gen u_coord (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .advance       (advance),
    .raster_pixel  (raster_pixel),
    .cell_load     (cell_load),
    .vertex_read   (vertex_read),
    .vertex_word   (vertex_word),
    .vertex_addr   (vertex_addr),
    .gaze_x        (gaze_x),
    .gaze_y        (gaze_y),
    .ram_ce        (vertex_ce),
    .ram_we        (vertex_we),
    .ram_addr      (vertex_ram_addr),
    .ram_wdata     (vertex_wdata),
    .ram_rdata     (vertex_rdata),
    .write_valid   (vertex_write_valid),
    .write_addr    (vertex_write_addr),
    .write_data    (vertex_write_data),
    .write_done    (vertex_write_done),
    .frame_begin   (frame_begin),
    .rows_written  (rows_written),
    .pixel         (coord_pixel),
    .inset_sample  (inset_sample),
    .periph_sample (periph_sample)
  );

  // falloff beside tag compare and resolve
  logic [8:0] weight;

  wrp_falloff u_falloff (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .advance       (advance),
    .pixel         (coord_pixel),
    .inset_valid   (inset_sample.valid),
    .gaze_x        (gaze_x),
    .gaze_y        (gaze_y),
    .falloff_shift (falloff_shift),
    .falloff_table (falloff_table),
    .weight        (weight)
  );

  // tile fetch, one per layer
  tile_ref_t    inset_ref;
  tile_ref_t    periph_ref;
  tile_ref_t    inset_tail;
  tile_ref_t    periph_tail;
  logic         inset_req_valid;
  logic [31:0]  inset_req_addr;
  logic         inset_req_ready;
  logic         inset_beat_valid;
  logic         inset_beat_ready;
  logic         periph_req_valid;
  logic [31:0]  periph_req_addr;
  logic         periph_req_ready;
  logic         periph_beat_valid;
  logic         periph_beat_ready;
  logic         inset_write_valid;
  logic [1:0]   inset_write_bank;
  logic [7:0]   inset_write_addr;
  logic [127:0] inset_write_data;
  logic         inset_write_last;
  logic [3:0]   inset_queue_full;
  logic [3:0]   inset_write_done;
  logic         periph_write_valid;
  logic [1:0]   periph_write_bank;
  logic [7:0]   periph_write_addr;
  logic [127:0] periph_write_data;
  logic         periph_write_last;
  logic [3:0]   periph_queue_full;
  logic [3:0]   periph_write_done;

  wrp_tile_fetch u_inset_fetch (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .advance          (advance),
    .frame_begin      (frame_begin),
    .layer_base       (inset_base),
    .layer_pitch      (inset_pitch),
    .sample           (inset_sample),
    .ref_out          (inset_ref),
    .tail_ref         (inset_tail),
    .tag_stall        (inset_tag_stall),
    .fill_pending     (inset_fill_pending),
    .fill_req_valid   (inset_req_valid),
    .fill_req_addr    (inset_req_addr),
    .fill_req_ready   (inset_req_ready),
    .beat_valid       (inset_beat_valid),
    .beat_data        (beat_data),
    .beat_ready       (inset_beat_ready),
    .fill_idle        (inset_fill_idle),
    .bank_write_valid (inset_write_valid),
    .bank_write_bank  (inset_write_bank),
    .bank_write_addr  (inset_write_addr),
    .bank_write_data  (inset_write_data),
    .bank_write_last  (inset_write_last),
    .bank_queue_full  (inset_queue_full),
    .bank_write_done  (inset_write_done)
  );

  wrp_tile_fetch u_periph_fetch (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .advance          (advance),
    .frame_begin      (frame_begin),
    .layer_base       (periph_base),
    .layer_pitch      (periph_pitch),
    .sample           (periph_sample),
    .ref_out          (periph_ref),
    .tail_ref         (periph_tail),
    .tag_stall        (periph_tag_stall),
    .fill_pending     (periph_fill_pending),
    .fill_req_valid   (periph_req_valid),
    .fill_req_addr    (periph_req_addr),
    .fill_req_ready   (periph_req_ready),
    .beat_valid       (periph_beat_valid),
    .beat_data        (beat_data),
    .beat_ready       (periph_beat_ready),
    .fill_idle        (periph_fill_idle),
    .bank_write_valid (periph_write_valid),
    .bank_write_bank  (periph_write_bank),
    .bank_write_addr  (periph_write_addr),
    .bank_write_data  (periph_write_data),
    .bank_write_last  (periph_write_last),
    .bank_queue_full  (periph_queue_full),
    .bank_write_done  (periph_write_done)
  );

  // AXI read master
  wrp_axi_rd u_axi (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .mesh_req_valid    (mesh_req_valid),
    .mesh_req_addr     (mesh_req_addr),
    .mesh_req_len      (mesh_req_len),
    .mesh_req_ready    (mesh_req_ready),
    .mesh_beat_valid   (mesh_beat_valid),
    .mesh_beat_ready   (mesh_beat_ready),
    .inset_req_valid   (inset_req_valid),
    .inset_req_addr    (inset_req_addr),
    .inset_req_ready   (inset_req_ready),
    .inset_beat_valid  (inset_beat_valid),
    .inset_beat_ready  (inset_beat_ready),
    .periph_req_valid  (periph_req_valid),
    .periph_req_addr   (periph_req_addr),
    .periph_req_ready  (periph_req_ready),
    .periph_beat_valid (periph_beat_valid),
    .periph_beat_ready (periph_beat_ready),
    .beat_data         (beat_data),
    .axi_arvalid       (axi_arvalid),
    .axi_arready       (axi_arready),
    .axi_arid          (axi_arid),
    .axi_araddr        (axi_araddr),
    .axi_arlen         (axi_arlen),
    .axi_rvalid        (axi_rvalid),
    .axi_rready        (axi_rready),
    .axi_rid           (axi_rid),
    .axi_rdata         (axi_rdata),
    .axi_rresp         (axi_rresp),
    .axi_error_event   (axi_error_event),
    .idle              (axi_idle)
  );

  // Side data. Only the flags of a pixel are used past the falloff, so the
  // lookahead carries those and not the position.
  typedef struct packed {
    logic valid;
    logic sof;
    logic eol;
    logic eof;
  } flags_t;

  typedef struct packed {
    tile_ref_t  inset;
    tile_ref_t  periph;
    logic [8:0] weight;
    flags_t     flags;
  } lookahead_t;

  logic       side_clk;
  flags_t     coord_flags;
  flags_t     compare_flags;
  flags_t     resolve_flags;
  lookahead_t lookahead_in;
  lookahead_t lookahead_out;
  logic [8:0] late_weight [5];
  flags_t     late_flags [5];
  pixel_t     composite_pixel;

  assign coord_flags = '{valid: coord_pixel.valid, sof: coord_pixel.sof, eol: coord_pixel.eol, eof: coord_pixel.eof};

  wrp_clock_gate u_side_gate (
    .clk         (clk),
    .enable      (advance | rst),
    .test_enable (scan_en),
    .gated_clk   (side_clk)
  );

  // flags by 2 to the lookahead input
  always_ff @(posedge side_clk) begin
    if (rst) begin
      compare_flags <= '0;
      resolve_flags <= '0;
    end else begin
      compare_flags <= coord_flags;
      resolve_flags <= compare_flags;
    end
  end

  assign lookahead_in = '{inset: inset_ref, periph: periph_ref, weight: weight, flags: resolve_flags};

  wrp_lookahead #(
    .WIDTH ($bits(lookahead_t))
  ) u_lookahead (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .advance  (advance),
    .data_in  (lookahead_in),
    .data_out (lookahead_out)
  );

  assign inset_tail = lookahead_out.inset;
  assign periph_tail = lookahead_out.periph;

  // weight and flags by 5 to the compositor input
  always_ff @(posedge side_clk) begin
    if (rst) begin
      for (int i = 0; i < 5; i++) begin
        late_weight[i] <= 9'd0;
        late_flags[i] <= '0;
      end
    end else begin
      late_weight[0] <= lookahead_out.weight;
      late_flags[0] <= lookahead_out.flags;
      for (int i = 1; i < 5; i++) begin
        late_weight[i] <= late_weight[i - 1];
        late_flags[i] <= late_flags[i - 1];
      end
    end
  end

  always_comb begin
    composite_pixel = '0;
    composite_pixel.valid = late_flags[4].valid;
    composite_pixel.sof = late_flags[4].sof;
    composite_pixel.eol = late_flags[4].eol;
    composite_pixel.eof = late_flags[4].eof;
  end

  // bank read and filter, one per layer
  footprint_t  inset_footprint;
  footprint_t  periph_footprint;
  logic        inset_rgb_valid;
  logic [29:0] inset_rgb;
  logic        periph_rgb_valid;
  logic [29:0] periph_rgb;

  wrp_bank_read u_inset_read (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .advance          (advance),
    .tail_ref         (inset_tail),
    .bank_write_valid (inset_write_valid),
    .bank_write_bank  (inset_write_bank),
    .bank_write_addr  (inset_write_addr),
    .bank_write_data  (inset_write_data),
    .bank_write_last  (inset_write_last),
    .bank_queue_full  (inset_queue_full),
    .bank_write_done  (inset_write_done),
    .footprint        (inset_footprint)
  );

  wrp_bank_read u_periph_read (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .advance          (advance),
    .tail_ref         (periph_tail),
    .bank_write_valid (periph_write_valid),
    .bank_write_bank  (periph_write_bank),
    .bank_write_addr  (periph_write_addr),
    .bank_write_data  (periph_write_data),
    .bank_write_last  (periph_write_last),
    .bank_queue_full  (periph_queue_full),
    .bank_write_done  (periph_write_done),
    .footprint        (periph_footprint)
  );

  wrp_bilinear u_inset_filter (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .advance   (advance),
    .footprint (inset_footprint),
    .valid     (inset_rgb_valid),
    .rgb       (inset_rgb)
  );

  wrp_bilinear u_periph_filter (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .advance   (advance),
    .footprint (periph_footprint),
    .valid     (periph_rgb_valid),
    .rgb       (periph_rgb)
  );

  // compositor and output
  logic        out_valid;
  logic        out_sof;
  logic        out_eol;
  logic        out_eof;
  logic [29:0] out_data;

  wrp_composite u_composite (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .advance      (advance),
    .inset_valid  (inset_rgb_valid),
    .inset_rgb    (inset_rgb),
    .periph_valid (periph_rgb_valid),
    .periph_rgb   (periph_rgb),
    .weight       (late_weight[4]),
    .pixel        (composite_pixel),
    .valid        (out_valid),
    .sof          (out_sof),
    .eol          (out_eol),
    .eof          (out_eof),
    .data         (out_data)
  );

  // pixel_sent has no user in this level
  /* verilator lint_off PINCONNECTEMPTY */
  wrp_pix_out u_pix_out (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .advance      (advance),
    .in_valid     (out_valid),
    .in_sof       (out_sof),
    .in_eol       (out_eol),
    .in_eof       (out_eof),
    .in_data      (out_data),
    .pix_valid    (pix_valid),
    .pix_data     (pix_data),
    .pix_sof      (pix_sof),
    .pix_eol      (pix_eol),
    .pix_credit   (pix_credit),
    .credit_stall (credit_stall),
    .pixel_sent   (),
    .frame_sent   (frame_sent)
  );
  /* verilator lint_on PINCONNECTEMPTY */

endmodule
