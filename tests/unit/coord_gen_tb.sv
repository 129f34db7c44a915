// Unit testbench of the raster and the coordinate generator with the vertex SRAM
`timescale 1ns / 1ps

module coord_gen_tb;
  import wrp_pkg::*;

  localparam int FRAMES = 10;
  localparam int COORD_MAX = 2046 * 64 + 63;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        scan_en = 1'b0;

  // register file model
  logic        ctrl_run = 1'b0;
  logic        commit_armed = 1'b0;
  logic        active_valid = 1'b0;
  logic        frame_copy;
  logic        frame_begin;
  logic [5:0]  width_cells = '0;
  logic [10:0] height = '0;
  logic [10:0] gaze_x = '0;
  logic [10:0] gaze_y = '0;
  logic [5:0]  next_width_cells;
  logic [10:0] next_height;
  logic [10:0] next_gaze_x;
  logic [10:0] next_gaze_y;

  // status bits
  logic        credit_stall = 1'b0;
  logic        inset_tag_stall = 1'b0;
  logic        periph_tag_stall = 1'b0;
  logic        inset_fill_pending = 1'b0;
  logic        periph_fill_pending = 1'b0;
  logic        advance;
  logic [6:0]  rows_written = '0;
  logic [5:0]  raster_row;
  pixel_t      raster_pixel;
  logic        cell_load;
  logic        vertex_read;
  logic [1:0]  vertex_word;
  logic [7:0]  vertex_addr;
  logic        frame_sent = 1'b0;
  logic        idle;
  logic        frame_active;
  logic        frame_done;

  // vertex SRAM and writes
  logic        ram_ce;
  logic        ram_we;
  logic [7:0]  ram_addr;
  logic [63:0] ram_wdata;
  logic [63:0] ram_rdata;
  logic        write_valid = 1'b0;
  logic [7:0]  write_addr = '0;
  logic [63:0] write_data = '0;
  logic        write_done;

  pixel_t      pixel;
  sample_t     inset_sample;
  sample_t     periph_sample;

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
    .units_idle          (1'b1),
    .idle                (idle),
    .frame_active        (frame_active),
    .frame_done          (frame_done)
  );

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
    .ram_ce        (ram_ce),
    .ram_we        (ram_we),
    .ram_addr      (ram_addr),
    .ram_wdata     (ram_wdata),
    .ram_rdata     (ram_rdata),
    .write_valid   (write_valid),
    .write_addr    (write_addr),
    .write_data    (write_data),
    .write_done    (write_done),
    .frame_begin   (frame_begin),
    .rows_written  (rows_written),
    .pixel         (pixel),
    .inset_sample  (inset_sample),
    .periph_sample (periph_sample)
  );

  wrp_sram_256x64 u_vertex_ram (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (ram_ce),
    .we      (ram_we),
    .addr    (ram_addr),
    .wdata   (ram_wdata),
    .rdata   (ram_rdata)
  );

  always #0.5 clk = ~clk;

  int errors = 0;
  int pixels = 0;
  int frames_done = 0;
  int begins = 0;
  int hold_cycles = 0;
  int stall_percent = 20;
  int slow_writer = 0;
  int expected_pixels = 0;

  task automatic fail(string message);
    errors++;
    if (errors < 20) begin
      $display("ERROR at %0t: %s", $time, message);
    end
  endtask

  // vertex rows of the running frame: row, column, component
  int rows [66][64][4];

  // register file: a copy takes the next set, which is then armed again
  always @(posedge clk) begin
    if (frame_copy) begin
      width_cells <= next_width_cells;
      height <= next_height;
      gaze_x <= next_gaze_x;
      gaze_y <= next_gaze_y;
      commit_armed <= 1'b0;
      active_valid <= 1'b1;
    end
    if (!rst && frame_begin) begin
      begins++;
      expected_pixels += 32 * ((width_cells == 0) ? 1 : int'(width_cells)) * ((height == 0) ? 1 : int'(height));
    end
  end

  // status bits: registered random stalls
  always @(posedge clk) begin
    credit_stall <= ($urandom_range(99) < stall_percent / 2);
    inset_tag_stall <= ($urandom_range(99) < stall_percent / 4);
    periph_tag_stall <= ($urandom_range(99) < stall_percent / 4);
    inset_fill_pending <= ($urandom_range(99) < stall_percent / 4);
    periph_fill_pending <= ($urandom_range(99) < stall_percent / 4);
    if (u_raster.rows_not_ready && raster_pixel.valid) begin
      hold_cycles++;
    end
  end

  // blender model: rows in order, ring slot k - 4 freed once the raster
  // reaches grid row k - 3. The slow one starts row k only in grid row
  // k - 2 and then takes longer than the raster needs for that grid row.
  int write_row = 0;
  int write_column = 0;
  int write_gap = 0;
  int frame_rows = 0;
  int frame_cells = 1;

  always @(posedge clk) begin
    if (frame_begin) begin
      int lines;
      lines = (height == 0) ? 1 : int'(height);
      frame_cells = (width_cells == 0) ? 1 : int'(width_cells);
      frame_rows = ((lines - 1) >> 5) + 2;
      for (int r = 0; r < frame_rows; r++) begin
        for (int c = 0; c < 64; c++) begin
          for (int q = 0; q < 4; q++) begin
            rows[r][c][q] = $urandom_range(512) - 256;
          end
        end
      end
      write_row <= 0;
      write_column <= 0;
      rows_written <= '0;
      write_valid <= 1'b0;
    end else if (write_valid) begin
      if (write_done) begin
        write_valid <= 1'b0;
        write_gap <= slow_writer ? $urandom_range(4000) : $urandom_range(2);
        if (write_column == frame_cells) begin
          write_column <= 0;
          write_row <= write_row + 1;
          rows_written <= rows_written + 7'd1;
        end else begin
          write_column <= write_column + 1;
        end
      end
    end else if (write_gap != 0) begin
      write_gap <= write_gap - 1;
    end else if (write_row < frame_rows && (write_row < 4 || int'(raster_row) + 3 >= write_row) && (!slow_writer || write_row < 2 || int'(raster_row) + 2 >= write_row)) begin
      write_valid <= 1'b1;
      write_addr <= {2'(write_row), 6'(write_column)};
      write_data <= {16'(rows[write_row][write_column][3]), 16'(rows[write_row][write_column][2]), 16'(rows[write_row][write_column][1]), 16'(rows[write_row][write_column][0])};
    end
  end

  // reference of one pixel
  function automatic int displacement(int x, int y, int q);
    int c;
    int r;
    int fx5;
    int fy5;
    int l0;
    int l1;
    int d;
    c = x >> 5;
    r = y >> 5;
    fx5 = x & 31;
    fy5 = y & 31;
    l0 = 32 * rows[r][c][q] + (rows[r + 1][c][q] - rows[r][c][q]) * fy5;
    l1 = 32 * rows[r][c + 1][q] + (rows[r + 1][c + 1][q] - rows[r][c + 1][q]) * fy5;
    d = 32 * l0 + (l1 - l0) * fx5;
    return (d + 128) >>> 8;
  endfunction

  function automatic int clamp_coord(int s);
    return (s < 0) ? 0 : (s > COORD_MAX) ? COORD_MAX : s;
  endfunction

  task automatic check_sample(string layer, sample_t got, logic valid, int sx, int sy, int x, int y);
    sx = clamp_coord(sx);
    sy = clamp_coord(sy);
    if (got.valid !== valid) begin
      fail($sformatf("%s valid %b at (%0d, %0d), expected %b", layer, got.valid, x, y, valid));
    end else if (valid && (got.ix != 11'(sx >> 6) || got.iy != 11'(sy >> 6) || got.fx != 6'(sx & 63) || got.fy != 6'(sy & 63))) begin
      fail($sformatf("%s at (%0d, %0d): got %0d.%0d, %0d.%0d, expected %0d.%0d, %0d.%0d", layer, x, y, got.ix, got.fx, got.iy, got.fy, sx >> 6, sx & 63, sy >> 6, sy & 63));
    end
  endtask

  // every pixel leaving the coordinate generator, in raster order
  int expect_x = 0;
  int expect_y = 0;

  always @(posedge clk) begin
    if (!rst && advance && pixel.valid) begin
      int x;
      int y;
      int w;
      int h;
      int ox;
      int oy;
      logic in_window;
      x = int'(pixel.x);
      y = int'(pixel.y);
      w = 32 * ((width_cells == 0) ? 1 : int'(width_cells));
      h = (height == 0) ? 1 : int'(height);
      if (x != expect_x || y != expect_y) begin
        fail($sformatf("pixel (%0d, %0d), expected (%0d, %0d)", x, y, expect_x, expect_y));
      end
      if (pixel.sof != (x == 0 && y == 0) || pixel.eol != (x == w - 1) || pixel.eof != (x == w - 1 && y == h - 1)) begin
        fail($sformatf("flags %b%b%b at (%0d, %0d)", pixel.sof, pixel.eol, pixel.eof, x, y));
      end
      ox = int'(gaze_x) - 192;
      oy = int'(gaze_y) - 192;
      in_window = (x - ox >= 0) && (x - ox <= 383) && (y - oy >= 0) && (y - oy <= 383);
      check_sample("inset", inset_sample, in_window, 64 * (x - ox) + displacement(x, y, 0), 64 * (y - oy) + displacement(x, y, 1), x, y);
      check_sample("periphery", periph_sample, 1'b1, (64 * x + displacement(x, y, 2)) >>> 1, (64 * y + displacement(x, y, 3)) >>> 1, x, y);
      pixels++;
      if (x == w - 1) begin
        expect_x = 0;
        expect_y = (y == h - 1) ? 0 : y + 1;
      end else begin
        expect_x = x + 1;
      end
    end
  end

  // The last pixel leaves the pipeline a few cycles after this stage.
  int sent_delay = -1;

  always @(posedge clk) begin
    frame_sent <= 1'b0;
    if (!rst && advance && pixel.valid && pixel.eof) begin
      sent_delay <= $urandom_range(30) + 2;
    end else if (sent_delay > 0) begin
      sent_delay <= sent_delay - 1;
    end else if (sent_delay == 0) begin
      sent_delay <= -1;
      frame_sent <= 1'b1;
      frames_done++;
    end
  end

  task automatic arm(int frame);
    @(negedge clk);
    case (frame)
      0: begin
        next_width_cells = 6'd2;
        next_height = 11'd70;
      end
      1: begin
        next_width_cells = 6'd1;
        next_height = 11'd1;
      end
      2: begin
        next_width_cells = 6'd0;
        next_height = 11'd0;
      end
      3: begin
        next_width_cells = 6'd63;
        next_height = 11'd34;
      end
      4: begin
        next_width_cells = 6'd3;
        next_height = 11'd96;
      end
      default: begin
        next_width_cells = 6'($urandom_range(12) + 1);
        next_height = 11'($urandom_range(200) + 1);
      end
    endcase
    next_gaze_x = 11'($urandom_range(32 * int'(next_width_cells) + 400));
    next_gaze_y = 11'($urandom_range(int'(next_height) + 400));
    commit_armed = 1'b1;
  endtask

  initial begin
    repeat (8) @(posedge clk);
    rst <= 1'b0;
    repeat (4) @(posedge clk);
    arm(0);
    ctrl_run = 1'b1;
    for (int frame = 1; frame < FRAMES; frame++) begin
      slow_writer = frame % 2;
      stall_percent = (frame % 3) * 25;
      wait (frame_copy);
      @(posedge clk);
      arm(frame);
    end
    wait (frame_copy);
    @(negedge clk);
    ctrl_run = 1'b0;
    commit_armed = 1'b0;
    repeat (2) @(posedge clk);
    wait (frames_done == begins && !frame_active);
    repeat (10) @(posedge clk);
    if (!idle || frame_active) begin
      fail("not idle after the last frame");
    end
    if (begins < FRAMES) begin
      fail($sformatf("%0d frame starts, expected at least %0d", begins, FRAMES));
    end
    if (pixels != expected_pixels) begin
      fail($sformatf("%0d pixels, expected %0d", pixels, expected_pixels));
    end
    if (hold_cycles == 0) begin
      fail("the vertex-row hold was never exercised");
    end
    if (errors == 0) begin
      $display("PASS coord_gen: %0d frames, %0d pixels, %0d cycles held for vertex rows", begins, pixels, hold_cycles);
    end else begin
      $display("FAIL coord_gen: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #20000000;
    $display("FAIL coord_gen: timeout with %0d frames done", frames_done);
    $finish;
  end

endmodule
