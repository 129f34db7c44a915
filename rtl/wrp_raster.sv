// Raster control: pixel order, frame start and the global enable
//
// A frame starts by draining the previous frame, copying an armed parameter
// set, invalidating the tags and starting the mesh blender. Once vertex rows 0
// and 1 are written, six empty slots preload the first cell's vertices, and
// then one pixel enters in every cycle of advance. The raster also tells the
// coordinate generator which vertex words to read. They are read in pixels 4
// to 7 of each cell for the next cell, so before the line that opens grid row
// g we hold the last cell of the line above until row g + 1 is written.
module wrp_raster
  import wrp_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // parameters and control
  input  logic [5:0]  width_cells,
  input  logic [10:0] height,
  input  logic        ctrl_run,
  input  logic        commit_armed,
  input  logic        active_valid,
  output logic        frame_copy,
  output logic        frame_begin,

  // status bits
  input  logic        credit_stall,
  input  logic        inset_tag_stall,
  input  logic        periph_tag_stall,
  input  logic        inset_fill_pending,
  input  logic        periph_fill_pending,
  output logic        advance,

  // vertex rows
  input  logic [6:0]  rows_written,
  output logic [5:0]  raster_row,

  // raster stage
  output pixel_t      pixel,
  output logic        cell_load,
  output logic        vertex_read,
  output logic [1:0]  vertex_word,
  output logic [7:0]  vertex_addr,

  // frame end and status
  input  logic        frame_sent,
  input  logic        units_idle,
  output logic        idle,
  output logic        frame_active,
  output logic        frame_done
);

  typedef enum logic [2:0] {
    S_IDLE,
    S_DRAIN,
    S_COPY,
    S_BEGIN,
    S_WAIT,
    S_PRELOAD,
    S_RUN
  } state_t;

  state_t      state;
  logic        rows_not_ready;
  logic        frame_pending;
  logic [10:0] x_count;
  logic [10:0] y_count;
  logic [2:0]  preload_count;

  // frame geometry
  logic [5:0]  cells;
  logic [10:0] lines;
  logic [10:0] last_x;
  logic [10:0] last_y;

  assign cells = (width_cells == 6'd0) ? 6'd1 : width_cells;
  assign lines = (height == 11'd0) ? 11'd1 : height;
  assign last_x = {cells - 6'd1, 5'h1f};
  assign last_y = lines - 11'd1;

  // global enable
  assign advance = ~(credit_stall | inset_tag_stall | periph_tag_stall | inset_fill_pending | periph_fill_pending | rows_not_ready);

  // next slot
  logic        emit_pixel;
  logic        emit_preload;
  logic        line_end;
  logic        frame_end;
  logic        last_cell;
  logic        read_slot;
  logic [5:0]  next_column;
  logic [1:0]  next_row;
  logic [1:0]  read_word;
  logic [1:0]  read_row;
  logic [5:0]  read_column;
  pixel_t      slot_pixel;
  logic        slot_read;

  assign emit_pixel = state == S_RUN;
  assign emit_preload = state == S_PRELOAD;
  assign line_end = x_count == last_x;
  assign frame_end = line_end & (y_count == last_y);
  assign last_cell = x_count[10:5] == cells - 6'd1;

  // The line below the last one has no cell to read.
  assign read_slot = (x_count[4:2] == 3'd1) & ~(last_cell & (y_count == last_y));

  always_comb begin
    if (emit_preload) begin
      next_column = 6'd0;
      next_row = 2'd0;
      read_word = preload_count[1:0];
    end else if (last_cell) begin
      next_column = 6'd0;
      next_row = 2'((y_count + 11'd1) >> 5);
      read_word = x_count[1:0];
    end else begin
      next_column = x_count[10:5] + 6'd1;
      next_row = y_count[6:5];
      read_word = x_count[1:0];
    end
  end

  assign read_row = next_row + 2'(read_word[1]);
  assign read_column = next_column + 6'(read_word[0]);
  assign slot_read = (emit_preload & ~preload_count[2]) | (emit_pixel & read_slot);

  always_comb begin
    slot_pixel.valid = emit_pixel;
    slot_pixel.sof = emit_pixel & (x_count == 11'd0) & (y_count == 11'd0);
    slot_pixel.eol = emit_pixel & line_end;
    slot_pixel.eof = emit_pixel & frame_end;
    slot_pixel.x = x_count;
    slot_pixel.y = y_count;
  end

  // The coordinate generator loads the cell's vertices with the first pixel.
  assign cell_load = emit_pixel & (x_count[4:0] == 5'd0);

  // raster stage register
  logic stage_clk;

  wrp_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (advance | rst),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    if (rst) begin
      pixel <= '0;
      vertex_read <= 1'b0;
      vertex_word <= 2'd0;
      vertex_addr <= 8'd0;
    end else begin
      pixel <= slot_pixel;
      vertex_read <= slot_read;
      vertex_word <= read_word;
      vertex_addr <= {read_row, read_column};
    end
  end

  // frame sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= S_IDLE;
      x_count <= 11'd0;
      y_count <= 11'd0;
      preload_count <= 3'd0;
    end else begin
      case (state)
        S_IDLE: begin
          if (ctrl_run & (commit_armed | active_valid)) begin
            state <= S_DRAIN;
          end
        end
        S_DRAIN: begin
          if (~frame_pending) begin
            state <= S_COPY;
          end
        end
        S_COPY: begin
          state <= S_BEGIN;
        end
        S_BEGIN: begin
          x_count <= 11'd0;
          y_count <= 11'd0;
          preload_count <= 3'd0;
          state <= S_WAIT;
        end
        S_WAIT: begin
          if (rows_written >= 7'd2) begin
            state <= S_PRELOAD;
          end
        end
        S_PRELOAD: begin
          if (advance) begin
            preload_count <= preload_count + 3'd1;
            if (preload_count == 3'd5) begin
              state <= S_RUN;
            end
          end
        end
        default: begin
          if (advance) begin
            if (line_end) begin
              x_count <= 11'd0;
              y_count <= y_count + 11'd1;
            end else begin
              x_count <= x_count + 11'd1;
            end
            if (frame_end) begin
              state <= S_IDLE;
            end
          end
        end
      endcase
    end
  end

  assign frame_copy = (state == S_COPY) & commit_armed;
  assign frame_begin = state == S_BEGIN;

  // frame in flight, from its last pixel's entry to its exit
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_pending <= 1'b0;
    end else if (emit_pixel & advance & frame_end) begin
      frame_pending <= 1'b1;
    end else if (frame_sent) begin
      frame_pending <= 1'b0;
    end
  end

  // Vertex rows not ready. The flag is a flop, so it is raised for the whole
  // last cell of the line: the pixel before a read is then already held.
  logic       hold_zone;
  logic [6:0] rows_needed;

  assign hold_zone = pixel.valid & (pixel.y[4:0] == 5'h1f) & (pixel.x[10:5] == cells - 6'd1) & (pixel.y != last_y);
  assign rows_needed = 7'(pixel.y[10:5]) + 7'd3;

  always_ff @(posedge clk) begin
    if (rst) begin
      rows_not_ready <= 1'b0;
    end else begin
      rows_not_ready <= ((state == S_WAIT) & (rows_written < 7'd2)) | (hold_zone & (rows_written < rows_needed));
    end
  end

  // grid row of the raster stage, for the blender's row scheduling
  always_ff @(posedge clk) begin
    if (rst) begin
      raster_row <= 6'd0;
    end else if (frame_begin) begin
      raster_row <= 6'd0;
    end else if (advance & emit_pixel) begin
      raster_row <= y_count[10:5];
    end
  end

  // status
  always_ff @(posedge clk) begin
    if (rst) begin
      idle <= 1'b0;
      frame_active <= 1'b0;
      frame_done <= 1'b0;
    end else begin
      idle <= (state == S_IDLE) & ~frame_pending & units_idle;
      frame_active <= (state != S_IDLE) | frame_pending;
      frame_done <= frame_sent;
    end
  end

endmodule
