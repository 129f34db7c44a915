// Unit testbench of the mesh blender: blend, clamp, row order and scheduling
`timescale 1ns / 1ps

module mesh_blend_tb;

  localparam int FRAMES = 12;
  localparam logic [31:0] MESH_REGION = 32'h1000_0000;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         scan_en = 1'b0;
  logic         frame_begin = 1'b0;
  logic [5:0]   width_cells;
  logic [10:0]  height;
  logic [7:0]   pupil_fx;
  logic [7:0]   pupil_fy;
  logic [31:9]  mesh_base [4];
  logic [5:0]   raster_row = '0;
  logic [6:0]   rows_written;
  logic         req_valid;
  logic [31:0]  req_addr;
  logic [7:0]   req_len;
  logic         req_ready = 1'b0;
  logic         beat_valid = 1'b0;
  logic [127:0] beat_data = '0;
  logic         beat_ready;
  logic         write_valid;
  logic [7:0]   write_addr;
  logic [63:0]  write_data;
  logic         write_done;
  logic         clamp_event;
  logic         idle;

  wrp_mesh_blend dut (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .frame_begin  (frame_begin),
    .width_cells  (width_cells),
    .height       (height),
    .pupil_fx     (pupil_fx),
    .pupil_fy     (pupil_fy),
    .mesh_base0   (mesh_base[0]),
    .mesh_base1   (mesh_base[1]),
    .mesh_base2   (mesh_base[2]),
    .mesh_base3   (mesh_base[3]),
    .raster_row   (raster_row),
    .rows_written (rows_written),
    .req_valid    (req_valid),
    .req_addr     (req_addr),
    .req_len      (req_len),
    .req_ready    (req_ready),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .beat_ready   (beat_ready),
    .write_valid  (write_valid),
    .write_addr   (write_addr),
    .write_data   (write_data),
    .write_done   (write_done),
    .clamp_event  (clamp_event),
    .idle         (idle)
  );

  always #0.5 clk = ~clk;

  // mesh memory: mesh, row, column, component
  logic signed [15:0] mesh [4][66][64][4];
  logic [63:0]        vertex_ram [256];
  int                 errors = 0;
  int                 clamp_events = 0;
  int                 expected_clamps = 0;
  int                 rows_checked = 0;
  int                 mode;
  logic               port_busy = 1'b0;

  task automatic fail(string message);
    errors++;
    if (errors < 20) begin
      $display("ERROR at %0t: %s", $time, message);
    end
  endtask

  // memory: in-order single beats after a random latency
  int          due [$];
  logic [31:0] pending [$];
  int          cycle = 0;

  function automatic logic [63:0] vertex_word(int m, int r, int c);
    return {mesh[m][r][c][3], mesh[m][r][c][2], mesh[m][r][c][1], mesh[m][r][c][0]};
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (req_valid && req_ready) begin
      if (req_len != 8'd0 || req_addr[3:0] != 4'd0) begin
        fail($sformatf("request %h length %0d", req_addr, req_len));
      end
      pending.push_back(req_addr);
      due.push_back(cycle + 4 + $urandom_range(40));
    end
    if (beat_valid && beat_ready) begin
      beat_valid <= 1'b0;
    end
    if ((!beat_valid || beat_ready) && pending.size() != 0 && due[0] <= cycle && $urandom_range(3) != 0) begin
      int offset;
      int m;
      int r;
      int j;
      offset = int'(pending[0] - MESH_REGION);
      m = offset >> 15;
      r = (offset >> 9) & 63;
      j = (offset >> 4) & 31;
      beat_valid <= 1'b1;
      beat_data <= {vertex_word(m, r, 2 * j + 1), vertex_word(m, r, 2 * j)};
      pending.delete(0);
      due.delete(0);
    end
    req_ready <= ($urandom_range(2) != 0);
  end

  // vertex SRAM port: pipeline reads take the port at random
  assign write_done = write_valid & ~port_busy;

  always @(posedge clk) begin
    port_busy <= ($urandom_range(99) < 30);
    if (write_done) begin
      vertex_ram[write_addr] <= write_data;
    end
    if (!rst && clamp_event) begin
      clamp_events++;
    end
  end

  // reference blend and clamp of one row
  logic signed [15:0] expected [64][4];

  task automatic reference_row(int r, output int changes);
    longint weight [4];
    longint sum;
    int     blended;
    int     bounded;
    int     value;
    int     cells;
    cells = (width_cells == 0) ? 1 : int'(width_cells);
    weight[0] = (256 - pupil_fx) * (256 - pupil_fy);
    weight[1] = pupil_fx * (256 - pupil_fy);
    weight[2] = (256 - pupil_fx) * pupil_fy;
    weight[3] = pupil_fx * pupil_fy;
    changes = 0;
    for (int q = 0; q < 4; q++) begin
      for (int c = 0; c <= cells; c++) begin
        sum = 32768;
        for (int m = 0; m < 4; m++) begin
          sum += longint'(mesh[m][r][c][q]) * weight[m];
        end
        blended = int'(sum >>> 16);
        bounded = (blended < -256) ? -256 : (blended > 256) ? 256 : blended;
        value = bounded;
        if (c > 0) begin
          if (value < expected[c - 1][q] - 128) begin
            value = expected[c - 1][q] - 128;
          end
          if (value > expected[c - 1][q] + 128) begin
            value = expected[c - 1][q] + 128;
          end
        end
        expected[c][q] = 16'(value);
        if (value != blended) begin
          changes++;
        end
      end
    end
  endtask

  // check each row as it completes, and move the raster along behind it
  int last_rows = 0;

  always @(posedge clk) begin
    if (!rst && int'(rows_written) != last_rows && rows_written != 7'd0) begin
      int r;
      int changes;
      int cells;
      cells = (width_cells == 0) ? 1 : int'(width_cells);
      r = int'(rows_written) - 1;
      reference_row(r, changes);
      expected_clamps += changes;
      for (int c = 0; c <= cells; c++) begin
        logic [63:0] word;
        word = vertex_ram[{r[1:0], c[5:0]}];
        for (int q = 0; q < 4; q++) begin
          if ($signed(word[16*q +: 16]) != expected[c][q]) begin
            fail($sformatf("row %0d column %0d component %0d: got %0d, expected %0d", r, c, q, $signed(word[16*q +: 16]), expected[c][q]));
          end
        end
      end
      rows_checked++;
    end
    last_rows <= int'(rows_written);
  end

  // The raster enters grid row g once row g + 1 is written, after a pause.
  always @(negedge clk) begin
    if (!rst && int'(rows_written) >= int'(raster_row) + 3 && $urandom_range(200) == 0) begin
      raster_row = raster_row + 6'd1;
    end
  end

  task automatic fill_meshes(int lines);
    int rows;
    rows = ((lines - 1) >> 5) + 2;
    for (int m = 0; m < 4; m++) begin
      for (int r = 0; r < rows; r++) begin
        for (int c = 0; c < 64; c++) begin
          for (int q = 0; q < 4; q++) begin
            case (mode)
              0: mesh[m][r][c][q] = 16'($urandom_range(400)) - 16'sd200;
              1: mesh[m][r][c][q] = 16'($urandom);
              default: mesh[m][r][c][q] = 16'($urandom_range(8000)) - 16'sd4000;
            endcase
          end
        end
      end
    end
  endtask

  initial begin
    for (int m = 0; m < 4; m++) begin
      mesh_base[m] = 23'((MESH_REGION + 32'(m) * 32'h8000) >> 9);
    end
    width_cells = 6'd4;
    height = 11'd64;
    pupil_fx = 8'd0;
    pupil_fy = 8'd0;
    repeat (8) @(posedge clk);
    rst <= 1'b0;
    for (int frame = 0; frame < FRAMES; frame++) begin
      int lines;
      int timeout;
      mode = frame % 3;
      @(negedge clk);
      case (frame)
        0: width_cells = 6'd0;
        1: width_cells = 6'd63;
        2: width_cells = 6'd1;
        default: width_cells = 6'($urandom_range(63));
      endcase
      height = (frame == 3) ? 11'd0 : 11'($urandom_range(300) + 1);
      pupil_fx = (frame == 4) ? 8'd255 : 8'($urandom);
      pupil_fy = (frame == 5) ? 8'd0 : 8'($urandom);
      // weights of 32768 make sums that end exactly at one half
      if (frame == 6 || frame == 7) begin
        pupil_fx = 8'd128;
        pupil_fy = (frame == 6) ? 8'd0 : 8'd128;
      end
      lines = (height == 0) ? 1 : int'(height);
      fill_meshes(lines);
      raster_row = 6'd0;
      frame_begin = 1'b1;
      @(negedge clk);
      frame_begin = 1'b0;
      timeout = 0;
      while ((int'(rows_written) < ((lines - 1) >> 5) + 2 || !idle) && timeout < 200000) begin
        @(negedge clk);
        timeout++;
      end
      if (timeout >= 200000) begin
        fail($sformatf("frame %0d: only %0d rows written", frame, rows_written));
      end
      repeat (4) @(posedge clk);
    end
    if (clamp_events != expected_clamps) begin
      fail($sformatf("%0d clamp events, expected %0d", clamp_events, expected_clamps));
    end
    if (errors == 0) begin
      $display("PASS mesh_blend: %0d frames, %0d rows, %0d clamped components", FRAMES, rows_checked, expected_clamps);
    end else begin
      $display("FAIL mesh_blend: %0d errors", errors);
    end
    $finish;
  end

endmodule
