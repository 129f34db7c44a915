// Coordinate generator: per-pixel displacement and source positions
//
// The four vertex words of the raster stage's cell are held in flops, loaded
// from a second set that the raster fills with four reads during the cell
// before. Stage 1 interpolates down the cell (L0, L1), stage 2 across it (d),
// and stage 3 rounds, adds the pixel position of each layer and clamps. The
// vertex SRAM port is shared with the blender's writes; a pipeline read
// always wins and the write waits in the blender's register.
module wrp_coord_gen
  import wrp_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        advance,

  // raster stage
  input  pixel_t      raster_pixel,
  input  logic        cell_load,
  input  logic        vertex_read,
  input  logic [1:0]  vertex_word,
  input  logic [7:0]  vertex_addr,

  // active parameters
  input  logic [10:0] gaze_x,
  input  logic [10:0] gaze_y,

  // vertex SRAM
  output logic        ram_ce,
  output logic        ram_we,
  output logic [7:0]  ram_addr,
  output logic [63:0] ram_wdata,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0] ram_rdata,
  // verilator lint_on UNUSEDSIGNAL

  // blender writes
  input  logic        write_valid,
  input  logic [7:0]  write_addr,
  input  logic [63:0] write_data,
  output logic        write_done,

  // frame state, for the read check only
  input  logic        frame_begin,
  input  logic [6:0]  rows_written,

  // compare stage
  output pixel_t      pixel,
  output sample_t     inset_sample,
  output sample_t     periph_sample
);

  localparam logic [16:0] COORD_MAX = 17'd131007;

  // SRAM port
  logic pipeline_read;

  assign pipeline_read = advance & vertex_read;
  assign ram_ce = pipeline_read | write_valid;
  assign ram_we = write_valid & ~pipeline_read;
  assign ram_addr = pipeline_read ? vertex_addr : write_addr;
  assign ram_wdata = write_data;
  assign write_done = write_valid & ~pipeline_read;

  // Read data are captured in the cycle after the read, whatever advance
  // does then. Only the low ten bits of each component are kept, because the
  // blender clamps every vertex to 16 pixels.
  logic       read_done;
  logic [1:0] read_word;
  logic [39:0] capture;
  logic [39:0] next_word [4];
  logic [39:0] cell_word [4];

  always_ff @(posedge clk) begin
    if (rst) begin
      read_done <= 1'b0;
      read_word <= 2'd0;
    end else begin
      read_done <= pipeline_read;
      read_word <= vertex_word;
    end
  end

  assign capture = rst ? 40'd0 : {ram_rdata[57:48], ram_rdata[41:32], ram_rdata[25:16], ram_rdata[9:0]};

  for (genvar k = 0; k < 4; k++) begin : g_word
    logic next_clk;

    wrp_clock_gate u_next_gate (
      .clk         (clk),
      .enable      ((read_done & (read_word == 2'(k))) | rst),
      .test_enable (scan_en),
      .gated_clk   (next_clk)
    );

    logic [39:0] word;

    always_ff @(posedge next_clk) begin
      word <= capture;
    end

    assign next_word[k] = word;
  end

  // vertices of the raster stage's cell
  logic cell_clk;

  wrp_clock_gate u_cell_gate (
    .clk         (clk),
    .enable      ((advance & cell_load) | rst),
    .test_enable (scan_en),
    .gated_clk   (cell_clk)
  );

  always_ff @(posedge cell_clk) begin
    cell_word <= next_word;
  end

  // stage 1: down the cell
  logic               stage1_clk;
  pixel_t             s1_pixel;
  logic signed [14:0] s1_left [4];
  logic signed [14:0] s1_right [4];
  logic signed [14:0] left [4];
  logic signed [14:0] right [4];

  for (genvar q = 0; q < 4; q++) begin : g_down
    logic signed [9:0]  v0;
    logic signed [9:0]  v1;
    logic signed [9:0]  v2;
    logic signed [9:0]  v3;
    logic signed [10:0] left_step;
    logic signed [10:0] right_step;
    logic signed [5:0]  row_fraction;

    assign v0 = cell_word[0][10*q +: 10];
    assign v1 = cell_word[1][10*q +: 10];
    assign v2 = cell_word[2][10*q +: 10];
    assign v3 = cell_word[3][10*q +: 10];
    assign left_step = 11'(v2) - 11'(v0);
    assign right_step = 11'(v3) - 11'(v1);
    assign row_fraction = {1'b0, raster_pixel.y[4:0]};
    assign left[q] = 15'(v0) * 15'sd32 + 15'(left_step) * 15'(row_fraction);
    assign right[q] = 15'(v1) * 15'sd32 + 15'(right_step) * 15'(row_fraction);
  end

  wrp_clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (advance | rst),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    if (rst) begin
      s1_pixel <= '0;
    end else begin
      s1_pixel <= raster_pixel;
    end
    s1_left <= left;
    s1_right <= right;
  end

  // stage 2: across the cell, and the inset window
  logic               stage2_clk;
  pixel_t             s2_pixel;
  logic signed [12:0] s2_offset [4];
  logic signed [12:0] s2_inset_x;
  logic signed [12:0] s2_inset_y;
  logic               s2_inside;
  logic signed [19:0] offset [4];
  logic signed [12:0] inset_x;
  logic signed [12:0] inset_y;
  logic               in_window;

  for (genvar q = 0; q < 4; q++) begin : g_across
    logic signed [15:0] step;
    logic signed [5:0]  column_fraction;

    assign step = 16'(s1_right[q]) - 16'(s1_left[q]);
    assign column_fraction = {1'b0, s1_pixel.x[4:0]};
    assign offset[q] = 20'(s1_left[q]) * 20'sd32 + 20'(step) * 20'(column_fraction);
  end

  // x - ox with ox = gx - 192
  assign inset_x = $signed({2'b00, s1_pixel.x}) - $signed({2'b00, gaze_x}) + 13'sd192;
  assign inset_y = $signed({2'b00, s1_pixel.y}) - $signed({2'b00, gaze_y}) + 13'sd192;
  assign in_window = (inset_x >= 13'sd0) & (inset_x <= 13'sd383) & (inset_y >= 13'sd0) & (inset_y <= 13'sd383);

  wrp_clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (advance | rst),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    if (rst) begin
      s2_pixel <= '0;
      s2_inside <= 1'b0;
    end else begin
      s2_pixel <= s1_pixel;
      s2_inside <= in_window;
    end
    for (int q = 0; q < 4; q++) begin
      s2_offset[q] <= offset[q][19:7];
    end
    s2_inset_x <= inset_x;
    s2_inset_y <= inset_y;
  end

  // stage 3: round, position and clamp
  logic               stage3_clk;
  logic signed [11:0] shift [4];
  logic signed [19:0] inset_sx;
  logic signed [19:0] inset_sy;
  logic signed [19:0] periph_sx;
  logic signed [19:0] periph_sy;
  logic [16:0]        inset_cx;
  logic [16:0]        inset_cy;
  logic [16:0]        periph_cx;
  logic [16:0]        periph_cy;

  // Adding 128 never carries out of bits 6:0, so stage 2 keeps only bits 19:7
  // of the offset, in a register numbered from 0.
  for (genvar q = 0; q < 4; q++) begin : g_round
    // verilator lint_off UNUSEDSIGNAL
    logic signed [12:0] rounded;
    // verilator lint_on UNUSEDSIGNAL

    assign rounded = s2_offset[q] + 13'sd1;
    assign shift[q] = rounded[12:1];
  end

  assign inset_sx = 20'(s2_inset_x) * 20'sd64 + 20'(shift[0]);
  assign inset_sy = 20'(s2_inset_y) * 20'sd64 + 20'(shift[1]);
  assign periph_sx = ($signed({3'b000, s2_pixel.x, 6'd0}) + 20'(shift[2])) >>> 1;
  assign periph_sy = ($signed({3'b000, s2_pixel.y, 6'd0}) + 20'(shift[3])) >>> 1;

  function automatic logic [16:0] clamp_coord(input logic signed [19:0] value);
    if (value < 20'sd0) begin
      return 17'd0;
    end else if (value > $signed({3'b000, COORD_MAX})) begin
      return COORD_MAX;
    end else begin
      return value[16:0];
    end
  endfunction

  assign inset_cx = clamp_coord(inset_sx);
  assign inset_cy = clamp_coord(inset_sy);
  assign periph_cx = clamp_coord(periph_sx);
  assign periph_cy = clamp_coord(periph_sy);

  wrp_clock_gate u_stage3_gate (
    .clk         (clk),
    .enable      (advance | rst),
    .test_enable (scan_en),
    .gated_clk   (stage3_clk)
  );

  always_ff @(posedge stage3_clk) begin
    if (rst) begin
      pixel <= '0;
      inset_sample <= '0;
      periph_sample <= '0;
    end else begin
      pixel <= s2_pixel;
      inset_sample.valid <= s2_pixel.valid & s2_inside;
      inset_sample.ix <= inset_cx[16:6];
      inset_sample.iy <= inset_cy[16:6];
      inset_sample.fx <= inset_cx[5:0];
      inset_sample.fy <= inset_cy[5:0];
      periph_sample.valid <= s2_pixel.valid;
      periph_sample.ix <= periph_cx[16:6];
      periph_sample.iy <= periph_cy[16:6];
      periph_sample.fx <= periph_cx[5:0];
      periph_sample.fy <= periph_cy[5:0];
    end
  end

`ifndef SYNTHESIS
  // checks start after the first reset, since a random start state can break them
  logic checks_on;

  initial checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_on <= 1'b1;
    end
  end

  // Every vertex word must be written in this frame, as part of a row that
  // is complete, before the pipeline reads it.
  bit          written [256];
  logic [6:0]  written_row [256];

  always_ff @(posedge clk) begin
    if (rst || frame_begin) begin
      for (int i = 0; i < 256; i++) begin
        written[i] <= 1'b0;
      end
    end else begin
      if (ram_ce && ram_we && !scan_en) begin
        written[ram_addr] <= 1'b1;
        written_row[ram_addr] <= rows_written;
      end
      if (pipeline_read && checks_on) begin
        assert (written[vertex_addr] && written_row[vertex_addr] < rows_written)
          else $error("wrp_coord_gen: vertex word %0h read before it was written", vertex_addr);
      end
    end
  end
`endif

endmodule
